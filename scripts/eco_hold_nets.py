#!/usr/bin/env python3
"""Hold every routed net of a DEF as fixed special wiring, so that the router takes only the nets
left open; and splice the nets that it routed back into the patched DEF."""
import argparse
import re
import sys


def read_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        layer = None
        routing = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) >= 2 and not line.startswith(" "):
                layer = words[1]
                routing = False
            elif layer and words[0] == "TYPE":
                routing = words[1].rstrip(";") == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and len(words) >= 2 and layer not in widths:
                widths[layer] = float(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
    return widths


def split_sections(text, name):
    """Text before the section, the section's statements, and text after it."""
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        sys.exit(f"no {name} section")
    body = text[start.end():end.start()]
    statements = re.findall(r"[^;]*;[ \t]*\n", body, re.S)
    if "".join(statements) != body:
        sys.exit(f"{name}: text outside its statements")
    return text[:start.start()], statements, text[end.end():]


def net_name(statement):
    return statement.split()[1]


def wiring(statement):
    """The statement's connections and its routing, split at the first + ROUTED."""
    statement = statement.strip()
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
    if not match:
        return statement[:-1].rstrip(), ""
    return statement[:match.start()].rstrip(), statement[match.start():-1]


TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)"
                   r"|VIRTUAL\s*\(\s*([-\d*]+)\s+([-\d*]+)\s*\)|(\S+)")


def rectangles(layer, x1, y1, x2, y2):
    """A special wiring's rectangle must have an even width or height, so a patch with both odd
    becomes two overlapping rectangles one unit narrower that cover it."""
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )"]
    if x2 - x1 > 1:
        return [f"+ RECT {layer} ( {x1} {y1} ) ( {x2 - 1} {y2} )", f"+ RECT {layer} ( {x1 + 1} {y1} ) ( {x2} {y2} )"]
    if y2 - y1 > 1:
        return [f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2 - 1} )", f"+ RECT {layer} ( {x1} {y1 + 1} ) ( {x2} {y2} )"]
    sys.exit(f"a patch of one unit square on {layer} at ( {x1} {y1} )")


def shapes(routing, widths, dbu):
    """Rectangles and vias of regular wiring, as DEF special wiring's + RECT and a path of vias."""
    result = []
    vias = []
    for part in re.split(r"\bNEW\b", re.sub(r"^\+\s+\w+\s+", "", routing.strip())):
        tokens = TOKEN.findall(part)
        if not tokens:
            continue
        layer = tokens[0][9]
        if layer not in widths:
            sys.exit(f"no width for layer {layer}")
        half = round(widths[layer] * dbu / 2)
        last = None
        for x, y, extension, rx1, ry1, rx2, ry2, vx, vy, word in tokens[1:]:
            if x:
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                ext = half if extension == "" else int(extension)
                if last is not None and point != last:
                    # each end keeps its own extension
                    (x1, y1, low_ext), (x2, y2, high_ext) = sorted([(*last, last_ext), (*point, ext)])
                    if x1 == x2:
                        result.extend(rectangles(layer, x1 - half, y1 - low_ext, x2 + half, y2 + high_ext))
                    else:
                        result.extend(rectangles(layer, x1 - low_ext, y1 - half, x2 + high_ext, y2 + half))
                last = point
                last_ext = ext
            elif rx1:
                result.extend(rectangles(layer, last[0] + int(rx1), last[1] + int(ry1),
                                         last[0] + int(rx2), last[1] + int(ry2)))
            elif vx:
                last = (last[0] if vx == "*" else int(vx), last[1] if vy == "*" else int(vy))
            elif word in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                sys.exit(f"wiring option {word} is not handled")
            elif word:
                vias.append(f"{layer} 0 ( {last[0]} {last[1]} ) {word}")
    # Vias go in one path of special wiring, since the DEF reader takes no + VIA in special nets
    if vias:
        result.append("+ ROUTED " + "\n        NEW ".join(vias))
    return result


def hold(arguments):
    text = open(arguments.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = read_widths(arguments.lef)
    open_nets = set(line.split()[0] for line in open(arguments.open_nets) if line.strip())
    head, special, rest = split_sections(text, "SPECIALNETS")
    _, nets, tail = split_sections(rest, "NETS")
    kept = []
    held = []
    found = set()
    for statement in nets:
        name = net_name(statement)
        if name in open_nets:
            connections, routing = wiring(statement)
            if routing:
                sys.exit(f"net {name} is to be routed but has wiring")
            kept.append(statement)
            found.add(name)
            continue
        connections, routing = wiring(statement)
        use = re.search(r"\+ USE (\w+)", connections)
        connections = re.sub(r"\s*\+ USE \w+", "", connections).rstrip()
        held.append("\n      ".join(["    " + connections] + shapes(routing, widths, dbu)
                                     + [f"+ USE {use.group(1) if use else 'SIGNAL'} ;\n"]))
    missing = open_nets - found
    if missing:
        sys.exit(f"nets to route that the DEF lacks: {' '.join(sorted(missing))}")
    with open(arguments.out, "w") as out:
        out.write(head)
        out.write(f"SPECIALNETS {len(special) + len(held)} ;\n")
        for statement in special + held:
            out.write(statement)
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(kept)} ;\n")
        for statement in kept:
            out.write(statement)
        out.write("END NETS\n")
        out.write(tail)
    print(f"held {len(held)} nets as special wiring, {len(kept)} left to the router")


def splice(arguments):
    routed_text = open(arguments.routed).read()
    _, _, rest = split_sections(routed_text, "SPECIALNETS")
    _, routed_nets, _ = split_sections(rest, "NETS")
    routed = {net_name(statement): statement for statement in routed_nets}
    open_nets = set(line.split()[0] for line in open(arguments.open_nets) if line.strip())
    if set(routed) != open_nets:
        sys.exit(f"the routed DEF's nets are not the nets to route: {' '.join(sorted(set(routed) - open_nets))} "
                 f"routed but held, {' '.join(sorted(open_nets - set(routed)))} not routed")
    text = open(arguments.def_file).read()
    head, nets, tail = split_sections(text, "NETS")
    replaced = 0
    for index, statement in enumerate(nets):
        name = net_name(statement)
        if name in routed:
            connections, _ = wiring(statement)
            routed_connections, routing = wiring(routed[name])
            if not routing:
                sys.exit(f"net {name} was left unrouted")
            if set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)) != \
                    set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routed_connections)):
                sys.exit(f"net {name} has other connections in the routed DEF")
            nets[index] = routed[name]
            replaced += 1
    if replaced != len(routed):
        sys.exit(f"{len(routed) - replaced} routed nets are not in {arguments.def_file}")
    with open(arguments.out, "w") as out:
        out.write(head)
        out.write(f"NETS {len(nets)} ;\n")
        for statement in nets:
            out.write(statement)
        out.write("END NETS\n")
        out.write(tail)
    print(f"spliced {replaced} routed nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("def_file")
    held.add_argument("--open-nets", required=True, help="file of the nets to leave to the router")
    held.add_argument("--lef", nargs="+", required=True)
    held.add_argument("--out", required=True)
    spliced = commands.add_parser("splice")
    spliced.add_argument("def_file", help="the patched DEF, with the nets to route open")
    spliced.add_argument("--routed", required=True, help="the router's DEF of the held design")
    spliced.add_argument("--open-nets", required=True, help="file of the nets that the router took")
    spliced.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice}[arguments.command](arguments)


if __name__ == "__main__":
    main()
