#!/usr/bin/env python3
"""Write a timebase and filter case on the epoch sample grid for front_tb.sv."""
import argparse
import os
import random

SAMPLES = 1024
TPS = 5000
LAG = 7
L0 = 4
EDGE = 4600
BASE = [1] * 8 + [3] * 8


def rnd(value, k):
    return (value + (1 << (k - 1))) >> k


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def read_coefficients(path):
    words = [int(line, 16) for line in open(path) if line.strip()]
    if len(words) != 4096:
        raise SystemExit(f"{path}: {len(words)} coefficients, expected 4096")
    return [w - (1 << 18) if w & (1 << 17) else w for w in words]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--coeffs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--plant", action="store_true",
                        help="expect spectra one sample off the grid")
    args = parser.parse_args()

    h = read_coefficients(args.coeffs)
    rng = random.Random(args.seed)

    # second 4 is armed during spectrum 18 of the run started on second 3
    first_second, second_second = 3, 4
    n_first = -(-first_second * TPS // SAMPLES)
    n_second = -(-second_second * TPS // SAMPLES)
    n_last = n_second + 3
    spectra = list(range(n_first, n_second - 1)) + list(range(n_second, n_last + 1))
    ticks = EDGE + TPS + 4 * SAMPLES + 600

    # absolute index of sample written on tick t on a side with base b
    def index(t, b):
        return first_second * TPS + (t - EDGE - LAG) - b

    low = index(0, 3)
    high = index(ticks, 0) + 1
    x = [{m: rng.randint(-2048, 2047) for m in range(low, high)} for _ in range(16)]

    delays = {}
    for n in range(n_first, n_last + 1):
        delays[n] = [rng.choice((0, 255, rng.randint(0, 255))) for _ in range(16)]

    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "samples.hex"), "w") as f:
        for t in range(ticks):
            word = 0
            for i in range(16):
                word |= (x[i][index(t, BASE[i])] & 0xfff) << (12 * i)
            f.write(f"{word:048x}\n")

    with open(os.path.join(args.out, "delays.hex"), "w") as f:
        for n in range(n_first, n_last + 1):
            word = 0
            for i in range(16):
                word |= delays[n][i] << (8 * i)
            f.write(f"{word:032x}\n")

    shift = 1 if args.plant else 0
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for n in spectra:
            v = []
            for i in range(16):
                out = []
                for j in range(SAMPLES):
                    acc = sum(h[t * SAMPLES + j]
                              * x[i][(n - 3 + t) * SAMPLES + j - delays[n][i] + shift]
                              for t in range(4))
                    out.append(sat(rnd(acc, 13), 18))
                v.append(out)
            for j in range(SAMPLES):
                for a in range(4):
                    packed = 1 if j == 0 and a == 0 else 0
                    for w in (v[2 * a][j], v[2 * a + 1][j], v[8 + 2 * a][j], v[8 + 2 * a + 1][j]):
                        packed = (packed << 18) | (w & 0x3ffff)
                    f.write(f"{packed:019x}\n")

    # plan: ticks, edge tick, arm ticks and seconds, first count, spectra, the
    # tick of a last arm that stops the run during the last spectrum, counts
    stop_tick = EDGE + TPS + LAG + (n_second * SAMPLES - second_second * TPS) + L0 \
        + (n_last - n_second) * SAMPLES + 100
    plan = [ticks, EDGE, EDGE - 300, first_second, EDGE + 3900, second_second,
            n_first, len(spectra), stop_tick] + spectra
    with open(os.path.join(args.out, "plan.hex"), "w") as f:
        for value in plan:
            f.write(f"{value:08x}\n")


if __name__ == "__main__":
    main()
