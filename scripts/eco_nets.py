#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_nets.py    nets and cells that a metal-only patch changed
# ----------------------------------------------------------------------------
"""Compare a patched DEF with its base: the cells, pins and supply wiring
must be equal, and only the nets that the patch names may differ."""

import argparse
import re
import sys


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
        match = re.search(rf"^{name} .*?^END {name}$" if name != "DIEAREA" else r"^DIEAREA .*?;$", text, re.M | re.S)
        if match is None and name in ("DIEAREA", "COMPONENTS", "NETS"):
            raise ValueError(f"{path} has no {name}")
        found[name] = match.group(0) if match else ""
    nets = {}
    for entry in found["NETS"].split("\n    - ")[1:]:
        nets[entry.split()[0]] = entry.rstrip().rstrip(";").rstrip()
    return found, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch-report", required=True, help="the stage's list of nets it routed")
    parser.add_argument("base")
    parser.add_argument("patched")
    arguments = parser.parse_args()
    try:
        base, base_nets = sections(arguments.base)
        patched, patched_nets = sections(arguments.patched)
        with open(arguments.patch_report) as handle:
            routed = {line.strip() for line in handle if line.startswith("  ")}
    except (OSError, ValueError) as error:
        sys.exit(f"ECO NETS FAIL: cannot read the inputs: {error}")

    failed = 0
    for name in ("DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        same = base[name] == patched[name]
        print(f"{'ok  ' if same else 'FAIL'} {name.lower()} {'equal' if same else 'differ'}")
        failed += not same
    changed = sorted(name for name in set(base_nets) | set(patched_nets) if base_nets.get(name) != patched_nets.get(name))
    strangers = [name for name in changed if name not in routed]
    print(f"{'ok  ' if not strangers else 'FAIL'} {len(changed)} nets differ, {len(routed)} routed by the patch"
          + (f"; also {', '.join(strangers[:5])}" if strangers else ""))
    failed += bool(strangers)
    for name in changed:
        print(f"     {name}")
    print(f"ECO NETS {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
