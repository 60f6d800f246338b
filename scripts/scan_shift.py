#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation per level
# ============================================================================

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("L", "R", "SL")
MACROS = ("fakeram7_64x28", "fakeram7_256x32")

LEVELS = ("tsa_lane", "tsa_estimator", "tsa_top")
PARTITIONS = ("u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_estimator")

RANDOM_BITS = 96
MARKER_BITS = 24
FORCED_SCOPE = "u_lane2"
FORCED_CHAIN = 2
PERIOD_NS = 10
TOOL_SECONDS = 3600
CONSTANTS = ("0", "1", "x", "z")


# ============================================================================
# Chain plan
# ============================================================================
# A chain is (name, scope, clock, scan_in bit, end, observed bit). The end
# is a net and bit of the flattened netlist, and the observed bit is the
# scan_out bit that shows the chain. Lanes 1 to 3 are seen only through the
# lane compare bits scan_out[7:4].
def chain_plan(level):
    if level != "tsa_top":
        return [("chain %d" % bit, "", "clk_core", bit, ("scan_out", bit), bit) for bit in range(4)]
    plan = []
    for lane in range(4):
        scope = "u_lane%d" % lane
        for bit in range(4):
            if lane == 0:
                plan.append(("%s chain %d" % (scope, bit), scope, "clk_core", bit, ("scan_out", bit), bit))
            else:
                plan.append(("%s chain %d" % (scope, bit), scope, "clk_core", bit,
                             (scope + ".scan_out", bit), None))
    for bit in range(4):
        plan.append(("u_estimator chain %d" % bit, "u_estimator", "clk_core", 4 + bit,
                     ("scan_out", 8 + bit), 8 + bit))
    plan.append(("clk_core chain 0", "", "clk_core", 8, ("scan_out", 12), 12))
    plan.append(("clk_core chain 1", "", "clk_core", 9, ("scan_out", 13), 13))
    plan.append(("hclk chain", "", "hclk", 10, ("scan_out", 14), 14))
    return plan


def netlist_paths(level, overrides):
    needed = [level] + (["tsa_lane", "tsa_estimator"] if level == "tsa_top" else [])
    default = os.path.join(ROOT, "build", "%s", "results", "6_final.v")
    return [os.path.abspath(overrides.get(name, default % name)) for name in needed]


def run_tool(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=TOOL_SECONDS)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-12:]
        raise RuntimeError("%s exited with %d (log %s)\n    %s"
                           % (command[0], result.returncode, log, "\n    ".join(tail)))


def cell_kind(cell_type):
    if cell_type in MACROS:
        return "macro"
    match = re.match(r"^([A-Z]+)\w*_ASAP7_75t_(L|R|SL)$", cell_type)
    if not match:
        return "other"
    kinds = {"SDFH": "scan", "SDFL": "scan", "ICG": "gate", "BUF": "buffer", "HB": "buffer",
             "INV": "inverter", "CKINVDC": "inverter", "DFFHQN": "flop", "DFFHQ": "flop",
             "DFFLQN": "flop", "DFFLQ": "flop", "DFFASRHQN": "flop", "DHL": "latch", "DLL": "latch",
             "AND": "and"}
    return kinds.get(match.group(1), "logic")


# ============================================================================
# Cell models
# ============================================================================
# Models come from the SS Liberty files of every threshold flavour. The
# platform's own Verilog models cover RVT only and build their flops from
# UDPs, so they serve neither the LVT cells nor Verilator.
def liberty_files():
    files = []
    for group in LIB_GROUPS:
        for threshold in THRESHOLDS:
            pattern = re.compile(r"asap7sc7p5t_%s_%sVT_SS_nldm_\d+\.lib(\.gz)?$" % (group, threshold))
            found = sorted(name for name in os.listdir(LIB_DIR) if pattern.match(name))
            if not found:
                raise RuntimeError("no SS Liberty file for %s %sVT in %s" % (group, threshold, LIB_DIR))
            files.append(os.path.join(LIB_DIR, found[-1]))
    return files


def write_models(folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "models.ys"), "w") as handle:
        for path in liberty_files():
            handle.write("read_liberty -ignore_miss_func %s\n" % path)
        for macro in MACROS:
            handle.write("read_liberty -lib %s\n" % os.path.join(LIB_DIR, macro + ".lib"))
        handle.write("write_verilog -noattr cells.v\n")
        handle.write("write_verilog -noattr -blackboxes shells.v\n")
    run_tool(["yosys", "-q", "-s", "models.ys"], os.path.join(folder, "models.log"), folder)

    # read_liberty skips the clock gates, whose latch is a statetable. The
    # latch holds ENA | SE while CLK is low.
    gates = set()
    edges = {}
    for path in liberty_files():
        if "_SEQ_" in path:
            with open(path) as handle:
                parts = re.split(r"\bcell\s*\(\s*(\w+)\s*\)", handle.read())
            for cell, body in zip(parts[1::2], parts[2::2]):
                if cell.startswith("ICG"):
                    gates.add(cell)
                elif cell_kind(cell) == "scan":
                    clocked = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", body)
                    edges[cell] = clocked.group(1) if clocked else None
    if not gates:
        raise RuntimeError("no clock gate in the SEQ Liberty files")
    if not edges:
        raise RuntimeError("no scan flop in the SEQ Liberty files")
    lines = ["// gates.v : clock gate models, written by scripts/scan_shift.py", ""]
    for gate in sorted(gates):
        lines += ["module %s (CLK, ENA, SE, GCLK);" % gate,
                  "    input CLK, ENA, SE;",
                  "    output GCLK;",
                  "    reg enabled;",
                  "    always @(CLK or ENA or SE)",
                  "        if (!CLK) enabled = ENA | SE;",
                  "    assign GCLK = CLK & enabled;",
                  "endmodule", ""]
    with open(os.path.join(folder, "gates.v"), "w") as handle:
        handle.write("\n".join(lines))
    check_edges(folder, edges)
    return [os.path.join(folder, name) for name in ("cells.v", "gates.v", "shells.v")]


# Each scan flop model is clocked on a falling and a rising edge with SI
# low, then on a second falling edge with SI high. A rising-edge model must
# show QN high and a falling-edge one QN low, which catches a model that
# lost the inversion of clocked_on "!CLK".
def check_edges(folder, edges):
    odd = sorted(cell for cell, clocked in edges.items() if clocked not in ("CLK", "!CLK"))
    if odd:
        raise RuntimeError("scan flop %s is clocked on %s in the Liberty" % (odd[0], edges[odd[0]]))
    cells = sorted(edges)
    lines = ["// edges_tb.v : scan flop clock edge check, written by scripts/scan_shift.py",
             "`timescale 1ns / 1ps", "", "module edges_tb;",
             "    reg clock = 1'b1;",
             "    reg shift_in = 1'b0;"]
    for index, cell in enumerate(cells):
        lines += ["    wire qn%d;" % index,
                  "    %s flop%d (.CLK(clock), .D(1'b0), .SE(1'b1), .SI(shift_in), .QN(qn%d));"
                  % (cell, index, index)]
    lines += ["", "    initial begin",
              "        #1 clock = 1'b0;",
              "        #1 clock = 1'b1;",
              "        #1 shift_in = 1'b1;",
              "        #1 clock = 1'b0;",
              "        #1;"]
    lines += ["        $display(\"EDGE %s %%b\", qn%d);" % (cell, index) for index, cell in enumerate(cells)]
    lines += ["        $finish;", "    end", "endmodule", ""]
    with open(os.path.join(folder, "edges_tb.v"), "w") as handle:
        handle.write("\n".join(lines))
    run_tool(["iverilog", "-g2012", "-s", "edges_tb", "-o", "edges.vvp", "edges_tb.v", "cells.v"],
             os.path.join(folder, "edges_compile.log"), folder)
    run_tool(["vvp", "-n", "edges.vvp"], os.path.join(folder, "edges.log"), folder)

    seen = {}
    with open(os.path.join(folder, "edges.log")) as handle:
        for line in handle:
            if line.startswith("EDGE "):
                _, cell, value = line.split()
                seen[cell] = value
    wrong = [cell for cell in cells if seen.get(cell) != ("1" if edges[cell] == "CLK" else "0")]
    if wrong:
        raise RuntimeError("%d of %d scan flop models miss their clock edge, first %s (clocked on %s, QN %s)"
                           % (len(wrong), len(cells), wrong[0], edges[wrong[0]], seen.get(wrong[0], "absent")))


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, level, paths, models, folder):
        with open(os.path.join(folder, "read.ys"), "w") as handle:
            for path in models:
                handle.write("read_verilog -lib %s\n" % path)
            for path in paths:
                handle.write("read_verilog %s\n" % path)
            handle.write("hierarchy -check -top %s\n" % level)
            handle.write("flatten\n")
            handle.write("write_json netlist.json\n")
        run_tool(["yosys", "-q", "-s", "read.ys"], os.path.join(folder, "read.log"), folder)
        with open(os.path.join(folder, "netlist.json")) as handle:
            module = json.load(handle)["modules"][level]

        self.level = level
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = {name: net["bits"] for name, net in module["netnames"].items()}
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = ("cell", name, pin)
        self.roots = {}

    def pin(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if len(bits) == 1 else "z"

    # The input port behind a pin, through buffers and inverters, and for
    # a clock also through clock gates. Returns (port, inversions), or
    # (None, reason) when something else drives it.
    def root(self, bit, through_gates):
        key = (bit, through_gates)
        if key not in self.roots:
            inversions = 0
            seen = set()
            result = None
            while result is None:
                source = self.driver.get(bit)
                if bit in CONSTANTS:
                    result = (None, "constant %s" % bit)
                elif bit in seen:
                    result = (None, "a loop")
                elif source is None:
                    result = (None, "an undriven net")
                elif source[0] == "port":
                    result = (source[1], inversions)
                else:
                    seen.add(bit)
                    kind = cell_kind(self.cells[source[1]]["type"])
                    if kind in ("buffer", "inverter"):
                        inversions += kind == "inverter"
                        bit = self.pin(source[1], "A")
                    elif kind == "gate" and through_gates:
                        bit = self.pin(source[1], "CLK")
                    else:
                        result = (None, "%s (%s)" % (source[1], self.cells[source[1]]["type"]))
            self.roots[key] = result
        return self.roots[key]

    # A scan flop takes its bit on the falling clock edge when it is an
    # SDFL on a true clock or an SDFH on an inverted one.
    def falling(self, flop):
        _, inversions = self.root(self.pin(flop, "CLK"), True)
        inverted = isinstance(inversions, int) and inversions % 2 == 1
        return self.cells[flop]["type"].startswith("SDFL") != inverted

    # Every cell that can change a shifted bit: the cones of the scan
    # outputs and of each scan flop's SI, SE and CLK pins. A scan flop's
    # D pin is left undriven, so a flop that is not in shift shows X.
    def shift_cone(self):
        pending = list(self.ports["scan_out"]["bits"])
        for name, cell in self.cells.items():
            if cell_kind(cell["type"]) == "scan":
                pending += [self.pin(name, pin) for pin in ("SI", "SE", "CLK")]
        kept = set()
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen or bit in CONSTANTS:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None or source[0] == "port" or source[1] in kept:
                continue
            cell = self.cells[source[1]]
            kept.add(source[1])
            skip = ("D",) if cell_kind(cell["type"]) == "scan" else ()
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input" and pin not in skip:
                    pending += bits
        return kept

    def write_cone(self, path):
        kept = self.shift_cone()

        def net(bits):
            names = ["1'b%s" % bit if bit in CONSTANTS else "n%d" % bit for bit in reversed(bits)]
            return names[0] if len(names) == 1 else "{%s}" % ", ".join(names)

        lines = ["// %s : shift cone of %s, written by scripts/scan_shift.py" % (os.path.basename(path), self.level),
                 "", "module %s (%s);" % (self.level, ", ".join(self.ports))]
        bits = set()
        for name, port in self.ports.items():
            width = len(port["bits"])
            lines.append("    %s %s%s;" % (port["direction"], "[%d:0] " % (width - 1) if width > 1 else "", name))
            bits.update(bit for bit in port["bits"] if bit not in CONSTANTS)
        for name in kept:
            for pin_bits in self.cells[name]["connections"].values():
                bits.update(bit for bit in pin_bits if bit not in CONSTANTS)
        lines += ["    wire n%d;" % bit for bit in sorted(bits)]
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                target = name if len(port["bits"]) == 1 else "%s[%d]" % (name, index)
                if port["direction"] == "input":
                    lines.append("    assign n%d = %s;" % (bit, target))
                else:
                    lines.append("    assign %s = %s;" % (target, net([bit])))
        for name in sorted(kept):
            cell = self.cells[name]
            pins = ", ".join(".%s(%s)" % (pin, net(pin_bits)) for pin, pin_bits in sorted(cell["connections"].items())
                             if pin_bits)
            lines.append("    %s \\%s (%s);" % (cell["type"], name, pins))
        lines += ["endmodule", ""]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        return len(kept)


# ============================================================================
# Chain trace
# ============================================================================
# Each chain is traced backwards from its end through buffers, inverters
# and the SI to QN path of each scan flop, to its scan_in bit. The trace
# gives the flops in shift order and the parity, which is 1 when the chain
# unloads the inverse of what it loads.
def trace_chain(netlist, chain):
    _, scope, clock, in_bit, (end_net, end_bit), _ = chain
    result = {"flops": [], "parity": 0, "errors": []}
    errors = result["errors"]
    if end_bit >= len(netlist.names.get(end_net, [])):
        errors.append("no net %s[%d]" % (end_net, end_bit))
        return result
    start = netlist.ports["scan_in"]["bits"][in_bit]
    bit = netlist.names[end_net][end_bit]
    flops = []
    seen = set()
    while bit != start:
        source = netlist.driver.get(bit)
        if bit in CONSTANTS or source is None:
            errors.append("starts at %s" % ("constant %s" % bit if bit in CONSTANTS else "an undriven net"))
            break
        if source[0] == "port":
            errors.append("starts at %s[%d], not scan_in[%d]" % (source[1], source[2], in_bit))
            break
        cell = source[1]
        kind = cell_kind(netlist.cells[cell]["type"])
        if cell in seen:
            errors.append("loops at %s" % cell)
            break
        seen.add(cell)
        if kind == "scan" and source[2] == "QN":
            flops.append(cell)
            result["parity"] ^= 1
            bit = netlist.pin(cell, "SI")
        elif kind in ("buffer", "inverter"):
            result["parity"] ^= kind == "inverter"
            bit = netlist.pin(cell, "A")
        elif kind == "and" and netlist.cells[cell]["type"].startswith("AND2"):
            # The chain outputs are gated by scan_mode, which is high in
            # shift, so the gate passes its other input.
            inputs = [netlist.pin(cell, pin) for pin in ("A", "B")]
            gated = [netlist.root(input_bit, False) == ("scan_mode", 0) for input_bit in inputs]
            if gated.count(True) != 1:
                errors.append("starts at %s (%s), not gated by scan_mode alone" % (cell, netlist.cells[cell]["type"]))
                break
            bit = inputs[gated.index(False)]
        else:
            errors.append("starts at %s (%s)" % (cell, netlist.cells[cell]["type"]))
            break
    flops.reverse()
    result["flops"] = flops
    if not flops and not errors:
        errors.append("holds no scan flop")

    # Falling-edge flops must lead the chain. One behind a rising-edge flop
    # takes that flop's new bit half a cycle later, and the chain drops a bit.
    late = []
    behind = False
    for index, flop in enumerate(flops):
        if not netlist.falling(flop):
            behind = True
        elif behind:
            late.append(index)
    if late:
        first = late[0]
        message = ("falling-edge %s (%s) follows rising-edge %s (%s) and takes its bit in the same cycle"
                   % (flops[first], netlist.cells[flops[first]]["type"],
                      flops[first - 1], netlist.cells[flops[first - 1]]["type"]))
        if len(late) > 1:
            message += ", %d more falling-edge flops behind it" % (len(late) - 1)
        errors.append(message)

    # One clock, and flops of the chain's own block only
    clocks = {}
    for flop in flops:
        port, detail = netlist.root(netlist.pin(flop, "CLK"), True)
        key = port if port else "no port (%s)" % detail
        clocks[key] = clocks.get(key, 0) + 1
    if len(clocks) > 1:
        errors.append("mixes clocks: %s" % ", ".join("%s %d" % item for item in sorted(clocks.items())))
    elif clocks and clock not in clocks:
        errors.append("clocked by %s, not %s" % (next(iter(clocks)), clock))
    if scope:
        strays = [flop for flop in flops if not flop.startswith(scope + ".")]
    else:
        strays = [flop for flop in flops if flop.split(".")[0] in PARTITIONS]
    if strays:
        errors.append("%d flops outside %s, first %s" % (len(strays), scope or "the top", strays[0]))
    return result


def trace_level(netlist, plan):
    chains = [trace_chain(netlist, chain) for chain in plan]
    problems = []

    owner = {}
    for chain, entry in zip(plan, chains):
        for flop in entry["flops"]:
            if flop in owner:
                problems.append("%s is in %s and %s" % (flop, owner[flop], chain[0]))
            owner[flop] = chain[0]

    counts = {}
    orphans = []
    enables = []
    for name, cell in netlist.cells.items():
        kind = cell_kind(cell["type"])
        counts[kind] = counts.get(kind, 0) + 1
        if kind != "scan":
            continue
        if netlist.falling(name):
            counts["falling"] = counts.get("falling", 0) + 1
        port, detail = netlist.root(netlist.pin(name, "SE"), False)

        # Release 1.3's spare flops stay out of the chains with SE tied low
        tie = str(detail).split(" ")[0].split(".")[-1]
        if name.split(".")[-1].startswith("spare_") and name not in owner and port is None \
                and tie.startswith("spare_") and "TIELO" in str(detail):
            counts["spare"] = counts.get("spare", 0) + 1
            continue
        if name not in owner:
            orphans.append(name)
        if port != "scan_en" or detail != 0:
            enables.append("%s from %s" % (name, port or detail))
    if orphans:
        problems.append("%d scan flops in no chain: %s" % (len(orphans), ", ".join(orphans[:3])))
    if enables:
        problems.append("%d scan flops with SE not on scan_en: %s" % (len(enables), ", ".join(enables[:3])))

    # The lanes must unload alike for the compare to stay low.
    lengths = {}
    for chain, entry in zip(plan, chains):
        if chain[1].startswith("u_lane"):
            lengths.setdefault(chain[3], set()).add(len(entry["flops"]))
    for bit, found in sorted(lengths.items()):
        if len(found) > 1:
            problems.append("lane chain %d lengths differ: %s" % (bit, sorted(found)))
    return chains, problems, counts


# ============================================================================
# Stimulus and harness
# ============================================================================
# Every scan_in bit gets its own random stream, cleared for MARKER_BITS
# after RANDOM_BITS except for one marker bit, whose place differs per bit.
def stream(bit, length):
    generator = random.Random(1000 + bit)
    bits = [generator.getrandbits(1) for _ in range(length)]
    for position in range(RANDOM_BITS, min(RANDOM_BITS + MARKER_BITS, length)):
        bits[position] = 1 if position == RANDOM_BITS + 4 + bit else 0
    return bits


def write_harness(netlist, folder, cycles, force):
    width_in = len(netlist.ports["scan_in"]["bits"])
    width_out = len(netlist.ports["scan_out"]["bits"])
    connections = []
    for name, port in netlist.ports.items():
        if port["direction"] == "output":
            value = name if name == "scan_out" else ""
        elif name in ("clk_core", "hclk"):
            value = "clock"
        elif name in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = "%d'd0" % len(port["bits"])
        connections.append("        .%s(%s)" % (name, value))

    lines = [
        "// scan_shift_tb.v : shift harness, written by scripts/scan_shift.py",
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "    reg clock = 1'b1;",
        "    reg [%d:0] scan_in = %d'd0;" % (width_in - 1, width_in),
        "    wire [%d:0] scan_out;" % (width_out - 1),
        "    reg [%d:0] stimulus [0:%d];" % (width_in - 1, cycles - 1),
        "    integer cycle;",
        "",
        "    %s dut (" % netlist.level,
        ",\n".join(connections),
        "    );",
        "",
        "    // Starting high opens every clock gate's latch before the first edge",
        "    always #%g clock = ~clock;" % (PERIOD_NS / 2),
        "",
        "    initial begin",
        "        $readmemh(\"stimulus.hex\", stimulus);",
        "        for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "            #%g scan_in = stimulus[cycle];" % (PERIOD_NS / 2 + 1),
    ]
    if force:
        lines += ["            if (cycle == %d)" % force["cycle"],
                  "                force dut.%s = 1'b1;" % force["path"]]
    lines += [
        "            #%g $display(\"OUT %%0d %%b\", cycle, scan_out);" % (PERIOD_NS / 2 - 2),
        "            #1;",
        "        end",
        "        $display(\"SIM DONE\");",
        "        $finish;",
        "    end",
        "endmodule",
        "",
    ]
    with open(os.path.join(folder, "scan_shift_tb.v"), "w") as handle:
        handle.write("\n".join(lines))


def simulate(folder, sources):
    files = [os.path.join(folder, "scan_shift_tb.v")] + sources
    run_tool(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "sim.vvp"] + files,
             os.path.join(folder, "compile.log"), folder)
    run_tool(["vvp", "-n", "sim.vvp"], os.path.join(folder, "sim.log"), folder)
    outputs = []
    done = False
    with open(os.path.join(folder, "sim.log")) as handle:
        for line in handle:
            if line.startswith("OUT "):
                _, cycle, value = line.split()
                if int(cycle) != len(outputs):
                    raise RuntimeError("sim.log jumps to cycle %s" % cycle)
                outputs.append(value[::-1])
            elif line.strip() == "SIM DONE":
                done = True
    if not done:
        raise RuntimeError("the simulation stopped early (log %s)" % os.path.join(folder, "sim.log"))
    return outputs


# ============================================================================
# Results
# ============================================================================
def judge_unload(entry, bits, outputs, observed):
    length = len(entry["flops"])
    seen = "".join(row[observed] for row in outputs)
    expected = "".join(str(bit ^ entry["parity"]) for bit in bits)
    unknown = sum(value not in "01" for value in seen[length:])
    mismatches = sum(value in "01" and value != expected[cycle - length]
                     for cycle, value in enumerate(seen) if cycle >= length)

    # The marker window places the data in the unload without the trace.
    window = expected[RANDOM_BITS - 16:RANDOM_BITS + MARKER_BITS]
    found = seen.find(window)
    measured = found - (RANDOM_BITS - 16) if found >= 0 else None
    errors = []
    if measured != length:
        errors.append("marker out after %s cycles" % ("no" if measured is None else measured))
    if mismatches:
        errors.append("%d bits differ" % mismatches)
    if unknown:
        errors.append("%d bits unknown" % unknown)
    return errors


def judge_compare(outputs, bit, length, end, forced):
    errors = []
    before = [outputs[cycle][4 + bit] for cycle in range(length, end)]
    unknown = sum(value not in "01" for value in before)
    if unknown:
        errors.append("%d bits unknown" % unknown)
    if "1" in before:
        errors.append("high in %d cycles" % before.count("1"))
    if forced and "1" not in [row[4 + bit] for row in outputs[end:]]:
        errors.append("stays low with lane 2 forced")
    return errors


def run_level(level, arguments, overrides, models):
    started = time.time()
    folder = os.path.join(arguments.build, level)
    os.makedirs(folder, exist_ok=True)
    paths = netlist_paths(level, overrides)
    absent = [path for path in paths if not os.path.isfile(path)]
    if absent:
        return [(level, "-", "-", "-", "FAIL")], ["%s: no netlist %s" % (level, ", ".join(absent))], True

    netlist = Netlist(level, paths, models, folder)
    plan = chain_plan(level)
    chains, problems, counts = trace_level(netlist, plan)
    notes = ["%s: %s" % (level, problem) for problem in problems]
    notes.append("%s: %d scan flops (%d on the falling edge, %d spares out of the chains), "
                 "%d other flip-flops, %d latches, %d clock gates, %d memories"
                 % (level, counts.get("scan", 0), counts.get("falling", 0), counts.get("spare", 0),
                    counts.get("flop", 0), counts.get("latch", 0), counts.get("gate", 0),
                    counts.get("macro", 0)))

    # Stimulus, and at the top one lane 2 flop held after the first unload
    longest = max(len(entry["flops"]) for entry in chains)
    cycles = longest + RANDOM_BITS + MARKER_BITS
    force = None
    if level == "tsa_top":
        index = [chain[1:4:2] for chain in plan].index((FORCED_SCOPE, FORCED_CHAIN))
        flops = chains[index]["flops"]
        if flops:
            position = 3 * len(flops) // 4
            flop = flops[position]
            bit = netlist.pin(flop, "QN")
            force = {"cycle": cycles, "flop": flop, "path": "n%d" % bit}
            if arguments.full:
                named = [(name, bits.index(bit)) for name, bits in netlist.names.items()
                         if bit in bits and name.startswith(FORCED_SCOPE + ".")]
                if not named:
                    raise RuntimeError("no net name for the QN of %s" % flop)
                name, offset = min(named, key=lambda item: ("$" in item[0], item[0]))
                local = name[len(FORCED_SCOPE) + 1:]
                if not re.match(r"^[A-Za-z_]\w*$", local):
                    local = "\\%s " % local
                if len(netlist.names[name]) > 1:
                    local = "%s[%d]" % (local, offset)
                force["path"] = "%s.%s" % (FORCED_SCOPE, local)
            cycles += len(flops) - position + 32
            notes.append("%s: %s QN held at 1 from cycle %d" % (level, flop, force["cycle"]))
    width_in = len(netlist.ports["scan_in"]["bits"])
    streams = [stream(bit, cycles) for bit in range(width_in)]
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        for cycle in range(cycles):
            handle.write("%x\n" % sum(streams[bit][cycle] << bit for bit in range(width_in)))

    # The shift cone simulates four to five times faster than the whole
    # netlist and unloads the same bits.
    if arguments.full:
        sources = models + paths
        notes.append("%s: whole netlist simulated" % level)
    else:
        sources = models + [os.path.join(folder, "cone.v")]
        kept = netlist.write_cone(sources[-1])
        notes.append("%s: shift cone of %d of %d cells simulated" % (level, kept, len(netlist.cells)))
    write_harness(netlist, folder, cycles, force)
    outputs = simulate(folder, sources)

    rows = []
    failed = bool(problems)
    if problems:
        rows.append((level, "scan flops", "-", str(counts.get("scan", 0)),
                     "FAIL: %d finding%s, listed below" % (len(problems), "s" * (len(problems) > 1))))
    end = force["cycle"] if force else cycles

    # Lanes 1 to 3 unload only into the compare, whose rows follow.
    for chain, entry in zip(plan, chains):
        name, _, clock, in_bit, _, observed = chain
        errors = list(entry["errors"])
        if not errors and observed is not None:
            errors = judge_unload(entry, streams[in_bit], outputs, observed)
        failed |= bool(errors)
        verdict = "PASS" if observed is not None else "PASS, seen through lane compare %d" % in_bit
        rows.append((level, name, clock, str(len(entry["flops"])),
                     "FAIL: " + "; ".join(errors) if errors else verdict))
    if level == "tsa_top":
        for bit in range(4):
            length = max(len(entry["flops"]) for chain, entry in zip(plan, chains)
                         if chain[1].startswith("u_lane") and chain[3] == bit)
            forced = bit == FORCED_CHAIN
            errors = judge_compare(outputs, bit, length, end, forced)
            if forced and force is None:
                errors.append("no lane 2 flop to force")
            failed |= bool(errors)
            rows.append((level, "lane compare %d%s" % (bit, ", lane 2 forced" if forced else ""),
                         "clk_core", "-", "FAIL: " + "; ".join(errors) if errors else "PASS"))
    notes.append("%s: %d shift cycles, %.0f s" % (level, cycles, time.time() - started))
    return rows, notes, failed


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help="any of %s (default: all)" % " ".join(LEVELS))
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="netlist in place of build/LEVEL/results/6_final.v")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan"))
    parser.add_argument("--full", action="store_true", help="simulate the whole netlist, not the shift cone")
    arguments = parser.parse_args()
    arguments.build = os.path.abspath(arguments.build)
    for level in arguments.levels:
        if level not in LEVELS:
            parser.error("unknown level %s" % level)
    overrides = {}
    for item in arguments.netlist:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            parser.error("--netlist takes LEVEL=PATH")
        overrides[level] = path

    rows = []
    notes = []
    failed = False
    try:
        models = write_models(os.path.join(arguments.build, "models"))
    except Exception as error:
        models = None
        notes.append("models: %s" % error)
    for level in arguments.levels or LEVELS:
        try:
            if models is None:
                raise RuntimeError("no cell models")
            result = run_level(level, arguments, overrides, models)
        except Exception as error:
            result = ([(level, "-", "-", "-", "FAIL")], ["%s: %s" % (level, error)], True)
        rows += result[0]
        notes += result[1]
        failed |= result[2]

    header = ("level", "chain", "clock", "length", "result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    for row in [header] + rows:
        print("  ".join(row[column].ljust(widths[column]) for column in range(4)) + "  " + row[4])
    print()
    for note in notes:
        print(note)
    print("SCAN FAIL" if failed else "SCAN PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
