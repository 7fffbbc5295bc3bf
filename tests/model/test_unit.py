import hashlib
import random

import pytest

from model.arith import MLDSA_Q, MLKEM_Q, basemul, intt, ntt, pointwise
from model.sampling import rej_ntt_poly, sample_ntt
from model.unit import (BMUL, CTRL, DONE_COUNT, ERR_LOG, EVENTS, HASH_ABSORB, HASH_INIT, HASH_SQUEEZE, ID,
                        ILLEGAL, INJECT, INTT, LAST_CYCLES, LOAD, MASK_RECOVERED, NTT, PARITY, PAUSE, PMUL, RANGE,
                        RECOVERED_COUNT, RESIDUE, SAMPLE, STATUS, UNLOAD, AxiRead, AxiReset, AxiWrite, ClockReset,
                        Done, Fatal, ReadResponse, Recovered, Unit, WriteResponse, beats_message, coefficient_beats,
                        command, message_beats)


def random_poly(q, seed):
    generator = random.Random(seed)
    return [generator.randrange(q) for _ in range(256)]


def load(slot, values, modulus=0):
    return [command(LOAD, modulus=modulus, dst=slot)] + coefficient_beats(values)


def unload(slot):
    return [command(UNLOAD, src0=slot)]


def absorb(data, last=1):
    return [command(HASH_ABSORB, last=last, count=len(data))] + message_beats(data)


def coefficients(beats):
    values = []
    for beat in beats:
        values.extend(beat >> 32 * i & 0xFFFFFFFF for i in range(4))
    return values


def read(unit, address):
    _, events = unit.run([AxiRead(address)])
    return events[-1].data


def error_log(cause, opcode, unit, pass_number, fatal):
    return 1 << 31 | fatal << 30 | cause << 24 | opcode << 20 | unit << 16 | pass_number << 8


# data commands

def test_command_fields():
    beat = command(BMUL, modulus=1, src0=5, src1=6, dst=2, aux=7, shake256=1, last=1, count=0xABCD)
    assert beat == 0x0000ABCD_03726516


def test_load_unload_round_trip():
    values = random_poly(MLDSA_Q, 1)
    unit = Unit()
    out, events = unit.run(load(3, values, 1) + unload(3))
    assert coefficients(out) == values
    assert events == [Done(LOAD), Done(UNLOAD)]
    assert out[0] == values[0] | values[1] << 32 | values[2] << 64 | values[3] << 96


# forward src0, dst, aux, then inverse dst, aux
TRANSFORM_SLOTS = {
    0: ((1, 6, 2), (0, 7)),
    1: ((1, 2, 5), (3, 4)),
}


@pytest.mark.parametrize("modulus, q", [(0, MLKEM_Q), (1, MLDSA_Q)])
def test_transforms(modulus, q):
    (source, destination, scratch), (inverse_destination, inverse_scratch) = TRANSFORM_SLOTS[modulus]
    values = random_poly(q, q)
    unit = Unit()
    out, events = unit.run(load(source, values, modulus) + load(scratch, values, modulus)
                           + [command(NTT, modulus, src0=source, dst=destination, aux=scratch)] + unload(destination)
                           + [command(INTT, modulus, src0=destination, dst=inverse_destination, aux=inverse_scratch)]
                           + unload(inverse_destination) + unload(source) + unload(scratch))
    assert coefficients(out[:64]) == ntt(values, q)
    assert coefficients(out[64:128]) == values
    assert coefficients(out[128:192]) == values
    assert out[192:] == [None] * 64
    assert [event.opcode for event in events] == [LOAD, LOAD, NTT, UNLOAD, INTT, UNLOAD, UNLOAD, UNLOAD]


def test_inverse_of_arbitrary_input():
    values = random_poly(MLKEM_Q, 2)
    out, _ = Unit().run(load(4, values) + [command(INTT, src0=4, dst=3, aux=5)] + unload(3))
    assert coefficients(out) == intt(values, MLKEM_Q)


def test_old_ping_pong_command_is_illegal():
    values = random_poly(MLDSA_Q, 16)
    _, events = Unit().run(load(1, values, 1) + [command(NTT, 1, src0=1, dst=5)])
    assert events[-1] == Fatal(ILLEGAL, NTT, 0, 0)


@pytest.mark.parametrize("modulus, q", [(0, MLKEM_Q), (1, MLDSA_Q)])
def test_pointwise_multiply(modulus, q):
    f = random_poly(q, 3)
    g = random_poly(q, 4)
    out, _ = Unit().run(load(4, f, modulus) + load(6, g, modulus) + [command(PMUL, modulus, src0=4, src1=6, dst=1)]
                        + unload(1))
    assert coefficients(out) == pointwise(f, g, q)


def test_base_case_multiply_undefines_aux():
    f = random_poly(MLKEM_Q, 5)
    g = random_poly(MLKEM_Q, 6)
    unit = Unit()
    out, events = unit.run(load(0, f) + load(1, g) + load(2, f)
                           + [command(BMUL, src0=0, src1=1, aux=2, dst=7)] + unload(7) + unload(2))
    assert coefficients(out[:64]) == basemul(f, g)
    assert out[64:] == [None] * 64
    assert Done(BMUL) in events


def test_operands_of_other_modulus_are_undefined():
    values = random_poly(MLKEM_Q, 7)
    out, events = Unit().run(load(0, values, 0) + [command(NTT, 1, src0=0, dst=1, aux=4)] + unload(1))
    assert out == [None] * 64
    assert Done(NTT) in events


# hash and sampling

@pytest.mark.parametrize("shake256, reference", [(0, hashlib.shake_128), (1, hashlib.shake_256)])
def test_hash_absorb_and_squeeze(shake256, reference):
    data = bytes(range(200))
    unit = Unit()
    out, events = unit.run([command(HASH_INIT, shake256=shake256)] + absorb(data[:64], last=0) + absorb(data[64:])
                           + [command(HASH_SQUEEZE, count=12), command(HASH_SQUEEZE, count=3)])
    assert beats_message(out) == reference(data).digest(240)
    assert [event.opcode for event in events] == [HASH_INIT, HASH_ABSORB, HASH_ABSORB, HASH_SQUEEZE, HASH_SQUEEZE]


def test_zero_counts_complete_at_once():
    unit = Unit()
    out, events = unit.run([command(HASH_INIT), command(HASH_ABSORB, count=0), command(HASH_ABSORB, last=1, count=0),
                            command(HASH_SQUEEZE, count=0), command(HASH_SQUEEZE, count=1)])
    assert beats_message(out) == hashlib.shake_128(b"").digest(16)
    assert len(events) == 5


@pytest.mark.parametrize("modulus", [0, 1])
def test_sample(modulus):
    seed = bytes(range(34))
    stream = iter(hashlib.shake_128(seed).digest(4000))
    expected = rej_ntt_poly(stream) if modulus else sample_ntt(stream)
    unit = Unit()
    out, _ = unit.run([command(HASH_INIT)] + absorb(seed) + [command(SAMPLE, modulus, dst=5)] + unload(5))
    assert coefficients(out) == expected
    assert read(unit, STATUS) & 4 == 0


def test_sample_starts_at_output_position():
    seed = bytes(range(32))
    output = hashlib.shake_128(seed).digest(4000)
    unit = Unit()
    out, _ = unit.run([command(HASH_INIT)] + absorb(seed) + [command(HASH_SQUEEZE, count=11), command(SAMPLE, dst=2)]
                      + unload(2))
    assert beats_message(out[:11]) == output[:176]
    assert coefficients(out[11:]) == sample_ntt(iter(output[176:]))
    assert coefficients(out[11:]) != sample_ntt(iter(output))


def test_hash_init_after_sample():
    out, events = Unit().run([command(HASH_INIT)] + absorb(b"seed") + [command(SAMPLE, dst=0), command(HASH_INIT, shake256=1)]
                             + absorb(b"next") + [command(HASH_SQUEEZE, count=2)])
    assert beats_message(out) == hashlib.shake_256(b"next").digest(32)
    assert events[-1] == Done(HASH_SQUEEZE)


# illegal commands

ILLEGAL_CASES = {
    "opcode_0": [command(0)],
    "opcode_11": [command(11)],
    "ntt_dst_and_aux_in_one_group": [command(NTT, src0=1, dst=2)],
    "ntt_dst_equals_aux": [command(NTT, 1, src0=1, dst=2, aux=2)],
    "ntt_src0_equals_aux": [command(NTT, src0=4, dst=0, aux=4)],
    "ntt_src0_equals_dst": [command(NTT, 1, src0=2, dst=2, aux=4)],
    "ntt_src0_in_dst_group_for_3329": [command(NTT, src0=1, dst=2, aux=4)],
    "ntt_src0_in_aux_group_for_8380417": [command(NTT, 1, src0=5, dst=2, aux=4)],
    "intt_src0_in_dst_group_for_3329": [command(INTT, src0=5, dst=4, aux=0)],
    "intt_src0_in_aux_group_for_8380417": [command(INTT, 1, src0=1, dst=6, aux=0)],
    "pmul_same_slot": [command(PMUL, src0=1, src1=1, dst=4)],
    "pmul_across_groups": [command(PMUL, src0=1, src1=5, dst=6)],
    "pmul_into_source_group": [command(PMUL, src0=1, src1=2, dst=3)],
    "bmul_modulus_1": [command(BMUL, 1, src0=0, src1=1, aux=2, dst=4)],
    "bmul_aux_equals_operand": [command(BMUL, src0=0, src1=1, aux=1, dst=4)],
    "bmul_aux_other_group": [command(BMUL, src0=0, src1=1, aux=4, dst=5)],
    "absorb_after_end": [command(HASH_INIT), command(HASH_ABSORB, last=1), command(HASH_ABSORB, last=1)],
    "absorb_odd_count": [command(HASH_INIT), command(HASH_ABSORB, count=12)],
    "squeeze_before_end": [command(HASH_INIT), command(HASH_SQUEEZE, count=1)],
    "sample_before_end": [command(HASH_INIT), command(SAMPLE, dst=1)],
    "sample_of_shake256": [command(HASH_INIT, shake256=1), command(HASH_ABSORB, last=1), command(SAMPLE, dst=1)],
    "absorb_after_sample": [command(HASH_ABSORB, last=1), command(SAMPLE), command(HASH_ABSORB, count=8)],
    "squeeze_after_sample": [command(HASH_ABSORB, last=1), command(SAMPLE), command(HASH_SQUEEZE, count=1)],
    "sample_after_sample": [command(HASH_ABSORB, last=1), command(SAMPLE), command(SAMPLE, dst=1)],
    "squeeze_zero_after_sample": [command(HASH_ABSORB, last=1), command(SAMPLE), command(HASH_SQUEEZE)],
}


@pytest.mark.parametrize("name", sorted(ILLEGAL_CASES))
def test_illegal_command(name):
    beats = ILLEGAL_CASES[name]
    opcode = beats[-1] & 0xF
    unit = Unit()
    out, events = unit.run(beats + [command(HASH_INIT), command(HASH_INIT)] + [AxiRead(ERR_LOG), AxiRead(STATUS)])
    assert events[-3] == Fatal(ILLEGAL, opcode, 0, 0)
    assert events[-2].data == error_log(ILLEGAL, opcode, 0, 0, 1)
    assert events[-1].data & 2
    assert unit.accepted == len(beats)
    assert len(unit.queue) == 2


def test_illegal_command_undefines_its_slots():
    unit = Unit()
    unit.run(load(0, [1] * 256) + load(1, [2] * 256) + load(4, [3] * 256))
    out, _ = unit.run([command(NTT, src0=4, dst=0, aux=1), ClockReset()] + unload(0) + unload(1) + unload(4))
    assert out[:128] == [None] * 128
    assert coefficients(out[128:]) == [3] * 256


def test_load_value_out_of_range():
    values = list(range(256))
    beats = load(0, values, 0)
    beats[3] = beats[3] & ~(0xFFFFFFFF << 64) | MLKEM_Q << 64
    unit = Unit()
    _, events = unit.run(beats + unload(0) + [AxiRead(ERR_LOG)])
    assert events[-2] == Fatal(RANGE, LOAD, 0, 2)
    assert events[-1].data == error_log(RANGE, LOAD, 0, 2, 1)
    assert unit.accepted == 4
    unit = Unit()
    unit.run(load(0, [7] * 256) + beats[:4])
    out, _ = unit.run([ClockReset()] + unload(0))
    assert coefficients(out[:2]) == values[:8]
    assert out[2:] == [None] * 62
    high = load(0, values, 0)
    high[1] |= 1 << 31
    unit = Unit()
    unit.run(high)
    assert unit.fatal
    assert Unit().run(load(0, [MLKEM_Q - 1] * 256, 0))[1] == [Done(LOAD)]


def test_fatal_holds_until_reset():
    values = random_poly(MLKEM_Q, 8)
    unit = Unit()
    unit.run(load(0, values))
    out, events = unit.run([command(0)] + unload(0) + [ClockReset()] + [AxiRead(STATUS), AxiRead(ERR_LOG)])
    assert events[0].cause == ILLEGAL
    assert coefficients(out) == values
    assert events[1] == Done(UNLOAD)
    assert events[2].data == 0
    assert events[3].data == 0


# injected errors

def inject(kind, every=0, butterfly=0, bank=0):
    return AxiWrite(INJECT, kind | every << 2 | butterfly << 4 | bank << 8)


def test_residue_once_recovers():
    values = random_poly(MLDSA_Q, 9)
    unit = Unit()
    out, events = unit.run(load(2, values, 1) + [inject(RESIDUE, butterfly=3), command(NTT, 1, src0=2, dst=3, aux=4)]
                           + unload(3) + [AxiRead(INJECT), AxiRead(ERR_LOG), AxiRead(RECOVERED_COUNT),
                                          AxiRead(EVENTS)])
    assert coefficients(out) == ntt(values, MLDSA_Q)
    assert Recovered(RESIDUE, NTT, 3, 0) in events
    assert [event.data for event in events[-4:]] == [0, error_log(RESIDUE, NTT, 3, 0, 0), 1, 3]


def test_residue_every_access_is_fatal():
    unit = Unit()
    _, events = unit.run(load(0, [1] * 256) + load(1, [2] * 256)
                         + [inject(RESIDUE, every=1, butterfly=1), command(PMUL, src0=0, src1=1, dst=4),
                            command(HASH_INIT), AxiRead(ERR_LOG), AxiRead(INJECT), AxiRead(EVENTS)])
    assert Fatal(RESIDUE, PMUL, 1, 0) in events
    assert Done(HASH_INIT) not in events
    assert events[-3].data == error_log(RESIDUE, PMUL, 1, 0, 1)
    assert events[-2].data == 0x15
    assert events[-1].data == 5


def test_residue_on_absent_butterfly_never_acts():
    unit = Unit(butterflies=2)
    _, events = unit.run(load(0, [1] * 256) + [inject(RESIDUE, every=1, butterfly=2),
                                               command(NTT, src0=0, dst=4, aux=1)])
    assert events[-1] == Done(NTT)


def test_parity_in_destination_group_fails_second_layer():
    values = random_poly(MLKEM_Q, 10)
    unit = Unit()
    out, events = unit.run(load(1, values) + [inject(PARITY, bank=6), command(NTT, src0=1, dst=5)] + unload(5))
    assert Recovered(PARITY, NTT, 6, 1) in events
    assert coefficients(out) == ntt(values, MLKEM_Q)


def test_parity_in_aux_group_fails_second_layer_of_8_layers():
    values = random_poly(MLDSA_Q, 17)
    unit = Unit()
    out, events = unit.run(load(1, values, 1) + [inject(PARITY, bank=6), command(NTT, 1, src0=1, dst=2, aux=5)]
                           + unload(2))
    assert Recovered(PARITY, NTT, 6, 1) in events
    assert coefficients(out) == ntt(values, MLDSA_Q)


def test_transform_fatal_undefines_dst_and_aux():
    values = random_poly(MLDSA_Q, 18)
    unit = Unit()
    unit.run(load(1, values, 1) + load(2, values, 1) + load(5, values, 1) + load(3, values, 1))
    _, events = unit.run([inject(PARITY, every=1, bank=5), command(INTT, 1, src0=1, dst=2, aux=5, src1=3),
                          AxiRead(ERR_LOG)])
    assert events[1] == Fatal(PARITY, INTT, 5, 1)
    assert events[2].data == error_log(PARITY, INTT, 5, 1, 1)
    assert unit.slots[2] == [None] * 256
    assert unit.slots[5] == [None] * 256
    assert unit.slots[1] == values
    assert unit.slots[3] == values


def test_pointwise_fatal_undefines_dst_only():
    unit = Unit()
    unit.run(load(0, [1] * 256) + load(1, [2] * 256) + load(5, [3] * 256) + load(6, [4] * 256))
    _, events = unit.run([inject(RESIDUE, every=1), command(PMUL, src0=0, src1=1, dst=5, aux=6)])
    assert events[-1] == Fatal(RESIDUE, PMUL, 0, 0)
    assert unit.slots[5] == [None] * 256
    assert unit.slots[6] == [4] * 256


def test_parity_outside_read_banks_stays_armed():
    unit = Unit()
    _, events = unit.run(load(0, [1] * 256) + load(1, [2] * 256)
                         + [inject(PARITY, bank=5), command(PMUL, src0=0, src1=1, dst=4),
                            command(BMUL, src0=0, src1=1, aux=3, dst=6), AxiRead(INJECT)]
                         + unload(4))
    assert Done(PMUL) in events and Done(BMUL) in events
    assert ReadResponse(INJECT, 0x502, False) in events
    assert Recovered(PARITY, UNLOAD, 5, 0) in events


def test_base_case_parity_every_access():
    unit = Unit()
    _, events = unit.run(load(0, [1] * 256) + load(1, [2] * 256)
                         + [inject(PARITY, every=1, bank=2), command(BMUL, src0=0, src1=1, aux=3, dst=6)]
                         + unload(6))
    assert events[-1] == Fatal(PARITY, BMUL, 2, 0)
    assert unit.slots[6] == [None] * 256
    assert unit.slots[3] == [None] * 256


def test_unload_parity_once_rereads():
    values = random_poly(MLKEM_Q, 11)
    unit = Unit()
    bank = unit.bank_map.bank(7, 20)
    out, events = unit.run(load(7, values) + [inject(PARITY, bank=bank)] + unload(7))
    first_beat = min(k for k in range(64) if bank in {unit.bank_map.bank(7, 2 * k), unit.bank_map.bank(7, 2 * k + 1)})
    assert coefficients(out) == values
    assert Recovered(PARITY, UNLOAD, bank, first_beat) in events
    assert events[-1] == Done(UNLOAD)


def test_unload_parity_every_access_stops_before_beat():
    values = random_poly(MLKEM_Q, 12)
    unit = Unit()
    out, events = unit.run(load(2, values) + [inject(PARITY, every=1, bank=unit.bank_map.bank(2, 3))] + unload(2))
    assert events[-1] == Fatal(PARITY, UNLOAD, unit.bank_map.bank(2, 3), 1)
    assert coefficients(out) == values[:4]
    assert read(unit, ERR_LOG) == error_log(PARITY, UNLOAD, unit.bank_map.bank(2, 3), 1, 1)
    assert unit.slots[2] == values


def test_second_error_keeps_first_log_entry():
    unit = Unit()
    _, events = unit.run(load(0, [1] * 256)
                         + [inject(RESIDUE), command(NTT, src0=0, dst=4, aux=1), inject(PARITY, every=1, bank=4),
                            command(NTT, src0=0, dst=4, aux=1), AxiRead(ERR_LOG)])
    assert Fatal(PARITY, NTT, 4, 1) in events
    assert events[-1].data == error_log(RESIDUE, NTT, 0, 0, 0)


def test_illegal_command_keeps_recovered_log_entry():
    unit = Unit()
    _, events = unit.run(load(0, [1] * 256) + [inject(RESIDUE, butterfly=2), command(NTT, src0=0, dst=4, aux=1),
                                               command(12), AxiRead(ERR_LOG)])
    assert events[-2] == Fatal(ILLEGAL, 12, 0, 0)
    assert events[-1].data == error_log(RESIDUE, NTT, 2, 0, 0)


def test_fatal_after_cleared_log_sets_bit_30():
    unit = Unit()
    _, events = unit.run(load(0, [1] * 256) + [inject(RESIDUE), command(NTT, src0=0, dst=4, aux=1),
                                               AxiWrite(ERR_LOG, 0), inject(RESIDUE, every=1, butterfly=1),
                                               command(NTT, src0=0, dst=4, aux=1), AxiRead(ERR_LOG)])
    assert Fatal(RESIDUE, NTT, 1, 0) in events
    assert events[-1].data == error_log(RESIDUE, NTT, 1, 0, 1)


# registers

def test_register_access():
    unit = Unit()
    _, events = unit.run([AxiRead(ID), AxiRead(0x024), AxiRead(0x027), AxiWrite(ID, 1), AxiWrite(STATUS, 1),
                          AxiWrite(0x100, 1), AxiWrite(INJECT, 0xFFFF_FFFF, 0b0010), AxiRead(INJECT),
                          AxiWrite(INJECT, 0xFF, 0b0001), AxiRead(INJECT), AxiRead(LAST_CYCLES)])
    assert events[0] == ReadResponse(ID, 0x435A4E02, False)
    assert events[1] == ReadResponse(0x024, 0, True)
    assert events[2] == ReadResponse(0x027, 0, True)
    assert events[3:6] == [WriteResponse(ID, True), WriteResponse(STATUS, True), WriteResponse(0x100, True)]
    assert events[7].data == 0x700
    assert events[9].data == 0x737
    assert events[10].data is None


def test_address_bits_1_0_ignored():
    unit = Unit()
    _, events = unit.run([AxiRead(0x002), AxiWrite(0x007, 0x15), AxiRead(0x005), AxiWrite(0x003, 1),
                          AxiWrite(0x016, 0x12, 0b0001), AxiRead(0x017), AxiRead(0x00B)])
    assert events[0] == ReadResponse(0x002, 0x435A4E02, False)
    assert events[1] == WriteResponse(0x007, False)
    assert events[2].data == 1
    assert events[3] == WriteResponse(0x003, True)
    assert events[5].data == 0x12
    assert events[6] == ReadResponse(0x00B, 8, False)


def test_events_and_counters():
    unit = Unit()
    _, events = unit.run([command(HASH_INIT), command(HASH_INIT), AxiRead(EVENTS), AxiWrite(EVENTS, 1, 0b1110),
                          AxiRead(EVENTS), AxiWrite(EVENTS, 1), AxiRead(EVENTS)] + load(0, [0] * 256) + unload(0)
                         + [AxiRead(DONE_COUNT)])
    assert events[2].data == 1
    assert events[4].data == 1
    assert events[6].data == 0
    assert events[-1].data == 4


def test_error_log_cleared_by_write():
    unit = Unit()
    _, events = unit.run(load(0, [0] * 256) + [inject(RESIDUE), command(NTT, src0=0, dst=4, aux=1), AxiRead(ERR_LOG),
                                               AxiWrite(ERR_LOG, 0, 0b0001), AxiRead(ERR_LOG)])
    assert events[-3].data == error_log(RESIDUE, NTT, 0, 0, 0)
    assert events[-1].data == 0


@pytest.mark.parametrize("address, strobe", [(ERR_LOG, 0b0100), (ERR_LOG + 3, 0b1000), (ERR_LOG + 1, 0b1111)])
def test_error_log_cleared_by_a_write_with_any_strobe(address, strobe):
    unit = Unit()
    _, events = unit.run(load(0, [0] * 256) + [inject(RESIDUE), command(NTT, src0=0, dst=4, aux=1),
                                               AxiWrite(address, 0, strobe), AxiRead(ERR_LOG)])
    assert events[-2] == WriteResponse(address, False)
    assert events[-1].data == 0


@pytest.mark.parametrize("revision", [1, 2, 3])
def test_error_log_kept_by_a_write_without_strobes(revision):
    unit = Unit(revision=revision)
    _, events = unit.run(load(0, [0] * 256) + [inject(RESIDUE), command(NTT, src0=0, dst=4, aux=1),
                                               AxiWrite(ERR_LOG, 0xFFFF_FFFF, 0), AxiRead(ERR_LOG)])
    assert events[-2] == WriteResponse(ERR_LOG, False)
    assert events[-1].data == error_log(RESIDUE, NTT, 0, 0, 0)


def test_pause_holds_command_beats():
    values = random_poly(MLKEM_Q, 13)
    unit = Unit()
    out, events = unit.run([AxiWrite(CTRL, 1)] + load(0, values) + [AxiRead(STATUS), AxiWrite(CTRL, 0)] + unload(0))
    assert events[1] == ReadResponse(STATUS, 8, False)
    assert coefficients(out) == values
    assert unit.accepted == 66


def test_pause_lets_running_load_finish():
    values = random_poly(MLKEM_Q, 14)
    beats = load(0, values)
    unit = Unit()
    _, events = unit.run(beats[:10] + [AxiRead(STATUS), AxiWrite(CTRL, 1)] + beats[10:] + unload(0)
                         + [AxiRead(STATUS)])
    assert events[0].data == 1
    assert Done(LOAD) in events
    assert events[-1].data == 8
    assert len(unit.queue) == 1


def test_reset_keeps_slots_and_clears_hash():
    values = random_poly(MLKEM_Q, 15)
    unit = Unit()
    unit.run(load(0, values) + [command(HASH_INIT, shake256=1), AxiWrite(INJECT, 2), AxiWrite(CTRL, 1)])
    out, events = unit.run([ClockReset(), AxiRead(INJECT), AxiRead(CTRL), AxiRead(DONE_COUNT)] + unload(0)
                           + [command(HASH_ABSORB, last=1), command(HASH_SQUEEZE, count=1)])
    assert [event.data for event in events[:3]] == [0, 0, 0]
    assert coefficients(out[:64]) == values
    assert beats_message(out[64:]) == hashlib.shake_128(b"").digest(16)


def test_reset_during_load_drops_it():
    unit = Unit()
    unit.run(load(3, [5] * 256))
    out, events = unit.run(load(3, [6] * 256)[:20] + [ClockReset()] + unload(3))
    assert out == [None] * 64
    assert events == [Done(UNLOAD)]



# interface revisions and mask_recovered

def registers(unit, addresses=(CTRL, STATUS, EVENTS, ERR_LOG, INJECT, DONE_COUNT, RECOVERED_COUNT)):
    _, events = unit.run([AxiRead(address) for address in addresses])
    return [event.data for event in events]


def pmul_operands():
    return load(0, [1] * 256) + load(3, [2] * 256)


def pmul():
    return command(PMUL, src0=0, src1=3, dst=7)


@pytest.mark.parametrize("revision, value", [(1, 0x435A4E01), (2, 0x435A4E02), (3, 0x435A4E03)])
def test_id_by_revision(revision, value):
    unit = Unit(revision=revision)
    assert read(unit, ID) == value
    assert read(unit, ID + 2) == value
    assert read(unit, ID) & 0xFF == revision


def test_revision_2_by_default():
    assert read(Unit(), ID) == 0x435A4E02
    assert Unit().revision == 2


@pytest.mark.parametrize("revision", [0, 4])
def test_unknown_revision(revision):
    with pytest.raises(ValueError):
        Unit(revision=revision)


@pytest.mark.parametrize("revision, fields", [(1, PAUSE), (2, PAUSE | MASK_RECOVERED), (3, PAUSE | MASK_RECOVERED)])
def test_ctrl_fields_by_revision(revision, fields):
    unit = Unit(revision=revision)
    _, events = unit.run([AxiWrite(CTRL, 0xFFFF_FFFF), AxiRead(CTRL), AxiWrite(CTRL, MASK_RECOVERED), AxiRead(CTRL),
                          AxiWrite(CTRL, 0xFFFF_FFFC), AxiRead(CTRL), AxiWrite(CTRL, 0xFF, 0b1110), AxiRead(CTRL),
                          AxiWrite(CTRL + 1, 0xFFFF_FF03, 0b0001), AxiRead(CTRL + 3)])
    assert [event.data for event in events[1::2]] == [fields, fields & MASK_RECOVERED, 0, 0, fields]
    assert not any(event.error for event in events)


def test_mask_does_not_pause():
    unit = Unit()
    _, events = unit.run([AxiWrite(CTRL, MASK_RECOVERED), command(HASH_INIT), AxiRead(STATUS), AxiRead(DONE_COUNT),
                          AxiWrite(CTRL, PAUSE | MASK_RECOVERED), command(HASH_INIT), AxiRead(STATUS)])
    assert events[1] == Done(HASH_INIT)
    assert events[2].data == 0
    assert events[3].data == 1
    assert events[-1].data == 8
    assert len(unit.queue) == 1


@pytest.mark.parametrize("kind, unit_number", [(RESIDUE, 2), (PARITY, 1)])
def test_mask_keeps_the_line_quiet_and_the_registers_as_before(kind, unit_number):
    injection = inject(kind, butterfly=unit_number) if kind == RESIDUE else inject(kind, bank=unit_number)
    results = {}
    for masked in (0, 1):
        unit = Unit()
        unit.run(pmul_operands() + [AxiWrite(CTRL, masked * MASK_RECOVERED)])
        out, events = unit.run([injection, pmul()] + unload(7))
        results[masked] = (out, events, registers(unit))
    clear, masked = results[0], results[1]
    assert Recovered(kind, PMUL, unit_number, 0, True) in clear[1]
    assert Recovered(kind, PMUL, unit_number, 0, False) in masked[1]
    assert coefficients(masked[0]) == [2] * 256
    assert masked[0] == clear[0]
    assert [event for event in masked[1] if not isinstance(event, Recovered)] == \
        [event for event in clear[1] if not isinstance(event, Recovered)]
    # CTRL aside, the registers read the same
    assert clear[2][0] == 0 and masked[2][0] == MASK_RECOVERED
    assert masked[2][1:] == clear[2][1:]
    assert masked[2][2:] == [3, error_log(kind, PMUL, unit_number, 0, 0), 0, 4, 1]


def test_mask_on_unload_read_again():
    unit = Unit()
    bank = unit.bank_map.bank(0, 0)
    unit.run(load(0, [5] * 256) + [AxiWrite(CTRL, MASK_RECOVERED), inject(PARITY, bank=bank)])
    out, events = unit.run(unload(0))
    assert coefficients(out) == [5] * 256
    assert events == [Recovered(PARITY, UNLOAD, bank, 0, False), Done(UNLOAD)]
    assert registers(unit, (EVENTS, ERR_LOG, RECOVERED_COUNT)) == [3, error_log(PARITY, UNLOAD, bank, 0, 0), 1]


def test_mask_ignored_in_revision_1():
    unit = Unit(revision=1)
    _, events = unit.run(pmul_operands() + [AxiWrite(CTRL, 0xFFFF_FFFE), inject(RESIDUE), pmul(), AxiRead(CTRL)])
    assert Recovered(RESIDUE, PMUL, 0, 0, True) in events
    assert events[-1].data == 0


def test_mask_set_and_cleared_between_commands():
    unit = Unit()
    unit.run(pmul_operands())
    _, events = unit.run([inject(RESIDUE), pmul(), AxiWrite(CTRL, MASK_RECOVERED), inject(RESIDUE, butterfly=1),
                          pmul(), AxiWrite(CTRL, 0), inject(PARITY, bank=2), pmul(), AxiRead(RECOVERED_COUNT),
                          AxiRead(ERR_LOG)])
    assert [event for event in events if isinstance(event, Recovered)] == [
        Recovered(RESIDUE, PMUL, 0, 0, True), Recovered(RESIDUE, PMUL, 1, 0, False),
        Recovered(PARITY, PMUL, 2, 0, True)]
    assert events[-2].data == 3
    assert events[-1].data == error_log(RESIDUE, PMUL, 0, 0, 0)


@pytest.mark.parametrize("masked", [0, 1])
def test_mask_does_not_change_uncorrectable_errors(masked):
    unit = Unit()
    unit.run(pmul_operands() + [AxiWrite(CTRL, masked * MASK_RECOVERED)])
    _, events = unit.run([inject(RESIDUE, every=1, butterfly=2), pmul(), command(HASH_INIT)])
    assert events[-1] == Fatal(RESIDUE, PMUL, 2, 0)
    assert not any(isinstance(event, (Recovered, Done)) for event in events[1:])
    assert registers(unit, (CTRL, STATUS, EVENTS, ERR_LOG, RECOVERED_COUNT)) == [
        masked * MASK_RECOVERED, 2, 5, error_log(RESIDUE, PMUL, 2, 0, 1), 0]


def test_mask_cleared_by_clock_reset_and_kept_by_axi_reset():
    unit = Unit()
    unit.run(pmul_operands())
    _, events = unit.run([AxiWrite(CTRL, PAUSE | MASK_RECOVERED), AxiReset(), AxiRead(CTRL), ClockReset(),
                          AxiRead(CTRL), inject(RESIDUE), pmul(), AxiWrite(CTRL, MASK_RECOVERED), AxiReset(),
                          inject(RESIDUE), pmul()])
    assert events[1].data == PAUSE | MASK_RECOVERED
    assert events[2].data == 0
    assert [event.pulsed for event in events if isinstance(event, Recovered)] == [True, False]


# writes without strobes, every revision

@pytest.mark.parametrize("revision", [1, 2, 3])
def test_write_without_strobes_changes_nothing(revision):
    unit = Unit(revision=revision)
    unit.run([command(HASH_INIT), AxiWrite(CTRL, PAUSE), AxiWrite(INJECT, 0x0526)])
    before = registers(unit, (ID, CTRL, STATUS, EVENTS, ERR_LOG, INJECT, DONE_COUNT, RECOVERED_COUNT))
    _, events = unit.run([AxiWrite(address, value, 0) for address, value in
                          ((CTRL, 0), (CTRL + 2, 0), (EVENTS, 0x7), (ERR_LOG, 0), (INJECT, 0), (INJECT + 1, 0x0731))])
    addresses = (CTRL, CTRL + 2, EVENTS, ERR_LOG, INJECT, INJECT + 1)
    assert events == [WriteResponse(address, False) for address in addresses]
    assert registers(unit, (ID, CTRL, STATUS, EVENTS, ERR_LOG, INJECT, DONE_COUNT, RECOVERED_COUNT)) == before
    assert before[1] == PAUSE and before[3] == 1 and before[5] == 0x0526


@pytest.mark.parametrize("address", [ID, STATUS, DONE_COUNT, RECOVERED_COUNT, LAST_CYCLES, 0x024, 0xFFC])
def test_write_without_strobes_to_other_addresses_is_an_error(address):
    unit = Unit(revision=3)
    _, events = unit.run([AxiWrite(address, 0xFFFF_FFFF, 0)])
    assert events == [WriteResponse(address, True)]


# error log overrun, revision 3

OVERRUN = 1 << 29


def reads(events):
    return [event.data for event in events if isinstance(event, ReadResponse)]


def test_overrun_on_a_second_recovered_error():
    unit = Unit(revision=3)
    unit.run(pmul_operands())
    _, events = unit.run([inject(RESIDUE, butterfly=1), pmul(), AxiRead(ERR_LOG), inject(PARITY, bank=2), pmul(),
                          AxiRead(ERR_LOG), AxiRead(RECOVERED_COUNT)])
    assert Recovered(PARITY, PMUL, 2, 0, True) in events
    assert reads(events) == [error_log(RESIDUE, PMUL, 1, 0, 0), error_log(RESIDUE, PMUL, 1, 0, 0) | OVERRUN, 2]


@pytest.mark.parametrize("revision", [1, 2])
def test_no_overrun_before_revision_3(revision):
    unit = Unit(revision=revision)
    unit.run(pmul_operands())
    unit.run([inject(RESIDUE, butterfly=1), pmul(), inject(RESIDUE, butterfly=3), pmul(), command(12)])
    assert read(unit, ERR_LOG) == error_log(RESIDUE, PMUL, 1, 0, 0)


def test_second_failure_of_the_logged_pass_is_not_an_overrun():
    unit = Unit(revision=3)
    unit.run(pmul_operands())
    _, events = unit.run([inject(RESIDUE, every=1, butterfly=2), pmul(), AxiRead(ERR_LOG)])
    assert events[-2] == Fatal(RESIDUE, PMUL, 2, 0)
    assert events[-1].data == error_log(RESIDUE, PMUL, 2, 0, 1)


def test_second_failure_of_an_unlogged_pass_is_an_overrun():
    unit = Unit(revision=3)
    unit.run(pmul_operands())
    _, events = unit.run([inject(RESIDUE), pmul(), inject(PARITY, every=1, bank=1), pmul(), AxiRead(ERR_LOG)])
    assert events[-2] == Fatal(PARITY, PMUL, 1, 0)
    assert events[-1].data == error_log(RESIDUE, PMUL, 0, 0, 0) | OVERRUN


def test_illegal_command_and_load_range_are_overruns():
    for tail in ([command(12)], [command(LOAD, dst=2)] + [MLKEM_Q] * 64):
        unit = Unit(revision=3)
        unit.run(pmul_operands())
        _, events = unit.run([inject(RESIDUE, butterfly=3), pmul()] + tail + [AxiRead(ERR_LOG)])
        assert isinstance(events[-2], Fatal)
        assert events[-1].data == error_log(RESIDUE, PMUL, 3, 0, 0) | OVERRUN


def test_overrun_cleared_with_the_log():
    unit = Unit(revision=3)
    unit.run(pmul_operands() + [inject(RESIDUE), pmul(), inject(RESIDUE, butterfly=1), pmul()])
    _, events = unit.run([AxiRead(ERR_LOG), AxiWrite(ERR_LOG, 0, 0), AxiRead(ERR_LOG), AxiWrite(ERR_LOG + 2, 0, 0b0100),
                          AxiRead(ERR_LOG), inject(PARITY, bank=2), pmul(), AxiRead(ERR_LOG)])
    assert events[1] == WriteResponse(ERR_LOG, False)
    assert events[3] == WriteResponse(ERR_LOG + 2, False)
    assert reads(events) == [error_log(RESIDUE, PMUL, 0, 0, 0) | OVERRUN] * 2 + [0, error_log(PARITY, PMUL, 2, 0, 0)]


def test_overrun_cleared_by_clock_reset_and_kept_by_axi_reset():
    unit = Unit(revision=3)
    unit.run(pmul_operands() + [inject(RESIDUE), pmul(), command(0)])
    _, events = unit.run([AxiReset(), AxiRead(ERR_LOG), ClockReset(), AxiRead(ERR_LOG), AxiRead(STATUS)])
    assert events[0].data == error_log(RESIDUE, PMUL, 0, 0, 0) | OVERRUN
    assert events[1].data == 0
    assert events[2].data == 0
