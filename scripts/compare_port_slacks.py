#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_port_slacks.py    port slacks under hand-off and project constraints
# ----------------------------------------------------------------------------
"""Hold the port slacks of each mode and corner under the hand-off constraints
to those under the project's constraints, and to the sign-off run's own."""

import argparse
import hashlib
import json
import os
import sys

SIDES = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def read_session(path):
    """Ports as {name: (direction, kind)} and paths as
    {(port, side): {other end: slack}} from a file of port_slacks.tcl."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    header, ports, paths, untimed = {}, {}, {}, set()
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in ("sdc", "spef", "layout") and len(fields) == 2:
                header[kind] = fields[1]
            elif kind == "port" and len(fields) == 4:
                ports[fields[1]] = (fields[2], fields[3])
            elif kind == "path" and len(fields) == 6 and fields[1] in SIDES:
                _, side, port, _, slack, other = fields
                paths.setdefault((port, side), {})[other] = float(slack)
            elif kind == "untimed" and len(fields) == 3 and fields[1] in SIDES:
                untimed.add((fields[2], fields[1]))
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise Unreadable(f"{path}:{number}: cannot read the line '{line.strip()}'")
    if not ended:
        raise Unreadable(f"{path} stops before its end line")
    for key in list(paths) + list(untimed):
        if key[0] not in ports:
            raise Unreadable(f"{path} times {key[0]}, which it does not list as a port")
    for field in ("sdc", "spef", "layout"):
        if field not in header:
            raise Unreadable(f"{path} does not name its {field}")
    return header, ports, paths


def read_signoff(path):
    """Ports as {name: direction} and the port figures of a sign-off run as
    {(port, side): {other end: slack}}: an output is an endpoint of its own,
    an input counts at every endpoint whose worst path starts at it."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    ports, rows = {}, []
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports[fields[1]] = fields[2]
            elif fields[0] == "slack":
                if len(fields) < 7:
                    raise Unreadable(f"{path}: cannot read the line '{line.strip()}'")
                rows.append(fields)
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise Unreadable(f"{path} stops before its end line")
    if not ports:
        raise Unreadable(f"{path} lists no port")
    paths = {}
    for row in rows:
        _, side, _, is_port, slack, pin, start = row[:7]
        if side not in SIDES:
            raise Unreadable(f"{path}: unknown side {side}")
        if is_port == "1":
            key, other = (pin, side), start
        elif start in ports:
            key, other = (start, side), pin
        else:
            continue
        paths.setdefault(key, {})[other] = float(slack)
    return ports, paths


def worst(paths, key):
    figures = paths.get(key)
    return min(figures.values()) if figures else None


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def layout_of_run(run, layout):
    """Fails unless the run's record names a DEF with the same content."""
    record = os.path.join(run, "report.json")
    if not os.path.isfile(record):
        raise Unreadable(f"{record} is missing")
    with open(record) as handle:
        inputs = json.load(handle).get("inputs", {})
    with open(layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    timed = [digest_of for name, digest_of in inputs.items() if name.endswith(".def")]
    if not timed:
        raise Unreadable(f"{record} names no layout")
    if digest not in timed:
        raise Unreadable(f"the sign-off run {run} timed another layout than {layout}")


def compare(mode, corner, args, faults):
    """Compares one mode and corner and answers its row of the summary."""
    label = f"{mode} {corner}"
    handoff_header, handoff_ports, handoff = read_session(
        os.path.join(args.slacks, f"{mode}_{corner}_handoff.tsv"))
    project_header, project_ports, project = read_session(
        os.path.join(args.slacks, f"{mode}_{corner}_project.tsv"))
    signoff_ports, signoff = read_signoff(os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"))

    # Same layout and parasitics as the run
    spef = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
    for name, header in (("hand-off", handoff_header), ("project", project_header)):
        if not same_file(header["spef"], spef):
            faults.append(f"{label}: the {name} session read {header['spef']}, not the run's {spef}")
    if same_file(handoff_header["sdc"], project_header["sdc"]):
        faults.append(f"{label}: both sessions timed {handoff_header['sdc']}")

    # Same ports in all three
    names = set(handoff_ports) | set(project_ports) | set(signoff_ports)
    for name, listed in (("hand-off slacks", handoff_ports), ("project slacks", project_ports),
                         ("sign-off run", signoff_ports)):
        for port in sorted(names - set(listed)):
            faults.append(f"{label}: port {port} is missing from the {name}")
    for port in sorted(set(handoff_ports) & set(project_ports)):
        if handoff_ports[port] != project_ports[port]:
            faults.append(f"{label}: port {port} is {handoff_ports[port]} in one session, {project_ports[port]} in the other")
    for port in sorted(set(project_ports) & set(signoff_ports)):
        if project_ports[port][0] != signoff_ports[port]:
            faults.append(f"{label}: port {port} is {project_ports[port][0]} here, {signoff_ports[port]} in the run")

    # Hand-off against project, every port and side
    compared = {side: 0 for side in SIDES}
    ports_compared = set()
    largest = {side: (0.0, "") for side in SIDES}
    untimed = 0
    for port in sorted(set(handoff_ports) & set(project_ports)):
        if handoff_ports[port][1] == "clock":
            continue
        for side, check in SIDES.items():
            mine, theirs = worst(handoff, (port, side)), worst(project, (port, side))
            if mine is None and theirs is None:
                untimed += 1
                continue
            if mine is None or theirs is None:
                which = "project" if mine is None else "hand-off"
                faults.append(f"{label}: {port} {check} is timed under the {which} constraints only")
                continue
            compared[side] += 1
            ports_compared.add(port)
            difference = mine - theirs
            if abs(difference) > abs(largest[side][0]) or not largest[side][1]:
                largest[side] = (difference, port)
            if abs(difference) > args.tolerance:
                faults.append(f"{label}: {port} {check} slack differs by {difference * 1000:+.1f} ps "
                              f"(hand-off {mine:.4f} ns, project {theirs:.4f} ns)")

    # Project session against the run's own figures
    repeated, timer_gap = 0, 0.0
    for (port, side), ends in sorted(signoff.items()):
        mine = project.get((port, side), {})
        for other, theirs in sorted(ends.items()):
            if other in mine:
                here = mine[other]
            elif signoff_ports.get(port) == "output" and mine:
                here = min(mine.values())
            else:
                faults.append(f"{label}: the run times {port} {SIDES[side]} to {other}, the project session does not")
                continue
            repeated += 1
            timer_gap = max(timer_gap, abs(here - theirs))
            if abs(here - theirs) > args.timer_tolerance:
                faults.append(f"{label}: {port} {SIDES[side]} is {here:.4f} ns here and {theirs:.4f} ns in the run")

    # Worst port slack of each side against the run, over the ports that
    # the run reports on that side
    worst_rows = {}
    for side, check in SIDES.items():
        mine = [worst(handoff, key) for key in signoff if key[1] == side]
        theirs = [min(ends.values()) for key, ends in signoff.items() if key[1] == side]
        mine = [value for value in mine if value is not None]
        if not mine or not theirs:
            faults.append(f"{label}: no port {check} slack to compare with the run")
            continue
        worst_rows[side] = (min(mine), min(theirs))
        if abs(min(mine) - min(theirs)) > args.tolerance:
            faults.append(f"{label}: worst port {check} slack is {min(mine):.4f} ns, {min(theirs):.4f} ns in the run")

    if not sum(compared.values()):
        faults.append(f"{label}: no port was compared")
    return len(ports_compared), largest, untimed, repeated, timer_gap, worst_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slacks", required=True, help="folder of the sessions' files")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--layout", required=True, help="DEF that the run must have timed")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns, hand-off against project")
    parser.add_argument("--timer-tolerance", type=float, default=0.001, help="ns, project session against the run")
    parser.add_argument("--name", default="handoff_sdc")
    args = parser.parse_args()

    faults = []
    rows = []
    try:
        layout_of_run(args.signoff, args.layout)
        for mode in args.modes:
            for corner in args.corners:
                rows.append((mode, corner, compare(mode, corner, args, faults)))
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAULT  {error}")
        print(f"CHECK {args.name} FAIL not-run")
        return 1

    print(f"Sign-off run {args.signoff}")
    print(f"Tolerance    {args.tolerance * 1000:.1f} ps, {args.timer_tolerance * 1000:.1f} ps against the run")
    print("")
    print(f"{'mode':6} {'corner':13} {'ports':>5} {'setup diff':>10} {'hold diff':>10} {'untimed':>7} "
          f"{'run':>5} {'run diff':>8}   {'worst setup (run)':>19}   {'worst hold (run)':>18}")
    largest_overall = 0.0
    for mode, corner, (ports, largest, untimed, repeated, timer_gap, worst_rows) in rows:
        setup, hold = largest["max"][0], largest["min"][0]
        largest_overall = max(largest_overall, abs(setup), abs(hold))
        worst_text = [f"{worst_rows[side][0]:8.4f} ({worst_rows[side][1]:8.4f})" if side in worst_rows else "-"
                      for side in SIDES]
        print(f"{mode:6} {corner:13} {ports:5d} {setup * 1000:+8.1f}ps {hold * 1000:+8.1f}ps "
              f"{untimed:7d} {repeated:5d} {timer_gap * 1000:6.1f}ps   {worst_text[0]:>19}   {worst_text[1]:>18}")
        for side, check in SIDES.items():
            if largest[side][1]:
                print(f"{'':21}largest {check} difference at {largest[side][1]}")
    print("")
    for fault in faults:
        print(f"FAULT  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"CHECK {args.name} {verdict} {largest_overall * 1000:.1f}ps")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
