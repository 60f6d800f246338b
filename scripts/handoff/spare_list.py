#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare cells, tie topology and clock leaves per level
# ============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict

SLEW_LIMIT_PS = 60.0
SLEW_MARGIN_PS = 5.0
SLEW_PER_FF_PS = 5.1
CLOCK_PIN_FF = 0.46
WIRE_FF_PER_UM = 0.19
HOLD_MARGIN_PS = 10.0

DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class Failure(Exception):
    pass


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing input {path}")


def read_text(path):
    require(path)
    with open(path, errors="replace") as handle:
        return handle.read()


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise Failure(f"{where}: '{token}' is not a number") from None


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.directions = {}
        self.uses = {}
        self.polygons = set()


class Library:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}

    def read(self, path):
        text = read_text(path)
        tokens = [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;"]+', text)
                  if not token.startswith("#")]
        position = 0
        while position < len(tokens):
            keyword = tokens[position]
            if keyword == "END" and tokens[position + 1:position + 2] == ["LIBRARY"]:
                return
            if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                position = self.skip_block(tokens, position + 1, keyword, path)
            elif keyword in ("SITE", "VIARULE", "NONDEFAULTRULE"):
                position = self.skip_block(tokens, position + 2, tokens[position + 1], path)
            elif keyword == "LAYER":
                position = self.read_layer(tokens, position + 1, path)
            elif keyword == "VIA":
                position = self.read_via(tokens, position + 1, path)
            elif keyword == "MACRO":
                position = self.read_macro(tokens, position + 1, path)
            else:
                position = self.statement_end(tokens, position, path) + 1

    @staticmethod
    def statement_end(tokens, position, path):
        try:
            return tokens.index(";", position)
        except ValueError:
            raise Failure(f"{path}: statement '{' '.join(tokens[position:position + 4])}' has no end") from None

    @staticmethod
    def skip_block(tokens, position, name, path):
        while position < len(tokens) - 1:
            if tokens[position] == "END" and tokens[position + 1] == name:
                return position + 2
            position += 1
        raise Failure(f"{path}: block {name} has no END")

    def read_layer(self, tokens, position, path):
        name = tokens[position]
        position += 1
        layer = {"type": None, "width": None}
        while position < len(tokens):
            if tokens[position] == "END" and tokens[position + 1] == name:
                self.layers[name] = layer
                self.order.append(name)
                return position + 2
            end = self.statement_end(tokens, position, path)
            words = tokens[position:end]
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH":
                layer["width"] = number(words[1], f"{path} layer {name}")
            position = end + 1
        raise Failure(f"{path}: layer {name} has no END")

    def read_via(self, tokens, position, path):
        name = tokens[position]
        position += 1
        while tokens[position].upper() in ("DEFAULT", "GENERATED"):
            position += 1
        shapes = []
        layer = None
        while position < len(tokens):
            if tokens[position] == "END" and tokens[position + 1] == name:
                self.vias[name] = shapes
                return position + 2
            end = self.statement_end(tokens, position, path)
            words = tokens[position:end]
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [number(word, f"{path} via {name}") for word in words[1:] if word != "MASK"]
                shapes.append((layer, *values[-4:]))
            elif words[0] not in ("RESISTANCE", "PROPERTY"):
                raise Failure(f"{path}: via {name}: cannot read '{' '.join(words)}'")
            position = end + 1
        raise Failure(f"{path}: via {name} has no END")

    def read_macro(self, tokens, position, path):
        macro = Macro(tokens[position])
        position += 1
        while position < len(tokens):
            keyword = tokens[position]
            if keyword == "END" and tokens[position + 1] == macro.name:
                self.macros[macro.name] = macro
                return position + 2
            if keyword == "PIN":
                position = self.read_pin(tokens, position + 1, macro, path)
            elif keyword == "OBS":
                while tokens[position] != "END":
                    position += 1
                position += 1
            else:
                end = self.statement_end(tokens, position, path)
                words = tokens[position:end]
                if keyword == "SIZE":
                    macro.size = (number(words[1], path), number(words[3], path))
                elif keyword == "ORIGIN":
                    macro.origin = (number(words[1], path), number(words[2], path))
                position = end + 1
        raise Failure(f"{path}: macro {macro.name} has no END")

    def read_pin(self, tokens, position, macro, path):
        name = tokens[position]
        position += 1
        shapes = []
        while position < len(tokens):
            keyword = tokens[position]
            if keyword == "END" and tokens[position + 1] == name:
                macro.pins[name] = shapes
                return position + 2
            if keyword == "PORT":
                position += 1
                layer = None
                while tokens[position] != "END":
                    end = self.statement_end(tokens, position, path)
                    words = tokens[position:end]
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        values = [number(word, f"{path} {macro.name}/{name}")
                                  for word in words[1:] if word != "MASK"]
                        shapes.append((layer, *values[-4:]))
                    elif words[0] == "POLYGON":
                        macro.polygons.add(name)
                    position = end + 1
                position += 1
                continue
            end = self.statement_end(tokens, position, path)
            words = tokens[position:end]
            if keyword == "DIRECTION":
                macro.directions[name] = words[1]
            elif keyword == "USE":
                macro.uses[name] = words[1]
            position = end + 1
        raise Failure(f"{path}: pin {macro.name}/{name} has no END")

    def adjacent(self, cut):
        index = self.order.index(cut)
        return self.order[index - 1], self.order[index + 1]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, path, wanted_nets, copies, library):
        self.path = path
        self.library = library
        self.copies_wanted = copies
        self.units = None
        self.vias = {}
        self.components = {}
        self.copies = {}
        self.nets = {}
        self.origin = None
        self.read(wanted_nets)

    def fail(self, line_number, message):
        raise Failure(f"{self.path}:{line_number}: {message}")

    def read(self, wanted_nets):
        require(self.path)
        section = None
        declared = count = start = 0
        keep = False
        lines = None
        ended = False
        with open(self.path, errors="replace") as handle:
            for line_number, line in enumerate(handle, 1):
                text = line.strip()
                if section is None:
                    match = re.match(r"(VIAS|COMPONENTS|NETS) (\d+) ;$", text)
                    if match:
                        section, declared, count = match.group(1), int(match.group(2)), 0
                    elif text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        self.origin = tuple(text.split()[2:4])
                    elif text == "END DESIGN":
                        ended = True
                    continue

                if lines is None:
                    if text == f"END {section}":
                        if count != declared:
                            self.fail(line_number, f"{section} declares {declared} statements, {count} found")
                        section = None
                        continue
                    if not text:
                        continue
                    if not text.startswith("- ") or len(text.split()) < 2:
                        self.fail(line_number, f"cannot read '{text[:60]}' in {section}")
                    count += 1
                    start = line_number
                    keep = section != "NETS" or text.split()[1] in wanted_nets
                    lines = []
                if keep:
                    lines.append(text)
                if text.endswith(";"):
                    if keep:
                        self.statement(section, " ".join(lines), start)
                    lines = None
        if section is not None:
            raise Failure(f"{self.path}: ends inside {section} (truncated)")
        if not ended:
            raise Failure(f"{self.path}: no END DESIGN (truncated)")
        if self.units is None:
            raise Failure(f"{self.path}: no UNITS DISTANCE MICRONS")
        # The lane's coordinates map to each copy only from a die at the origin.
        if self.origin != ("0", "0"):
            raise Failure(f"{self.path}: the die does not start at 0 0")

    def statement(self, section, text, line_number):
        if section == "VIAS":
            self.read_via(text, line_number)
        elif section == "COMPONENTS":
            self.read_component(text, line_number)
        else:
            self.read_net(text, line_number)

    def read_via(self, text, line_number):
        words = text.rstrip(";").split()
        name = words[1]
        shapes = []
        if "VIARULE" in words:
            keys = {}
            index = 2
            while index < len(words):
                if words[index] != "+":
                    self.fail(line_number, f"via {name}: cannot read '{words[index]}'")
                key = words[index + 1]
                index += 2
                values = []
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                keys[key] = values
            try:
                cut_x, cut_y = (float(value) for value in keys["CUTSIZE"])
                bottom, cut, top = keys["LAYERS"]
                space_x, space_y = (float(value) for value in keys["CUTSPACING"])
                bottom_x, bottom_y, top_x, top_y = (float(value) for value in keys["ENCLOSURE"])
                rows, columns = (int(value) for value in keys.get("ROWCOL", ["1", "1"]))
                origin_x, origin_y = (float(value) for value in keys.get("ORIGIN", ["0", "0"]))
                offsets = [float(value) for value in keys.get("OFFSET", ["0", "0", "0", "0"])]
            except (KeyError, ValueError):
                self.fail(line_number, f"via {name}: cannot read its rule parameters")
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            shapes = [
                (cut, origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y),
                (bottom, origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
                 origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y),
                (top, origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
                 origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y),
            ]
        else:
            for match in re.finditer(r"\+ RECT (\S+) (?:\+ MASK \d+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
                layer, *values = match.groups()
                shapes.append((layer, *(float(value) for value in values)))
            if not shapes:
                self.fail(line_number, f"via {name}: no shapes")
        self.vias[name] = shapes

    def read_component(self, text, line_number):
        words = text.split()
        name, master = words[1], words[2]
        if not name.startswith("spare_") and master not in self.copies_wanted:
            return
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match or match.group(3) not in DEF_ORIENTS:
            self.fail(line_number, f"component {name} is not placed")
        x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
        target = self.copies if master in self.copies_wanted else self.components
        target[name] = (master, x, y, orient)

    def read_net(self, text, line_number):
        name = text.split()[1]
        body = text[text.index(name) + len(name):].rstrip(";")
        head, _, rest = body.partition("+")
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        if re.sub(r"\( \S+ \S+ \)", "", head).strip():
            self.fail(line_number, f"net {name}: cannot read its connections")
        routing = None
        for part in re.split(r"\+ (?=[A-Z])", "+" + rest)[1:]:
            part = part.strip()
            keyword = part.split()[0]
            if keyword in ("ROUTED", "FIXED", "COVER"):
                routing = (routing or "") + " NEW " + part[len(keyword):]
            elif keyword in ("USE", "SOURCE", "WEIGHT", "PROPERTY"):
                continue
            else:
                self.fail(line_number, f"net {name}: cannot read '+ {keyword}'")
        self.nets[name] = (pins, routing, line_number)

    # ------------------------------------------------------------------------
    # Wiring of one net
    # ------------------------------------------------------------------------
    def wiring(self, name):
        pins, routing, line_number = self.nets[name]
        if not routing:
            raise Failure(f"{self.path}:{line_number}: tie net {name} has no routing")
        try:
            return pins, self.shapes(name, routing, line_number)
        except (ValueError, IndexError):
            self.fail(line_number, f"net {name}: cannot read its routing")

    def shapes(self, name, routing, line_number):
        scale = self.units
        nodes = []
        for path in routing.split(" NEW ")[1:]:
            words = path.split()
            if not words:
                continue
            layer = words[0]
            if layer not in self.library.layers:
                self.fail(line_number, f"net {name}: unknown layer {layer}")
            width = self.library.layers[layer]["width"] * scale
            index = 1
            point = None
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) not in (2, 3):
                        self.fail(line_number, f"net {name}: cannot read point {' '.join(values)}")
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else width / 2
                    if point is not None:
                        nodes.append(self.segment(layer, width, point, (x, y, extension), name, line_number))
                    point = (x, y, extension)
                    index = close + 1
                elif word == "RECT":
                    values = [int(value) for value in words[index + 2:index + 6]]
                    if point is None or words[index + 1] != "(" or words[index + 6] != ")":
                        self.fail(line_number, f"net {name}: cannot read a patch")
                    nodes.append([(layer, point[0] + values[0], point[1] + values[1],
                                   point[0] + values[2], point[1] + values[3])])
                    index += 7
                elif word == "MASK":
                    index += 2
                elif word == "VIRTUAL":
                    close = words.index(")", index)
                    values = words[index + 2:close]
                    point = (point[0] if values[0] == "*" else int(values[0]),
                             point[1] if values[1] == "*" else int(values[1]), width / 2)
                    index = close + 1
                elif word in self.vias or word in self.library.vias:
                    if point is None:
                        self.fail(line_number, f"net {name}: via {word} without a point")
                    shapes = self.vias[word] if word in self.vias else [
                        (layer_name, *(value * scale for value in values))
                        for layer_name, *values in self.library.vias[word]]
                    orient = "N"
                    if index + 1 < len(words) and words[index + 1] in DEF_ORIENTS:
                        orient = words[index + 1]
                        index += 1
                    nodes.append([(layer_name, *placed_box(box, orient, 0, 0, point[0], point[1]))
                                  for layer_name, *box in shapes])
                    metals = [layer_name for layer_name, *_ in shapes
                              if self.library.layers.get(layer_name, {}).get("type") == "ROUTING"]
                    others = [metal for metal in metals if metal != layer]
                    if others:
                        layer = others[0]
                        width = self.library.layers[layer]["width"] * scale
                    index += 1
                elif word in ("TAPER", "TAPERRULE", "STYLE"):
                    self.fail(line_number, f"net {name}: {word} wiring is not supported")
                else:
                    self.fail(line_number, f"net {name}: cannot read '{word}' in its routing")
        return nodes

    def segment(self, layer, width, start, end, name, line_number):
        (x1, y1, e1), (x2, y2, e2) = start, end
        half = width / 2
        if y1 == y2:
            if x1 > x2:
                (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
            return [(layer, x1 - e1, y1 - half, x2 + e2, y1 + half)]
        if x1 == x2:
            if y1 > y2:
                (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
            return [(layer, x1 - half, y1 - e1, x1 + half, y2 + e2)]
        self.fail(line_number, f"net {name}: diagonal wire on {layer}")


def placed_box(box, orient, width, height, x, y):
    x1, y1, x2, y2 = box
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "W": (height - py, px), "E": (py, width - px),
            "FN": (width - px, py), "FS": (px, height - py), "FW": (py, px), "FE": (height - py, width - px),
        }[orient])
    (ax, ay), (bx, by) = corners
    return x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)


# ----------------------------------------------------------------------------
# Tie topology
# ----------------------------------------------------------------------------
def touching(first, second):
    return first[1] <= second[3] and second[1] <= first[3] and first[2] <= second[4] and second[2] <= first[4]


def overlapping(first, second):
    return first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]


def connections(nodes, library):
    """Pairs of nodes whose shapes touch on one layer or through a cut."""
    by_layer = defaultdict(list)
    for index, shapes in enumerate(nodes):
        for shape in shapes:
            by_layer[shape[0]].append((shape, index))
    pairs = set()
    for layer, entries in by_layer.items():
        kind = library.layers.get(layer, {}).get("type")
        if kind == "ROUTING":
            partners, joined = [layer], touching
        elif kind == "CUT":
            partners, joined = list(library.adjacent(layer)), overlapping
        else:
            continue
        for partner in partners:
            others = sorted(by_layer.get(partner, []), key=lambda entry: entry[0][1])
            for shape, index in entries:
                for other, other_index in others:
                    if other[1] > shape[3]:
                        break
                    if other_index != index and joined(shape, other):
                        pairs.add((min(index, other_index), max(index, other_index)))
    return pairs


def reached(pairs, start):
    links = defaultdict(list)
    for first, second in pairs:
        links[first].append(second)
        links[second].append(first)
    seen = {start}
    stack = [start]
    while stack:
        for neighbour in links[stack.pop()]:
            if neighbour not in seen:
                seen.add(neighbour)
                stack.append(neighbour)
    return seen


def subtract(shape, cutter):
    layer, x1, y1, x2, y2 = shape
    if cutter[0] != layer or not overlapping(shape, cutter):
        return [shape]
    _, cx1, cy1, cx2, cy2 = cutter
    pieces = []
    if cx1 > x1:
        pieces.append((layer, x1, y1, cx1, y2))
    if cx2 < x2:
        pieces.append((layer, cx2, y1, x2, y2))
    if cy1 > y1:
        pieces.append((layer, max(x1, cx1), y1, min(x2, cx2), cy1))
    if cy2 < y2:
        pieces.append((layer, max(x1, cx1), cy2, min(x2, cx2), y2))
    return pieces


def cut_out(nodes, removed, pins):
    """Nodes with one pin taken away, and the tie wire drawn over its shapes
    on the same layer cut back to them."""
    kept = list(nodes)
    kept[removed] = []
    cutters = nodes[removed]
    for index, shapes in enumerate(nodes):
        if index == removed or index in pins:
            continue
        if not any(overlapping(shape, cutter) and shape[0] == cutter[0] for shape in shapes for cutter in cutters):
            continue
        kept[index] = []
        for shape in shapes:
            pieces = [shape]
            for cutter in cutters:
                pieces = [piece for part in pieces for piece in subtract(part, cutter)]
            kept.extend([piece] for piece in pieces)
    return kept


def tie_topology(design, library, net):
    pins, nodes = design.wiring(net)
    scale = design.units
    pin_nodes = {}
    driver = None
    for instance, pin in pins:
        if instance == "PIN":
            raise Failure(f"{design.path}: tie net {net} reaches port {pin}")
        if instance not in design.components:
            raise Failure(f"{design.path}: tie net {net} reaches {instance}, which is not a spare")
        master_name, x, y, orient = design.components[instance]
        macro = library.macros.get(master_name)
        if macro is None or macro.size is None:
            raise Failure(f"no LEF macro {master_name} for {instance}")
        if pin not in macro.pins or not macro.pins[pin]:
            raise Failure(f"LEF macro {master_name} has no shapes for pin {pin}")
        if pin in macro.polygons:
            raise Failure(f"LEF pin {master_name}/{pin} has polygons, which are not read")
        width, height = macro.size[0] * scale, macro.size[1] * scale
        shapes = []
        for layer, *box in macro.pins[pin]:
            box = [(box[0] - macro.origin[0]) * scale, (box[1] - macro.origin[1]) * scale,
                   (box[2] - macro.origin[0]) * scale, (box[3] - macro.origin[1]) * scale]
            shapes.append((layer, *placed_box(box, orient, width, height, x, y)))
        pin_nodes[(instance, pin)] = len(nodes)
        nodes.append(shapes)
        if macro.directions.get(pin) == "OUTPUT":
            if driver is not None:
                raise Failure(f"tie net {net} has two drivers, {driver[0]}/{driver[1]} and {instance}/{pin}")
            driver = (instance, pin)
    if driver is None:
        raise Failure(f"tie net {net} has no tie cell")

    source = pin_nodes[driver]
    loads = {key: node for key, node in pin_nodes.items() if key != driver}
    whole = reached(connections(nodes, library), source)
    open_pins = [f"{instance}/{pin}" for (instance, pin), node in loads.items() if node not in whole]
    if open_pins:
        raise Failure(f"tie net {net} does not reach {len(open_pins)} inputs from "
                      f"{driver[0]}/{driver[1]}: {' '.join(sorted(open_pins)[:4])}")

    places = {driver: ("driver", len(loads))}
    pin_indices = set(pin_nodes.values())
    for key, node in loads.items():
        remaining = reached(connections(cut_out(nodes, node, pin_indices), library), source)
        floating = sum(1 for other, other_node in loads.items() if other != key and other_node not in remaining)
        places[key] = ("leaf", 0) if floating == 0 else ("through", floating)
    return places


# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
def run_sessions(arguments, level):
    outputs = {}
    for corner in ("TT", "FF"):
        spef = os.path.join(arguments.signoff, "parasitics", f"{corner}.spef")
        sdc = os.path.join(arguments.signoff, "timing", "func", corner, "effective.sdc")
        liberty = arguments.liberty_tt if corner == "TT" else arguments.liberty_ff
        for path in [arguments.odb, spef, sdc] + liberty.split():
            require(path)
        output = os.path.join(arguments.logs, f"spare_clock_{level}_{corner}.tsv")
        log = os.path.join(arguments.logs, f"spare_clock_{level}_{corner}.log")
        environment = dict(os.environ, SPARE_CORNER=corner, SPARE_OUTPUT=output, SPARE_LIBERTY=liberty,
                           SPARE_ODB=arguments.odb, SPARE_SPEF=spef, SPARE_SDC=sdc,
                           SPARE_CLOCKS=arguments.clocks, SPARE_PARTITIONS=" ".join(arguments.copies),
                           SPARE_HOLD_MARGIN=str(HOLD_MARGIN_PS))
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_clock.tcl")
        with open(log, "w") as handle:
            status = subprocess.call(["openroad", "-no_splash", "-no_init", "-threads", str(arguments.threads),
                                      "-exit", script], stdout=handle, stderr=subprocess.STDOUT, env=environment)
        if status != 0 or not os.path.isfile(output):
            with open(log, errors="replace") as handle:
                errors = [line.strip() for line in handle if line.startswith(("Error", "[ERROR"))]
            raise Failure(f"clock session {level} {corner} failed, see {log} {' '.join(errors[:2])}")
        outputs[corner] = output
    return outputs


def read_rows(path, kinds):
    rows = defaultdict(list)
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in kinds or len(fields) != kinds[fields[0]]:
                raise Failure(f"{path}:{line_number}: cannot read '{line.strip()[:60]}'")
            rows[fields[0]].append(fields[1:])
    return rows


def clock_leaves(level, clocks, outputs, flops, design):
    typical = read_rows(outputs["TT"], {"leaf": 10, "sink": 5, "port": 2, "spare": 6, "flop": 4})
    fast = read_rows(outputs["FF"], {"hold": 3})
    placed = {name: (master, int(x), int(y), orient) for name, master, x, y, orient in typical["spare"]}
    written = {name: (master, x, y, DEF_ORIENTS[orient]) for name, (master, x, y, orient) in design.components.items()}
    if placed != written:
        differing = sorted(name for name in set(placed) | set(written) if placed.get(name) != written.get(name))
        raise Failure(f"{design.path} and the database differ at {len(differing)} spares: {' '.join(differing[:4])}")
    port_registers = {fields[0] for fields in typical["port"]}
    thin_hold = {fields[0] for fields in fast["hold"] if float(fields[1]) < HOLD_MARGIN_PS}
    sinks = defaultdict(list)
    for net, instance, x, y in typical["sink"]:
        sinks[net].append((instance, float(x), float(y)))
    flop_pins = {name: (float(x), float(y)) for name, x, y in typical["flop"]}

    leaves = defaultdict(list)
    counts = defaultdict(lambda: defaultdict(int))
    for net, clock, driver, driver_master, gated, inverted, partition, slew, _ in typical["leaf"]:
        count = counts[clock]
        count["leaves"] += 1
        members = {instance for instance, _, _ in sinks[net]}
        if gated == "1":
            count["gated"] += 1
        elif inverted == "1":
            count["inverted"] += 1
        elif partition == "1":
            count["partition pin"] += 1
        elif members & port_registers:
            count["port register"] += 1
        elif members & thin_hold:
            count[f"hold under {HOLD_MARGIN_PS:.0f} ps"] += 1
        else:
            leaves[clock].append((net, driver, driver_master, float(slew)))

    rows = []
    for clock in clocks:
        excluded = ", ".join(f"{value} {key}" for key, value in counts[clock].items() if key != "leaves")
        print(f"spare_list: {level} {clock}: {counts[clock]['leaves']} leaf nets, {len(leaves[clock])} allowed"
              f"{', excluded: ' + excluded if excluded else ''}")
    for flop in sorted(flops):
        if flop not in flop_pins:
            raise Failure(f"spare flop {flop} is not in the clock session's database")
        fx, fy = flop_pins[flop]
        for clock in clocks:
            best = None
            for net, driver, driver_master, slew in leaves[clock]:
                distance = min(abs(x - fx) + abs(y - fy) for _, x, y in sinks[net])
                estimate = slew + SLEW_PER_FF_PS * (CLOCK_PIN_FF + WIRE_FF_PER_UM * distance)
                if estimate > SLEW_LIMIT_PS - SLEW_MARGIN_PS:
                    continue
                if best is None or distance < best[0]:
                    best = (distance, net, driver, driver_master, slew, estimate)
            if best is None:
                print(f"spare_list: {level}: no {clock} leaf meets the rules for {flop}")
                rows.append([level, flop, clock, "none", "", "", "", "", ""])
                continue
            distance, net, driver, driver_master, slew, estimate = best
            rows.append([level, flop, clock, net, driver, driver_master,
                         f"{distance:.2f}", f"{slew:.1f}", f"{estimate:.1f}"])
    return rows


# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------
def read_plan(path):
    plan = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 7 or not re.fullmatch(r"-?\d+", fields[2]) or not re.fullmatch(r"-?\d+", fields[3]):
            raise Failure(f"{path}:{line_number}: cannot read '{line.strip()[:60]}'")
        name, master, x, y, orient, tie_net, cluster = fields
        if name in plan:
            raise Failure(f"{path}:{line_number}: {name} is listed twice")
        plan[name] = (master, int(x), int(y), orient, tie_net, cluster)
    if not plan:
        raise Failure(f"{path}: no spares")
    return plan


README = """\
Spare cells of release 1.3
==========================

Every level holds spare cells (spare_*). Their inputs are tied to the tie
cells of their own cluster (spare_<cluster>_tiehi and _tielo) by the nets
tie_<cluster>_hi and tie_<cluster>_lo, routed on M2 and M3, and their
outputs are open. Locations are in um in the level's own coordinates, and
give the cell's placement point and orientation as in its DEF.

<level>.csv has one row for each tie cell output and each spare input:

    level, name, master     the cell
    x_um, y_um, orient      its placement
    tie_net, pin            the tie net and the pin on it
    place                   driver, leaf or through
    floating                inputs left without a tie when the pin is cut

A pin is a leaf when the tie cell still reaches every other input of its
net once the pin's shapes are taken out of the net, together with any tie
wire or via drawn over them on the same layer. A pin marked through carries
the net on to the number of inputs in floating, so that a change that uses
it must first connect those inputs to the tie net in another way. A tie
cell's row gives the number of inputs on its net.

<level>_clock.csv gives, for every spare flop and clock, the nearest leaf
net that the flop may join (none when no leaf qualifies). A leaf qualifies
when only buffers and an even number of inverters lie between the clock
port and the leaf, when none of its registers is a port register or ends a
path with less than {hold:.0f} ps of hold at FF, when no partition clock pin
hangs on it, and when its estimate is at most {ceiling:.0f} ps. The estimate is
the worst clock pin slew of the leaf at TT plus {slope} ps a fF for {pin} fF
of clock pin and {wire} fF an um of wire to the leaf's nearest sink
(distance_um, measured between pin centres along x and y). Slews and hold
come from sign-off's parasitics and effective constraints of the functional
mode, one corner a session. The change's own sign-off then judges the clock
slew and the port register skew.

tsa_top_copies.csv gives each partition instance of the top once. A cell
placed at x, y in a partition of width W and height H lies in a copy placed
at X, Y as below, w and h being the cell's own width and height (h is 0.27
um for every spare).

    copy orient   cell's point in the top          R0 cell   MX cell
    R0            X + x,          Y + y             R0        MX
    MX            X + x,          Y + H - y - h     MX        R0
    MY            X + W - x - w,  Y + y             MY        R180
    R180          X + W - x - w,  Y + H - y - h     R180      MY

Placement points and pin positions here are those of the final database
that sign-off passed. A metal-only change must be signed off again.
"""


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="Spare-cell list of one level")
    parser.add_argument("level")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--signoff")
    parser.add_argument("--liberty-tt", default="")
    parser.add_argument("--liberty-ff", default="")
    parser.add_argument("--clocks", default="clk_core")
    parser.add_argument("--copies", action="append", default=[])
    parser.add_argument("--logs")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    level = arguments.level

    library = Library()
    for path in arguments.lef:
        library.read(path)
    plan = read_plan(arguments.plan)
    tie_nets = {fields[4] for fields in plan.values() if fields[4] != "-"}
    design = Design(arguments.design, tie_nets, set(arguments.copies), library)
    scale = design.units

    # Plan against the DEF
    for name, (master, x, y, orient, tie_net, _) in sorted(plan.items()):
        if name not in design.components:
            raise Failure(f"{name} of {arguments.plan} is not in {arguments.design}")
        if master not in library.macros:
            raise Failure(f"no LEF macro {master} for {name}")
        placed_master, placed_x, placed_y, placed_orient = design.components[name]
        nanometres = (round(placed_x * 1000 / scale), round(placed_y * 1000 / scale))
        if (placed_master, *nanometres, DEF_ORIENTS[placed_orient]) != (master, x, y, orient):
            raise Failure(f"{name} is a {placed_master} at {placed_x} {placed_y} {placed_orient} in the DEF, "
                          f"a {master} at {x} {y} {orient} in the plan")
    extra = sorted(set(design.components) - set(plan))
    if extra:
        raise Failure(f"{len(extra)} spare cells of the DEF are not in the plan: {' '.join(extra[:4])}")
    missing = sorted(tie_nets - set(design.nets))
    if missing:
        raise Failure(f"tie nets of the plan not in the DEF: {' '.join(missing[:4])}")

    # Tie topology
    places = {}
    net_of = {}
    for net in sorted(tie_nets):
        for key, place in tie_topology(design, library, net).items():
            places[key] = place
            net_of[key] = net
    listed = {instance for instance, _ in places}
    for name, (master, _, _, _, tie_net, _) in plan.items():
        if name not in listed:
            raise Failure(f"{name} is on none of the plan's tie nets")
        macro = library.macros[master]
        for pin, direction in macro.directions.items():
            if direction == "INPUT" and macro.uses.get(pin) not in ("POWER", "GROUND") \
                    and net_of.get((name, pin)) != tie_net:
                raise Failure(f"input {name}/{pin} is not on {tie_net}")
    rows = []
    for (instance, pin), (place, floating) in sorted(places.items()):
        master, x, y, orient = design.components[instance]
        rows.append([level, instance, master, f"{x / scale:.3f}", f"{y / scale:.3f}", DEF_ORIENTS[orient],
                     net_of[(instance, pin)], pin, place, floating])

    # Clock leaves of the spare flops
    flops = [name for name, fields in plan.items() if "CLOCK" in library.macros[fields[0]].uses.values()]
    if flops:
        if not (arguments.odb and arguments.signoff and arguments.liberty_tt and arguments.liberty_ff):
            raise Failure(f"{len(flops)} spare flops need --odb, --signoff, --liberty-tt and --liberty-ff")
        arguments.logs = arguments.logs or arguments.out
        os.makedirs(arguments.logs, exist_ok=True)
        leaf_rows = clock_leaves(level, arguments.clocks.split(), run_sessions(arguments, level), flops, design)

    # Partition copies
    copy_rows = []
    for master in arguments.copies:
        if master not in library.macros or library.macros[master].size is None:
            raise Failure(f"no LEF macro {master} for the copies")
        width, height = library.macros[master].size
        found = [(instance, fields) for instance, fields in sorted(design.copies.items()) if fields[0] == master]
        if not found:
            raise Failure(f"no {master} instance in {arguments.design}")
        for instance, (_, x, y, orient) in found:
            if orient not in ("N", "FS", "FN", "S"):
                raise Failure(f"{instance} is placed {DEF_ORIENTS[orient]}, which the list does not map")
            copy_rows.append([instance, master, f"{x / scale:.3f}", f"{y / scale:.3f}", DEF_ORIENTS[orient],
                              f"{width:.3f}", f"{height:.3f}"])

    # Files
    os.makedirs(arguments.out, exist_ok=True)
    write_csv(os.path.join(arguments.out, f"{level}.csv"),
              ["level", "name", "master", "x_um", "y_um", "orient", "tie_net", "pin", "place", "floating"], rows)
    if flops:
        write_csv(os.path.join(arguments.out, f"{level}_clock.csv"),
                  ["level", "name", "clock", "leaf_net", "driver", "driver_master",
                   "distance_um", "slew_tt_ps", "estimate_ps"], leaf_rows)
    if copy_rows:
        write_csv(os.path.join(arguments.out, f"{level}_copies.csv"),
                  ["instance", "master", "x_um", "y_um", "orient", "width_um", "height_um"], copy_rows)
    with open(os.path.join(arguments.out, "README.txt"), "w") as handle:
        handle.write(README.format(hold=HOLD_MARGIN_PS, ceiling=SLEW_LIMIT_PS - SLEW_MARGIN_PS,
                                   slope=SLEW_PER_FF_PS, pin=CLOCK_PIN_FF, wire=WIRE_FF_PER_UM))

    through = sum(1 for row in rows if row[8] == "through")
    print(f"spare_list: {level}: {len(plan)} spares, {len(tie_nets)} tie nets, {len(rows)} pins, "
          f"{through} through, {len(flops)} spare flops")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"spare_list: FAIL {failure}")
        sys.exit(1)
