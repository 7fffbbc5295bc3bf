import hashlib
import random

import pytest

from model.keccak import ROTATIONS, ROUND_CONSTANTS, Shake128, Shake256, keccak_f1600, shake128, shake256

LENGTHS = (0, 1, 135, 136, 137, 167, 168, 169, 1000)
VARIANTS = ((Shake128, hashlib.shake_128), (Shake256, hashlib.shake_256))


def message(length):
    return bytes((7 * i + 3) % 256 for i in range(length))


def test_permutation_of_zero_state():
    assert keccak_f1600([0] * 25)[0] == 0xF1258F7940E1DDE7


def test_step_constants():
    assert ROUND_CONSTANTS[0] == 0x0000000000000001
    assert ROUND_CONSTANTS[1] == 0x0000000000008082
    assert ROUND_CONSTANTS[23] == 0x8000000080008008
    assert ROTATIONS[1] == 1
    assert ROTATIONS[24] == 14
    assert ROTATIONS[0] == 0


@pytest.mark.parametrize("length", LENGTHS)
def test_shake128_lengths(length):
    data = message(length)
    assert shake128(data, 400) == hashlib.shake_128(data).digest(400)


@pytest.mark.parametrize("length", LENGTHS)
def test_shake256_lengths(length):
    data = message(length)
    assert shake256(data, 400) == hashlib.shake_256(data).digest(400)


@pytest.mark.parametrize("ours, reference", VARIANTS)
def test_long_squeeze(ours, reference):
    data = message(33)
    assert ours(data).squeeze(5000) == reference(data).digest(5000)


@pytest.mark.parametrize("ours, reference", VARIANTS)
def test_incremental_absorb_and_squeeze(ours, reference):
    generator = random.Random(5)
    for length in LENGTHS:
        data = message(length)
        sponge = ours()
        position = 0
        while position < length:
            step = generator.randrange(1, 200)
            sponge.absorb(data[position:position + step])
            position += step
        output = b""
        while len(output) < 700:
            output += sponge.squeeze(generator.choice((0, 1, 3, 135, 136, 137, 168, 169)))
        assert output == reference(data).digest(len(output))


@pytest.mark.parametrize("ours, reference", VARIANTS)
def test_stream(ours, reference):
    data = message(34)
    stream = ours(data).stream()
    assert bytes(next(stream) for _ in range(1000)) == reference(data).digest(1000)


def test_absorb_after_squeeze_rejected():
    sponge = Shake128(b"abc")
    sponge.squeeze(1)
    with pytest.raises(ValueError):
        sponge.absorb(b"d")
