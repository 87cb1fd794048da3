#!/usr/bin/env python3
"""Stimulus and expected pixels for the live coefficient path bench (row interpolator and apply)."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.porgy import apply as live  # noqa: E402
from model.porgy import grid as grids  # noqa: E402
from model.porgy.stats import BINS, CELLS, pack, unpack  # noqa: E402

MATRIX_ONE = 4096


def random_grid(rng, spread):
    """Identity plus a random offset of up to spread codes on every coefficient."""
    result = []
    for _ in range(CELLS):
        bins = []
        for _ in range(BINS):
            bins.append([identity + rng.randint(-spread, spread) for identity in grids.IDENTITY])
        result.append(bins)
    return result


def full_range_grid(rng):
    return [[[rng.randint(-32768, 32767) for _ in range(12)] for _ in range(BINS)] for _ in range(CELLS)]


class Case:
    """Builds the bench script while it tracks the registers, so that it knows every expected word."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.grids = []
        self.script = []
        self.pixels = []
        self.expected = []
        self.shadow = {"width": 3840, "height": 2160, "ramp": 256, "enable": 1}
        self.applied = 0

    def add_grid(self, grid):
        self.grids.append(grid)
        return len(self.grids) - 1

    def restart(self, grid):
        self.applied = grid
        self.script.append(f"grid {grid}")
        self.script.append("restart")
        self.script.append("prep")

    def config(self, width, height, ramp, enable):
        self.shadow = {"width": width, "height": height, "ramp": ramp, "enable": enable}
        self.script.append(f"config {width} {height} {ramp} {enable}")

    def idle(self, cycles):
        self.script.append(f"idle {cycles}")

    def frame(self, lines=None, last_length=None, gaps=0, next_grid=-1, middle_ramp=-1):
        """One frame from the shadow registers. A short last line ends the frame early."""
        active = dict(self.shadow)
        width = active["width"]
        height = active["height"]
        lines = height if lines is None else lines
        last_length = width if last_length is None else last_length
        grid = self.grids[self.applied]
        self.script.append(f"frame {lines} {last_length} {gaps} {next_grid} {middle_ramp}")
        for y in range(lines):
            coefficients = live.line_coefficients(grid, y, height, active["ramp"])
            length = last_length if y == lines - 1 else width
            for x in range(length):
                word = self.rng.getrandbits(30)
                self.pixels.append(word)
                if active["enable"]:
                    word = pack(live.transform(coefficients, x, width, unpack(word)))
                self.expected.append(word)
        if middle_ramp >= 0:
            self.shadow["ramp"] = middle_ramp
        if next_grid >= 0:
            self.applied = next_grid

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "script.txt"), "w") as handle:
            handle.write("\n".join(self.script + ["end"]) + "\n")
        with open(os.path.join(folder, "grids.hex"), "w") as handle:
            for grid in self.grids:
                for word in grids.words(grid):
                    handle.write(f"{word:096x}\n")
        with open(os.path.join(folder, "pixels.hex"), "w") as handle:
            handle.writelines(f"{word:08x}\n" for word in self.pixels)
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            handle.writelines(f"{word:08x}\n" for word in self.expected)


def frames_case(seed):
    """Sizes, ramps, grid swaps, line 0 prepared again, early frame end, bypass and gaps."""
    case = Case(seed)
    near = case.add_grid(random_grid(case.rng, 600))
    other = case.add_grid(random_grid(case.rng, 1500))
    wide = case.add_grid(full_range_grid(case.rng))
    case.config(96, 8, 256, 1)
    case.restart(near)
    case.frame()
    case.config(100, 9, 200, 1)
    case.frame(next_grid=other)
    case.config(48, 8, 128, 1)
    case.frame()
    case.config(130, 11, 256, 1)
    case.frame(gaps=1, middle_ramp=64)
    case.frame(next_grid=wide)
    case.config(97, 10, 256, 1)
    case.frame(next_grid=near)
    case.idle(40)
    case.config(97, 10, 180, 1)
    case.frame(lines=4, last_length=30)
    case.idle(3)
    case.config(150, 8, 256, 0)
    case.frame(next_grid=other)
    case.config(333, 12, 230, 1)
    case.frame()
    case.config(4096, 8, 256, 1)
    case.frame(lines=2)
    case.config(120, 17, 0, 1)
    case.frame(gaps=1)
    case.config(96, 8, 256, 1)
    case.frame(lines=3, last_length=1, next_grid=wide)
    case.frame()
    return case


def rates_case(seed, widths):
    """Full-rate frames of each width, for the line preparation margin."""
    case = Case(seed)
    grid = case.add_grid(random_grid(case.rng, 800))
    case.config(widths[0], 8, 256, 1)
    case.restart(grid)
    for width in widths:
        case.config(width, 8, 256, 1)
        case.frame()
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["frames", "rates"])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--widths", default="96")
    arguments = parser.parse_args()
    if arguments.kind == "frames":
        case = frames_case(arguments.seed)
    else:
        case = rates_case(arguments.seed, [int(width) for width in arguments.widths.split(",")])
    case.write(arguments.folder)
    print(f"{arguments.kind}: {len(case.pixels)} pixels, {len(case.grids)} grids")


if __name__ == "__main__":
    main()
