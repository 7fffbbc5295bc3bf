from collections import deque
from typing import NamedTuple

from .arith import LAYERS, MLDSA_Q, MLKEM_Q, N, basemul, intt, ntt, pointwise
from .bankmap import BankMap, group, transform_slots, transform_slots_legal
from .keccak import Shake128, Shake256
from .sampling import rej_ntt_poly, sample_ntt

LOAD = 1
UNLOAD = 2
NTT = 3
INTT = 4
PMUL = 5
BMUL = 6
HASH_INIT = 7
HASH_ABSORB = 8
HASH_SQUEEZE = 9
SAMPLE = 10

ID = 0x000
CTRL = 0x004
STATUS = 0x008
EVENTS = 0x00C
ERR_LOG = 0x010
INJECT = 0x014
DONE_COUNT = 0x018
RECOVERED_COUNT = 0x01C
LAST_CYCLES = 0x020

# interface revisions: release 1.0 implements revision 1, releases 1.1 and 2.0 revision 2, which adds CTRL bit 1,
# and release 2.1 revision 3, which adds ERR_LOG bit 29
REVISION = 2
ID_VALUES = {1: 0x435A4E01, 2: 0x435A4E02, 3: 0x435A4E03}
CTRL_BITS = {1: 0x1, 2: 0x3, 3: 0x3}
ID_VALUE = ID_VALUES[REVISION]
INJECT_BITS = 0x737

PAUSE = 1
MASK_RECOVERED = 2

LOG_VALID = 1 << 31
LOG_FATAL = 1 << 30
LOG_OVERRUN = 1 << 29

RESIDUE = 1
PARITY = 2
ILLEGAL = 3
RANGE = 4

BEATS = 64
MASK32 = 0xFFFFFFFF

WRITTEN_SLOTS = {LOAD: ("dst",), NTT: ("dst", "aux"), INTT: ("dst", "aux"), PMUL: ("dst",), BMUL: ("dst", "aux"),
                 SAMPLE: ("dst",)}


# host and axi operations

class AxiWrite(NamedTuple):
    address: int
    data: int
    strobe: int = 0xF


class AxiRead(NamedTuple):
    address: int


class ClockReset(NamedTuple):
    pass


class AxiReset(NamedTuple):
    pass


# events

class Done(NamedTuple):
    opcode: int


# pulsed is False when mask_recovered keeps the error off mc_error_recovered; the registers record it either way
class Recovered(NamedTuple):
    cause: int
    opcode: int
    unit: int
    pass_number: int
    pulsed: bool = True


class Fatal(NamedTuple):
    cause: int
    opcode: int
    unit: int
    pass_number: int


class ReadResponse(NamedTuple):
    address: int
    data: object
    error: bool


class WriteResponse(NamedTuple):
    address: int
    error: bool


# beat formats

class Command(NamedTuple):
    opcode: int
    modulus: int
    src0: int
    src1: int
    dst: int
    aux: int
    shake256: int
    last: int
    count: int


def decode(beat):
    return Command(beat & 0xF, beat >> 4 & 1, beat >> 8 & 7, beat >> 12 & 7, beat >> 16 & 7, beat >> 20 & 7,
                   beat >> 24 & 1, beat >> 25 & 1, beat >> 32 & 0xFFFF)


def command(opcode, modulus=0, src0=0, src1=0, dst=0, aux=0, shake256=0, last=0, count=0):
    return (opcode | modulus << 4 | src0 << 8 | src1 << 12 | dst << 16 | aux << 20 | shake256 << 24
            | last << 25 | count << 32)


def coefficient_beats(coefficients):
    beats = []
    for k in range(BEATS):
        lanes = coefficients[4 * k:4 * k + 4]
        if any(value is None for value in lanes):
            beats.append(None)
        else:
            beats.append(sum(value << 32 * i for i, value in enumerate(lanes)))
    return beats


def beat_lanes(beat):
    return [beat >> 32 * i & MASK32 for i in range(4)]


def message_beats(data):
    return [int.from_bytes(data[16 * k:16 * k + 16], "little") for k in range((len(data) + 15) // 16)]


def beats_message(beats):
    return b"".join(beat.to_bytes(16, "little") for beat in beats)


def modulus_of(bit):
    return MLDSA_Q if bit else MLKEM_Q


def group_banks(slot):
    return range(4 * group(slot), 4 * group(slot) + 4)


def register_address(address):
    return address & ~3


class Unit:
    def __init__(self, butterflies=4, bank_map=None, revision=REVISION):
        if revision not in ID_VALUES:
            raise ValueError(f"interface revision {revision} is not one of {sorted(ID_VALUES)}")
        self.revision = revision
        self.butterflies = butterflies
        self.bank_map = bank_map or BankMap()
        self.slots = [[None] * N for _ in range(8)]
        self.slot_moduli = [None] * 8
        self.queue = deque()
        self.accepted = 0
        self.out_beats = []
        self.events = []
        self.reset_clock_domain()

    def reset_clock_domain(self):
        self.ctrl = 0
        self.event_bits = 0
        self.error_log = 0
        self.inject = 0
        self.done_count = 0
        self.recovered_count = 0
        self.fatal = False
        self.current = None
        self.progress = 0
        self.hash_init(0)

    # an axi operation acts once every earlier host beat that can be taken has been taken and its
    # command has completed, so a testbench waits for mc_done before it issues the operation. a write of
    # mask_recovered therefore acts on every error of a later command and on none of an earlier one; the edge
    # from which it acts within a command is the testbench's to check
    def run(self, items):
        self.out_beats = []
        self.events = []
        for item in items:
            if isinstance(item, AxiRead):
                self.events.append(self.axi_read(item.address))
            elif isinstance(item, AxiWrite):
                self.events.append(self.axi_write(item.address, item.data, item.strobe))
            elif isinstance(item, ClockReset):
                self.clock_reset()
            elif isinstance(item, AxiReset):
                pass
            else:
                self.queue.append(item)
            self.advance()
        return self.out_beats, self.events

    def advance(self):
        while self.queue and not self.fatal:
            if self.current is None and self.ctrl & PAUSE:
                return
            beat = self.queue.popleft()
            self.accepted += 1
            if self.current is None:
                self.start(decode(beat))
            else:
                self.data_beat(beat)

    def clock_reset(self):
        if self.current is not None and self.current.opcode == LOAD:
            self.undefine(self.current.dst)
        self.reset_clock_domain()

    # events and error log

    def done(self, opcode):
        self.current = None
        self.done_count = (self.done_count + 1) & MASK32
        self.event_bits |= 1
        self.events.append(Done(opcode))

    def log_error(self, cause, opcode, unit, pass_number, fatal):
        if self.error_log & LOG_VALID:
            self.overrun()
            return False
        self.error_log = (LOG_VALID | int(fatal) * LOG_FATAL | cause << 24 | opcode << 20 | unit << 16
                          | (pass_number & 0xFF) << 8)
        return True

    # an error that finds the log full is lost, unless it is the second failure of the logged pass
    def overrun(self):
        if self.revision >= 3:
            self.error_log |= LOG_OVERRUN

    def recovered(self, cause, opcode, unit, pass_number):
        self.recovered_count = (self.recovered_count + 1) & MASK32
        self.event_bits |= 2
        self.events.append(Recovered(cause, opcode, unit, pass_number, not self.ctrl & MASK_RECOVERED))

    def raise_fatal(self, cause, opcode, unit, pass_number):
        self.fatal = True
        self.current = None
        self.event_bits |= 4
        self.events.append(Fatal(cause, opcode, unit, pass_number))

    def illegal(self, c):
        for field in WRITTEN_SLOTS.get(c.opcode, ()):
            self.undefine(getattr(c, field))
        self.log_error(ILLEGAL, c.opcode, 0, 0, True)
        self.raise_fatal(ILLEGAL, c.opcode, 0, 0)

    # injected failures

    def parity_failure(self, banks):
        if self.inject & 3 == PARITY and self.inject >> 8 & 7 in banks:
            return PARITY, self.inject >> 8 & 7
        return None

    def failure(self, banks):
        if self.inject & 3 == RESIDUE and self.inject >> 4 & 3 < self.butterflies:
            return RESIDUE, self.inject >> 4 & 3
        return self.parity_failure(banks)

    def checked(self, check, opcode, pass_number, banks):
        first = check(banks)
        if first is None:
            return True
        cause, unit = first
        logged = self.log_error(cause, opcode, unit, pass_number, False)
        if not self.inject & 4:
            self.inject = 0

        second = check(banks)
        if second is None:
            self.recovered(cause, opcode, unit, pass_number)
            return True
        if logged:
            self.error_log |= LOG_FATAL
        else:
            self.overrun()
        self.raise_fatal(second[0], opcode, second[1], pass_number)
        return False

    # slots

    def undefine(self, slot):
        self.slots[slot] = [None] * N
        self.slot_moduli[slot] = None

    def operand(self, slot, q):
        values = self.slots[slot]
        if self.slot_moduli[slot] != q or any(value is None for value in values):
            return None
        return values

    def store(self, slot, values, q):
        if values is None:
            self.undefine(slot)
        else:
            self.slots[slot] = list(values)
            self.slot_moduli[slot] = q

    # commands

    def legal(self, c):
        distinct_pair = c.src0 != c.src1 and group(c.src0) == group(c.src1)
        if c.opcode in (NTT, INTT):
            return transform_slots_legal(modulus_of(c.modulus), c.src0, c.dst, c.aux)
        if c.opcode == PMUL:
            return distinct_pair and group(c.dst) != group(c.src0)
        if c.opcode == BMUL:
            return (c.modulus == 0 and distinct_pair and len({c.src0, c.src1, c.aux}) == 3
                    and group(c.aux) == group(c.src0) and group(c.dst) != group(c.src0))
        if c.opcode == HASH_ABSORB:
            return not self.message_ended and (c.last or c.count % 8 == 0)
        if c.opcode == HASH_SQUEEZE:
            return self.output_phase
        if c.opcode == SAMPLE:
            return self.output_phase and not self.shake256
        return LOAD <= c.opcode <= SAMPLE

    def start(self, c):
        if not self.legal(c):
            self.illegal(c)
            return
        q = modulus_of(c.modulus)

        if c.opcode == LOAD:
            self.current = c
            self.progress = 0
            self.slot_moduli[c.dst] = q
        elif c.opcode == UNLOAD:
            self.unload(c)
        elif c.opcode in (NTT, INTT):
            self.transform(c, q)
        elif c.opcode == PMUL:
            self.multiply(c, q)
        elif c.opcode == BMUL:
            self.base_case_multiply(c)
        elif c.opcode == HASH_INIT:
            self.hash_init(c.shake256)
            self.done(c.opcode)
        elif c.opcode == HASH_ABSORB:
            self.current = c
            self.progress = 0
            if c.count == 0:
                self.finish_absorb(c)
        elif c.opcode == HASH_SQUEEZE:
            self.squeeze(c)
        elif c.opcode == SAMPLE:
            self.sample(c, q)

    def data_beat(self, beat):
        c = self.current
        k = self.progress
        self.progress += 1

        if c.opcode == LOAD:
            q = modulus_of(c.modulus)
            lanes = beat_lanes(beat)
            if any(value >= q for value in lanes):
                self.slots[c.dst][4 * k:] = [None] * (N - 4 * k)
                self.log_error(RANGE, LOAD, 0, k, True)
                self.raise_fatal(RANGE, LOAD, 0, k)
                return
            self.slots[c.dst][4 * k:4 * k + 4] = lanes
            if self.progress == BEATS:
                self.done(LOAD)
            return

        take = min(16, c.count - 16 * k)
        self.sponge.absorb(beat.to_bytes(16, "little")[:take])
        if 16 * self.progress >= c.count:
            self.finish_absorb(c)

    def unload(self, c):
        values = self.slots[c.src0]
        for k, beat in enumerate(coefficient_beats(values)):
            banks = {self.bank_map.bank(c.src0, word) for word in (2 * k, 2 * k + 1)}
            if not self.checked(self.parity_failure, UNLOAD, k, banks):
                return
            self.out_beats.append(beat)
        self.done(UNLOAD)

    def transform(self, c, q):
        for layer, (read, _) in enumerate(transform_slots(LAYERS[q], c.src0, c.dst, c.aux)):
            if not self.checked(self.failure, c.opcode, layer, group_banks(read)):
                self.undefine(c.dst)
                self.undefine(c.aux)
                return
        values = self.operand(c.src0, q)
        if values is not None:
            values = ntt(values, q) if c.opcode == NTT else intt(values, q)
        self.undefine(c.aux)
        self.store(c.dst, values, q)
        self.done(c.opcode)

    def multiply(self, c, q):
        if not self.checked(self.failure, PMUL, 0, group_banks(c.src0)):
            self.undefine(c.dst)
            return
        f = self.operand(c.src0, q)
        g = self.operand(c.src1, q)
        self.store(c.dst, None if f is None or g is None else pointwise(f, g, q), q)
        self.done(PMUL)

    def base_case_multiply(self, c):
        for pass_number in (0, 1):
            if not self.checked(self.failure, BMUL, pass_number, group_banks(c.src0)):
                self.undefine(c.dst)
                self.undefine(c.aux)
                return
        f = self.operand(c.src0, MLKEM_Q)
        g = self.operand(c.src1, MLKEM_Q)
        self.store(c.dst, None if f is None or g is None else basemul(f, g), MLKEM_Q)
        self.undefine(c.aux)
        self.done(BMUL)

    # hash

    def hash_init(self, shake256):
        self.shake256 = bool(shake256)
        self.sponge = Shake256() if shake256 else Shake128()
        self.message_ended = False
        self.output_phase = False

    def finish_absorb(self, c):
        if c.last:
            self.sponge.squeeze(0)
            self.message_ended = True
            self.output_phase = True
        self.done(HASH_ABSORB)

    def squeeze(self, c):
        self.out_beats.extend(message_beats(self.sponge.squeeze(16 * c.count)))
        self.done(HASH_SQUEEZE)

    def sample(self, c, q):
        stream = self.sponge.stream()
        self.store(c.dst, rej_ntt_poly(stream) if c.modulus else sample_ntt(stream), q)
        self.output_phase = False
        self.done(SAMPLE)

    # registers

    def status(self):
        idle = self.current is None
        return (int(not idle) | int(self.fatal) << 1 | int(self.output_phase) << 2
                | int(bool(self.ctrl & PAUSE) and idle) << 3)

    def axi_read(self, address):
        values = {
            ID: ID_VALUES[self.revision],
            CTRL: self.ctrl,
            STATUS: self.status(),
            EVENTS: self.event_bits,
            ERR_LOG: self.error_log,
            INJECT: self.inject,
            DONE_COUNT: self.done_count,
            RECOVERED_COUNT: self.recovered_count,
            LAST_CYCLES: None,
        }
        register = register_address(address)
        if register not in values:
            return ReadResponse(address, 0, True)
        return ReadResponse(address, values[register], False)

    # a write with every strobe low is answered as any other write to its address and changes nothing
    def axi_write(self, address, data, strobe):
        mask = sum(0xFF << 8 * i for i in range(4) if strobe >> i & 1)
        register = register_address(address)
        if register not in (CTRL, EVENTS, ERR_LOG, INJECT):
            return WriteResponse(address, True)
        if not strobe & 0xF:
            return WriteResponse(address, False)
        if register == CTRL:
            self.ctrl = (self.ctrl & ~mask | data & mask) & CTRL_BITS[self.revision]
        elif register == EVENTS:
            self.event_bits &= ~(data & mask)
        elif register == ERR_LOG:
            self.error_log = 0
        else:
            self.inject = (self.inject & ~mask | data & mask) & INJECT_BITS
        return WriteResponse(address, False)
