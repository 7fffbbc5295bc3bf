from .arith import MLDSA_Q, MLKEM_Q, N
from .keccak import Shake128


def sample_ntt(stream):
    stream = iter(stream)
    result = []
    while len(result) < N:
        c0, c1, c2 = next(stream), next(stream), next(stream)
        d1 = c0 + 256 * (c1 % 16)
        d2 = c1 // 16 + 16 * c2
        if d1 < MLKEM_Q:
            result.append(d1)
        if d2 < MLKEM_Q and len(result) < N:
            result.append(d2)
    return result


def coefficient_from_three_bytes(b0, b1, b2):
    z = (b2 % 128) * 65536 + b1 * 256 + b0
    return z if z < MLDSA_Q else None


def rej_ntt_poly(stream):
    stream = iter(stream)
    result = []
    while len(result) < N:
        value = coefficient_from_three_bytes(next(stream), next(stream), next(stream))
        if value is not None:
            result.append(value)
    return result


def shake128_stream(seed):
    return Shake128(seed).stream()
