#!/usr/bin/env python3
"""Development check of fft_r22 against an independent flow-graph reference."""

import argparse
import os
import sys

import numpy as np

POINTS = 1024
ANTENNAS = 4
WORDS = POINTS * ANTENNAS
LATENCY = 4125
KILL_DELAY = 3
BOUND = 37648
MASK18 = (1 << 18) - 1


def rnd(v, k):
    if k == 0:
        return v
    return (v + (1 << (k - 1))) >> k


def bitrev(v, bits):
    return int(format(v, "0%db" % bits)[::-1], 2)


def to_signed18(v):
    v &= MASK18
    return v - (1 << 18) if v & (1 << 17) else v


def load_twiddles(path):
    words = [int(w, 16) for w in open(path).read().split()]
    if len(words) != 2 * 1360:
        sys.exit("fft_dev: %s has %d words, expected 2720" % (path, len(words)))
    tables = {}
    first = 0
    for size in (1024, 256, 64, 16):
        block = words[2 * first:2 * (first + size)]
        wr = np.array([to_signed18(w) for w in block[0::2]], dtype=np.int64)
        wi = np.array([to_signed18(w) for w in block[1::2]], dtype=np.int64)
        tables[size] = (wr, wi)
        first += size
    return tables


def check_scaled_blocks(twiddles):
    """The RTL reads every stage from the stage 1 block at address qr*256 + m*1024/M."""
    wr1, wi1 = twiddles[1024]
    for size in (256, 64, 16):
        span = size // 4
        r = np.arange(size)
        address = (r // span) * 256 + (r % span) * (1024 // size)
        wr, wi = twiddles[size]
        if not (np.array_equal(wr, wr1[address]) and np.array_equal(wi, wi1[address])):
            sys.exit("fft_dev: the M = %d block is not the scaled stage 1 block" % size)


def check18(name, *arrays):
    for a in arrays:
        if a.min() < -(1 << 17) or a.max() >= (1 << 17):
            raise OverflowError("%s leaves 18 bits" % name)


def fft_flow(re, im, twiddles):
    """Flow graph of the data formats chapter, result in position order."""
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    index = np.arange(POINTS)
    for s in range(10):
        span = 512 >> s
        if s % 2 == 1:
            quarter = (index % (4 * span)) >= 3 * span
            re_q = re[quarter].copy()
            re[quarter] = im[quarter]
            im[quarter] = -re_q
            check18("rotation before stage %d" % s, re, im)
        shape = (-1, 2, span)
        r = re.reshape(shape)
        i = im.reshape(shape)
        shift = 0 if s == 0 else 1
        sum_re = rnd(r[:, 0, :] + r[:, 1, :], shift)
        sum_im = rnd(i[:, 0, :] + i[:, 1, :], shift)
        dif_re = rnd(r[:, 0, :] - r[:, 1, :], shift)
        dif_im = rnd(i[:, 0, :] - i[:, 1, :], shift)
        re = np.stack([sum_re, dif_re], axis=1).reshape(POINTS)
        im = np.stack([sum_im, dif_im], axis=1).reshape(POINTS)
        check18("stage %d" % s, re, im)
        if s % 2 == 1 and s < 9:
            size = 4 * span
            wr, wi = twiddles[size]
            w_re = wr[index % size]
            w_im = wi[index % size]
            re, im = rnd(re * w_re - im * w_im, 16), rnd(re * w_im + im * w_re, 16)
            check18("twiddle after stage %d" % s, re, im)
    return re, im


def self_test(twiddles):
    """The flow graph must agree with a float DFT to a few LSB, in bit-reversed order."""
    rng = np.random.default_rng(7)
    x = rng.integers(-BOUND, BOUND + 1, size=POINTS) + 1j * rng.integers(-BOUND, BOUND + 1, size=POINTS)
    re, im = fft_flow(x.real.astype(np.int64), x.imag.astype(np.int64), twiddles)
    exact = np.fft.fft(x) / 512
    order = [bitrev(r, 10) for r in range(POINTS)]
    err = np.abs((re + 1j * im) - exact[order]).max()
    if err > 8:
        sys.exit("fft_dev: reference differs from the float DFT by %.1f LSB" % err)
    return err


# stimulus spectra, [antenna][sample] complex integers within the filter bound
def spectrum(kind, rng):
    j = np.arange(POINTS)
    out = []
    for a in range(ANTENNAS):
        if kind == "random":
            re = rng.integers(-BOUND, BOUND + 1, size=POINTS)
            im = rng.integers(-BOUND, BOUND + 1, size=POINTS)
        elif kind == "signs":
            re = BOUND * rng.choice([-1, 1], size=POINTS)
            im = BOUND * rng.choice([-1, 1], size=POINTS)
        elif kind == "tone":
            k = (0, 1, 137, 511)[a]
            phase = 2 * np.pi * k * j / POINTS
            re = np.round(BOUND * np.cos(phase)).astype(np.int64)
            im = np.round(BOUND * np.sin(phase)).astype(np.int64)
        elif kind == "square":
            # every word at full scale, phase nearest a tone, the largest growth
            k = (3, 128, 300, 1000)[a]
            phase = 2 * np.pi * k * j / POINTS + np.pi / 4
            re = BOUND * np.where(np.cos(phase) >= 0, 1, -1)
            im = BOUND * np.where(np.sin(phase) >= 0, 1, -1)
        elif kind == "edges":
            values = (BOUND, -BOUND, -BOUND, BOUND)
            re = np.full(POINTS, values[a])
            im = np.full(POINTS, values[(a + 1) % 4])
            if a == 3:
                re = np.where(j == 5, BOUND, 0)
                im = np.where(j == 700, -BOUND, 0)
        else:
            raise ValueError(kind)
        out.append((np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64)))
    return out


def interleave(spec):
    re = np.zeros(WORDS, dtype=np.int64)
    im = np.zeros(WORDS, dtype=np.int64)
    for a in range(ANTENNAS):
        re[a::ANTENNAS] = spec[a][0]
        im[a::ANTENNAS] = spec[a][1]
    return re, im


class Schedule:
    def __init__(self, rng):
        self.rng = rng
        self.rows = []          # rst, valid, first, re, im
        self.spectra = []       # start cycle, expected words

    def idle(self, cycles, rst=0):
        for _ in range(cycles):
            self.rows.append((rst, 0, 0, int(self.rng.integers(-BOUND, BOUND)), int(self.rng.integers(-BOUND, BOUND))))

    def spectrum(self, spec, first=True, gap=None, reset=None):
        start = len(self.rows)
        re, im = interleave(spec)
        for n in range(WORDS):
            valid = 1
            rst = 0
            if gap and gap[0] <= n < gap[0] + gap[1]:
                valid = 0
            if reset and reset[0] <= n < reset[0] + reset[1]:
                rst = 1
            self.rows.append((rst, valid, int(first and n == 0), int(re[n]), int(im[n])))
        self.spectra.append((start, spec))


def build_schedule(rng):
    schedule = Schedule(rng)
    kinds = ["random", "tone", "square", "signs", "edges"]

    schedule.idle(4, rst=1)
    schedule.idle(37)
    for kind in kinds:
        schedule.spectrum(spectrum(kind, rng))
    schedule.spectrum(spectrum("random", rng), gap=(1200, 7))
    schedule.spectrum(spectrum("random", rng))
    schedule.spectrum(spectrum("random", rng), first=False)
    schedule.spectrum(spectrum("tone", rng))

    # off the grid while the last spectrum is still being delivered
    schedule.idle(1001)
    schedule.spectrum(spectrum("random", rng))
    schedule.spectrum(spectrum("square", rng))

    # reset in mid-traffic, start on the first cycle after it
    schedule.spectrum(spectrum("random", rng), reset=(400, 3))
    del schedule.rows[len(schedule.rows) - WORDS + 403:]
    schedule.spectrum(spectrum("signs", rng))
    schedule.spectrum(spectrum("random", rng))
    schedule.idle(LATENCY + 64)
    return schedule


def expected_output(schedule, twiddles):
    rows = schedule.rows
    cycles = len(rows)

    # accepted starts, realignments and reset cycles as the interface rules define them
    resets = [t for t, row in enumerate(rows) if row[0]]
    starts = [t for t, row in enumerate(rows) if row[1] and row[2] and not row[0]]
    realigns = []
    previous = None
    for t in starts:
        if previous is not None and (t - previous) % WORDS != 0:
            realigns.append(t)
        previous = t

    def complete(t0):
        if t0 + WORDS > cycles:
            return False
        for n in range(WORDS):
            rst, valid, first, _, _ = rows[t0 + n]
            if rst or not valid or (n > 0 and first):
                return False
        return True

    valid = np.zeros(cycles, dtype=bool)
    words = {}
    by_start = {start: spec for start, spec in schedule.spectra}
    delivered = []
    for t0 in starts:
        if not complete(t0) or t0 not in by_start:
            continue
        kill = min([t + KILL_DELAY for t in realigns if t > t0] + [r + 1 for r in resets if r >= t0] + [cycles])
        spec = by_start[t0]
        result = [fft_flow(spec[a][0], spec[a][1], twiddles) for a in range(ANTENNAS)]
        count = 0
        for n in range(WORDS):
            t = t0 + LATENCY + n
            if t >= kill or t >= cycles:
                break
            r, a = divmod(n, ANTENNAS)
            valid[t] = True
            words[t] = (int(n == 0), r, a, int(result[a][0][r]) & MASK18, int(result[a][1][r]) & MASK18)
            count += 1
        delivered.append((t0, count))
    return valid, words, delivered


def gen(args):
    os.makedirs(args.dir, exist_ok=True)
    twiddles = load_twiddles(args.twiddles)
    check_scaled_blocks(twiddles)
    err = self_test(twiddles)
    rng = np.random.default_rng(2024)
    schedule = build_schedule(rng)
    valid, words, delivered = expected_output(schedule, twiddles)

    with open(os.path.join(args.dir, "stimulus.hex"), "w") as f:
        for rst, v, first, re, im in schedule.rows:
            f.write("%010x\n" % ((rst << 38) | (v << 37) | (first << 36) | ((re & MASK18) << 18) | (im & MASK18)))
    with open(os.path.join(args.dir, "length.hex"), "w") as f:
        f.write("%08x\n" % len(schedule.rows))
    with open(os.path.join(args.dir, "expected.hex"), "w") as f:
        for t in range(len(schedule.rows)):
            if valid[t]:
                first, r, a, re, im = words[t]
                f.write("%013x\n" % ((1 << 49) | (first << 48) | (r << 38) | (a << 36) | (re << 18) | im))
            else:
                f.write("0\n")
    # every block also goes through the model library, see compare
    with open(os.path.join(args.dir, "blocks.txt"), "w") as blocks, \
            open(os.path.join(args.dir, "reference.txt"), "w") as reference:
        for _, spec in schedule.spectra:
            for a in range(ANTENNAS):
                for re, im in zip(spec[a][0], spec[a][1]):
                    blocks.write("%d %d\n" % (re, im))
                for re, im in zip(*fft_flow(spec[a][0], spec[a][1], twiddles)):
                    reference.write("%d %d\n" % (re, im))
    print("fft_dev: %d cycles, reference within %.2f LSB of the float DFT" % (len(schedule.rows), err))
    for t0, count in delivered:
        print("fft_dev: spectrum from cycle %d, %d valid output words expected" % (t0, count))


def check(args):
    expected = [int(w, 16) for w in open(os.path.join(args.dir, "expected.hex")).read().split()]
    output_path = os.path.join(args.dir, "output.hex")
    if not os.path.exists(output_path):
        sys.exit("fft_dev: no output file %s" % output_path)
    # a four-state simulator may leave the data unknown while fft_valid is low
    output = []
    for number, line in enumerate(open(output_path), 1):
        line = line.strip()
        if len(line) != 13 or line[0] not in "0123":
            sys.exit("fft_dev: output line %d unreadable: %r" % (number, line))
        try:
            output.append(int(line, 16))
        except ValueError:
            if int(line[0], 16) & 2:
                sys.exit("fft_dev: output line %d valid with unknown bits: %r" % (number, line))
            output.append(int(line[0], 16) << 48)
    if len(output) != len(expected):
        sys.exit("fft_dev: %d output cycles, expected %d" % (len(output), len(expected)))

    failures = 0
    valid_words = 0
    for t, (got, want) in enumerate(zip(output, expected)):
        got_valid = got >> 49 & 1
        want_valid = want >> 49 & 1
        if got_valid:
            valid_words += 1
        if got_valid != want_valid or (want_valid and got != want) or (not got_valid and got >> 48 & 1):
            failures += 1
            if failures <= 10:
                print("FAIL cycle %d: got %013x, expected %013x" % (t, got, want))
    if failures:
        print("FAIL: %d of %d cycles differ" % (failures, len(expected)))
        sys.exit(1)
    if valid_words == 0:
        sys.exit("fft_dev: no valid output word at all")
    print("PASS: %d cycles, %d valid words bit-exact" % (len(expected), valid_words))


def compare(args):
    ours = open(os.path.join(args.dir, "reference.txt")).read().split("\n")
    model = open(os.path.join(args.dir, "model.txt")).read().split("\n")
    if len(ours) != len(model) or len(ours) < POINTS:
        sys.exit("fft_dev: model output has %d lines, reference %d" % (len(model), len(ours)))
    differ = sum(a != b for a, b in zip(ours, model))
    if differ:
        print("FAIL: %d words of the model library differ from the reference" % differ)
        sys.exit(1)
    print("PASS: model library and reference agree on %d blocks" % (len(ours) // POINTS))


def plant(args):
    """Copy of the twiddle table with one stage 1 word changed by one LSB."""
    lines = open(args.twiddles).read().split("\n")
    wr, wi = lines[300].split()
    lines[300] = "%05x %s" % ((int(wr, 16) + 1) & MASK18, wi)
    os.makedirs(os.path.dirname(args.output), exist_ok=True)
    open(args.output, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("gen")
    p.add_argument("dir")
    p.add_argument("--twiddles", default="rtl/tables/fft_twiddles.hex")
    p = sub.add_parser("check")
    p.add_argument("dir")
    p = sub.add_parser("compare")
    p.add_argument("dir")
    p = sub.add_parser("plant")
    p.add_argument("output")
    p.add_argument("--twiddles", default="rtl/tables/fft_twiddles.hex")
    args = parser.parse_args()
    {"gen": gen, "check": check, "compare": compare, "plant": plant}[args.command](args)


if __name__ == "__main__":
    main()
