import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.arith import MLDSA_Q, MLKEM_Q, basemul, intt, ntt, pointwise
from model.keccak import shake128, shake256
from model.sampling import rej_ntt_poly, sample_ntt, shake128_stream

KEM_SEED = bytes(range(34))
DSA_SEED = bytes(range(100, 134))
SHORT_MESSAGE = b"abc"
LONG_MESSAGE = bytes((13 * i + 5) % 256 for i in range(200))
LONG_SQUEEZE = 20


def beats(data):
    padded = data + bytes(-len(data) % 16)
    return [int.from_bytes(padded[i:i + 16], "little") for i in range(0, len(padded), 16)]


def main():
    parser = argparse.ArgumentParser(description="Operands and results for the engine smoke bench.")
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=7)
    options = parser.parse_args()
    rng = random.Random(options.seed)

    kem_a = [rng.randrange(MLKEM_Q) for _ in range(256)]
    kem_b = [rng.randrange(MLKEM_Q) for _ in range(256)]
    dsa_a = [rng.randrange(MLDSA_Q) for _ in range(256)]
    dsa_b = [rng.randrange(MLDSA_Q) for _ in range(256)]

    # order fixed by the bench
    polys = [
        kem_a,
        ntt(kem_a, MLKEM_Q),
        intt(kem_a, MLKEM_Q),
        kem_b,
        pointwise(kem_a, kem_b, MLKEM_Q),
        basemul(kem_a, kem_b),
        dsa_a,
        ntt(dsa_a, MLDSA_Q),
        intt(dsa_a, MLDSA_Q),
        dsa_b,
        pointwise(dsa_a, dsa_b, MLDSA_Q),
        sample_ntt(shake128_stream(KEM_SEED)),
        rej_ntt_poly(shake128_stream(DSA_SEED)),
    ]
    streams = [
        beats(SHORT_MESSAGE),
        beats(shake128(SHORT_MESSAGE, 32)),
        beats(LONG_MESSAGE),
        beats(shake256(LONG_MESSAGE, 16 * LONG_SQUEEZE)),
        beats(KEM_SEED),
        beats(DSA_SEED),
        beats(shake128(b"", 16)),
    ]

    options.out.mkdir(parents=True, exist_ok=True)
    with open(options.out / "engine_polys.hex", "w") as handle:
        for poly in polys:
            for value in poly:
                handle.write(f"{value:06x}\n")
    with open(options.out / "engine_beats.hex", "w") as handle:
        for stream in streams:
            for beat in stream:
                handle.write(f"{beat:032x}\n")
    print(f"{len(polys)} polynomials and {sum(map(len, streams))} beats in {options.out}")


if __name__ == "__main__":
    main()
