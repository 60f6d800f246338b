# ============================================================================
# spare_plan.py : spare-cell sites from a routed level's DEF
# ============================================================================

import argparse
import collections
import fnmatch
import json
import re
import statistics
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def lef_shapes(paths, masters):
    """M1 shapes of each signal pin and every M2 shape of the masters, in nm."""
    shapes = {}
    for path in paths:
        macro = pin = layer = None
        direction = use = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in masters else None
                if macro:
                    shapes[macro] = {"pins": {}, "m2": []}
            elif not macro:
                continue
            elif words[0] == "PIN":
                pin, layer, use, direction = words[1], None, None, None
            elif words[0] == "DIRECTION":
                direction = words[1]
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "OBS":
                pin, layer = None, None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer in ("M1", "M2"):
                box = tuple(round(float(v) * 1000) for v in words[1:5])
                if layer == "M2":
                    shapes[macro]["m2"].append(box)
                elif pin and use in ("SIGNAL", "CLOCK") and direction in ("INPUT", "OUTPUT"):
                    shapes[macro]["pins"].setdefault((pin, direction), []).append(box)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    missing = set(masters) - set(shapes)
    if missing:
        sys.exit(f"spare_plan: no LEF geometry for {sorted(missing)}")
    return shapes


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
TILE = 2000


class Layout:
    def add(self, tiles, box):
        for ty in range(box[1] // TILE, box[3] // TILE + 1):
            for tx in range(box[0] // TILE, box[2] // TILE + 1):
                tiles[tx, ty].append(box)

    def near(self, tiles, box):
        found = []
        for ty in range(box[1] // TILE, box[3] // TILE + 1):
            for tx in range(box[0] // TILE, box[2] // TILE + 1):
                found += tiles.get((tx, ty), [])
        return found

    def __init__(self, path, sizes):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        if self.units != 1000:
            sys.exit(f"spare_plan: {path} has {self.units} units a micron, 1000 expected")

        self.rows = {}
        for match in re.finditer(r"\nROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text):
            site, x, y, orient, count, step = match.groups()
            self.rows[int(y)] = (int(x), int(x) + int(count) * int(step), orient, int(step))
        self.site = next(iter(self.rows.values()))[3]
        self.row_height = sorted(self.rows)[1] - sorted(self.rows)[0]

        self.m2_tracks = []
        for match in re.finditer(r"TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M2 ;", text):
            start, count, step = map(int, match.groups())
            self.m2_tracks += [start + i * step for i in range(count)]
        self.m2_tracks.sort()
        if not self.m2_tracks:
            sys.exit(f"spare_plan: no M2 tracks in {path}")

        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        self.cells = []
        pattern = r"\n\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
        for match in re.finditer(pattern, section):
            name, master, status, x, y, orient = match.groups()
            if master not in sizes:
                sys.exit(f"spare_plan: no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.cells.append((name.replace("\\", ""), master, int(x), int(y), width, height))
        if not self.cells:
            sys.exit(f"spare_plan: no placed components in {path}")

        self.regions = {}
        if "\nREGIONS" in text:
            block = text[text.index("\nREGIONS"):text.index("END REGIONS")]
            for match in re.finditer(r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
                self.regions[match.group(1)] = tuple(map(int, match.groups()[1:]))
        self.blockages = []
        if "\nBLOCKAGES" in text:
            block = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
            for match in re.finditer(r"PLACEMENT[^;]*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
                self.blockages.append(tuple(map(int, match.groups())))

        # Release wiring on M1 and M2, and the V1 cuts, as boxes in tiles
        self.m1 = collections.defaultdict(list)
        self.m2 = collections.defaultdict(list)
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        statements = 0
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d+)(?: TAPER| \d+)?((?: \( [^)]*\)(?: (?!\()\S+)?)+)", nets):
            layer, rest = match.groups()
            if layer not in ("M1", "M2"):
                continue
            statements += 1
            points = []
            last_x = last_y = None
            for x, y, via in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)(?: ((?!\()\S+))?", rest):
                last_x = last_x if x == "*" else int(x)
                last_y = last_y if y == "*" else int(y)
                points.append((last_x, last_y, via))
            for (x0, y0, _), (x1, y1, _) in zip(points, points[1:]):
                box = (min(x0, x1) - 20, min(y0, y1) - 20, max(x0, x1) + 20, max(y0, y1) + 20)
                self.add(self.m1 if layer == "M1" else self.m2, box)
            for x, y, via in points:
                if via:
                    box = (x - 60, y - 30, x + 60, y + 30)
                    self.add(self.m1, box)
                    self.add(self.m2, box)
        if statements == 0:
            sys.exit(f"spare_plan: no routing read from {path}")


# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
FILL = ("FILLER", "DECAP")


def free_intervals(layout):
    rows = collections.defaultdict(list)
    for name, master, x, y, width, height in layout.cells:
        if master.startswith(FILL):
            rows[y].append([x, x + width])
    free = {}
    for y, spans in rows.items():
        spans.sort()
        merged = [spans[0]]
        for start, end in spans[1:]:
            if start == merged[-1][1]:
                merged[-1][1] = end
            else:
                merged.append([start, end])
        free[y] = merged
    return free


def inside(box, outer):
    return box[0] < outer[2] and box[2] > outer[0] and box[1] < outer[3] and box[3] > outer[1]


class Sites:
    def __init__(self, layout, keep_out, shapes, min_free_tracks, access):
        self.layout = layout
        self.free = free_intervals(layout)
        self.keep_out = keep_out
        self.shapes = shapes
        self.min_free_tracks = min_free_tracks
        self.access = access

    def placed(self, box, x, y, height, orient):
        x0, y0, x1, y1 = box
        if orient == "MX":
            y0, y1 = height - y1, height - y0
        return (x + x0, y + y0, x + x1, y + y1)

    def clear(self, master, x, y, width, orient, tie_output):
        """A site whose M1 and V1 are free of release shapes, whose own M2
        shapes keep clear of release M2, and whose connected pins reach M2
        on every track that crosses them."""
        layout = self.layout
        height = layout.row_height
        margin = layout.site
        span = (x - margin, y, x + width + margin, y + height)
        if any(inside(span, box) for box in self.keep_out):
            return False
        if any(inside(span, box) for box in layout.near(layout.m1, span)):
            return False
        near = layout.near(layout.m2, (span[0] - self.access, y - height, span[2] + self.access, y + 2 * height))
        tracks = [t for t in layout.m2_tracks if y < t < y + height]
        free = 0
        for track in tracks:
            line = (span[0], track - 9, span[2], track + 9)
            if not any(inside(line, box) for box in near):
                free += 1
        if free < self.min_free_tracks:
            return False

        geometry = self.shapes[master]
        for box in geometry["m2"]:
            x0, y0, x1, y1 = self.placed(box, x, y, height, orient)
            grown = (x0 - 40, y0 - 40, x1 + 40, y1 + 40)
            if any(inside(grown, other) for other in near):
                return False
        for (pin, direction), boxes in geometry["pins"].items():
            if direction == "OUTPUT" and not tie_output:
                continue
            for box in boxes:
                x0, y0, x1, y1 = self.placed(box, x, y, height, orient)
                for track in tracks:
                    if not (y0 <= track <= y1):
                        continue
                    line = (x0 - self.access, track - 29, x1 + self.access, track + 29)
                    if any(inside(line, other) for other in near):
                        return False
        return True

    def take(self, master, width, anchor, tie_output, area=None, radius=40000):
        """Nearest clear site to the anchor; the interval is split."""
        layout = self.layout
        best = None
        ax, ay = anchor
        for y, intervals in self.free.items():
            dy = abs(y + layout.row_height // 2 - ay)
            if dy > radius or (best and dy > best[0]):
                continue
            if area and not (area[1] <= y and y + layout.row_height <= area[3]):
                continue
            for index, (start, end) in enumerate(intervals):
                if end - start < width:
                    continue
                low, high = start, end - width
                if area:
                    low = max(low, area[0])
                    high = min(high, area[2] - width)
                if low > high:
                    continue
                target = ax - width // 2
                x = min(max(target, low), high)
                x = low + (x - low) // layout.site * layout.site
                for candidate in sorted(range(low, high + 1, layout.site), key=lambda c: abs(c - x))[:400]:
                    distance = abs(candidate + width // 2 - ax) + dy
                    if best and distance >= best[0]:
                        break
                    orient = "R0" if layout.rows[y][2] == "N" else "MX"
                    if self.clear(master, candidate, y, width, orient, tie_output):
                        best = (distance, y, index, candidate)
                        break
        if not best:
            return None
        distance, y, index, x = best
        start, end = self.free[y][index]
        pieces = [p for p in ([start, x], [x + width, end]) if p[1] > p[0]]
        self.free[y][index:index + 1] = pieces
        return x, y


# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------
def split(points, count):
    if count == 1:
        return [points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    if count == 4:
        halves = split(points, 2)
        return [quarter for half in halves for quarter in split(half, 2)]
    ordered = sorted(points, key=lambda p: p[axis])
    size = len(ordered) / count
    return [ordered[round(i * size):round((i + 1) * size)] for i in range(count)]


def anchors(layout, unit):
    points = []
    for name, master, x, y, width, height in layout.cells:
        if master.startswith(FILL) or master.startswith("TAP"):
            continue
        if any(fnmatch.fnmatchcase(name, p) for p in unit["patterns"]):
            points.append((x + width // 2, y + height // 2))
    if len(points) < unit["clusters"] * 3:
        sys.exit(f"spare_plan: {len(points)} cells match {unit['name']} {unit['patterns']}")
    result = []
    for group in split(points, unit["clusters"]):
        result.append((round(statistics.median(p[0] for p in group)),
                       round(statistics.median(p[1] for p in group)), len(group)))
    return result, len(points)


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--halo", type=float, default=2.5)
    parser.add_argument("--min-free-tracks", type=int, default=2)
    parser.add_argument("--access", type=int, default=200)
    args = parser.parse_args()

    spec = json.load(open(args.clusters))
    level = spec[args.level]
    sizes = lef_sizes(args.lef)
    layout = Layout(args.def_file, sizes)

    halo = round(args.halo * 1000)
    keep_out = []
    for name, master, x, y, width, height in layout.cells:
        if height > layout.row_height:
            keep_out.append((x - halo, y - halo, x + width + halo, y + height + halo))
    keep_out += layout.blockages
    for region in level.get("keep_out_regions", []):
        keep_out.append(layout.regions[region])
    masters = {spec["ties"][t] for t in spec["ties"]}
    masters |= {m[0] for mix in spec["mix"].values() for m in mix}
    shapes = lef_shapes(args.lef, masters)
    sites = Sites(layout, keep_out, shapes, args.min_free_tracks, args.access)

    clusters = []
    for unit in level["units"]:
        points, matched = anchors(layout, unit)
        for index, (x, y, count) in enumerate(points):
            suffix = "_" + "abcdefgh"[index] if unit["clusters"] > 1 else ""
            clusters.append({"name": unit["name"] + suffix, "mix": level["mix"], "anchor": (x, y),
                             "unit": unit["name"], "matched": matched, "area": None})
    for bay in level.get("bays", []):
        box = layout.regions[bay["region"]]
        clusters.append({"name": bay["name"], "mix": "bay", "unit": bay["name"], "matched": 0,
                         "anchor": ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2), "area": box})

    # A bay lies between placement blockages, which its own cluster may
    # touch, but it keeps the macro halos.
    rows = []
    report = []
    for cluster in clusters:
        cells = []
        ties_used = {t for _, _, t, _ in spec["mix"][cluster["mix"]]}
        for tie in ("hi", "lo"):
            if tie in ties_used:
                cells.append((f"spare_{cluster['name']}_tie{tie}", spec["ties"][tie], "-", "tie" + tie))
        number = 0
        for master, count, tie, family in spec["mix"][cluster["mix"]]:
            for _ in range(count):
                number += 1
                cells.append((f"spare_{cluster['name']}_{number:02d}_{family}", master,
                              f"tie_{cluster['name']}_{tie}", family))
        cells.sort(key=lambda c: -sizes[c[1]][0] if not c[3].startswith("tie") else -10**9)

        if cluster["area"]:
            saved = sites.keep_out
            sites.keep_out = [b for b in saved if b not in layout.blockages]
        distances = []
        for name, master, tie_net, family in cells:
            width = sizes[master][0]
            found = sites.take(master, width, cluster["anchor"], family.startswith("tie"), cluster["area"])
            if not found:
                sys.exit(f"spare_plan: no clear site for {name} near {cluster['anchor']}")
            x, y = found
            orient = "R0" if layout.rows[y][2] == "N" else "MX"
            rows.append((name, master, x, y, orient, tie_net, cluster["name"]))
            distances.append(abs(x + width // 2 - cluster["anchor"][0]) + abs(y - cluster["anchor"][1]))
        if cluster["area"]:
            sites.keep_out = saved
        report.append(f"{cluster['name']:12s} anchor ({cluster['anchor'][0] / 1000:.2f}, "
                      f"{cluster['anchor'][1] / 1000:.2f}) um from {cluster['matched']} cells, "
                      f"{len(cells)} cells, distance to anchor median "
                      f"{statistics.median(distances) / 1000:.2f} um, largest {max(distances) / 1000:.2f} um")

    with open(args.out, "w") as channel:
        for row in rows:
            channel.write(" ".join(str(v) for v in row) + "\n")
    tie_nets = len({r[5] for r in rows if r[5] != "-"})
    spares = sum(1 for r in rows if r[5] != "-")
    summary = (f"{args.level}: {len(clusters)} clusters, {len(rows)} cells "
               f"({spares} spares, {len(rows) - spares} ties), {tie_nets} tie nets")
    with open(args.report, "w") as channel:
        channel.write(summary + "\n")
        channel.write("\n".join(report) + "\n")
    print(summary)


if __name__ == "__main__":
    main()
