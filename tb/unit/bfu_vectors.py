#!/usr/bin/env python3
"""Write stimulus and expected outputs for bfu_unit_tb, two bfu lanes wired as neighbours."""

import argparse
import random
import sys

MODULUS = {0: 3329, 1: 8380417}
FWD, INV, PAIR, SPARE = 0, 1, 2, 3
LATENCY = 9
LANES = 2
TERMINATOR = (1 << 124) - 1


def half(value, q):
    return value // 2 if value % 2 == 0 else (value + q) // 2


def product(mode, q, a, b, z):
    v = (b - a) % q if mode == INV else b
    return z * v % q


def butterfly(mode, q, a, b, z, pair_in):
    if mode == INV:
        return half((a + b) % q, q), half(product(mode, q, a, b, z), q)
    if mode == PAIR:
        return (pair_in + product(mode, q, a, b, z)) % q, 0
    t = product(mode, q, a, b, z)
    return (a + t) % q, (a - t) % q


def reduction_correction(mode, q, a, b, z):
    # coverage only: how far the quotient estimate of the reduction falls short
    v = b - a + q if mode == INV else b
    value = z * v
    if q == MODULUS[0]:
        estimate = (value >> 11) * 5039 >> 13
    else:
        estimate = (value >> 22) * 8396807 >> 24
    return value // q - estimate


class Item:
    def __init__(self, valid, mode, a, b, z, inject=0):
        self.valid = valid
        self.mode = mode
        self.a = a
        self.b = b
        self.z = z
        self.inject = inject


class Cycle:
    def __init__(self, q_sel, lanes, rst=0):
        self.q_sel = q_sel
        self.lanes = lanes
        self.rst = rst


def edges(q):
    return [0, 1, q - 1, q - 2]


def operand(rng, q):
    if rng.random() < 0.15:
        return rng.choice(edges(q))
    return rng.randrange(q)


def bubble(rng, q):
    return Item(0, rng.randrange(4), rng.randrange(q), rng.randrange(q), rng.randrange(q))


def sweep():
    cycles = []
    for q_sel in (0, 1):
        values = edges(MODULUS[q_sel])
        for mode in range(4):
            for a in values:
                for b in values:
                    for z in values:
                        first = Item(1, mode, a, b, z)
                        second = Item(1, (mode + 2) % 4, b, z, a)
                        cycles.append(Cycle(q_sel, [first, second]))
    return cycles


def small_remainders(rng, count):
    # z * v lands on a chosen remainder, which exercises the reduction correction
    cycles = []
    for q_sel in (0, 1):
        q = MODULUS[q_sel]
        targets = [0, 1, 2, 3, q - 1, q - 2, q - 3]
        for target in targets:
            for _ in range(count):
                lanes = []
                for _ in range(LANES):
                    z = rng.randrange(1, q)
                    v = target * pow(z, -1, q) % q
                    mode = rng.choice([FWD, INV, PAIR])
                    a = rng.randrange(q)
                    b = (a + v) % q if mode == INV else v
                    lanes.append(Item(1, mode, a, b, z))
                cycles.append(Cycle(q_sel, lanes))
    return cycles


def double_corrections(rng, count):
    # products of ml-kem operands above 5q/6 whose quotient estimate falls short by two,
    # which only the forward and pair modes can reach with v < q. ml-dsa reaches none.
    q = MODULUS[0]
    low = q - q // 6
    found = []
    for _ in range(400000):
        z = rng.randrange(low, q)
        b = rng.randrange(low, q)
        if reduction_correction(FWD, q, 0, b, z) == 2:
            found.append((z, b))
            if len(found) == LANES * count:
                break
    assert len(found) == LANES * count, "too few double corrections found"
    cycles = []
    for k in range(count):
        lanes = []
        for lane in range(LANES):
            z, b = found[LANES * k + lane]
            lanes.append(Item(1, rng.choice([FWD, PAIR]), rng.randrange(q), b, z))
        cycles.append(Cycle(0, lanes))
    return cycles


def random_cycles(rng, count):
    cycles = []
    while len(cycles) < count:
        q_sel = rng.randrange(2)
        q = MODULUS[q_sel]
        if rng.random() < 0.01:
            for _ in range(rng.randrange(1, 13)):
                cycles.append(Cycle(q_sel, [bubble(rng, q) for _ in range(LANES)]))
            continue
        lanes = []
        for _ in range(LANES):
            if rng.random() < 0.8:
                inject = int(rng.random() < 0.05)
                lanes.append(Item(1, rng.randrange(4), operand(rng, q), operand(rng, q), operand(rng, q), inject))
            else:
                lanes.append(bubble(rng, q))
        for lane, item in enumerate(lanes):
            neighbour = lanes[1 - lane]
            if item.valid and item.mode == PAIR and not neighbour.valid:
                item.mode = rng.choice([FWD, INV, SPARE])
        rst = int(rng.random() < 0.003)
        cycles.append(Cycle(q_sel, lanes, rst))
    return cycles


def drain(count):
    return [Cycle(0, [Item(0, FWD, 0, 0, 0) for _ in range(LANES)]) for _ in range(count)]


def expected_outputs(cycles, stats):
    # valid pipeline of the bfu, cleared by a reset sampled at the same edge
    pipe = [None] * LATENCY
    expected = []
    for cycle in cycles:
        expected.append(pipe[-1])
        q = MODULUS[cycle.q_sel]
        products = [product(item.mode, q, item.a, item.b, item.z) for item in cycle.lanes]
        results = []
        for lane, item in enumerate(cycle.lanes):
            if not item.valid:
                results.append(None)
                continue
            x, y = butterfly(item.mode, q, item.a, item.b, item.z, products[1 - lane])
            assert 0 <= x < q and 0 <= y < q
            results.append((x, y, item.inject))
            if not cycle.rst:
                stats["items presented"] += 1
                key = f"q {q}, mode {item.mode}"
                stats[key] = stats.get(key, 0) + 1
                stats["injected"] += item.inject
                key = f"q {q}, reduction corrected by {reduction_correction(item.mode, q, item.a, item.b, item.z)}"
                stats[key] = stats.get(key, 0) + 1
        if cycle.rst:
            pipe = [None] * LATENCY
            stats["resets"] += 1
        else:
            pipe = [results] + pipe[:-1]
    return expected


def pack(cycle, item, result):
    word = cycle.rst
    word = word << 1 | item.valid
    word = word << 2 | item.mode
    word = word << 1 | cycle.q_sel
    word = word << 1 | item.inject
    word = word << 23 | item.a
    word = word << 23 | item.b
    word = word << 23 | item.z
    x, y, error = result if result else (0, 0, 0)
    word = word << 1 | int(result is not None)
    word = word << 23 | x
    word = word << 23 | y
    word = word << 1 | error
    return word << 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=6000, help="random cycles")
    args = parser.parse_args()

    for q in MODULUS.values():
        for value in (0, 1, q - 1, q - 2, q // 2):
            assert 2 * half(value, q) % q == value

    rng = random.Random(args.seed)
    cycles = sweep() + small_remainders(rng, 20) + double_corrections(rng, 40) + random_cycles(rng, args.random) + drain(LATENCY + 3)
    stats = {"items presented": 0, "injected": 0, "resets": 0}
    expected = expected_outputs(cycles, stats)

    with open(args.output, "w") as handle:
        for cycle, results in zip(cycles, expected):
            for lane, item in enumerate(cycle.lanes):
                handle.write(f"{pack(cycle, item, results[lane] if results else None):031x}\n")
        for _ in range(LANES):
            handle.write(f"{TERMINATOR:031x}\n")

    print(f"{len(cycles)} cycles", file=sys.stderr)
    for key in sorted(stats):
        print(f"{key}: {stats[key]}", file=sys.stderr)


if __name__ == "__main__":
    main()
