# ============================================================================
# compare_views.py : a spared partition's views against its release's
# ============================================================================

import argparse
import re
import sys

# Timing figures may move by coupling to the tie wires, and the worst
# margin that the top keeps through the views is 5.3 ps of hold at FF.
TOLERANCE_PS = 1.0


def lef_parts(path):
    text = open(path).read()
    pins = dict(re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S))
    rest = re.sub(r"\n  PIN (\S+)\n.*?\n  END \1", "", text, flags=re.S)
    if not pins or "MACRO" not in rest:
        sys.exit(f"compare_views: no macro read from {path}")
    return pins, rest


def liberty_pins(path):
    """Every number of each pin group, in order, and the cell's area."""
    pins = {}
    area = None
    current = None
    depth = 0
    for line in open(path):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match and current is None:
            current = match.group(1)
            depth = 0
            pins[current] = []
        if current is not None:
            depth += line.count("{") - line.count("}")
            pins[current] += [float(v) for v in re.findall(r"-?\d+\.\d+(?:e[-+]?\d+)?", line)]
            if depth <= 0:
                current = None
        elif re.match(r"\s*area\s*:", line):
            area = float(line.split(":")[1].strip(" ;\n"))
    if not pins or area is None:
        sys.exit(f"compare_views: no pins or area read from {path}")
    return pins, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("release")
    parser.add_argument("spared")
    args = parser.parse_args()
    failures = []

    # LEF: the same pins, shapes and obstructions, in any pin order
    old_pins, old_rest = lef_parts(f"{args.release}/{args.level}.lef")
    new_pins, new_rest = lef_parts(f"{args.spared}/{args.level}.lef")
    if old_pins != new_pins:
        changed = sorted(set(old_pins) ^ set(new_pins)) or \
            sorted(p for p in old_pins if old_pins[p] != new_pins[p])
        failures.append(f"LEF pins differ: {changed[:5]}")
    if old_rest != new_rest:
        failures.append("LEF outline or obstructions differ")
    print(f"{args.level} LEF: {len(new_pins)} pins, "
          f"{'the same as the release' if old_pins == new_pins and old_rest == new_rest else 'DIFFERENT'}")

    # Liberty and latency per corner
    for corner in ("slow", "typical", "fast"):
        old, old_area = liberty_pins(f"{args.release}/{args.level}_{corner}.lib")
        new, new_area = liberty_pins(f"{args.spared}/{args.level}_{corner}.lib")
        if set(old) != set(new):
            failures.append(f"{corner} Liberty pins differ")
            continue
        worst = (0.0, "")
        for pin in old:
            if len(old[pin]) != len(new[pin]):
                failures.append(f"{corner} Liberty pin {pin} has other tables")
                continue
            for a, b in zip(old[pin], new[pin]):
                if abs(a - b) > worst[0]:
                    worst = (abs(a - b), pin)
        if worst[0] > TOLERANCE_PS:
            failures.append(f"{corner} Liberty moves {worst[0]:.3f} at {worst[1]}")
        old_latency = float(open(f"{args.release}/{args.level}_latency_{corner}.txt").read().split()[2])
        new_latency = float(open(f"{args.spared}/{args.level}_latency_{corner}.txt").read().split()[2])
        if abs(new_latency - old_latency) > TOLERANCE_PS:
            failures.append(f"{corner} latency moves {new_latency - old_latency:+.1f} ps")
        print(f"{args.level} {corner}: largest Liberty change {worst[0]:.3f} ({worst[1]}), "
              f"area {old_area:.3f} to {new_area:.3f} um2, latency {old_latency} to {new_latency} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"VIEWS {'PASS' if not failures else 'FAIL'} {args.level}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
