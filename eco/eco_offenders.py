#!/usr/bin/env python3
"""Held nets that the router's rule check finds beside the rerouted nets, for the next routing round."""

import argparse
import re


def violations(path, placed=False):
    found = []
    for block in open(path).read().split("violation type: ")[1:]:
        kind = block.split("\n")[0].strip()
        nets = tuple(sorted(set(re.findall(r"net:(\S+)", block))))
        box = re.search(r"bbox = (.*)", block)
        found.append((kind, nets, box.group(1).strip() if box else "") if placed else (kind, nets))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--released", required=True, help="the rule check of the 1.0 database over the same box")
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--listing", help="every violation at a rerouted net that the 1.0 layout has not at that place")
    arguments = parser.parse_args()

    rerouted = {line.strip().replace("\\", "") for line in open(arguments.rerouted) if line.strip()}
    baseline = set(violations(arguments.released))
    offenders = set()
    count = 0
    for kind, nets in violations(arguments.report):
        if (kind, nets) in baseline:
            continue
        plain = [net.replace("\\", "") for net in nets]
        if not any(net in rerouted for net in plain):
            continue
        count += 1
        offenders.update(net for net, name in zip(nets, plain) if name not in rerouted)
    with open(arguments.out, "w") as handle:
        handle.write("".join(f"{net}\n" for net in sorted(offenders)))
    print(f"{count} new violations at the rerouted nets, {len(offenders)} held nets among them")

    # the rounds pass over a new violation whose kind and nets the 1.0 layout has elsewhere, so list by place too
    if arguments.listing:
        baseline = set(violations(arguments.released, placed=True))
        listing = [f"{kind}: {' '.join(nets)} {box}\n" for kind, nets, box in violations(arguments.report, placed=True)
                   if (kind, nets, box) not in baseline and any(net.replace("\\", "") in rerouted for net in nets)]
        with open(arguments.listing, "w") as handle:
            handle.write("".join(listing))
        print(f"{len(listing)} violations at the rerouted nets that the 1.0 layout has not at their place")


if __name__ == "__main__":
    main()
