from functools import lru_cache

MLKEM_Q = 3329
MLDSA_Q = 8380417

ROOTS = {MLKEM_Q: 17, MLDSA_Q: 1753}
LAYERS = {MLKEM_Q: 7, MLDSA_Q: 8}
INVERSE_SCALE = {MLKEM_Q: 3303, MLDSA_Q: 8347681}

N = 256


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


@lru_cache(maxsize=None)
def zetas(q):
    width = LAYERS[q]
    root = ROOTS[q]
    return tuple(pow(root, bit_reverse(k, width), q) for k in range(1 << width))


def half(q):
    return (q + 1) // 2


# butterflies

def forward_butterfly(a, b, zeta, q):
    product = zeta * b % q
    return (a + product) % q, (a - product) % q


def inverse_butterfly(a, b, zeta, q):
    return (a + b) % q, zeta * (b - a) % q


def halving_butterfly(a, b, zeta, q):
    scale = half(q)
    return (a + b) * scale % q, zeta * (b - a) * scale % q


# transforms

def ntt(f, q):
    table = zetas(q)
    result = [x % q for x in f]
    k = 1
    length = 128
    while length >= N >> LAYERS[q]:
        for start in range(0, N, 2 * length):
            zeta = table[k]
            k += 1
            for j in range(start, start + length):
                t = zeta * result[j + length] % q
                result[j + length] = (result[j] - t) % q
                result[j] = (result[j] + t) % q
        length //= 2
    return result


def _inverse_layers(f, q, butterfly):
    table = zetas(q)
    result = [x % q for x in f]
    k = len(table) - 1
    length = N >> LAYERS[q]
    while length <= 128:
        for start in range(0, N, 2 * length):
            zeta = table[k]
            k -= 1
            for j in range(start, start + length):
                result[j], result[j + length] = butterfly(result[j], result[j + length], zeta, q)
        length *= 2
    return result


def intt(f, q):
    result = _inverse_layers(f, q, inverse_butterfly)
    return [x * INVERSE_SCALE[q] % q for x in result]


def intt_halving(f, q):
    return _inverse_layers(f, q, halving_butterfly)


# multiplies

def pointwise(f, g, q):
    return [a * b % q for a, b in zip(f, g)]


def basemul_gamma(i):
    return pow(17, 2 * bit_reverse(i, 7) + 1, MLKEM_Q)


def base_case_multiply(a0, a1, b0, b1, gamma):
    q = MLKEM_Q
    return (a0 * b0 + a1 * b1 * gamma) % q, (a0 * b1 + a1 * b0) % q


def basemul(f, g):
    result = [0] * N
    for i in range(N // 2):
        result[2 * i], result[2 * i + 1] = base_case_multiply(
            f[2 * i], f[2 * i + 1], g[2 * i], g[2 * i + 1], basemul_gamma(i))
    return result


# two-pass base-case multiply

def basemul_table_gamma(i):
    zeta = zetas(MLKEM_Q)[64 + (i >> 1)]
    return zeta if i % 2 == 0 else MLKEM_Q - zeta


def basemul_first_pass(g):
    return [basemul_table_gamma(w) * g[2 * w + 1] % MLKEM_Q for w in range(N // 2)]


def basemul_pair(f0, f1, g0, g1, h):
    q = MLKEM_Q
    return (f0 * g0 + f1 * h) % q, (f0 * g1 + f1 * g0) % q


def basemul_second_pass(f, g, scratch):
    result = [0] * N
    for w in range(N // 2):
        result[2 * w], result[2 * w + 1] = basemul_pair(
            f[2 * w], f[2 * w + 1], g[2 * w], g[2 * w + 1], scratch[w])
    return result


def basemul_two_pass(f, g):
    return basemul_second_pass(f, g, basemul_first_pass(g))
