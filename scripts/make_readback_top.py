#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_readback_top.py    chip top of one block from its LEF
# ----------------------------------------------------------------------------
"""Write a Verilog top that holds one instance of a hard block, each signal
pin of its LEF abstract wired to a top port of the same name. Supply pins
are left to the layout tool's global connection."""

import argparse
import re
import sys


def read_pins(path, macro):
    """Signal pins of the macro as (name, direction), in the file's order."""
    pins = []
    inside = False
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", macro]:
                return pins
            elif words[0] == "PIN" and pin is None:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[:2] == ["END", pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
                        raise ValueError(f"{path}:{number}: pin {pin['name']} has no direction")
                    pins.append((pin["name"], pin["direction"].lower()))
                pin = None
    raise ValueError(f"{path}: no complete MACRO {macro}")


def group_buses(pins):
    """Ports as (name, direction, high, low), with bus bits joined."""
    ports = {}
    order = []
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in ports:
            ports[base] = {"direction": direction, "bits": []}
            order.append(base)
        port = ports[base]
        if port["direction"] != direction:
            raise ValueError(f"the bits of {base} differ in direction")
        port["bits"].append(index)
    result = []
    for base in order:
        bits = ports[base]["bits"]
        if None in bits and bits != [None]:
            raise ValueError(f"{base} is both a bus and a single pin, or named twice")
        if bits == [None]:
            result.append((base, ports[base]["direction"], None, None))
            continue
        if sorted(bits) != list(range(min(bits), max(bits) + 1)):
            raise ValueError(f"the bus {base} has gaps: {sorted(bits)}")
        result.append((base, ports[base]["direction"], max(bits), min(bits)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--top", required=True, help="name of the top module")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        ports = group_buses(read_pins(args.lef, args.macro))
    except (OSError, ValueError) as error:
        print(f"CHECK readback_top FAIL {error}")
        return 1
    if not ports:
        print(f"CHECK readback_top FAIL {args.lef} has no signal pin")
        return 1

    lines = [f"// {args.top}: one {args.macro} wired to ports of the same names", ""]
    lines.append(f"module {args.top} (")
    lines.append(",\n".join(f"    {name}" for name, _, _, _ in ports))
    lines.append(");")
    for name, direction, high, low in ports:
        width = "" if high is None else f" [{high}:{low}]"
        lines.append(f"  {direction}{width} {name};")
    lines.append("")
    lines.append(f"  {args.macro} {args.instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _, _ in ports))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.out}: {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
