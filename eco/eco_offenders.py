#!/usr/bin/env python3
"""Held nets that the router's rule check finds beside the rerouted nets, for the next routing round."""

import argparse
import re


def violations(path):
    found = []
    for block in open(path).read().split("violation type: ")[1:]:
        kind = block.split("\n")[0].strip()
        nets = tuple(sorted(set(re.findall(r"net:(\S+)", block))))
        found.append((kind, nets))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--released", required=True, help="the rule check of the 1.0 database over the same box")
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--out", required=True)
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


if __name__ == "__main__":
    main()
