#!/usr/bin/env python3
"""Puts the wiring of the rerouted nets from the routing session's DEF into the placed ECO DEF."""

import argparse
import re
import sys


def sections(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = text.index(f"\nEND {name}\n", start.end())
    return start, end


def entries(text, name):
    start, end = sections(text, name)
    body = text[start.end():end + 1]
    found = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


def pins(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    placed = open(arguments.placed).read()
    routed = open(arguments.routed).read()
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    placed_nets = entries(placed, "NETS")
    routed_nets = entries(routed, "NETS")
    names = [name if name in placed_nets else re.sub(r"([\[\]])", r"\\\1", name) for name in names]
    missing = [name for name in names if name not in routed_nets or name not in placed_nets]
    if missing:
        print(f"FAIL  {len(missing)} rerouted nets are missing from a DEF, such as {missing[:3]}")
        sys.exit(1)
    unrouted = [name for name in names if "+ ROUTED" not in routed_nets[name] and len(pins(routed_nets[name])) > 1]
    if unrouted:
        print(f"FAIL  {len(unrouted)} nets were not routed, such as {unrouted[:3]}")
        sys.exit(1)
    changed = [name for name in names if pins(routed_nets[name]) != pins(placed_nets[name])]
    if changed:
        print(f"FAIL  {len(changed)} nets have other pins in the routing session, such as {changed[:3]}")
        sys.exit(1)

    # vias that the router made for the new wires
    placed_vias = entries(placed, "VIAS") if re.search(r"^VIAS \d+ ;", placed, re.M) else {}
    routed_vias = entries(routed, "VIAS") if re.search(r"^VIAS \d+ ;", routed, re.M) else {}
    new_vias = [entry for name, entry in routed_vias.items() if name not in placed_vias]
    if new_vias:
        start, end = sections(placed, "VIAS")
        count = len(placed_vias) + len(new_vias)
        placed = (placed[:start.start()] + f"VIAS {count} ;\n" + placed[start.end():end + 1] + "".join(new_vias)
                  + placed[end + 1:])

    start, end = sections(placed, "NETS")
    body = placed[start.end():end + 1]
    for name in names:
        body = body.replace(placed_nets[name], routed_nets[name], 1)
    placed = placed[:start.end()] + body + placed[end + 1:]
    with open(arguments.out, "w") as handle:
        handle.write(placed)
    print(f"{len(names)} nets spliced, {len(new_vias)} vias added")


if __name__ == "__main__":
    main()
