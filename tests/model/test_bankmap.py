import importlib.util
import random
import subprocess
import sys
from pathlib import Path

import pytest

from model.arith import MLDSA_Q, MLKEM_Q
from model.bankmap import (BankMap, BankMemory, basemul_schedule, layer_cube, layer_schedule, load_schedule,
                           pointwise_bit, pointwise_schedule, transform_layers, transform_slots,
                           transform_slots_legal, twiddle_index)

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "prove_bank_map.py"
BAD_MASKS = (0b1010101, 0b0100110)


def load_script():
    spec = importlib.util.spec_from_file_location("prove_bank_map", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="module")
def proof_module():
    return load_script()


# map and schedule shapes

def test_map_examples():
    bank_map = BankMap()
    assert bank_map.mix(0) == 0
    assert bank_map.mix(0b0000001) == 1
    assert bank_map.mix(0b0000010) == 2
    assert bank_map.mix(0b1100000) == 3
    assert bank_map.locate(5, 0) == (5, 32)
    assert bank_map.locate(3, 127) == (3 ^ bank_map.mix(127), 96 + 31)


def test_layer_cubes():
    assert layer_cube(0) == (0, 1)
    assert layer_cube(1) == (0, 1)
    assert layer_cube(2) == (1, 0)
    assert layer_cube(6) == (5, 4)
    assert layer_cube(7) == (6, 5)


def test_layer_order():
    assert transform_layers(MLKEM_Q, False) == [7, 6, 5, 4, 3, 2, 1]
    assert transform_layers(MLDSA_Q, False) == [7, 6, 5, 4, 3, 2, 1, 0]
    assert transform_layers(MLDSA_Q, True) == [0, 1, 2, 3, 4, 5, 6, 7]


def test_transform_slots_end_in_dst():
    assert transform_slots(7, 1, 6, 2) == [(1, 6), (6, 2), (2, 6), (6, 2), (2, 6), (6, 2), (2, 6)]
    assert transform_slots(8, 1, 2, 5) == [(1, 5), (5, 2), (2, 5), (5, 2), (2, 5), (5, 2), (2, 5), (5, 2)]


def test_transform_slot_rule():
    assert transform_slots_legal(MLKEM_Q, 1, 6, 2)
    assert transform_slots_legal(MLDSA_Q, 1, 2, 5)
    assert not transform_slots_legal(MLKEM_Q, 1, 2, 5)
    assert not transform_slots_legal(MLDSA_Q, 1, 6, 2)
    assert not transform_slots_legal(MLKEM_Q, 2, 6, 2)
    assert not transform_slots_legal(MLDSA_Q, 2, 2, 5)
    assert not transform_slots_legal(MLKEM_Q, 1, 6, 7)
    for q in (MLKEM_Q, MLDSA_Q):
        legal = [(s, d, a) for s in range(8) for d in range(8) for a in range(8) if transform_slots_legal(q, s, d, a)]
        assert len(legal) == 8 * 4 * 3


def test_twiddle_index_ends():
    assert twiddle_index(7, 0, False) == 1
    assert twiddle_index(1, 255 - 2, False) == 127
    assert twiddle_index(0, 254, False) == 255
    assert twiddle_index(1, 0, True) == 127
    assert twiddle_index(0, 0, True) == 255
    assert twiddle_index(7, 0, True) == 1


def test_layer_cycle_roles():
    cycles = layer_schedule(3, False, 1, 6)
    assert len(cycles) == 32
    first = cycles[0]
    assert [word for _, word in first.reads] == [0, 4, 8, 12]
    assert [(lane.a, lane.b) for lane in first.lanes] == [(0, 8), (1, 9), (16, 24), (17, 25)]
    second = cycles[1]
    assert [word for _, word in second.reads] == [1, 5, 9, 13]


def test_zero_layer_cycle_roles():
    cycles = layer_schedule(0, True, 4, 0)
    assert [word for _, word in cycles[1].reads] == [4, 5, 6, 7]
    assert [(lane.a, lane.b, lane.twiddle) for lane in cycles[1].lanes] == [
        (8, 9, 251), (10, 11, 250), (12, 13, 249), (14, 15, 248)]


def test_pointwise_bit_choice():
    assert pointwise_bit(0, 1) == 1
    assert pointwise_bit(2, 3) == 1
    assert pointwise_bit(0, 2) == 0
    assert pointwise_bit(1, 2) == 0
    cycles = pointwise_schedule(0, 1, 4)
    assert len(cycles) == 64
    assert [word for _, word in cycles[1].reads] == [1, 3, 1, 3]


def test_basemul_schedule_shape():
    first, second = basemul_schedule(4, 5, 6, 0)
    assert len(first) == 32
    assert len(second) == 128
    assert [word for _, word in first[2].reads] == [8, 9, 10, 11]
    assert second[9].reads == ((4, 9), (5, 9), (6, 9))


def test_load_beats():
    cycles = load_schedule(2)
    assert len(cycles) == 64
    assert cycles[5].writes == ((2, 10), (2, 11))


def test_memory_round_trip():
    memory = BankMemory()
    values = [random.Random(3).randrange(MLDSA_Q) for _ in range(256)]
    memory.load(6, values)
    memory.load(7, [0] * 256)
    assert memory.unload(6) == values


# proof

def test_fips_twiddles_match_schedule_formula(proof_module):
    for q in (MLKEM_Q, MLDSA_Q):
        for inverse in (False, True):
            for (b, a), k in proof_module.fips_twiddles(q, inverse).items():
                assert twiddle_index(b, a, inverse) == k


def test_proof_rejects_bad_map(proof_module):
    proof = proof_module.Proof(BankMap(BAD_MASKS))
    assert not proof.run()
    assert any("bank read twice" in message for message in proof.failures)
    assert any("not all four of the source group" in message for message in proof.failures)


def test_dr2_proof_rejects_half_rate_zero_layer(proof_module):
    proof = proof_module.Proof(BankMap(), zero_layer_cube=[0])
    assert not proof.run()
    assert any("b=0" in message and "64 cycles" in message for message in proof.failures)
    assert any("b=0" in message and "reads banks" in message for message in proof.failures)
    assert all("b=0" in message for message in proof.failures)


def test_proof_rejects_wrong_twiddle(proof_module, monkeypatch):
    import model.bankmap as bankmap
    original = bankmap.twiddle_index
    monkeypatch.setattr(bankmap, "twiddle_index", lambda b, a, inverse: original(b, a ^ (1 << 7), inverse))
    proof = proof_module.Proof(BankMap())
    assert not proof.run()
    assert any("differs from the reference" in message for message in proof.failures)


def test_proof_rejects_twiddles_across_rows(proof_module, monkeypatch):
    # the twiddle rom reads one row of four entries a cycle
    import model.bankmap as bankmap
    original = bankmap.twiddle_index
    monkeypatch.setattr(bankmap, "twiddle_index",
                        lambda b, a, inverse: original(b, a, inverse) ^ (4 if b == 2 and a >> 1 & 1 else 0))
    proof = proof_module.Proof(BankMap())
    assert not proof.run()
    assert any("more than one row" in message for message in proof.failures)


def ping_pong_slots(layer_count, source, destination, scratch):
    return [(source, destination) if layer % 2 == 0 else (destination, source) for layer in range(layer_count)]


def test_proof_rejects_old_ping_pong(proof_module, monkeypatch):
    monkeypatch.setattr(proof_module, "transform_slots", ping_pong_slots)
    proof = proof_module.Proof(BankMap())
    twiddles = proof_module.fips_twiddles(MLDSA_Q, False)
    proof.prove_transform(MLDSA_Q, False, 1, 5, 0, twiddles, {})
    assert "q=8380417 forward src0 1 dst 5 aux 0: dst differs from the reference transform" in proof.failures

    proof = proof_module.Proof(BankMap())
    proof.prove_transforms()
    dst_failures = [message for message in proof.failures if "dst differs" in message]
    assert len(dst_failures) == 2 * 96
    assert all(message.startswith("q=8380417") for message in dst_failures)
    assert sum("q=3329" in message and "src0 changed" in message for message in proof.failures) == 2 * 96


def test_proof_rejects_wrong_source_group(proof_module, monkeypatch):
    def swapped(q, source, destination, scratch):
        return transform_slots_legal(MLDSA_Q if q == MLKEM_Q else MLKEM_Q, source, destination, scratch)

    monkeypatch.setattr(proof_module, "transform_slots_legal", swapped)
    proof = proof_module.Proof(BankMap())
    proof.prove_transforms()
    assert any("layer 0: reads and writes group" in message for message in proof.failures)


def test_proof_fails_without_transform_choices(proof_module, monkeypatch):
    monkeypatch.setattr(proof_module, "transform_slots_legal", lambda *slots: False)
    proof = proof_module.Proof(BankMap())
    proof.prove_transforms()
    assert proof.failures == ["q=3329: no legal transform slot choice", "q=8380417: no legal transform slot choice"]


def test_proof_passes():
    result = subprocess.run([sys.executable, str(SCRIPT)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert result.stdout.count("\n") == 1
    assert result.stdout.startswith("bank map proof passed: 69632 cycles in 1272 schedules, 384 transforms run")


def test_script_fails_on_bad_map():
    result = subprocess.run([sys.executable, str(SCRIPT), "--bit1-mask", "0b0100110"], capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.startswith("bank map proof FAILED")


def test_proof_rejects_missing_butterfly(proof_module, monkeypatch):
    def dropped(*arguments):
        cycles = layer_schedule(*arguments)
        first = cycles[0]
        cycles[0] = first._replace(lanes=first.lanes[:-1] + first.lanes[:1])
        return cycles

    monkeypatch.setattr(proof_module, "layer_schedule", dropped)
    proof = proof_module.Proof(BankMap())
    proof.prove_layer(MLKEM_Q, False, 4, 0, 4, proof_module.fips_twiddles(MLKEM_Q, False))
    assert proof.failures == ["q=3329 forward b=4 slots 0->4: butterflies not visited exactly once"]
