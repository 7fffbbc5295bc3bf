from typing import NamedTuple

from .arith import (LAYERS, MLKEM_Q, N, basemul_pair, basemul_table_gamma, forward_butterfly,
                    halving_butterfly, zetas)

WORDS = N // 2
WORD_BITS = 7
BANKS = 8
ROWS = 128
SLOTS = 8
SLOT_ROWS = 32

MIX_MASKS = (0b1010101, 0b0101010)


def parity(value):
    return bin(value).count("1") & 1


def group(slot):
    return slot >> 2


class BankMap:
    def __init__(self, masks=MIX_MASKS):
        self.masks = tuple(masks)
        self.table = [parity(word & self.masks[0]) | parity(word & self.masks[1]) << 1 for word in range(WORDS)]
        self.places = [[(self.bank(slot, word), self.row(slot, word)) for word in range(WORDS)] for slot in range(SLOTS)]

    def mix(self, word):
        return self.table[word]

    def bank(self, slot, word):
        return 4 * group(slot) + (self.mix(word) ^ (slot & 3))

    def row(self, slot, word):
        return SLOT_ROWS * (slot & 3) + (word >> 2)

    def locate(self, slot, word):
        return self.places[slot][word]


class Butterfly(NamedTuple):
    a: int
    b: int
    twiddle: int


class Cycle(NamedTuple):
    reads: tuple
    writes: tuple
    lanes: tuple


# cube selection

def layer_cube(b):
    if b == 0:
        return (0, 1)
    first = b - 1
    second = 5 if first == 6 else first ^ 1
    return (first, second)


def base_words(varied):
    free = [bit for bit in range(WORD_BITS) if bit not in varied]
    for count in range(WORDS >> len(varied)):
        word = 0
        for position, bit in enumerate(free):
            if count >> position & 1:
                word |= 1 << bit
        yield word


def cube_words(base, varied):
    words = [base]
    for bit in varied:
        words += [word ^ (1 << bit) for word in words]
    return words


# transform layers

def transform_layers(q, inverse):
    layers = list(range(7, 7 - LAYERS[q], -1))
    return layers[::-1] if inverse else layers


def transform_slots_legal(q, source, destination, scratch):
    source_group = group(scratch) if q == MLKEM_Q else group(destination)
    return (group(destination) != group(scratch) and source not in (destination, scratch)
            and group(source) == source_group)


def transform_slots(layer_count, source, destination, scratch):
    slots = []
    read = source
    for layer in range(layer_count):
        write = destination if (layer_count - 1 - layer) % 2 == 0 else scratch
        slots.append((read, write))
        read = write
    return slots


def twiddle_index(b, a, inverse):
    if inverse:
        return (1 << (8 - b)) - 1 - (a >> (b + 1))
    return (1 << (7 - b)) + (a >> (b + 1))


def layer_schedule(b, inverse, source, destination, cube=None):
    varied = layer_cube(b) if cube is None else tuple(cube)
    span = 1 << b
    cycles = []
    for base in base_words(varied):
        words = cube_words(base, varied)
        covered = {2 * word + half for word in words for half in (0, 1)}
        butterflies = []
        for word in words:
            for half in (0, 1):
                a = 2 * word + half
                if a & span == 0 and a | span in covered:
                    butterflies.append(Butterfly(a, a | span, twiddle_index(b, a, inverse)))
        cycles.append(Cycle(
            tuple((source, word) for word in words),
            tuple((destination, word) for word in words),
            tuple(butterflies)))
    return cycles


# multiplies

def pointwise_bit(first, second):
    return 1 if (first ^ second) & 3 == 1 else 0


def pointwise_schedule(first, second, destination):
    bit = pointwise_bit(first, second)
    cycles = []
    for base in base_words((bit,)):
        words = (base, base ^ (1 << bit))
        cycles.append(Cycle(
            tuple((first, word) for word in words) + tuple((second, word) for word in words),
            tuple((destination, word) for word in words),
            tuple(2 * word + half for word in words for half in (0, 1))))
    return cycles


def basemul_first_schedule(g, scratch):
    varied = (0, 1)
    cycles = []
    for base in base_words(varied):
        words = cube_words(base, varied)
        cycles.append(Cycle(
            tuple((g, word) for word in words),
            tuple((scratch, word) for word in words),
            tuple(words)))
    return cycles


def basemul_second_schedule(f, g, scratch, destination):
    return [Cycle(((f, word), (g, word), (scratch, word)), ((destination, word),), (word,))
            for word in range(WORDS)]


def basemul_schedule(f, g, scratch, destination):
    return basemul_first_schedule(g, scratch), basemul_second_schedule(f, g, scratch, destination)


# streams

def load_schedule(slot):
    return [Cycle((), ((slot, 2 * beat), (slot, 2 * beat + 1)), (beat,)) for beat in range(WORDS // 2)]


def unload_schedule(slot):
    return [Cycle(((slot, 2 * beat), (slot, 2 * beat + 1)), (), (beat,)) for beat in range(WORDS // 2)]


def sample_schedule(slot):
    return [Cycle((), ((slot, word),), (word,)) for word in range(WORDS)]


# bank memory

class BankMemory:
    def __init__(self, bank_map=None):
        self.bank_map = bank_map or BankMap()
        self.banks = [[(0, 0)] * ROWS for _ in range(BANKS)]

    def read(self, slot, word):
        bank, row = self.bank_map.locate(slot, word)
        return self.banks[bank][row]

    def write(self, slot, word, value):
        bank, row = self.bank_map.locate(slot, word)
        self.banks[bank][row] = value

    def load(self, slot, coefficients):
        for word in range(WORDS):
            self.write(slot, word, (coefficients[2 * word], coefficients[2 * word + 1]))

    def unload(self, slot):
        coefficients = []
        for word in range(WORDS):
            coefficients.extend(self.read(slot, word))
        return coefficients


def run_layer(memory, cycles, inverse, q):
    butterfly = halving_butterfly if inverse else forward_butterfly
    table = zetas(q)
    for cycle in cycles:
        values = {}
        for slot, word in cycle.reads:
            lo, hi = memory.read(slot, word)
            values[2 * word] = lo
            values[2 * word + 1] = hi
        for lane in cycle.lanes:
            values[lane.a], values[lane.b] = butterfly(values[lane.a], values[lane.b], table[lane.twiddle], q)
        for slot, word in cycle.writes:
            memory.write(slot, word, (values[2 * word], values[2 * word + 1]))


def run_pointwise(memory, cycles, q):
    for cycle in cycles:
        count = len(cycle.writes)
        first = {word: memory.read(slot, word) for slot, word in cycle.reads[:count]}
        second = {word: memory.read(slot, word) for slot, word in cycle.reads[count:]}
        for slot, word in cycle.writes:
            memory.write(slot, word, tuple(x * y % q for x, y in zip(first[word], second[word])))


def run_basemul(memory, first_cycles, second_cycles):
    for cycle in first_cycles:
        products = {word: basemul_table_gamma(word) * memory.read(slot, word)[1] % MLKEM_Q
                    for slot, word in cycle.reads}
        for slot, word in cycle.writes:
            memory.write(slot, word, (products[word], 0))

    for cycle in second_cycles:
        (f0, f1), (g0, g1), (h, _) = (memory.read(slot, word) for slot, word in cycle.reads)
        for slot, word in cycle.writes:
            memory.write(slot, word, basemul_pair(f0, f1, g0, g1, h))
