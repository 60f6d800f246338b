#!/usr/bin/env python3
# ============================================================================
# make_cases.py : writes the small flat-timing cases for tied spare flops
# ============================================================================
# good/ holds registers on both clocks and a spare flop whose clock, scan
# enable and data are tied low by a spare tie cell: flat timing counts its
# clock pin apart and passes. bad/ is the same design with the tied flop
# named without the spare stem: flat timing must fail it as an unclocked
# register pin. Each folder gets 6_final.v and a lumped 6_final.spef, written
# at test time under the folder given (tests/flat/run: build/flat_cases/inputs).
# Usage: python3 make_cases.py OUTPUT_FOLDER

import os
import sys

CELLS = [
    # name, master, pins (pin, net, direction)
    ("en0", "HB4xp67_ASAP7_75t_R", [("A", "scan_en", "I"), ("Y", "en_0", "O")]),
    ("en1", "HB4xp67_ASAP7_75t_R", [("A", "en_0", "I"), ("Y", "en_1", "O")]),
    ("r0", "SDFHx1_ASAP7_75t_R", [("CLK", "clk_core", "I"), ("D", "d", "I"), ("SE", "en_1", "I"),
                                  ("SI", "d", "I"), ("QN", "n1", "O")]),
    ("r1", "SDFHx1_ASAP7_75t_R", [("CLK", "clk_core", "I"), ("D", "n1", "I"), ("SE", "en_1", "I"),
                                  ("SI", "n1", "I"), ("QN", "q", "O")]),
    ("h0", "SDFHx1_ASAP7_75t_R", [("CLK", "hclk", "I"), ("D", "hd", "I"), ("SE", "en_1", "I"),
                                  ("SI", "hd", "I"), ("QN", "hq", "O")]),
    ("spare_c0_tielo", "TIELOx1_ASAP7_75t_R", [("L", "spare_low", "O")]),
    ("FLOP", "SDFHx1_ASAP7_75t_R", [("CLK", "spare_low", "I"), ("D", "spare_low", "I"),
                                    ("SE", "spare_low", "I"), ("SI", "spare_low", "I"),
                                    ("QN", "spare_open", "O")]),
]
PORTS = [("clk_core", "I"), ("hclk", "I"), ("scan_en", "I"), ("d", "I"), ("q", "O"),
         ("hd", "I"), ("hq", "O")]

CASES = {
    "good": ("spare_c0_flop0", "passes", "a spare flop"),
    "bad": ("extra_flop0", "fails", "a flop without the spare stem"),
}


def netlist(flop, verdict, what):
    lines = ["// " + "=" * 76,
             "// 6_final.v : registers on both clocks and %s whose clock is tied low" % what,
             "// (%s). Written by tests/cases/flat/spares/make_cases.py." % verdict,
             "// " + "=" * 76, "",
             "module blk (%s);" % ", ".join(name for name, _ in PORTS)]
    for name, direction in PORTS:
        lines.append("    %s %s;" % ("input " if direction == "I" else "output", name))
    ports = {name for name, _ in PORTS}
    internal = sorted({net for _, _, pins in CELLS for _, net, _ in pins} - ports)
    lines += ["    wire %s;" % net for net in internal]
    lines.append("")
    for name, master, pins in CELLS:
        name = flop if name == "FLOP" else name
        lines.append("    %s %s (%s);" % (master, name, ", ".join(".%s(%s)" % (p, n) for p, n, _ in pins)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(flop, folder):
    nets = {}
    for name, direction in PORTS:
        nets.setdefault(name, []).append(("P", name, direction))
    for name, _, pins in CELLS:
        name = flop if name == "FLOP" else name
        for pin, net, direction in pins:
            nets.setdefault(net, []).append(("I", "%s:%s" % (name, pin), direction))
    out = ['*SPEF "IEEE 1481-1998"', '*DESIGN "blk"', '*DATE "test case"', '*VENDOR "none"',
           '*PROGRAM "tests/cases/flat/spares/make_cases.py (%s)"' % folder, '*VERSION "1"',
           '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"', "*DIVIDER /", "*DELIMITER :",
           "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM",
           "*L_UNIT 1 HENRY", "", "*PORTS"]
    out += ["%s %s" % port for port in PORTS]
    for net, conns in nets.items():
        # A driver is an input port or a cell output.
        driver = [name for kind, name, direction in conns
                  if (kind == "P") == (direction == "I")]
        if len(conns) < 2 or not driver:
            continue
        out += ["", "*D_NET %s %.1f" % (net, 0.2 * len(conns)), "*CONN"]
        out += ["*%s %s %s" % conn for conn in conns]
        out.append("*CAP")
        out += ["%d %s 0.2" % (i + 1, name) for i, (_, name, _) in enumerate(conns)]
        out.append("*RES")
        loads = [name for _, name, _ in conns if name != driver[0]]
        out += ["%d %s %s 0.01" % (i + 1, driver[0], name) for i, name in enumerate(loads)]
        out.append("*END")
    return "\n".join(out) + "\n"


if len(sys.argv) != 2:
    sys.exit("usage: make_cases.py OUTPUT_FOLDER")
for folder, (flop, verdict, what) in CASES.items():
    path = os.path.join(sys.argv[1], folder)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "6_final.v"), "w") as channel:
        channel.write(netlist(flop, verdict, what))
    with open(os.path.join(path, "6_final.spef"), "w") as channel:
        channel.write(spef(flop, folder))
