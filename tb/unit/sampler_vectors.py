import argparse
import hashlib
import random

KEM_Q = 3329
DSA_Q = 8380417

STREAM = 1
SEED = 2
ABORT = 3
END = 15


def sample_ntt(stream):
    # FIPS 203, Algorithm 7
    coefficients = []
    position = 0
    dropped = False
    while len(coefficients) < 256:
        c0, c1, c2 = stream[position:position + 3]
        position += 3
        d1 = c0 + 256 * (c1 % 16)
        d2 = c1 // 16 + 16 * c2
        if d1 < KEM_Q:
            coefficients.append(d1)
        if d2 < KEM_Q and len(coefficients) < 256:
            coefficients.append(d2)
        elif d2 < KEM_Q:
            dropped = True
    return coefficients, position, dropped


def rej_ntt_poly(stream):
    # FIPS 204, Algorithms 30 and 14
    coefficients = []
    position = 0
    while len(coefficients) < 256:
        b0, b1, b2 = stream[position:position + 3]
        position += 3
        z = ((b2 & 127) << 16) | (b1 << 8) | b0
        if z < DSA_Q:
            coefficients.append(z)
    # two triples a cycle, so a 256th coefficient from the first one drops the second
    return coefficients, position, (position // 3) % 2 == 1


def reference(q_sel, stream):
    return rej_ntt_poly(stream) if q_sel else sample_ntt(stream)


def header(kind, q_sel=0, gapless=0, beats=0, length=0, used=0):
    return (kind << 124) | (gapless << 121) | (q_sel << 120) | ((used + 15) // 16 << 48) | (length << 16) | beats


def beats_of(data):
    padded = data + bytes(-len(data) % 16)
    return [int.from_bytes(padded[start:start + 16], "little") for start in range(0, len(padded), 16)]


def expected_words(coefficients):
    return [coefficients[2 * k] | (coefficients[2 * k + 1] << 23) for k in range(128)]


def stream_test(q_sel, stream, gapless):
    coefficients, used, dropped = reference(q_sel, stream)
    beats = beats_of(stream)
    return [header(STREAM, q_sel, gapless, len(beats), used=used)] + beats + expected_words(coefficients), dropped


def seed_test(q_sel, seed, gapless):
    stream = hashlib.shake_128(seed).digest(2048)
    coefficients, used, dropped = reference(q_sel, stream)
    beats = beats_of(seed)
    return [header(SEED, q_sel, gapless, len(beats), len(seed), used)] + beats + expected_words(coefficients), dropped


def near_q_stream(q_sel, rng, length):
    # candidates at and around q so that rejections are frequent
    data = bytearray()
    while len(data) < length:
        if q_sel:
            z = rng.choice([DSA_Q - 1, DSA_Q, DSA_Q + 1, (1 << 23) - 1, 0, rng.randrange(DSA_Q - 4096, 1 << 23), rng.randrange(1 << 23)])
            data += (z | (rng.randrange(2) << 23)).to_bytes(3, "little")
        else:
            pair = [rng.choice([KEM_Q - 1, KEM_Q, KEM_Q + 1, 4095, 0, rng.randrange(KEM_Q - 256, 4096), rng.randrange(4096)]) for _ in range(2)]
            data += (pair[0] | (pair[1] << 12)).to_bytes(3, "little")
    return bytes(data)


def stalled_end_stream(q_sel, rng, before):
    # a run of rejected candidates right before the last coefficients makes the window run dry
    data = bytearray()
    if q_sel:
        for _ in range(before):
            data += rng.randrange(DSA_Q).to_bytes(3, "little")
    else:
        for _ in range(before // 2):
            data += (rng.randrange(KEM_Q) | (rng.randrange(KEM_Q) << 12)).to_bytes(3, "little")
        if before % 2:
            data += (rng.randrange(KEM_Q) | (4095 << 12)).to_bytes(3, "little")
    data += bytes([255]) * (3 * rng.randint(8, 14))
    while len(data) < 1200:
        data += rng.randbytes(3)
    return bytes(data)


def build(rng):
    words = []
    ends = {}
    for q_sel in (0, 1):
        for index in range(8):
            seed = rng.randbytes(32) + bytes([index, q_sel])
            test, dropped = seed_test(q_sel, seed, index % 2)
            words += test
            ends[(q_sel, dropped)] = True
        for index in range(8):
            stream = hashlib.shake_128(rng.randbytes(34)).digest(1200 + 16 * index)
            test, dropped = stream_test(q_sel, stream, index % 2)
            words += test
            ends[(q_sel, dropped)] = True
        for index in range(6):
            stream = near_q_stream(q_sel, rng, 2400)
            test, dropped = stream_test(q_sel, stream, index % 2)
            words += test
            ends[(q_sel, dropped)] = True
        for before in (252, 253, 254, 255):
            for gapless in (0, 1):
                test, dropped = stream_test(q_sel, stalled_end_stream(q_sel, rng, before), gapless)
                words += test
                ends[(q_sel, dropped)] = True
        words.append(header(ABORT, q_sel, 0, 7))
        words += beats_of(rng.randbytes(7 * 16))
    for key in [(0, False), (0, True), (1, False), (1, True)]:
        if key not in ends:
            raise SystemExit(f"no test ends with q_sel {key[0]} and a dropped candidate {key[1]}")
    words.append(header(END))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=203)
    arguments = parser.parse_args()
    words = build(random.Random(arguments.seed))
    with open(arguments.output, "w") as handle:
        for value in words:
            handle.write(f"{value:032x}\n")
    print(f"{arguments.output}: {len(words)} words")


if __name__ == "__main__":
    main()
