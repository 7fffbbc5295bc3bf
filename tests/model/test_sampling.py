import hashlib

from model.arith import MLDSA_Q, MLKEM_Q
from model.sampling import rej_ntt_poly, sample_ntt, shake128_stream


def pack_twelve(first, second):
    return [first & 0xFF, (first >> 8) | (second & 0xF) << 4, second >> 4]


def test_sample_ntt_splits_three_bytes():
    stream = pack_twelve(1, 2) * 128
    assert sample_ntt(stream) == [1, 2] * 128


def test_sample_ntt_rejects_at_q():
    stream = pack_twelve(MLKEM_Q, MLKEM_Q - 1) + pack_twelve(4095, 0) + pack_twelve(5, 6) * 127
    assert sample_ntt(stream) == [MLKEM_Q - 1, 0] + [5, 6] * 127


def test_sample_ntt_drops_second_value_at_end():
    stream = pack_twelve(7, 4095) + pack_twelve(8, 9) * 127 + pack_twelve(10, 11)
    result = sample_ntt(stream)
    assert len(result) == 256
    assert result[-1] == 10


def test_rej_ntt_poly_masks_top_bit():
    stream = [0x00, 0xE0, 0x7F] + [0x01, 0xE0, 0x7F] + [0x05, 0x00, 0x80] * 255
    assert rej_ntt_poly(stream) == [MLDSA_Q - 1] + [5] * 255


def test_rej_ntt_poly_rejects_at_q():
    stream = [0x01, 0xE0, 0x7F] * 3 + [0xFF, 0xFF, 0xFF] + [0x02, 0x00, 0x00] * 256
    assert rej_ntt_poly(stream) == [2] * 256


def test_samplers_on_shake128():
    seed = bytes(range(32)) + bytes([1, 2])
    reference = hashlib.shake_128(seed).digest(3000)
    kem = sample_ntt(shake128_stream(seed))
    dsa = rej_ntt_poly(shake128_stream(seed))
    assert kem == sample_ntt(iter(reference))
    assert dsa == rej_ntt_poly(iter(reference))
    assert all(0 <= x < MLKEM_Q for x in kem)
    assert all(0 <= x < MLDSA_Q for x in dsa)
