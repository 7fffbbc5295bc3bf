#!/usr/bin/env python3
"""Clears the corner-to-corner spacing faults between rerouted and held wires on M2 and M3.

The routing session checks no corner spacing against the held wires, so a new line end can stop diagonally
next to a held one, closer than the rule's 20 nm. Each such fault that the router's rule check reports, and
that the 1.0 layout does not have, is cleared by lengthening the rerouted wire's end along its track until
it runs beside the held end for OVERLAP nm. The two ends then face each other across the track gap, which is
the layer's minimum spacing, and no longer corner to corner. Only the rerouted net gets the patch (a RECT in
its DEF wiring), so no held net changes. M4 and above need 44 nm of parallel run on adjacent tracks, so a
fault there, and one whose shapes this script cannot find, is listed and left to the next rule check.
"""

import argparse
import re
import sys

OVERLAP = 4  # nm that the lengthened end runs beside the held one
LAYERS = {"M2": "horizontal", "M3": "vertical"}
SPACING = 18  # nm, minimum spacing of M2 and M3
LIMIT = 20  # nm, corner spacing of M2 and M3, which the router measures along each axis
WIDTH = 18  # nm, wire width of M2 and M3


def faults(path):
    found = []
    for block in open(path).read().split("violation type: ")[1:]:
        kind = block.split("\n")[0].strip()
        nets = tuple(sorted(set(re.findall(r"net:(\S+)", block))))
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if box is None:
            sys.exit(f"FAIL  a violation without a box in {path}: {block[:200]!r}")
        coordinates = tuple(round(float(value) * 1000) for value in box.groups()[:4])
        found.append((kind, nets, coordinates, box.group(5)))
    return found


def via_rects(lef_paths, def_text):
    """Rectangles of each via on each metal layer, in DEF units relative to the via's origin."""
    vias = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            layer = None
            for line in match.group(2).split("\n"):
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    box = [round(float(value) * 1000) for value in words[1:5]]
                    vias.setdefault(match.group(1), {}).setdefault(layer, []).append(box)
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for match in re.finditer(r"^    - (\S+)(.*?);\n", section.group(1), re.M | re.S):
            for layer, a, b, c, d in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                match.group(2)):
                vias.setdefault(match.group(1), {}).setdefault(layer, []).append([int(a), int(b), int(c), int(d)])
    return vias


def net_rects(entry, layer, width, vias):
    """Rectangles of a net's wiring on one layer: wires with their end extensions, vias and patches."""
    if "NONDEFAULTRULE" in entry or "TAPERRULE" in entry or "VIRTUAL" in entry:
        return None
    wiring = entry.split("+ ROUTED", 1)
    if len(wiring) < 2:
        return []
    wiring = re.split(r"\+ (?!ROUTED)", wiring[1])[0]
    half = width // 2
    rects = []
    for statement in re.split(r"\bNEW\b", wiring):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        current = words[0]
        points = []
        position = 1
        while position < len(words):
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                if points and words[position - 1] == "RECT":
                    if current == layer:
                        a, b, c, d = (int(value) for value in values)
                        x, y, _ = points[-1]
                        rects.append([x + a, y + b, x + c, y + d])
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else half
                    if points and current == layer:
                        px, py, previous = points[-1]
                        if px != x:
                            rects.append([min(px, x) - (previous if px < x else extension), y - half,
                                          max(px, x) + (extension if px < x else previous), y + half])
                        else:
                            rects.append([x - half, min(py, y) - (previous if py < y else extension),
                                          x + half, max(py, y) + (extension if py < y else previous)])
                    points.append((x, y, extension))
                position = end + 1
            elif word in vias:
                x, y, _ = points[-1]
                for a, b, c, d in vias[word].get(layer, []):
                    rects.append([x + a, y + b, x + c, y + d])
                others = [name for name in vias[word] if name != current and name.startswith("M")]
                current = others[0] if len(others) == 1 else None
                points[-1] = (x, y, half)
                position += 1
            else:
                position += 1
    return rects


def patch(rects, held, box, direction, width):
    """The patch that lengthens the rerouted end at one corner of the fault's box past the held end.

    Only two line ends of the layer's width on adjacent tracks qualify: the box is then as wide across the
    tracks as the minimum spacing, and its other corner is a corner of a held rectangle.
    """
    x1, y1, x2, y2 = box
    across, along = (x2 - x1, y2 - y1) if direction == "vertical" else (y2 - y1, x2 - x1)
    if not SPACING <= across < LIMIT or along >= LIMIT:
        return None

    def has_corner(x, y):
        return any(x in (xl, xh) and y in (yl, yh) for xl, yl, xh, yh in held)

    for xl, yl, xh, yh in rects:
        if direction == "vertical" and xh - xl == width:
            if yl == y2 and xl == x2 and has_corner(x1, y1) or yl == y2 and xh == x1 and has_corner(x2, y1):
                return [xl, y1 - OVERLAP, xh, yl]
            if yh == y1 and xl == x2 and has_corner(x1, y2) or yh == y1 and xh == x1 and has_corner(x2, y2):
                return [xl, yh, xh, y2 + OVERLAP]
        if direction == "horizontal" and yh - yl == width:
            if xl == x2 and yl == y2 and has_corner(x1, y1) or xl == x2 and yh == y1 and has_corner(x1, y2):
                return [x1 - OVERLAP, yl, xl, yh]
            if xh == x1 and yl == y2 and has_corner(x2, y1) or xh == x1 and yh == y1 and has_corner(x2, y2):
                return [xh, yl, x2 + OVERLAP, yh]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the spliced ECO DEF")
    parser.add_argument("--report", required=True, help="the router's rule check of that DEF")
    parser.add_argument("--released", required=True, help="the rule check of the 1.0 database over the same box")
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None or units.group(1) != "1000":
        sys.exit(f"FAIL  {arguments.def_path} is not in units of 1 nm")
    rerouted = {line.strip().replace("\\", "") for line in open(arguments.rerouted) if line.strip()}
    baseline = {(kind, nets) for kind, nets, _, _ in faults(arguments.released)}
    vias = via_rects(arguments.lef, text)
    start = re.search(r"^NETS \d+ ;\n", text, re.M).end()
    end = text.index("\nEND NETS\n", start)
    entries = {match.group(1).replace("\\", ""): match.group(0)
               for match in re.finditer(r"^    - (\S+) .*?;\n", text[start:end + 1], re.M | re.S)}

    patches = {}
    left = []
    for kind, nets, box, layer in faults(arguments.report):
        names = [net.replace("\\", "") for net in nets]
        if (kind, nets) in baseline or not any(name in rerouted for name in names):
            continue
        if kind != "Corner Spacing" or layer not in LAYERS or len(names) != 2:
            left.append(f"{kind} on {layer} between {' and '.join(nets)}: not a corner fault of two nets on M2 or M3")
            continue
        found = None
        for name, other in (names, names[::-1]):
            if name not in rerouted or name not in entries or other not in entries:
                continue
            rects = net_rects(entries[name], layer, WIDTH, vias)
            held = net_rects(entries[other], layer, WIDTH, vias)
            if rects is None or held is None:
                continue
            found = patch(rects, held, box, LAYERS[layer], WIDTH)
            if found:
                patches.setdefault(name, []).append((layer, found))
                print(f"{name}: {layer} end lengthened by {found[2] - found[0]} x {found[3] - found[1]} nm "
                      f"at ({found[0] / 1000:.3f}, {found[1] / 1000:.3f}) um, beside {' and '.join(nets)}")
                break
        if not found:
            left.append(f"{kind} on {layer} between {' and '.join(nets)} at {box}: not two line ends of the wire "
                        "width on adjacent tracks")

    body = text[start:end + 1]
    for name, shapes in patches.items():
        entry = entries[name]
        tail = "".join(f"\n      NEW {layer} ( {xl} {yl} ) RECT ( 0 0 {xh - xl} {yh - yl} )"
                       for layer, (xl, yl, xh, yh) in shapes)
        body = body.replace(entry, entry.rstrip()[:-1].rstrip() + tail + " ;\n", 1)
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + body + text[end + 1:])
    for line in left:
        print(f"left: {line}")
    print(f"{sum(len(shapes) for shapes in patches.values())} line ends lengthened on {len(patches)} rerouted nets, "
          f"{len(left)} faults left")


if __name__ == "__main__":
    main()
