#!/usr/bin/env python3
# ============================================================================
# crossing_table.py : flat slack of partition pins beside their budgets
# ============================================================================

import csv
import fnmatch
import pathlib
import re
import sys

PARTITIONS = {
    "tsa_lane": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"],
    "tsa_estimator": ["u_estimator"],
}
SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
COLUMNS = ["instance", "port", "direction", "kind", "setup_ps", "setup_other", "hold_ps", "hold_other"]
NO_TIMING = ("unloaded", "untimed")

# Pins that carry no timed path by design, as (modes, instance, port,
# reason), with glob patterns. Any other pin without timing fails, and so
# does an entry that no pin matches.
WITHOUT_TIMING = [
    (("func",), "*", "scan_out[[]*",
     "the top gates every chain output with scan_mode, which is low in the functional mode"),
    (("func", "shift"), "u_lane*", "cfg_slice[[]0]",
     "bit 0 of the slice setting is read by no lane unit (an allowed unread input of the lane)"),
    (("func", "shift"), "u_estimator", "est_busy[[]*",
     "the estimate's busy state is observed by the estimator's own bench; the top's sequencers do not need it"),
]


def without_timing(mode, instance, port):
    for index, (modes, instance_pattern, port_pattern, reason) in enumerate(WITHOUT_TIMING):
        if mode in modes and fnmatch.fnmatchcase(instance, instance_pattern) \
                and fnmatch.fnmatchcase(port, port_pattern):
            return index
    return None


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# The partition SDCs give every port group one input_budget or output_budget
# line. Procedure bodies and the flow mode's block are skipped, and any other
# input or output delay is an unparsed line.
BUDGET = re.compile(r'^(input|output)_budget\s+\$core\s+\[get_ports\s+(.+?)\]\s+(\S+)\s+(\S+)\s*$')
FILTER = re.compile(r'^-filter\s+"direction\s*==\s*(input|output)"\s+(.+)$')
SKIPPED_BLOCK = re.compile(r'^\s*(proc\s|if\s+\{\$mode eq "flow"\})')
# Inputs that the lane takes on the falling edge count from that edge, one
# line for the maximum and one for the minimum; the maximum may be a figure
# set before it from the period.
FALLING = re.compile(r'^set_input_delay\s+\{\*\}\$core\s+-clock_fall\s+-(max|min)\s+(\S+)\s+\[get_ports\s+(.+?)\]\s*$')
FIGURE = re.compile(r'^set\s+(\w+)\s+\[expr \{\$core_period - (\d+) - (\d+)\}\]\s*$')


def budgets(path, mode):
    text = path.read_text()
    periods = re.search(r'set core_period\s+\[expr \{\$mode eq "shift" \? (\d+) : (\d+)\}\]', text)
    margins = re.search(r'set outside\s+\[expr \{\$core_period - (\d+) - (\d+)\}\]', text)
    if not periods or not margins:
        raise Unparsed(f"{path}: no core_period or outside figure")
    period = int(periods.group(1) if mode == "shift" else periods.group(2))
    outside = period - int(margins.group(1)) - int(margins.group(2))

    entries = []
    figures = {"outside": outside}
    falling = {}
    depth = 0
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        if depth or SKIPPED_BLOCK.match(code):
            depth += code.count("{") - code.count("}")
            continue
        figure = FIGURE.match(code.strip())
        if figure:
            figures[figure.group(1)] = period - int(figure.group(2)) - int(figure.group(3))
            continue
        fall = FALLING.match(code.strip())
        if fall:
            bound, value, ports = fall.groups()
            try:
                value = figures[value[1:]] if value.startswith("$") else int(value)
            except (KeyError, ValueError):
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            falling.setdefault(ports, {})[bound] = value
            continue
        match = BUDGET.match(code.strip())
        if not match:
            if re.search(r'set_(input|output)_delay|_budget\s', code):
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            continue
        direction, ports, maximum, minimum = match.groups()
        only = None
        filtered = FILTER.match(ports)
        if filtered:
            only, ports = filtered.groups()
        patterns = [pattern.replace("[", "[[]") for pattern in ports.strip("{}").split()]
        if only not in (None, direction):
            raise Unparsed(f"{path}:{number}: filter {only} on an {direction} budget")
        try:
            maximum = outside if maximum == "$outside" else int(maximum)
            minimum = int(minimum)
        except ValueError:
            raise Unparsed(f"{path}:{number}: {line.strip()}")
        entries.append((direction, patterns, maximum, minimum))
    for ports, bounds in falling.items():
        if set(bounds) != {"max", "min"}:
            raise Unparsed(f"{path}: falling-edge budget of {ports} without both bounds")
        patterns = [pattern.replace("[", "[[]") for pattern in ports.strip("{}").split()]
        entries.append(("input", patterns, f"{bounds['max']}f", f"{bounds['min']}f"))
    if not entries:
        raise Unparsed(f"{path}: no budget lines")
    return entries, outside


def budget_of(entries, direction, port):
    base = port.split("[", 1)[0]
    found = None
    for entry_direction, patterns, maximum, minimum in entries:
        if entry_direction == direction and any(fnmatch.fnmatchcase(base, p) or fnmatch.fnmatchcase(port, p)
                                                for p in patterns):
            found = (maximum, minimum)
    return found


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def read_session(folder):
    path = folder / "crossings.tsv"
    if not path.is_file():
        raise Unparsed(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != COLUMNS:
        raise Unparsed(f"{path}: header is not {' '.join(COLUMNS)}")
    pins = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            raise Unparsed(f"{path}:{number}: {len(row)} fields")
        record = dict(zip(COLUMNS, row))
        for key in ("setup_ps", "hold_ps"):
            if record[key] != "-":
                try:
                    record[key] = float(record[key])
                except ValueError:
                    raise Unparsed(f"{path}:{number}: {key} '{record[key]}'")
        pins[(record["instance"], record["port"])] = record
    if not pins:
        raise Unparsed(f"{path}: no partition pins")
    return pins


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def slack_text(records, key):
    values = [r[key] for r in records if r["kind"] == "data" and r[key] != "-"]
    if values:
        return f"{min(values):.1f}"
    kinds = sorted({r["kind"] for r in records})
    return "/".join(kinds)


def budget_text(pair, other):
    if pair is not None:
        return f"{pair[0]} / {pair[1]}"
    return "top port" if other.startswith("port ") else "top"


# Failures are kept by session and port, with the bit count and the worst
# slack.
def note(failures, key, slack):
    count, worst = failures.get(key, (0, None))
    if slack is not None:
        worst = slack if worst is None else min(worst, slack)
    failures[key] = (count + 1, worst)


def failure_lines(failures):
    lines = []
    for (label, instance, name, what), (count, worst) in failures.items():
        subject = f"{instance}/{name} " if instance else ""
        figure = f" {worst:.1f} ps" if worst is not None else ""
        bits = f", {count} bits" if count > 1 else ""
        lines.append(f"{label}: {subject}{what}{figure}{bits}")
    return lines


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 2:
        sys.exit("usage: crossing_table.py FLAT_FOLDER")
    folder = pathlib.Path(sys.argv[1])
    level_of = {instance: level for level, instances in PARTITIONS.items() for instance in instances}

    try:
        entries = {}
        for level in PARTITIONS:
            entries[level], _ = budgets(pathlib.Path(f"constraints/{level}.sdc"), "func")
            _, shift_maximum = budgets(pathlib.Path(f"constraints/{level}.sdc"), "shift")
        sessions = {session: read_session(folder / "_".join(session)) for session in SESSIONS}
    except Unparsed as problem:
        print(f"crossing_table: {problem}")
        print("CROSSINGS FAIL")
        sys.exit(1)

    failures = {}
    names = set(sessions[SESSIONS[0]])
    for session, pins in sessions.items():
        if set(pins) != names:
            note(failures, (" ".join(session), "", "", f"pin list differs from {' '.join(SESSIONS[0])}"), None)
        names |= set(pins)
    present = {instance for instance, _ in names}
    for instance in level_of:
        if instance not in present:
            note(failures, ("all", instance, "*", "not in the flat netlist"), None)

    groups = {}
    for instance, port in sorted(names):
        groups.setdefault((instance, bus(port)), []).append(port)

    def own_budget(instance, direction, port):
        return budget_of(entries[level_of[instance]], direction, port)

    def far_budget(other, direction):
        if "/" not in other or other.startswith("port "):
            return None
        instance, port = other.split("/", 1)
        if instance not in level_of:
            return None
        return budget_of(entries[level_of[instance]], direction, port)

    rows = []
    excused = {}
    for (instance, name), ports in groups.items():
        records = {session: [sessions[session][(instance, p)] for p in ports if (instance, p) in sessions[session]]
                   for session in SESSIONS}
        first = records[SESSIONS[0]] or next(r for r in records.values() if r)
        direction = first[0]["direction"]

        for session, session_records in records.items():
            label = " ".join(session)
            for record in session_records:
                if record["kind"] in NO_TIMING:
                    entry = without_timing(session[0], instance, record["port"])
                    if entry is None:
                        note(failures, (label, instance, name, f"has no timing ({record['kind']})"), None)
                    else:
                        excused.setdefault(entry, set()).add(f"{instance}/{name}")
                for key, check in (("setup_ps", "setup"), ("hold_ps", "hold")):
                    if record["kind"] == "data" and record[key] != "-" and record[key] < 0:
                        note(failures, (label, instance, name, f"{check} slack"), record[key])

        data = [r for session in SESSIONS for r in records[session] if r["kind"] == "data"]
        data.sort(key=lambda r: (r not in records[("func", "slow")],
                                 r["setup_ps"] if r["setup_ps"] != "-" else float("inf")))
        worst = data[0] if data else None
        other = bus(worst["setup_other"]) if worst else "-"

        own = own_budget(instance, direction, ports[0])
        if own is None and data:
            note(failures, ("all", instance, name, f"has no {direction} budget in constraints/{level_of[instance]}.sdc"), None)
        if direction == "input":
            driving = far_budget(other, "output") if data else None
            receiving = own
        else:
            driving = own
            receiving = far_budget(other, "input") if data else None
        if not data:
            driving_text = receiving_text = "-"
        else:
            driving_text, receiving_text = budget_text(driving, other), budget_text(receiving, other)
        if other == "top":
            other = "top logic"

        rows.append([instance, name, len(ports), "in" if direction == "input" else "out", other,
                     driving_text, receiving_text,
                     slack_text(records[("func", "slow")] + records[("func", "fast")], "setup_ps"),
                     slack_text(records[("func", "slow")] + records[("func", "fast")], "hold_ps"),
                     slack_text(records[("shift", "slow")] + records[("shift", "fast")], "setup_ps"),
                     slack_text(records[("shift", "slow")] + records[("shift", "fast")], "hold_ps")])

    header = ["instance", "port", "bits", "dir", "other end", "driver out", "receiver in",
              "func setup", "func hold", "shift setup", "shift hold"]
    lines = [
        ".. Generated by scripts/crossing_table.py from the flat timing sessions.",
        "",
        "The flat slack of every partition pin is given below in ps, the worst over its bits and over",
        "both corners. Budgets are the func mode's maximum and minimum delay in ps from the partition",
        "constraints, for the port that drives the crossing and the port that receives it. In shift mode",
        f"every maximum is {shift_maximum} ps. A budget marked f counts from the falling edge, which the lane",
        "uses for the converter pair and the first chain's input (scan_in[0]; the row's other bits count",
        "from the rising edge). The other end is that of the worst setup path at SS.",
        "",
    ]
    lines += table(header, rows)
    for index, (modes, instance_pattern, port_pattern, reason) in enumerate(WITHOUT_TIMING):
        if index not in excused:
            note(failures, ("all", instance_pattern, port_pattern, "is listed as without timing but no such pin lacks it"), None)
    if excused:
        lines += ["", "The following pins carry no timed path by design:", ""]
        for index in sorted(excused):
            modes, _, _, reason = WITHOUT_TIMING[index]
            lines.append(f"- {', '.join(sorted(excused[index]))} ({' and '.join(modes)} mode): {reason}")
    messages = failure_lines(failures)
    if messages:
        lines += ["", "The following crossings fail:", ""]
        lines += [f"- {message}" for message in messages]
    output = folder / "crossings.rst"
    output.write_text("\n".join(lines) + "\n")

    for message in messages[:40]:
        print(f"FAIL {message}")
    if len(messages) > 40:
        print(f"... {len(messages) - 40} more in {output}")
    print(f"crossing_table: {len(rows)} ports, {len(messages)} failures, table in {output}")
    print("CROSSINGS FAIL" if failures else "CROSSINGS PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
