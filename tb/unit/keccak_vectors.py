import argparse
import hashlib
import random

INIT = 1
ABSORB = 2
EXPECT = 3
DISCARD = 4
CLOSE = 5
END = 15

RATE = {0: 168, 1: 136}

LENGTHS = [0, 1, 7, 8, 9, 15, 16, 17, 31, 32, 33, 127, 128, 129, 135, 136, 137, 143, 144,
           151, 152, 153, 159, 160, 161, 167, 168, 169, 175, 176, 177, 183, 184, 185,
           271, 272, 273, 300, 303, 304, 305, 335, 336, 337, 503, 504, 505, 1000, 1337]


def word(op, shake256=0, gapless=0, last=0, count=0, data=0):
    return (op << 140) | (gapless << 137) | (shake256 << 136) | (last << 133) | (count << 128) | data


def beat(chunk, last, rng):
    filler = bytes(rng.randrange(256) for _ in range(16 - len(chunk)))
    return word(ABSORB, last=last, count=len(chunk), data=int.from_bytes(chunk + filler, "little"))


def absorb_commands(message, lengths, rng):
    words = []
    position = 0
    for length in lengths:
        segment = message[position:position + length]
        position += length
        for start in range(0, length, 16):
            words.append(beat(segment[start:start + 16], 0, rng))
    final = message[position:]
    starts = list(range(0, len(final), 16)) or [0]
    for start in starts:
        words.append(beat(final[start:start + 16], int(start == starts[-1]), rng))
    return words


def random_split(length, rng):
    lengths = []
    left = length
    while left >= 8 and rng.random() < 0.75:
        size = 8 * rng.randint(1, min(left // 8, 24))
        lengths.append(size)
        left -= size
    return lengths


def carries(shake256, words):
    # beats before the last whose second lane falls into the next block
    lanes = RATE[shake256] // 8
    position = 0
    count = 0
    for value in words:
        reach = position + ((value >> 131) & 3)
        if (value >> 133) & 1:
            return count
        if reach > lanes:
            count += 1
            position = 1
        else:
            position = reach % lanes
    return count


def squeeze_span(shake256, beats):
    # cycles from the first squeeze beat to the last with out_ready held high
    lanes = RATE[shake256] // 8
    position = 0
    ended = False
    span = 0
    for index in range(beats):
        if position == lanes - 1:
            gap = 26
            position = 1
            ended = False
        else:
            gap = 25 if ended else 1
            position += 2
            ended = position == lanes
            position %= lanes
        if index > 0:
            span += gap
    return span


def hash_test(shake256, message, lengths, beats, gapless, rng, discard=0):
    function = hashlib.shake_256 if shake256 else hashlib.shake_128
    stream = function(message).digest(16 * (beats + discard))
    words = [word(INIT, shake256=shake256, gapless=gapless)]
    absorbed = absorb_commands(message, lengths, rng)
    words += absorbed
    for index in range(beats):
        words.append(word(EXPECT, data=int.from_bytes(stream[16 * index:16 * index + 16], "little")))
    for index in range(discard):
        words.append(word(DISCARD))
    timing = (carries(shake256, absorbed) << 16) | squeeze_span(shake256, beats + discard)
    words.append(word(CLOSE, data=timing))
    return words


def build(rng):
    words = []

    # every length up to two blocks and a bit
    for shake256 in (0, 1):
        for length in range(2 * RATE[shake256] + 40):
            message = rng.randbytes(length)
            words += hash_test(shake256, message, [], 2 + length % 3, length % 2, rng)

    # listed lengths, long squeezes, split absorbs
    for shake256 in (0, 1):
        for length in LENGTHS:
            message = rng.randbytes(length)
            words += hash_test(shake256, message, [], 1 + 23 * (length % 4), 0, rng)
            for gapless in (0, 1):
                words += hash_test(shake256, message, random_split(length, rng), rng.randint(1, 40), gapless, rng)

    # lane-aligned splits that start on odd lanes
    for shake256 in (0, 1):
        for head in (8, 24, 8 * (RATE[shake256] // 8 - 1)):
            for tail in (0, 1, 8, 9, 16, 17, 130, 137):
                length = head + tail
                message = rng.randbytes(length)
                words += hash_test(shake256, message, [head], 12, 0, rng)
                words += hash_test(shake256, message, [8] * (length // 8), 12, 1, rng)

    # aborted hashes, then a clean one
    for shake256 in (0, 1):
        for cut in (0, 1, 7, 13, 24, 30):
            words.append(word(INIT, shake256=shake256))
            words += absorb_commands(rng.randbytes(200), [192], rng)[:cut]
            message = rng.randbytes(50)
            words += hash_test(1 - shake256, message, [], 3, 0, rng)
        message = rng.randbytes(40)
        words += hash_test(shake256, message, [], 10, 0, rng, discard=11)

    words.append(word(END))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=202)
    arguments = parser.parse_args()
    words = build(random.Random(arguments.seed))
    with open(arguments.output, "w") as handle:
        for value in words:
            handle.write(f"{value:036x}\n")
    print(f"{arguments.output}: {len(words)} words")


if __name__ == "__main__":
    main()
