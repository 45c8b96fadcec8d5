#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_floorplan_cases.py    bad layouts for the floorplan check
# ----------------------------------------------------------------------------
"""Write the DEF cases on which check_floorplan.py must fail.

Each case is a small layout that keeps the planned floorplan but for one
fault. Its first line names the failure that the check must print, its
second line the stage to check at, and a third line the outline where it is
not the base one.
"""

from pathlib import Path

HERE = Path(__file__).parent

# Core of 2700.20 x 1485.12 um at margins of 10.12 and 10.88 um, where the
# seven SRAMs alone fill 45 % of it.
DIE = (2720440, 1506880)
SRAMS = [
    # name, master, x, y, orientation
    ("u_pattern", "sky130_sram_2kbyte_1rw1r_32x512_8", 35880, 1079460, "N"),
    ("u_plan_a", "sky130_sram_2kbyte_1rw1r_32x512_8", 758980, 1079460, "N"),
    ("u_plan_b", "sky130_sram_2kbyte_1rw1r_32x512_8", 1482080, 1079460, "N"),
    ("u_stat_power", "sky130_sram_1kbyte_1rw1r_32x256_8", 2205180, 1098500, "N"),
    ("u_log_a", "sky130_sram_2kbyte_1rw1r_32x512_8", 602120, 70880, "FS"),
    ("u_log_b", "sky130_sram_2kbyte_1rw1r_32x512_8", 1435220, 70880, "FS"),
    ("u_stat_timing", "sky130_sram_1kbyte_1rw1r_32x256_8", 2158320, 10880, "FS"),
]
BLOCKAGES = [
    (718980, 1079460, 758980, 1496000),
    (1442080, 1079460, 1482080, 1496000),
    (2165180, 1079460, 2205180, 1496000),
    (1285220, 70880, 1435220, 487420),
    (2118320, 10880, 2158320, 487420),
]
PINS = [
    # name, direction, layer, x, y
    ("clk_smp", "INPUT", "met2", 1360220, 0),
    ("clk_fab", "INPUT", "met2", 1365280, 0),
    ("scan_in[0]", "INPUT", "met2", 1300000, 0),
    ("scan_out[0]", "OUTPUT", "met2", 1420000, 0),
    ("smp_tvalid", "INPUT", "met3", 0, 800000),
    ("rec_tvalid", "OUTPUT", "met3", DIE[0], 450000),
    ("cfg_req", "INPUT", "met3", DIE[0], 700000),
]
# A chain of two flops on clk_smp, from scan_in[0] to scan_out[0]
CELLS = [
    ("first", "sky130_fd_sc_hd__sdfxtp_1", 1300000, 600000),
    ("second", "sky130_fd_sc_hd__sdfxtp_1", 1320000, 600000),
    ("driver", "sky130_fd_sc_hd__buf_2", 1340000, 600000),
]
NETS = {
    "clk_smp": [("PIN", "clk_smp"), ("first", "CLK"), ("second", "CLK")],
    "clk_fab": [("PIN", "clk_fab")],
    "scan_in[0]": [("PIN", "scan_in[0]"), ("first", "SCD")],
    "first_q": [("first", "Q"), ("second", "D"), ("second", "SCD")],
    "second_q": [("second", "Q"), ("driver", "A")],
    "scan_out[0]": [("driver", "X"), ("PIN", "scan_out[0]")],
}


# Compact outline: 2,487.22 x 1,509.60 um die, three SRAMs in the north row,
# the statistics SRAMs flush with the west and east edges of the south row
COMPACT_DIE = (2487220, 1509600)
COMPACT_SRAMS = [
    ("u_pattern", "sky130_sram_2kbyte_1rw1r_32x512_8", 178940, 1082180, "N"),
    ("u_plan_a", "sky130_sram_2kbyte_1rw1r_32x512_8", 902040, 1082180, "N"),
    ("u_plan_b", "sky130_sram_2kbyte_1rw1r_32x512_8", 1625140, 1082180, "N"),
    ("u_stat_power", "sky130_sram_1kbyte_1rw1r_32x256_8", 10120, 10880, "FS"),
    ("u_log_a", "sky130_sram_2kbyte_1rw1r_32x512_8", 510740, 70880, "FS"),
    ("u_log_b", "sky130_sram_2kbyte_1rw1r_32x512_8", 1293840, 70880, "FS"),
    ("u_stat_timing", "sky130_sram_1kbyte_1rw1r_32x256_8", 1997320, 10880, "FS"),
]
COMPACT_BLOCKAGES = [
    (489900, 10880, 510740, 487420),
    (862040, 1082180, 902040, 1498720),
    (1193840, 70880, 1293840, 487420),
    (1585140, 1082180, 1625140, 1498720),
    (1976940, 10880, 1997320, 487420),
]
COMPACT_PINS = [
    ("clk_smp", "INPUT", "met2", 1243540, 0),
    ("clk_fab", "INPUT", "met2", 1248140, 0),
    ("scan_in[0]", "INPUT", "met2", 1150000, 0),
    ("scan_in[1]", "INPUT", "met2", 1160000, 0),
    ("scan_out[0]", "OUTPUT", "met2", 1330000, 0),
    ("scan_out[1]", "OUTPUT", "met2", 1340000, 0),
    ("smp_tvalid", "INPUT", "met3", 0, 800000),
    ("rec_tvalid", "OUTPUT", "met3", COMPACT_DIE[0], 450000),
    ("cfg_req", "INPUT", "met3", COMPACT_DIE[0], 700000),
]
# Two chains on clk_smp: six flops on chain 0 and one on chain 1
COMPACT_CELLS = [(f"flop{index}", "sky130_fd_sc_hd__sdfxtp_1", 1100000 + 20000 * index, 600000) for index in range(7)] + [
    ("driver0", "sky130_fd_sc_hd__buf_2", 1300000, 600000),
    ("driver1", "sky130_fd_sc_hd__buf_2", 1320000, 600000),
]
COMPACT_NETS = {
    "clk_smp": [("PIN", "clk_smp")] + [(f"flop{index}", "CLK") for index in range(7)],
    "clk_fab": [("PIN", "clk_fab")],
    "scan_in[0]": [("PIN", "scan_in[0]"), ("flop0", "SCD")],
    **{f"q{index}": [(f"flop{index}", "Q"), (f"flop{index + 1}", "SCD")] for index in range(5)},
    "q5": [("flop5", "Q"), ("driver0", "A")],
    "scan_out[0]": [("driver0", "X"), ("PIN", "scan_out[0]")],
    "scan_in[1]": [("PIN", "scan_in[1]"), ("flop6", "SCD")],
    "q6": [("flop6", "Q"), ("driver1", "A")],
    "scan_out[1]": [("driver1", "X"), ("PIN", "scan_out[1]")],
}


# The 1,024-slot derivative: a core of 3,412.28 x 1,544.96 um, where the nine
# SRAMs alone fill 45 % of it, with u_stat_power and the four plan macros in
# the north row, 40 um from the west edge and flush with the east edge
PLAN_DIE = (3432520, 1566720)
PLAN_NORTH = [("u_stat_power", "sky130_sram_1kbyte_1rw1r_32x256_8", 50220, 1158340)] + [
    (name, "sky130_sram_2kbyte_1rw1r_32x512_8", x, 1139300)
    for name, x in (("u_plan_a.u_low", 570000), ("u_plan_a.u_high", 1293100),
                    ("u_plan_b.u_low", 2016200), ("u_plan_b.u_high", 2739300))]
PLAN_SRAMS = [(name, master, x, y, "N") for name, master, x, y in PLAN_NORTH] + [
    ("u_pattern", "sky130_sram_2kbyte_1rw1r_32x512_8", 235060, 10880, "FS"),
    ("u_log_a", "sky130_sram_2kbyte_1rw1r_32x512_8", 958160, 70880, "FS"),
    ("u_log_b", "sky130_sram_2kbyte_1rw1r_32x512_8", 1791260, 70880, "FS"),
    ("u_stat_timing", "sky130_sram_1kbyte_1rw1r_32x256_8", 2514360, 10880, "FS"),
]
PLAN_BLOCKAGES = [
    (530000, 1139300, 570000, 1555840),
    (1253100, 1139300, 1293100, 1555840),
    (1976200, 1139300, 2016200, 1555840),
    (2699300, 1139300, 2739300, 1555840),
    (918160, 10880, 958160, 487420),
    (1641260, 70880, 1791260, 487420),
    (2474360, 10880, 2514360, 487420),
]
PLAN_PINS = [
    ("clk_smp", "INPUT", "met2", 1716260, 0),
    ("clk_fab", "INPUT", "met2", 1721320, 0),
    ("scan_in[0]", "INPUT", "met2", 1656000, 0),
    ("scan_out[0]", "OUTPUT", "met2", 1776000, 0),
    ("smp_tvalid", "INPUT", "met3", 0, 800000),
    ("rec_tvalid", "OUTPUT", "met3", PLAN_DIE[0], 450000),
    ("cfg_req", "INPUT", "met3", PLAN_DIE[0], 700000),
]


def write(name, expect, stage, srams=SRAMS, blockages=BLOCKAGES, pins=PINS, cells=CELLS, nets=NETS,
          halo=True, die=DIE, outline=None):
    lines = [f"# expect: {expect}", f"# stage: {stage}"] + ([f"# outline: {outline}"] if outline else []) + [
             "# Written by make_floorplan_cases.py; edit that script, not this file.",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dwelltrack ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    for layer, pitch in (("met1", 340), ("met2", 460), ("met3", 680), ("met4", 920), ("met5", 3400)):
        lines.append(f"TRACKS X {pitch // 2} DO {die[0] // pitch} STEP {pitch} LAYER {layer} ;")
        lines.append(f"TRACKS Y {pitch // 2} DO {die[1] // pitch} STEP {pitch} LAYER {layer} ;")

    lines.append(f"COMPONENTS {len(srams) + len(cells)} ;")
    for wrapper, master, x, y, orient in srams:
        keep = " + HALO 20000 20000 20000 20000" if halo is True or wrapper != halo else ""
        lines.append(f"    - {wrapper}.u_macro {master} + FIXED ( {x} {y} ) {orient}{keep} ;")
    for cell, master, x, y in cells:
        lines.append(f"    - {cell} {master} + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(pins) + 2} ;")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {supply} + NET {supply} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append(f"      + PORT + LAYER met5 ( -1350000 -800 ) ( 1350000 800 ) + FIXED ( 1360220 500000 ) N ;")
    for port, direction, layer, x, y in pins:
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -140 0 ) ( 140 1000 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")

    lines.append(f"BLOCKAGES {len(blockages)} ;")
    for x0, y0, x1, y1 in blockages:
        lines.append(f"    - PLACEMENT + SOFT RECT ( {x0} {y0} ) ( {x1} {y1} ) ;")
    lines.append("END BLOCKAGES")

    lines.append("SPECIALNETS 2 ;")
    lines.append("    - VDD ( PIN VDD ) ( * VPWR ) + USE POWER + ROUTED met4 1600 + SHAPE STRIPE ( 20000 20000 ) ( 20000 1480000 ) ;")
    lines.append("    - VSS ( PIN VSS ) ( * VGND ) + USE GROUND + ROUTED met4 1600 + SHAPE STRIPE ( 40000 20000 ) ( 40000 1480000 ) ;")
    lines.append("END SPECIALNETS")

    lines.append(f"NETS {len(nets)} ;")
    for net, connections in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    (HERE / f"{name}.def").write_text("\n".join(lines) + "\n")


def replace(rows, key, **change):
    return [tuple(change.get(str(index), value) for index, value in enumerate(row)) if row[0] == key else row for row in rows]


def main():
    write("floorplan_macro_r90", "u_pattern is in R90", "floorplan",
          srams=replace(SRAMS, "u_pattern", **{"4": "W"}))
    write("floorplan_pin_side", "pins on their planned sides: clk_smp on the north side", "floorplan",
          pins=replace(PINS, "clk_smp", **{"4": DIE[1]}))
    write("floorplan_no_halo", "u_log_b has a halo", "floorplan", halo="u_log_b")
    write("floorplan_no_blockage", "a soft blockage covers the channel between u_log_a and u_log_b", "floorplan",
          blockages=[box for box in BLOCKAGES if box[0] != 1285220])
    write("floorplan_utilization", "utilization 40.", "floorplan", die=(DIE[0], DIE[1] + 168640))
    write("floorplan_li1_pin", "pins and supply wires on met1 to met5 alone: also li1", "floorplan",
          pins=replace(PINS, "smp_tvalid", **{"2": "li1"}))
    write("floorplan_log_lift", "u_log_a stands 40.00 um above the south edge", "floorplan",
          srams=replace(SRAMS, "u_log_a", **{"3": 50880}))
    write("place_chain_crosses", "chain 0 has 2 flops on clk_smp, but crosses clk_fab and clk_smp", "place",
          nets={**NETS, "clk_smp": [("PIN", "clk_smp"), ("first", "CLK")],
                "clk_fab": [("PIN", "clk_fab"), ("second", "CLK")]})
    write("place_chain_open", "chain 0 runs from scan_in[0] to scan_out[0]: it is open after second", "place",
          nets={name: net for name, net in NETS.items() if name != "scan_out[0]"})
    write("place_plain_flop", "every flop has scan: not second", "place",
          cells=replace(CELLS, "second", **{"1": "sky130_fd_sc_hd__dfxtp_1"}))

    compact = dict(srams=COMPACT_SRAMS, blockages=COMPACT_BLOCKAGES, pins=COMPACT_PINS, cells=COMPACT_CELLS,
                   nets=COMPACT_NETS, die=COMPACT_DIE, outline="compact")
    write("compact_not_flush", "u_stat_timing is flush with the east edge", "floorplan",
          **{**compact, "srams": replace(COMPACT_SRAMS, "u_stat_timing", **{"2": 1990000})})
    write("compact_channel", "the channel between the dwell logs is 150.00 um", "floorplan",
          **{**compact, "srams": replace(replace(COMPACT_SRAMS, "u_log_a", **{"2": 485740}), "u_log_b", **{"2": 1318840})})
    write("compact_chains_unbalanced", "the 2 chains on clk_smp hold 1 to 6 flops", "place", **compact)
    write("compact_aspect", "die width over height 1.737, planned 1.3 to 1.7", "floorplan",
          **{**compact, "die": (COMPACT_DIE[0], 1432000)})

    plan = dict(srams=PLAN_SRAMS, blockages=PLAN_BLOCKAGES, pins=PLAN_PINS, die=PLAN_DIE, outline="plan1024")
    shifted = [(name, master, x - 20000 if orient == "N" else x, y, orient) for name, master, x, y, orient in PLAN_SRAMS]
    write("plan1024_north_lead", "u_stat_power lies 20.10 um from the west edge, planned 40", "floorplan",
          **{**plan, "srams": shifted,
             "blockages": [(x0 - 20000, y0, x1 - 20000, y1) if y0 > 1000000 else (x0, y0, x1, y1)
                           for x0, y0, x1, y1 in PLAN_BLOCKAGES]})


if __name__ == "__main__":
    main()
