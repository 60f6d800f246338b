# ============================================================================
# hold_nets.py : hold release wiring as special nets, splice tie nets
# ============================================================================

import argparse
import re
import sys


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def entries(body):
    """Net entries of a NETS or SPECIALNETS section, as (name, text)."""
    result = []
    for match in re.finditer(r"\n\s*- (\S+)(.*?;)(?=\s*\n\s*(?:- |$))", body + "\n", re.S):
        result.append((match.group(1), match.group(0).strip("\n")))
    return result


# ----------------------------------------------------------------------------
# Regular wiring to special wiring
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)|RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|(\S+)")


def special(statement, layer, widths):
    """One regular routing statement as special wiring statements."""
    width = widths[layer]
    path = []
    rects = []
    last = [None, None]
    for x, y, ext, r1, r2, r3, r4, word in TOKEN.findall(statement):
        if r1:
            dx1, dy1, dx2, dy2 = map(int, (r1, r2, r3, r4))
            rects.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            path.pop()
        elif x:
            last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
            extension = int(ext) if ext else width // 2
            path.append(f"( {last[0]} {last[1]} {extension} )")
        elif word == "TAPER":
            continue
        elif word in ("MASK", "STYLE", "VIRTUAL"):
            sys.exit(f"hold_nets: {word} in '{statement}'")
        elif word:
            path.append(word)
    lines = []
    points = sum(1 for p in path if p.startswith("("))
    if points > 1 or (points == 1 and len(path) > 1):
        lines.append(f"NEW {layer} {width} " + " ".join(path))

    # A patch narrower than the layer's width is held as a wire of that
    # width, since the router stops on a thinner special wire.
    for x0, y0, x1, y1 in rects:
        lines.append(f"NEW {layer} {max(min(x1 - x0, y1 - y0), width)} " + rect_path(x0, y0, x1, y1))
    return lines


def rect_path(x0, y0, x1, y1):
    if x1 - x0 >= y1 - y0:
        y = (y0 + y1) // 2
        return f"( {x0} {y} 0 ) ( {x1} {y} 0 )"
    x = (x0 + x1) // 2
    return f"( {x} {y0} 0 ) ( {x} {y1} 0 )"


def hold(entry, widths, index):
    """A release net's wiring as a supply net of its own, without pins."""
    head, _, wiring = entry.partition("+ ROUTED")
    statements = re.split(r"\bNEW\b", wiring.rstrip(" ;\n"))
    lines = []
    for statement in statements:
        statement = statement.split("+ USE")[0].split("+ SOURCE")[0].split("+ NONDEFAULTRULE")[0]
        words = statement.split()
        if not words:
            continue
        lines += special(" ".join(words[1:]), words[0], widths)
    if not lines:
        sys.exit(f"hold_nets: no wiring read from {head.split()[1]}")
    lines[0] = "+ ROUTED " + lines[0][4:]
    return f"- held_{index}\n      " + "\n      ".join(lines) + "\n      + USE GROUND ;"


def ports_only(entry):
    """The net with its port connections alone, or None."""
    name = entry.split()[1]
    ports = re.findall(r"\( PIN \S+ \)", entry)
    if not ports:
        return None
    return f"- {name} " + " ".join(ports) + " + USE SIGNAL ;"


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def replace_section(text, name, items):
    start, end = section(text, name)
    body = f"\n{name} {len(items)} ;\n" + "\n".join("    " + item.strip() for item in items)
    return text[:start] + body + text[end:]


def command_hold(args):
    text = open(args.def_file).read()
    widths = layer_widths(args.tech_lef)
    start, end = section(text, "NETS")
    nets = entries(text[start:end])
    start, end = section(text, "SPECIALNETS")
    specials = [e for _, e in entries(text[start:end])]

    # The router reroutes any net that it can connect, special signal nets
    # too, so each release net's wiring becomes a pinless ground net, which
    # it only avoids. A port keeps a net of its own with no other pin.
    kept = []
    held = 0
    for name, entry in nets:
        if name.startswith(args.route_prefix):
            kept.append(entry)
            continue
        if "+ ROUTED" in entry:
            specials.append(hold(entry, widths, held))
            held += 1
        port = ports_only(entry)
        if port:
            kept.append(port)
    text = replace_section(text, "SPECIALNETS", specials)
    text = replace_section(text, "NETS", kept)

    # Keep-outs where an earlier round's tie wiring broke a rule
    if args.blockages:
        boxes = [line.split() for line in open(args.blockages) if line.strip()]
        items = [f"- LAYER {layer} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;" for layer, x0, y0, x1, y1 in boxes]
        if "\nBLOCKAGES " in text:
            start, end = section(text, "BLOCKAGES")
            present = [line.strip() for line in text[start:end].split("\n")[2:] if line.strip()]
            text = replace_section(text, "BLOCKAGES", present + items)
        else:
            anchor = text.index("\nSPECIALNETS ")
            text = text[:anchor] + f"\nBLOCKAGES {len(items)} ;\n" + "\n".join("    " + i for i in items) + "\nEND BLOCKAGES" + text[anchor:]
    open(args.out, "w").write(text)
    routed = sum(1 for e in kept if e.split()[1].startswith(args.route_prefix))
    print(f"hold_nets: {held} nets held as wiring, {routed} left to route")


def command_splice(args):
    text = open(args.def_file).read()
    routed = open(args.routed).read()
    start, end = section(routed, "NETS")
    wiring = {name: entry for name, entry in entries(routed[start:end]) if name.startswith(args.route_prefix)}
    start, end = section(text, "NETS")
    nets = entries(text[start:end])
    spliced = 0
    result = []
    for name, entry in nets:
        if name.startswith(args.route_prefix):
            if name not in wiring or "+ ROUTED" not in wiring[name]:
                sys.exit(f"hold_nets: {name} has no wiring in {args.routed}")
            entry = wiring[name]
            spliced += 1
        result.append(entry)
    if spliced != len(wiring):
        sys.exit(f"hold_nets: {len(wiring)} routed nets, {spliced} spliced")
    text = replace_section(text, "NETS", result)

    # Vias that the router made for the tie nets
    used = set(re.findall(r"\) (\S+)", "\n".join(wiring.values())))
    start, end = section(routed, "VIAS") if "\nVIAS " in routed else (0, 0)
    made = {name: entry for name, entry in entries(routed[start:end])} if end else {}
    if "\nVIAS " in text:
        start, end = section(text, "VIAS")
        present = entries(text[start:end])
    else:
        present = []
    names = {name for name, _ in present}
    added = [made[name] for name in sorted(used & set(made)) if name not in names]
    if added:
        if "\nVIAS " in text:
            text = replace_section(text, "VIAS", [e for _, e in present] + added)
        else:
            anchor = text.index("\nCOMPONENTS ")
            text = text[:anchor] + f"\nVIAS {len(added)} ;\n" + "\n".join("    " + a.strip() for a in added) + "\nEND VIAS" + text[anchor:]
    open(args.out, "w").write(text)
    print(f"hold_nets: {spliced} nets spliced, {len(added)} vias added")


def command_faults(args):
    """Faults of the router's check that touch a tie net or a spare, each
    as a keep-out box for the next round, and their count."""
    text = open(args.report).read()
    faults = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
    if text.count("violation type:") != len(faults):
        sys.exit(f"hold_nets: {text.count('violation type:') - len(faults)} unread faults in {args.report}")
    ours = [f for f in faults if "net:" + args.route_prefix in f[1] or "inst:spare_" in f[1]]
    margin = 60
    with open(args.out, "a") as channel:
        for kind, sources, x0, y0, x1, y1, layer in ours:
            box = [round(float(v) * 1000) for v in (x0, y0, x1, y1)]
            channel.write(f"{layer} {box[0] - margin} {box[1] - margin} {box[2] + margin} {box[3] + margin}\n")
    for kind, sources, x0, y0, x1, y1, layer in ours:
        print(f"hold_nets: {kind} on {layer} at {x0} {y0}: {sources.strip()}")
    print(f"hold_nets: {len(ours)} faults of the tie wiring, {len(faults)} in all")
    return len(ours)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["hold", "splice", "faults"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--routed")
    parser.add_argument("--blockages")
    parser.add_argument("--report")
    parser.add_argument("--tech-lef")
    parser.add_argument("--route-prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "hold":
        command_hold(args)
    elif args.command == "splice":
        command_splice(args)
    else:
        sys.exit(1 if command_faults(args) else 0)


if __name__ == "__main__":
    main()
