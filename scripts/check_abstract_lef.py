"""Check that the chip can reach every pin of the block's abstract and keep the layers above it."""

import argparse
import re
import sys


def nanometres(text):
    return round(float(text) * 1000)


def read_tech(path):
    """Layer names in stack order, and each routing layer's minimum spacing."""
    order, spacing = [], {}
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            order.append(layer)
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "SPACING" and layer not in spacing:
            spacing[layer] = nanometres(words[1])
    return order, spacing


def read_abstract(path, design):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and words[1] == design:
            section = "macro"
        elif section is None:
            continue
        elif words[0] == "SIZE":
            size = (nanometres(words[1]), nanometres(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"use": None, "rects": []})
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(nanometres(value) for value in words[1:5])
            if section == "pin":
                pin["rects"].append((layer, rect))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(rect)
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] in pins:
            section = "macro"
        elif words[0] == "END" and section == "obs":
            section = "macro"
    return size, pins, obstructions


def netlist_ports(path, design):
    with open(path) as handle:
        head = handle.read(1 << 20)
    module = re.search(r"module %s\b.*?;(.*?)(^\s*wire|^\s*\w+\s+\w+\s*\()" % design, head, re.S | re.M)
    if not module:
        sys.exit(f"FAIL: no module {design} in {path}")
    ports = []
    for width, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(?:\d+)\]\s+)?(\w+);", module.group(1), re.M):
        ports += [f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name]
    return ports


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(rect, margin, size):
    return (max(0, rect[0] - margin), max(0, rect[1] - margin),
            min(size[0], rect[2] + margin), min(size[1], rect[3] + margin))


def on_edge(rect, size):
    return rect[0] <= 0 or rect[1] <= 0 or rect[2] >= size[0] or rect[3] >= size[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="cozad_ntt")
    parser.add_argument("--supply-layer", default="M7")
    args = parser.parse_args()

    order, spacing = read_tech(args.tech)
    size, pins, obstructions = read_abstract(args.lef, args.design)
    if size is None:
        sys.exit(f"FAIL: no macro {args.design} in {args.lef}")
    above = order[order.index(args.supply_layer) + 1:]
    failures = []

    # signal pins on the edge, free of the obstruction on their own layer
    ports = netlist_ports(args.netlist, args.design)
    layers = {}
    for port in ports:
        pin = pins.get(port)
        if pin is None:
            failures.append(f"{port}: no PIN")
            continue
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            failures.append(f"{port}: USE {pin['use']}")
        reachable = [(layer, rect) for layer, rect in pin["rects"] if on_edge(rect, size) and not any(
            overlaps(grown(rect, spacing.get(layer, 0), size), blocked) for blocked in obstructions.get(layer, []))]
        if not pin["rects"]:
            failures.append(f"{port}: no shape")
        elif not reachable:
            failures.append(f"{port}: no shape on the edge clear of the obstruction on its layer")
        else:
            layers.setdefault(reachable[0][0], []).append(port)
    extra = sorted(set(pins) - set(ports) - {"VDD", "VSS"})
    if extra:
        failures.append(f"pins that the netlist lacks: {' '.join(extra[:5])}")

    # supply straps as pins, open to the chip's vias from above
    straps = {}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            failures.append(f"{net}: no PIN of USE {use}")
            continue
        shapes = [rect for layer, rect in pin["rects"] if layer == args.supply_layer]
        covered = [rect for rect in shapes if any(overlaps(rect, blocked) for blocked in obstructions.get(args.supply_layer, []))]
        if not shapes:
            failures.append(f"{net}: no {args.supply_layer} shape")
        if covered:
            failures.append(f"{net}: {len(covered)} {args.supply_layer} shapes under the obstruction")
        straps[net] = len(shapes)

    # the layers above the block are the chip's
    upper = len(failures)
    for layer in above:
        shapes = [name for name, pin in pins.items() if any(rect_layer == layer for rect_layer, _ in pin["rects"])]
        if shapes:
            failures.append(f"{layer}: shapes of {' '.join(shapes[:5])}")
        if obstructions.get(layer):
            failures.append(f"{layer}: {len(obstructions[layer])} obstructions")

    print(f"{args.lef}: {size[0] / 1000:g} x {size[1] / 1000:g} um, {len(pins)} pins")
    for layer, names in sorted(layers.items()):
        print(f"{layer}: {len(names)} signal pins reachable from the edge")
    for net, count in straps.items():
        print(f"{net}: {count} {args.supply_layer} straps clear of the obstruction")
    if len(failures) == upper:
        print(f"nothing on {' '.join(above)}")
    for line in failures[:30]:
        print(f"FAIL  {line}")
    if failures:
        sys.exit(f"FAIL: {len(failures)} findings in the abstract")
    print("PASS")


if __name__ == "__main__":
    main()
