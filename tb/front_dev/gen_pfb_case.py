#!/usr/bin/env python3
"""Write stimulus and expected filter output for pfb_tb.sv."""
import argparse
import os
import random

SAMPLES = 1024
L0 = 4


def read_coefficients(path):
    words = [int(line, 16) for line in open(path) if line.strip()]
    if len(words) != 4096:
        raise SystemExit(f"{path}: {len(words)} coefficients, expected 4096")
    return [w - (1 << 18) if w & (1 << 17) else w for w in words]


def rnd(value, k):
    return (value + (1 << (k - 1))) >> k


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--coeffs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--base-l", type=int, default=1)
    parser.add_argument("--base-r", type=int, default=3)
    parser.add_argument("--plant", action="store_true",
                        help="expect the old delay on one spectrum, to show the check fails")
    args = parser.parse_args()

    h = read_coefficients(args.coeffs)
    rng = random.Random(args.seed)

    # spectra 4..8 back to back, then 10 after a gap
    spectra = [4, 5, 6, 7, 8, 10]
    ticks = (spectra[-1] + 1) * SAMPLES + L0 + 8
    base = [args.base_l] * 8 + [args.base_r] * 8

    x = [[rng.randint(-2048, 2047) for _ in range(ticks)] for _ in range(16)]
    for i in range(16):
        for m in range(0, ticks, 997):
            x[i][m] = rng.choice((-2048, 2047))

    delays = []
    for index, n in enumerate(spectra):
        row = []
        for i in range(16):
            if index == 0:
                row.append(rng.choice((0, 255)) if i < 4 else rng.randint(0, 255))
            else:
                previous = delays[-1][i]
                row.append(rng.choice((previous, (previous + 1) % 256,
                                       (previous + 255) % 256, 255 - previous,
                                       rng.randint(0, 255))))
        delays.append(row)

    os.makedirs(args.out, exist_ok=True)

    # tick T carries sample T - base of each side, written at that address
    with open(os.path.join(args.out, "samples.hex"), "w") as f:
        for t in range(ticks):
            word = 0
            for i in range(16):
                m = t - base[i]
                value = x[i][m] if m >= 0 else 0
                word |= (value & 0xfff) << (12 * i)
            f.write(f"{word:048x}\n")

    with open(os.path.join(args.out, "control.hex"), "w") as f:
        for n, row in zip(spectra, delays):
            word = 0
            for i in range(16):
                word |= row[i] << (8 * i)
            start_tick = n * SAMPLES + L0
            f.write(f"{start_tick:08x}{(n * SAMPLES) % 4096:04x}{word:032x}\n")

    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for index, (n, row) in enumerate(zip(spectra, delays)):
            if args.plant and index == 2:
                row = delays[1]
            v = []
            for i in range(16):
                out = []
                for j in range(SAMPLES):
                    acc = sum(h[t * SAMPLES + j] * x[i][(n - 3 + t) * SAMPLES + j - row[i]]
                              for t in range(4))
                    out.append(sat(rnd(acc, 13), 18))
                v.append(out)
            for j in range(SAMPLES):
                for a in range(4):
                    first = 1 if j == 0 and a == 0 else 0
                    words = [v[2 * a][j], v[2 * a + 1][j], v[8 + 2 * a][j], v[8 + 2 * a + 1][j]]
                    packed = first
                    for w in words:
                        packed = (packed << 18) | (w & 0x3ffff)
                    f.write(f"{packed:019x}\n")

    with open(os.path.join(args.out, "sizes.hex"), "w") as f:
        f.write(f"{ticks:08x}\n{len(spectra):08x}\n{len(spectra) * SAMPLES * 4:08x}\n")


if __name__ == "__main__":
    main()
