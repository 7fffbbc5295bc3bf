import random

import pytest

from model.arith import (INVERSE_SCALE, MLDSA_Q, MLKEM_Q, basemul, basemul_first_pass, basemul_gamma,
                         basemul_pair, basemul_table_gamma, basemul_two_pass, base_case_multiply,
                         bit_reverse, halving_butterfly, intt, intt_halving, ntt, pointwise, zetas)

MODULI = (MLKEM_Q, MLDSA_Q)


def random_poly(q, generator):
    return [generator.randrange(q) for _ in range(256)]


def negacyclic_product(f, g, q):
    result = [0] * 256
    for i, a in enumerate(f):
        if a:
            for j, b in enumerate(g):
                if i + j < 256:
                    result[i + j] += a * b
                else:
                    result[i + j - 256] -= a * b
    return [x % q for x in result]


def evaluate(coefficients, point, q):
    value = 0
    for c in reversed(coefficients):
        value = (value * point + c) % q
    return value


# typed-in figures

def test_zeta_figures():
    assert zetas(MLKEM_Q)[1] == 1729
    assert zetas(MLDSA_Q)[1] == 4808194
    assert len(zetas(MLKEM_Q)) == 128
    assert len(zetas(MLDSA_Q)) == 256


def test_dr12_halving_constants():
    assert pow(2, -7, MLKEM_Q) == 3303
    assert pow(2, -8, MLDSA_Q) == 8347681
    assert INVERSE_SCALE[MLKEM_Q] == 3303
    assert INVERSE_SCALE[MLDSA_Q] == 8347681
    assert pow(256, -1, MLKEM_Q) != 3303


def test_bit_reverse():
    assert bit_reverse(1, 7) == 64
    assert bit_reverse(0b0000011, 7) == 0b1100000
    assert bit_reverse(1, 8) == 128


# transforms

def test_mldsa_ntt_is_evaluation():
    generator = random.Random(11)
    f = random_poly(MLDSA_Q, generator)
    result = ntt(f, MLDSA_Q)
    for i in range(256):
        point = pow(1753, 2 * bit_reverse(i, 8) + 1, MLDSA_Q)
        assert result[i] == evaluate(f, point, MLDSA_Q)


def test_mlkem_ntt_is_remainder_by_quadratics():
    generator = random.Random(12)
    f = random_poly(MLKEM_Q, generator)
    result = ntt(f, MLKEM_Q)
    for i in range(128):
        gamma = pow(17, 2 * bit_reverse(i, 7) + 1, MLKEM_Q)
        assert result[2 * i] == evaluate(f[0::2], gamma, MLKEM_Q)
        assert result[2 * i + 1] == evaluate(f[1::2], gamma, MLKEM_Q)


@pytest.mark.parametrize("q", MODULI)
def test_round_trip(q):
    generator = random.Random(q)
    for _ in range(4):
        f = random_poly(q, generator)
        assert intt(ntt(f, q), q) == f
        assert ntt(intt(f, q), q) == f


@pytest.mark.parametrize("q", MODULI)
def test_halving_inverse_equals_intt(q):
    generator = random.Random(q + 1)
    for _ in range(4):
        f = random_poly(q, generator)
        assert intt_halving(f, q) == intt(f, q)
    unit = [1] + [0] * 255
    assert intt_halving(unit, q) == intt(unit, q)


def test_dr1_first_inverse_layer_halving():
    zeta = zetas(MLKEM_Q)[127]
    assert zeta == 2154
    assert halving_butterfly(1, 0, zeta, MLKEM_Q) == (1665, 2252)


def test_dr1_halving_matches_reference_on_impulse():
    f = [0] * 256
    f[0] = 1
    assert intt_halving(f, MLKEM_Q) == intt(f, MLKEM_Q)


# multiplies

@pytest.mark.parametrize("q", MODULI)
def test_pointwise(q):
    generator = random.Random(q + 2)
    f = random_poly(q, generator)
    g = random_poly(q, generator)
    assert pointwise(f, g, q) == [a * b % q for a, b in zip(f, g)]


def test_mldsa_pointwise_is_negacyclic_product():
    generator = random.Random(13)
    f = random_poly(MLDSA_Q, generator)
    g = random_poly(MLDSA_Q, generator)
    product = intt(pointwise(ntt(f, MLDSA_Q), ntt(g, MLDSA_Q), MLDSA_Q), MLDSA_Q)
    assert product == negacyclic_product(f, g, MLDSA_Q)


def test_mlkem_basemul_is_negacyclic_product():
    generator = random.Random(14)
    f = random_poly(MLKEM_Q, generator)
    g = random_poly(MLKEM_Q, generator)
    product = intt(basemul(ntt(f, MLKEM_Q), ntt(g, MLKEM_Q)), MLKEM_Q)
    assert product == negacyclic_product(f, g, MLKEM_Q)


def test_dr6_base_case_figures():
    assert base_case_multiply(1, 2, 3, 4, 17) == (139, 10)
    assert basemul_pair(1, 2, 3, 4, 17 * 4) == (139, 10)


def test_basemul_gamma_from_zeta_table():
    # 17^128 = -1 mod 3329 turns the odd gammas into negated table entries
    assert pow(17, 128, MLKEM_Q) == MLKEM_Q - 1
    for i in range(128):
        assert basemul_table_gamma(i) == basemul_gamma(i)
        assert basemul_gamma(i) == pow(17, 2 * bit_reverse(i, 7) + 1, MLKEM_Q)


def test_basemul_first_pass():
    g = list(range(256))
    scratch = basemul_first_pass(g)
    assert len(scratch) == 128
    assert scratch[0] == 17 * 1 % MLKEM_Q
    assert scratch[1] == (MLKEM_Q - 17) * 3 % MLKEM_Q


def test_basemul_two_pass_equals_multiply_ntts():
    generator = random.Random(15)
    for _ in range(8):
        f = random_poly(MLKEM_Q, generator)
        g = random_poly(MLKEM_Q, generator)
        assert basemul_two_pass(f, g) == basemul(f, g)
    edge = [MLKEM_Q - 1] * 256
    assert basemul_two_pass(edge, edge) == basemul(edge, edge)
