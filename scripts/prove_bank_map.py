#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.arith import (MLDSA_Q, MLKEM_Q, N, LAYERS, basemul, intt, ntt, pointwise)
from model.bankmap import (MIX_MASKS, ROWS, SLOTS, WORDS, BankMap, BankMemory, basemul_schedule,
                           group, layer_schedule, load_schedule, pointwise_schedule, run_basemul,
                           run_layer, run_pointwise, sample_schedule, transform_layers,
                           transform_slots, transform_slots_legal, unload_schedule)

MODULI = (MLKEM_Q, MLDSA_Q)
LAYER_CYCLES = 32


def fips_twiddles(q, inverse):
    # walk the loops of FIPS 203 Algorithms 9 and 10 and FIPS 204 Algorithms 41 and 42
    table = {}
    smallest = N >> LAYERS[q]
    if inverse:
        k = (1 << LAYERS[q]) - 1
        lengths = []
        length = smallest
        while length <= 128:
            lengths.append(length)
            length *= 2
        step = -1
    else:
        k = 1
        lengths = []
        length = 128
        while length >= smallest:
            lengths.append(length)
            length //= 2
        step = 1
    for length in lengths:
        b = length.bit_length() - 1
        for start in range(0, N, 2 * length):
            for j in range(start, start + length):
                table[(b, j)] = k
            k += step
    return table


def other_group_slots(slot):
    return [s for s in range(SLOTS) if group(s) != group(slot)]


def group_banks(slot):
    return set(range(4 * group(slot), 4 * group(slot) + 4))


def transform_choices(q):
    return [(source, destination, scratch) for source in range(SLOTS) for destination in range(SLOTS)
            for scratch in range(SLOTS) if transform_slots_legal(q, source, destination, scratch)]


class Proof:
    def __init__(self, bank_map, zero_layer_cube=None, seed=1):
        self.bank_map = bank_map
        self.cubes = None if zero_layer_cube is None else {0: tuple(zero_layer_cube)}
        self.random = random.Random(seed)
        self.failures = []
        self.cycles = 0
        self.schedules = 0
        self.transforms = 0

    def fail(self, message):
        self.failures.append(message)

    def banks(self, accesses):
        return [self.bank_map.bank(slot, word) for slot, word in accesses]

    def check_ports(self, name, cycle_index, cycle):
        self.cycles += 1
        reads = self.banks(cycle.reads)
        writes = self.banks(cycle.writes)
        if len(set(reads)) != len(reads):
            self.fail(f"{name} cycle {cycle_index}: bank read twice {sorted(reads)}")
        if len(set(writes)) != len(writes):
            self.fail(f"{name} cycle {cycle_index}: bank written twice {sorted(writes)}")
        return set(reads), set(writes)

    def check_coverage(self, name, cycles, slot, written):
        words = sorted(word for cycle in cycles for s, word in (cycle.writes if written else cycle.reads)
                       if s == slot)
        if words != list(range(WORDS)):
            self.fail(f"{name}: slot {slot} words not covered exactly once")

    # map

    def prove_map(self):
        everywhere = set()
        for slot in range(SLOTS):
            places = {self.bank_map.locate(slot, word) for word in range(WORDS)}
            if len(places) != WORDS:
                self.fail(f"map: slot {slot} not one-to-one")
            for bank, row in places:
                if bank not in group_banks(slot) or not 0 <= row < ROWS:
                    self.fail(f"map: slot {slot} leaves its group at bank {bank} row {row}")
            everywhere |= places
        if len(everywhere) != SLOTS * WORDS:
            self.fail("map: slots overlap")

    # transform layers

    def prove_layer(self, q, inverse, b, source, destination, twiddles):
        name = f"q={q} {'inverse' if inverse else 'forward'} b={b} slots {source}->{destination}"
        cycles = layer_schedule(b, inverse, source, destination, None if self.cubes is None else self.cubes.get(b))
        self.schedules += 1
        if len(cycles) != LAYER_CYCLES:
            self.fail(f"{name}: {len(cycles)} cycles, not {LAYER_CYCLES}")
        pairs = []
        for index, cycle in enumerate(cycles):
            reads, writes = self.check_ports(name, index, cycle)
            if reads != group_banks(source):
                self.fail(f"{name} cycle {index}: reads banks {sorted(reads)}, not all four of the source group")
            if writes != group_banks(destination):
                self.fail(f"{name} cycle {index}: writes banks {sorted(writes)}, not all four of the destination group")
            if len({lane.twiddle >> 2 for lane in cycle.lanes}) != 1:
                self.fail(f"{name} cycle {index}: zeta indices span more than one row of the twiddle table")
            for lane in cycle.lanes:
                pairs.append((lane.a, lane.b))
                if lane.twiddle != twiddles[(b, lane.a)]:
                    self.fail(f"{name} cycle {index}: butterfly {lane.a} uses zeta {lane.twiddle}")
        expected = [(a, a + (1 << b)) for a in range(N) if not a >> b & 1]
        if sorted(pairs) != expected:
            self.fail(f"{name}: butterflies not visited exactly once")
        self.check_coverage(name, cycles, source, False)
        self.check_coverage(name, cycles, destination, True)
        return cycles

    def prove_transforms(self):
        for q in MODULI:
            choices = transform_choices(q)
            if not choices:
                self.fail(f"q={q}: no legal transform slot choice")
            for inverse in (False, True):
                twiddles = fips_twiddles(q, inverse)
                layers = {}
                for source, destination, scratch in choices:
                    self.prove_transform(q, inverse, source, destination, scratch, twiddles, layers)

    def check_transform_slots(self, name, q, slots, source, destination):
        if len(slots) != LAYERS[q]:
            self.fail(f"{name}: {len(slots)} layers, not {LAYERS[q]}")
            return
        previous = source
        for layer, (read, write) in enumerate(slots):
            if read != previous:
                self.fail(f"{name} layer {layer}: reads slot {read}, not {previous}")
            if group(read) == group(write):
                self.fail(f"{name} layer {layer}: reads and writes group {group(read)}")
            if write == source:
                self.fail(f"{name} layer {layer}: writes src0")
            previous = write
        if previous != destination:
            self.fail(f"{name}: last layer writes slot {previous}, not dst")

    def prove_transform(self, q, inverse, source, destination, scratch, twiddles, layers):
        name = f"q={q} {'inverse' if inverse else 'forward'} src0 {source} dst {destination} aux {scratch}"
        slots = transform_slots(LAYERS[q], source, destination, scratch)
        self.check_transform_slots(name, q, slots, source, destination)

        f = [self.random.randrange(q) for _ in range(N)]
        memory = BankMemory(self.bank_map)
        memory.load(destination, [self.random.randrange(q) for _ in range(N)])
        memory.load(scratch, [self.random.randrange(q) for _ in range(N)])
        memory.load(source, f)
        for b, (read, write) in zip(transform_layers(q, inverse), slots):
            if (b, read, write) not in layers:
                layers[(b, read, write)] = self.prove_layer(q, inverse, b, read, write, twiddles)
            run_layer(memory, layers[(b, read, write)], inverse, q)
        self.transforms += 1

        expected = intt(f, q) if inverse else ntt(f, q)
        if memory.unload(destination) != expected:
            self.fail(f"{name}: dst differs from the reference transform")
        if memory.unload(source) != f:
            self.fail(f"{name}: src0 changed")

    # multiplies

    def prove_pointwise(self):
        for first in range(SLOTS):
            for second in range(SLOTS):
                if second == first or group(second) != group(first):
                    continue
                for destination in other_group_slots(first):
                    name = f"pointwise slots {first},{second}->{destination}"
                    cycles = pointwise_schedule(first, second, destination)
                    self.schedules += 1
                    for index, cycle in enumerate(cycles):
                        reads, writes = self.check_ports(name, index, cycle)
                        if reads != group_banks(first):
                            self.fail(f"{name} cycle {index}: reads banks {sorted(reads)}, not all four")
                        if len(writes) != 2 or not writes <= group_banks(destination):
                            self.fail(f"{name} cycle {index}: writes banks {sorted(writes)}, not two distinct")
                    self.check_coverage(name, cycles, first, False)
                    self.check_coverage(name, cycles, second, False)
                    self.check_coverage(name, cycles, destination, True)
                    for q in MODULI:
                        f = [self.random.randrange(q) for _ in range(N)]
                        g = [self.random.randrange(q) for _ in range(N)]
                        memory = BankMemory(self.bank_map)
                        memory.load(first, f)
                        memory.load(second, g)
                        run_pointwise(memory, cycles, q)
                        if memory.unload(destination) != pointwise(f, g, q):
                            self.fail(f"{name} q={q}: result differs from the reference")

    def prove_basemul(self):
        for f_slot in range(SLOTS):
            for g_slot in range(SLOTS):
                for scratch in range(SLOTS):
                    chosen = {f_slot, g_slot, scratch}
                    if len(chosen) != 3 or {group(s) for s in chosen} != {group(f_slot)}:
                        continue
                    for destination in other_group_slots(f_slot):
                        name = f"basemul slots {f_slot},{g_slot},{scratch}->{destination}"
                        first, second = basemul_schedule(f_slot, g_slot, scratch, destination)
                        self.schedules += 1
                        for index, cycle in enumerate(first):
                            reads, writes = self.check_ports(name + " pass 1", index, cycle)
                            if reads != group_banks(g_slot) or writes != group_banks(scratch):
                                self.fail(f"{name} pass 1 cycle {index}: not all four banks")
                            if len({(64 + (word >> 1)) >> 2 for _, word in cycle.reads}) != 1:
                                self.fail(f"{name} pass 1 cycle {index}: gamma indices span more than one row of the twiddle table")
                        for index, cycle in enumerate(second):
                            self.check_ports(name + " pass 2", index, cycle)
                        self.check_coverage(name + " pass 1", first, g_slot, False)
                        self.check_coverage(name + " pass 1", first, scratch, True)
                        for slot in (f_slot, g_slot, scratch):
                            self.check_coverage(name + " pass 2", second, slot, False)
                        self.check_coverage(name + " pass 2", second, destination, True)
                        f = [self.random.randrange(MLKEM_Q) for _ in range(N)]
                        g = [self.random.randrange(MLKEM_Q) for _ in range(N)]
                        memory = BankMemory(self.bank_map)
                        memory.load(f_slot, f)
                        memory.load(g_slot, g)
                        run_basemul(memory, first, second)
                        if memory.unload(destination) != basemul(f, g):
                            self.fail(f"{name}: result differs from the reference")

    # streams

    def prove_streams(self):
        for slot in range(SLOTS):
            for name, schedule, written in (("load", load_schedule, True), ("unload", unload_schedule, False),
                                            ("sample", sample_schedule, True)):
                cycles = schedule(slot)
                self.schedules += 1
                for index, cycle in enumerate(cycles):
                    self.check_ports(f"{name} slot {slot}", index, cycle)
                self.check_coverage(f"{name} slot {slot}", cycles, slot, written)

    def run(self):
        self.prove_map()
        self.prove_transforms()
        self.prove_pointwise()
        self.prove_basemul()
        self.prove_streams()
        return not self.failures

    def summary(self):
        verdict = "passed" if not self.failures else f"FAILED with {len(self.failures)} failures"
        return (f"bank map proof {verdict}: {self.cycles} cycles in {self.schedules} schedules, "
                f"{self.transforms} transforms run, map {self.bank_map.masks[0]:07b}/{self.bank_map.masks[1]:07b}")


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Prove the bank map conflict-free for every schedule.")
    parser.add_argument("--bit0-mask", type=lambda text: int(text, 0), default=MIX_MASKS[0],
                        help="word bits XORed into bank bit 0")
    parser.add_argument("--bit1-mask", type=lambda text: int(text, 0), default=MIX_MASKS[1],
                        help="word bits XORed into bank bit 1")
    parser.add_argument("--zero-layer-cube", help="comma-separated word bits varied in the b = 0 layer")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args(arguments)

    cube = None
    if options.zero_layer_cube is not None:
        cube = [int(bit) for bit in options.zero_layer_cube.split(",")]
    proof = Proof(BankMap((options.bit0_mask, options.bit1_mask)), cube, options.seed)
    proof.run()
    for message in proof.failures[:20]:
        print(message, file=sys.stderr)
    print(proof.summary())
    return 0 if not proof.failures else 1


if __name__ == "__main__":
    sys.exit(main())
