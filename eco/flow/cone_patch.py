#!/usr/bin/env python3
# ============================================================================
# cone_patch.py : functional patch from two synthesized netlists
# ============================================================================

import argparse
import collections
import hashlib
import random
import re
import subprocess
import sys

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.read(path)

    def bits(self, text):
        text = text.strip()
        if text.startswith("{"):
            result = []
            for part in split_top(text[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-FxXzZ_]+)", text)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", "").replace("x", "0").replace("z", "0"),
                        {"h": 16, "b": 2, "d": 10}[constant.group(2)])
            return ["const%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
        match = re.fullmatch(IDENTIFIER + r"\s*(\[(\d+)(:(\d+))?\])?", text)
        if not match:
            raise ValueError("unparsed expression: %r" % text)
        name = match.group(1).lstrip("\\")
        if match.group(2):
            high = int(match.group(3))
            low = int(match.group(5)) if match.group(5) else high
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                for name in declaration.group(5).split(","):
                    name = name.strip().lstrip("\\")
                    if declaration.group(2):
                        self.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) != "wire":
                        self.ports[name] = declaration.group(1)
                continue
            if statement.startswith("assign"):
                raise ValueError("assign statements are not expected: %r" % statement[:80])
            instance = re.match(IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError("unparsed statement: %r" % statement[:80])
            master, name, connections = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
            pins = {}
            for connection in split_top(connections):
                pin = re.match(r"\.(\w+)\s*\((.*)\)$", connection.strip(), re.S)
                if not pin:
                    raise ValueError("unparsed connection: %r" % connection[:80])
                nets = self.bits(pin.group(2)) if pin.group(2).strip() else []
                if len(nets) == 1:
                    pins[pin.group(1)] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins["%s[%d]" % (pin.group(1), index)] = net
            self.cells[name] = (master, pins)

        for port, direction in self.ports.items():
            if direction == "input":
                for net in self.bits(port):
                    self.drivers[net] = ("port", net, None)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.drivers[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def is_standard(master):
        return master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM"))

    def is_output(self, master, pin):
        if self.is_standard(master):
            return pin in CELL_OUTPUTS
        return None

    def is_register(self, name):
        master = self.cells[name][0]
        return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


def split_statements(body):
    statements, depth, start = [], 0, 0
    for index, char in enumerate(body):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == ";" and depth == 0:
            statements.append(body[start:index])
            start = index + 1
    return statements


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    if text[start:].strip():
        parts.append(text[start:])
    return parts


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Nets are compared by their values over random patterns of the sources
# (registers, ports, macro pins), with the same values in both netlists for
# a source of the same name, and by the set of sources in their cones. Half
# the patterns are uniform, a quarter biased to ones and a quarter to zeros,
# so that wide decodes are excited. The equivalence proof at sign-off
# judges the result.

PATTERNS = 1 << 16
UNIFORM = (1 << (PATTERNS // 2)) - 1
HIGH = ((1 << (PATTERNS * 3 // 4)) - 1) ^ UNIFORM
ALL = (1 << PATTERNS) - 1
LOW = ALL ^ UNIFORM ^ HIGH


def function_of(master):
    return re.sub(r"x[0-9p]+(f)?_ASAP7_75t_\w+$", "", master)


def register_base(name):
    return name.split("$")[0]


def evaluate(function, pin, inputs):
    if function == "BUF":
        return inputs["A"]
    if function == "INV":
        return ALL ^ inputs["A"]
    simple = re.match(r"(NAND|AND|NOR|OR|XNOR|XOR)\d$", function)
    if simple:
        kind = simple.group(1)
        values = [inputs[name] for name in sorted(inputs)]
        result = values[0]
        for value in values[1:]:
            if kind in ("AND", "NAND"):
                result &= value
            elif kind in ("OR", "NOR"):
                result |= value
            else:
                result ^= value
        return ALL ^ result if kind in ("NAND", "NOR", "XNOR") else result
    complex_gate = re.match(r"(AO|OA)(I?)\d+$", function)
    if complex_gate:
        and_or = complex_gate.group(1) == "AO"
        groups = collections.defaultdict(list)
        for name, value in inputs.items():
            groups[name[0]].append(value)
        terms = []
        for values in groups.values():
            term = values[0]
            for value in values[1:]:
                term = term & value if and_or else term | value
            terms.append(term)
        result = terms[0]
        for term in terms[1:]:
            result = result | term if and_or else result & term
        return ALL ^ result if complex_gate.group(2) else result
    if function in ("MAJ", "MAJI"):
        a, b, c = inputs["A"], inputs["B"], inputs["C"]
        result = (a & b) | (a & c) | (b & c)
        return ALL ^ result if function == "MAJI" else result
    if function == "FA":
        a, b, c = inputs["A"], inputs["B"], inputs["CI"]
        return ALL ^ ((a & b) | (a & c) | (b & c)) if pin == "CON" else ALL ^ (a ^ b ^ c)
    if function == "HA":
        a, b = inputs["A"], inputs["B"]
        return ALL ^ (a & b) if pin == "CON" else ALL ^ (a ^ b)
    if function == "TIEHI":
        return ALL
    if function == "TIELO":
        return 0
    raise ValueError("no model of %s" % function)


def source_value(name):
    generator = random.Random(hashlib.sha1(name.encode()).hexdigest())
    uniform = generator.getrandbits(PATTERNS)
    first = generator.getrandbits(PATTERNS)
    second = generator.getrandbits(PATTERNS)
    return (uniform & UNIFORM) | ((uniform | first | second) & HIGH) | (uniform & first & second & LOW)


class Simulation:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.macro_pins = {}
        for name, (master, pins) in netlist.cells.items():
            if not netlist.is_standard(master):
                for pin, net in pins.items():
                    self.macro_pins.setdefault(net, "%s/%s" % (name, pin))

    def source(self, net):
        # a net's source by name, or None for a gate's output
        if net.startswith("const"):
            return net
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net not in self.macro_pins:
                raise ValueError("net %s has no driver" % net)
            return "macro:" + self.macro_pins[net]
        if driver[0] == "port":
            return "port:" + net
        name, pin = driver[1], driver[2]
        if self.netlist.is_register(name):
            return "register:%s/%s" % (register_base(name), pin)
        return None

    def net(self, net):
        # value and support of a net
        if net in self.memo:
            return self.memo[net]
        source = self.source(net)
        if source is not None and source.startswith("const"):
            result = (ALL if source == "const1" else 0, frozenset())
        elif source is not None:
            result = (source_value(source), frozenset([source]))
        else:
            name, pin = self.netlist.drivers[net][1], self.netlist.drivers[net][2]
            master, pins = self.netlist.cells[name]
            inputs = {}
            support = set()
            for input_pin, input_net in pins.items():
                if self.netlist.is_output(master, input_pin):
                    continue
                value, input_support = self.net(input_net)
                inputs[input_pin] = value
                support |= input_support
            result = (evaluate(function_of(master), pin, inputs), frozenset(support))
        self.memo[net] = result
        return result


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Random patterns can miss a change behind a wide decode (an address
# compare of 18 literals, for one), so a net pair that simulation finds
# equal is proved equal by Yices before it is trusted.


def symbol(text):
    return "|%s|" % text.replace("|", "_").replace("\\", "_")


def formula(netlist, simulation, net, prefix, lines, seen):
    if net in seen:
        return seen[net]
    source = simulation.source(net)
    if source is not None:
        if source.startswith("const"):
            term = "true" if source == "const1" else "false"
        else:
            term = symbol(source)
            lines.setdefault(term, "(declare-const %s Bool)" % term)
        seen[net] = term
        return term
    name, pin = netlist.drivers[net][1], netlist.drivers[net][2]
    master, pins = netlist.cells[name]
    function = function_of(master)
    inputs = {p: formula(netlist, simulation, n, prefix, lines, seen)
              for p, n in sorted(pins.items()) if not netlist.is_output(master, p)}
    if function == "BUF":
        expression = inputs["A"]
    elif function == "INV":
        expression = "(not %s)" % inputs["A"]
    elif function in ("TIEHI", "TIELO"):
        expression = "true" if function == "TIEHI" else "false"
    elif re.match(r"(NAND|AND|NOR|OR|XNOR|XOR)\d$", function):
        kind = re.match(r"[A-Z]+?(?=\d)", function).group(0)
        operator = {"AND": "and", "NAND": "and", "OR": "or", "NOR": "or", "XOR": "xor", "XNOR": "xor"}[kind]
        expression = "(%s %s)" % (operator, " ".join(inputs[p] for p in sorted(inputs)))
        if kind in ("NAND", "NOR", "XNOR"):
            expression = "(not %s)" % expression
    elif re.match(r"(AO|OA)I?\d+$", function):
        and_or = function.startswith("AO")
        groups = collections.defaultdict(list)
        for p in sorted(inputs):
            groups[p[0]].append(inputs[p])
        inner, outer = ("and", "or") if and_or else ("or", "and")
        terms = ["(%s %s)" % (inner, " ".join(v)) if len(v) > 1 else v[0] for v in groups.values()]
        expression = "(%s %s)" % (outer, " ".join(terms)) if len(terms) > 1 else terms[0]
        if re.match(r"(AO|OA)I", function):
            expression = "(not %s)" % expression
    elif function in ("MAJ", "MAJI"):
        a, b, c = inputs["A"], inputs["B"], inputs["C"]
        expression = "(or (and %s %s) (and %s %s) (and %s %s))" % (a, b, a, c, b, c)
        if function == "MAJI":
            expression = "(not %s)" % expression
    elif function == "FA":
        a, b, c = inputs["A"], inputs["B"], inputs["CI"]
        if pin == "CON":
            expression = "(not (or (and %s %s) (and %s %s) (and %s %s)))" % (a, b, a, c, b, c)
        else:
            expression = "(not (xor %s %s %s))" % (a, b, c)
    elif function == "HA":
        a, b = inputs["A"], inputs["B"]
        expression = "(not (and %s %s))" % (a, b) if pin == "CON" else "(not (xor %s %s))" % (a, b)
    else:
        raise ValueError("no model of %s" % function)
    term = symbol(prefix + net)
    lines[term] = "(define-fun %s () Bool %s)" % (term, expression)
    seen[net] = term
    return term


class Prover:
    def __init__(self, old, old_simulation, new, new_simulation):
        self.sides = ((old, old_simulation, "old."), (new, new_simulation, "new."))
        self.cache = {}
        self.queries = 0

    def equal(self, old_net, new_net):
        key = (old_net, new_net)
        if key in self.cache:
            return self.cache[key]
        lines = collections.OrderedDict()
        terms = []
        for (netlist, simulation, prefix), net in zip(self.sides, key):
            terms.append(formula(netlist, simulation, net, prefix, lines, {}))
        text = "(set-logic QF_UF)\n%s\n(assert (not (= %s %s)))\n(check-sat)\n" % (
            "\n".join(lines.values()), terms[0], terms[1])
        result = subprocess.run(["yices-smt2"], input=text, capture_output=True, text=True, timeout=600)
        answer = result.stdout.strip()
        if answer not in ("sat", "unsat"):
            raise SystemExit("cone_patch: yices-smt2 gave %r for %s against %s: %s" %
                             (answer, old_net, new_net, result.stderr.strip()))
        self.queries += 1
        self.cache[key] = answer == "unsat"
        return self.cache[key]


def endpoints(netlist):
    # register inputs, macro inputs and output ports
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_register(name):
            for pin, net in pins.items():
                if pin not in CELL_OUTPUTS:
                    result["register:%s/%s" % (register_base(name), pin)] = net
        elif not netlist.is_standard(master):
            for pin, net in pins.items():
                if net in netlist.drivers and netlist.drivers[net][0] == "cell":
                    result["macro:%s/%s" % (name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            for net in netlist.bits(port):
                result["output:" + net] = net
    return result


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------


def database_name(name):
    # the routed database keeps bus brackets escaped in instance names
    return name.replace("[", "\\[").replace("]", "\\]")


def quoted(items):
    return " ".join("{%s}" % item for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    old = Netlist(arguments.release)
    new = Netlist(arguments.patched)
    old_simulation = Simulation(old)
    new_simulation = Simulation(new)

    # cells that the routed database still holds
    database = {}
    for line in open(arguments.cells):
        name, master = line.split()
        database[name.replace("\\[", "[").replace("\\]", "]")] = function_of(master)

    # release gates that the database still holds, by value and support
    reusable = {}
    for net, driver in old.drivers.items():
        if driver[0] != "cell" or old.is_register(driver[1]):
            continue
        master = old.cells[driver[1]][0]
        if master.startswith(("TIE", "BUF")) or database.get(driver[1]) != function_of(master):
            continue
        reusable.setdefault(old_simulation.net(net), ["gate", database_name(driver[1]), driver[2], net])

    old_registers = {register_base(n): n for n in old.cells if old.is_register(n) and n in database}
    new_registers = {register_base(n): n for n in new.cells if new.is_register(n)}
    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)

    prover = Prover(old, old_simulation, new, new_simulation)
    changed = []
    for endpoint, net in sorted(new_endpoints.items()):
        if endpoint in old_endpoints and \
                old_simulation.net(old_endpoints[endpoint]) == new_simulation.net(net) and \
                prover.equal(old_endpoints[endpoint], net):
            continue
        changed.append(endpoint)
    removed = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))

    # Each changed endpoint's cone is copied down to nets that the release
    # already drives: registers, ports, macro pins and surviving gates.
    copies = {}
    order = []
    reused = set()

    def source(net):
        value, support = new_simulation.net(net)
        name = new_simulation.source(net)
        if name is not None:
            kind, rest = name.split(":", 1) if ":" in name else (name, "")
            if kind.startswith("const"):
                return ["const", kind[-1]]
            if kind == "register":
                base, pin = rest.rsplit("/", 1)
                return ["register", database_name(new_registers[base]), pin]
            if kind == "macro":
                instance, pin = rest.rsplit("/", 1)
                return ["pin", database_name(instance), pin]
            return ["port", rest]
        if not support:
            return ["const", "1" if value == ALL else "0"]
        match = reusable.get((value, support))
        if match is not None and prover.equal(match[3], net):
            reused.add(match[3])
            return match[:3]
        cell = new.drivers[net][1]
        master, pins = new.cells[cell]
        if function_of(master) == "BUF":
            return source(pins["A"])
        if cell not in copies:
            copy(cell)
        return ["copy", net]

    def copy(name):
        master, pins = new.cells[name]
        copies[name] = None
        inputs = {pin: source(net) for pin, net in sorted(pins.items()) if not new.is_output(master, pin)}
        outputs = {pin: net for pin, net in pins.items() if new.is_output(master, pin)}
        copies[name] = {"master": master, "inputs": inputs, "outputs": outputs}
        order.append(name)

    connections = {}
    for endpoint in changed:
        kind, rest = endpoint.split(":", 1)
        if kind == "output":
            raise SystemExit("cone_patch: output port %s changed, which this ECO does not handle" % rest)
        connections[endpoint] = source(new_endpoints[endpoint])

    # The patch as calls of the ECO script's own procedures
    with open(arguments.tcl, "w") as channel:
        channel.write("# Generated by eco/flow/cone_patch.py from the release and patched netlists.\n")
        for base in added:
            flop = new_registers[base]
            channel.write("eco_flop {%s} %s\n" % (database_name(flop), new.cells[flop][0]))
        for name in order:
            cell = copies[name]
            inputs = " ".join("{%s {%s}}" % (pin, quoted(value)) for pin, value in cell["inputs"].items())
            outputs = " ".join("{%s {%s}}" % (pin, net) for pin, net in cell["outputs"].items())
            channel.write("eco_gate %s {%s} {%s}\n" % (cell["master"], inputs, outputs))
        for endpoint in changed:
            kind, rest = endpoint.split(":", 1)
            instance, pin = rest.rsplit("/", 1)
            if kind == "register":
                instance = new_registers[instance]
            instance = database_name(instance)
            channel.write("eco_connect {%s} %s {%s}\n" % (instance, pin, quoted(connections[endpoint])))
        for base in removed:
            channel.write("eco_remove_register {%s}\n" % database_name(old_registers[base]))

    # Release gates that no unchanged endpoint and no reused net needs any
    # more, which the ECO's sweep will remove
    live = set()
    stack = [old_endpoints[e] for e in old_endpoints if e not in changed]
    stack += list(reused)
    while stack:
        net = stack.pop()
        driver = old.drivers.get(net)
        if driver is None or driver[0] != "cell" or driver[1] in live or old.is_register(driver[1]):
            continue
        live.add(driver[1])
        master, pins = old.cells[driver[1]]
        stack.extend(n for p, n in pins.items() if not old.is_output(master, p))
    dead = [name for name, (master, pins) in old.cells.items()
            if old.is_standard(master) and not old.is_register(name) and name not in live]

    counts = collections.Counter(function_of(copies[name]["master"]) for name in order)
    reused = collections.Counter(value[0] for cell in copies.values() for value in cell["inputs"].values())
    lines = [
        "release netlist: %d cells, %d registers" % (len(old.cells), len(old_registers)),
        "patched netlist: %d cells, %d registers" % (len(new.cells), len(new_registers)),
        "changed endpoints: %d" % len(changed),
        "registers added: %d, removed: %d" % (len(added), len(removed)),
        "gates copied: %d (%s)" % (len(order), ", ".join("%s %d" % item for item in counts.most_common())),
        "copied gate inputs by source: %s" % ", ".join("%s %d" % item for item in reused.most_common()),
        "patch size: %d cells" % (len(order) + len(added)),
        "equivalence queries: %d" % prover.queries,
        "release gates left without loads: %d" % len(dead),
    ]
    lines += ["changed " + endpoint for endpoint in changed]
    with open(arguments.summary, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))


if __name__ == "__main__":
    main()
