#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from porgy.solver import filter_bin, fit_bin  # noqa: E402

CELLS = 96
IDENTITY = [4096, 0, 0, 0, 4096, 0, 0, 0, 4096, 0, 0, 0]


def luma_bin(rgb):
    return ((rgb[0] + 2 * rgb[1] + rgb[2]) >> 2) >> 8


def empty_moment():
    return {"count": 0, "sum": [0] * 6, "product": [0] * 15}


def accumulate(moment, s, t):
    moment["count"] += 1
    for i in range(3):
        moment["sum"][i] += s[i]
        moment["sum"][3 + i] += t[i]
    index = 0
    for i in range(3):
        for j in range(i, 3):
            moment["product"][index] += s[i] * s[j]
            index += 1
    for i in range(3):
        for k in range(3):
            moment["product"][6 + 3 * i + k] += s[i] * t[k]


def random_transform(rng):
    matrix = [[1 + rng.uniform(-0.25, 0.25) if i == j else rng.uniform(-0.12, 0.12) for j in range(3)]
              for i in range(3)]
    offset = [rng.uniform(-30, 30) for _ in range(3)]
    return matrix, offset


def sample_in_bin(rng, target, spread, flat):
    while True:
        if flat:
            s = [flat[i] for i in range(3)]
        else:
            centre = 256 * target + 128
            s = [min(1023, max(0, int(round(rng.gauss(centre, spread))))) for _ in range(3)]
        if luma_bin(s) == target:
            return s


def reference_of(s, transform, rng, noise):
    matrix, offset = transform
    t = []
    for k in range(3):
        value = sum(matrix[k][i] * s[i] for i in range(3)) + offset[k] + rng.uniform(-noise, noise)
        t.append(min(1023, max(0, int(round(value)))))
    return t


def cell_pairs(rng, cell, frame, transforms, pattern, count):
    """Pairs of one cell as (inside, src, ref) in stream order."""
    pairs = []
    if pattern == "one_bin":
        target = rng.randrange(4)
        for _ in range(count):
            s = sample_in_bin(rng, target, 40, None)
            pairs.append((1, s, reference_of(s, transforms[target], rng, 0.5)))
    elif pattern == "alternate":
        bins = rng.sample(range(4), 2)
        for n in range(count):
            target = bins[n % 2]
            s = sample_in_bin(rng, target, 40, None)
            pairs.append((1, s, reference_of(s, transforms[target], rng, 0.5)))
    elif pattern == "all_bins":
        for n in range(count):
            target = n % 4
            s = sample_in_bin(rng, target, 40, None)
            pairs.append((1, s, reference_of(s, transforms[target], rng, 0.5)))
    elif pattern == "outside":
        for _ in range(count):
            s = sample_in_bin(rng, rng.randrange(4), 40, None)
            pairs.append((0, s, [rng.randrange(1024) for _ in range(3)]))
    elif pattern == "flat":
        target = rng.randrange(4)
        flat = sample_in_bin(rng, target, 40, None)
        for _ in range(count):
            pairs.append((1, flat, reference_of(flat, transforms[target], rng, 0.0)))
    else:
        for n in range(count):
            target = rng.randrange(4)
            s = sample_in_bin(rng, target, rng.choice([10, 40, 80]), None)
            inside = 0 if pattern == "mixed" and rng.random() < 0.2 else 1
            pairs.append((inside, s, reference_of(s, transforms[target], rng, 0.5)))
        if pattern == "mixed":
            pairs[0] = (0,) + pairs[0][1:]
            pairs[-1] = (0,) + pairs[-1][1:]
    return pairs


def words_of(grid):
    words = []
    for node in range(CELLS):
        for half in range(2):
            value = 0
            for side in range(2):
                for k, coefficient in enumerate(grid[node][2 * half + side]):
                    value |= (coefficient & 0xFFFF) << (192 * side + 16 * k)
            words.append(value)
    return words


def run_frame(rng, frame, applied, lam, min_count, weight, pairs_per_cell, stream_file, fitted):
    patterns = ["random", "one_bin", "alternate", "mixed", "random", "random", "alternate", "one_bin"]
    if fitted:
        patterns = ["all_bins"]
    next_grid = []
    kept = 0
    for cell in range(CELLS):
        transforms = [random_transform(rng) for _ in range(4)]
        pattern = patterns[(cell + frame) % len(patterns)]
        if cell in (5, 37) and not fitted:
            pattern = "outside"
        if cell in (9, 70) and not fitted:
            pattern = "flat"
        count = pairs_per_cell if cell % 7 else 4 * pairs_per_cell
        pairs = cell_pairs(rng, cell, frame, transforms, pattern, count)
        moments = [empty_moment() for _ in range(4)]
        for index, (inside, s, t) in enumerate(pairs):
            first = int(index == 0)
            last = int(index == len(pairs) - 1)
            source = (s[0] << 20) | (s[1] << 10) | s[2]
            reference = (t[0] << 20) | (t[1] << 10) | t[2]
            stream_file.write("%02x %x %x %x %08x %08x\n" % (cell, first, last, inside, source, reference))
            if inside:
                accumulate(moments[luma_bin(s)], s, t)
        bins = []
        for b in range(4):
            fit = fit_bin(moments[b], lam, min_count)
            kept += fit is None
            bins.append(filter_bin(fit, applied[cell][b], weight))
        next_grid.append(bins)
    return next_grid, kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pairs", type=int, default=32, help="pairs in most cells")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    # Frame 0 from identity, frame 1 filtered against frame 0 with no ridge so that flat bins fail,
    # frame 2 abandoned once and repeated, frame 3 with every bin fitted for the solver's cell time.
    frames = [(16, 4, 256, False), (0, 8, 100, False), (4, 16, 64, False), (16, 4, 128, True)]
    applied = [[list(IDENTITY) for _ in range(4)] for _ in range(CELLS)]
    with open(os.path.join(args.out, "frames.txt"), "w") as frames_file:
        frames_file.write("%d\n" % len(frames))
        for number, (lam, min_count, weight, fitted) in enumerate(frames):
            stream_name = os.path.join(args.out, "pairs%d.txt" % number)
            with open(stream_name, "w") as stream_file:
                applied, kept = run_frame(rng, number, applied, lam, min_count, weight, args.pairs,
                                          stream_file, fitted)
            with open(os.path.join(args.out, "grid%d.txt" % number), "w") as grid_file:
                for word in words_of(applied):
                    grid_file.write("%096x\n" % word)
            with open(stream_name) as stream_file:
                pairs = sum(1 for _ in stream_file)
            frames_file.write("%d %d %d %d %d\n" % (lam, min_count, weight, pairs, kept))


if __name__ == "__main__":
    main()
