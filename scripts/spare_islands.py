#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_islands.py    plans spare-cell islands over placed logic
# ----------------------------------------------------------------------------
"""Chooses island centres so that every point of the core outside the
keepouts lies within the reach (Manhattan) of one of them. The free area is
sampled at half the candidate step and binned on the candidate grid, and a
bin counts as covered only if all its samples are in reach. The spare check
of the layout measures every placed cell."""

import argparse
import heapq
import sys

import numpy


def read_keepouts(path):
    core, keepouts = None, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                values = [float(word) for word in words[1:]]
            except ValueError:
                raise ValueError(f"{path}:{number}: not a number in '{line.strip()}'")
            if words[0] == "core" and len(values) == 4:
                core = values
            elif words[0] == "keepout" and len(values) == 4:
                keepouts.append(values)
            else:
                raise ValueError(f"{path}:{number}: unknown line '{line.strip()}'")
    if core is None:
        raise ValueError(f"{path}: no core")
    return core, keepouts


def read_points(path):
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                points.append((float(words[1]), float(words[2])))
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: not a name and two numbers in '{line.strip()}'")
    if not points:
        raise ValueError(f"{path}: no control registers")
    return numpy.array(points)


def control_cover(candidate_xy, points, reach):
    """Greedy cover of the control registers by candidate centres, densest
    first, so that each register has an island within the reach."""
    near = [numpy.flatnonzero(abs(points[:, 0] - x) + abs(points[:, 1] - y) <= reach) for x, y in candidate_xy]
    uncovered = numpy.ones(len(points), dtype=bool)
    chosen = []
    while uncovered.any():
        gains = [int(uncovered[cells].sum()) for cells in near]
        best = int(numpy.argmax(gains))
        if gains[best] == 0:
            lost = points[uncovered][:3]
            raise ValueError(f"{int(uncovered.sum())} control registers out of reach of any island site, such as "
                             + ", ".join(f"({x:.0f}, {y:.0f})" for x, y in lost))
        # Among the candidates of equal gain, the one nearest the centroid
        # of what it covers
        ties = [index for index, gain in enumerate(gains) if gain == gains[best]]
        def spread(index):
            cells = near[index][uncovered[near[index]]]
            mean = points[cells].mean(axis=0)
            return abs(candidate_xy[index][0] - mean[0]) + abs(candidate_xy[index][1] - mean[1])
        best = min(ties, key=spread)
        chosen.append(best)
        uncovered[near[best]] = False
    return chosen


def cover(covers, count, seeds, keep=()):
    """Greedy set cover from the seeds, less the islands that the others
    make redundant."""
    uncovered = numpy.ones(count, dtype=bool)
    chosen = list(seeds)
    for index in chosen:
        uncovered[covers[index]] = False
    heap = [(-len(cells), index) for index, cells in enumerate(covers) if len(cells)]
    heapq.heapify(heap)
    while uncovered.any() and heap:
        gain, index = heapq.heappop(heap)
        fresh = int(uncovered[covers[index]].sum())
        if fresh == 0:
            continue
        if heap and fresh < -heap[0][0]:
            heapq.heappush(heap, (-fresh, index))
            continue
        chosen.append(index)
        uncovered[covers[index]] = False
    if uncovered.any():
        return None
    reached = numpy.zeros(count, dtype=int)
    for index in chosen:
        reached[covers[index]] += 1
    for index in sorted(chosen, key=lambda index: (len(covers[index]), index)):
        if index in keep:
            continue
        if (reached[covers[index]] >= 2).all():
            reached[covers[index]] -= 1
            chosen.remove(index)
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--step", type=float, required=True)
    parser.add_argument("--half-width", type=float, required=True)
    parser.add_argument("--half-height", type=float, required=True)
    parser.add_argument("--control", help="control registers (name, x, y), each of which needs a repeater island")
    parser.add_argument("--control-reach", type=float)
    parser.add_argument("--control-share", type=int, default=0, help="control registers for each repeater of an island")
    parser.add_argument("--repeaters-max", type=int, default=1)
    parser.add_argument("keepouts")
    parser.add_argument("islands")
    arguments = parser.parse_args()
    try:
        core, keepouts = read_keepouts(arguments.keepouts)
        controls = read_points(arguments.control) if arguments.control else None
    except (OSError, ValueError) as error:
        sys.exit(f"spare_islands: {error}")

    # Samples of the free area
    step = arguments.step
    sample_x, sample_y = numpy.meshgrid(numpy.arange(core[0] + step / 4, core[2], step / 2),
                                        numpy.arange(core[1] + step / 4, core[3], step / 2), indexing="ij")
    points = numpy.stack([sample_x.ravel(), sample_y.ravel()], axis=1)
    free = numpy.ones(len(points), dtype=bool)
    for x0, y0, x1, y1 in keepouts:
        free &= ~((points[:, 0] >= x0) & (points[:, 0] < x1) & (points[:, 1] >= y0) & (points[:, 1] < y1))
    points = points[free]

    # Bins on the candidate grid, each with the box of its samples
    columns = int((core[2] - core[0]) // step)
    rows = int((core[3] - core[1]) // step)
    keys = numpy.floor((points - numpy.array(core[:2])) / step).astype(int)
    keys[:, 0] = keys[:, 0].clip(0, columns - 1)
    keys[:, 1] = keys[:, 1].clip(0, rows - 1)
    bins, owner = numpy.unique(keys, axis=0, return_inverse=True)
    owner = owner.ravel()
    low = numpy.full((len(bins), 2), numpy.inf)
    high = numpy.full((len(bins), 2), -numpy.inf)
    numpy.minimum.at(low, owner, points)
    numpy.maximum.at(high, owner, points)
    index_grid = numpy.full((columns, rows), -1, dtype=int)
    index_grid[bins[:, 0], bins[:, 1]] = numpy.arange(len(bins))

    # Candidates: bin centres where a whole island fits in the core and
    # clear of every keepout
    half_x, half_y = arguments.half_width, arguments.half_height
    grid_i, grid_j = numpy.meshgrid(numpy.arange(columns), numpy.arange(rows), indexing="ij")
    centre_x = core[0] + (grid_i.ravel() + 0.5) * step
    centre_y = core[1] + (grid_j.ravel() + 0.5) * step
    fits = (centre_x - half_x >= core[0]) & (centre_x + half_x <= core[2]) & \
           (centre_y - half_y >= core[1]) & (centre_y + half_y <= core[3])
    for x0, y0, x1, y1 in keepouts:
        fits &= ~((centre_x + half_x > x0) & (centre_x - half_x < x1) & (centre_y + half_y > y0) & (centre_y - half_y < y1))
    candidates = numpy.stack([grid_i.ravel()[fits], grid_j.ravel()[fits]], axis=1)

    # A candidate covers a bin when every sample of the bin is in reach.
    span = int(arguments.reach // step) + 1
    covers = []
    for ci, cj in candidates:
        near = index_grid[max(ci - span, 0):ci + span + 1, max(cj - span, 0):cj + span + 1].ravel()
        near = near[near >= 0]
        x = core[0] + (ci + 0.5) * step
        y = core[1] + (cj + 0.5) * step
        far = numpy.maximum(abs(low[near, 0] - x), abs(high[near, 0] - x)) + \
              numpy.maximum(abs(low[near, 1] - y), abs(high[near, 1] - y))
        covers.append(near[far <= arguments.reach])
    reachable = numpy.zeros(len(bins), dtype=bool)
    for cells in covers:
        reachable[cells] = True
    if not reachable.all():
        lost = low[~reachable][:3]
        sys.exit(f"spare_islands: {int((~reachable).sum())} bins out of reach of any island site, "
                 f"such as {', '.join(f'({x:.0f}, {y:.0f})' for x, y in lost)}")

    # Greedy cover from seeds on a diamond lattice, which tiles the plane
    # with Manhattan circles, tried at several offsets; plain greedy too.
    # Of the smallest covers, the one that stands nearest the control
    # registers is kept.
    candidate_xy = numpy.stack([core[0] + (candidates[:, 0] + 0.5) * step, core[1] + (candidates[:, 1] + 0.5) * step], axis=1)

    def control_distance(chosen):
        if controls is None:
            return 0.0
        nearest = numpy.full(len(controls), numpy.inf)
        for index in chosen:
            x, y = candidate_xy[index]
            nearest = numpy.minimum(nearest, abs(controls[:, 0] - x) + abs(controls[:, 1] - y))
        return float(nearest.mean())

    best = cover(covers, len(bins), [])
    best_score = (len(best), control_distance(best))
    lookup = {(int(i), int(j)): index for index, (i, j) in enumerate(candidates)}
    pitch = arguments.reach - step / 2
    for offset_x in numpy.arange(0, 2 * pitch, 3 * step):
        for offset_y in numpy.arange(0, pitch, 3 * step):
            seeds = set()
            for a in range(-40, 40):
                for b in range(-40, 40):
                    x = core[0] + offset_x + pitch * (a + b)
                    y = core[1] + offset_y + pitch * (a - b)
                    if not (core[0] - pitch < x < core[2] + pitch and core[1] - pitch < y < core[3] + pitch):
                        continue
                    i, j = int((x - core[0]) // step), int((y - core[1]) // step)
                    near = [(abs(di) + abs(dj), lookup[(i + di, j + dj)]) for di in range(-3, 4) for dj in range(-3, 4)
                            if (i + di, j + dj) in lookup and len(covers[lookup[(i + di, j + dj)]])]
                    if near:
                        seeds.add(min(near)[1])
            chosen = cover(covers, len(bins), sorted(seeds))
            if chosen is None:
                continue
            score = (len(chosen), control_distance(chosen))
            if score < best_score:
                best, best_score = chosen, score
    chosen = best

    # The islands that carry a repeater: the fewest of the cover that put
    # every control register within the control reach, densest first
    marked = {}
    if controls is not None:
        try:
            carriers = [chosen[index] for index in control_cover(candidate_xy[chosen], controls, arguments.control_reach)]
        except ValueError as error:
            sys.exit(f"spare_islands: {error}")

        # An island carries a repeater for each share of the control
        # registers nearest to it, so that the dense control logic has as
        # many as a change of a register bank there needs.
        points = candidate_xy[carriers]
        distance = abs(controls[:, None, 0] - points[None, :, 0]) + abs(controls[:, None, 1] - points[None, :, 1])
        nearest = numpy.bincount(distance.argmin(axis=1), minlength=len(carriers))
        for index, count in zip(carriers, nearest):
            share = -(-int(count) // arguments.control_share) if arguments.control_share else 1
            marked[index] = min(arguments.repeaters_max, max(1, share))

    # Islands from south to north, west to east, those with a repeater marked
    centres = sorted(((core[1] + (candidates[index][1] + 0.5) * step, core[0] + (candidates[index][0] + 0.5) * step,
                       marked.get(index, 0)) for index in chosen))
    with open(arguments.islands, "w") as handle:
        for y, x, repeaters in centres:
            handle.write(f"{x:.3f} {y:.3f}{f' control {repeaters}' if repeaters else ''}\n")
    print(f"{len(centres)} islands cover {len(bins)} bins of {step:g} um within {arguments.reach:g} um"
          + (f", {len(marked)} of them with {sum(marked.values())} repeaters for {len(controls)} control registers "
             f"within {arguments.control_reach:g} um" if controls is not None else ""))


if __name__ == "__main__":
    main()
