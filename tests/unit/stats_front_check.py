"""Runs the stats front unit bench on several meshes and checks every pair against the reference model."""

import argparse
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from porgy import stats  # noqa: E402
from porgy.registers import mesh_word  # noqa: E402

MESH_X = 17
MESH_Y = 11


def pixel(frame, x, y):
    h = (x * 1103515245 + y * 97762245 + frame * 977) & 0xFFFFFFFF
    h ^= h >> 13
    h = (h * 0x5BD1E995) & 0xFFFFFFFF
    h ^= h >> 15
    return h & 0x3FFFFFFF


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def make_mesh(kind, tiles_x, tiles_y, rng):
    """Nodes as (x, y) in signed Q12.4 reference pixels."""
    width = 192 * tiles_x
    height = 120 * tiles_y
    spacing_x = 12 * tiles_x
    spacing_y = 12 * tiles_y
    center_x = width / 2
    center_y = height / 2
    nodes = []
    for r in range(MESH_Y):
        for c in range(MESH_X):
            x = c * spacing_x
            y = r * spacing_y
            if kind == "identity":
                px, py = x, y
            elif kind == "near":
                px = x + 0.3 + rng.uniform(-1.5, 1.5)
                py = y - 0.2 + rng.uniform(-1.5, 1.5)
            elif kind == "edges":
                # Rotated, enlarged and bent so that tiles leave every edge of the reference frame.
                angle = 0.06
                dx = (x - center_x) * 1.12
                dy = (y - center_y) * 1.12
                px = center_x + dx * math.cos(angle) - dy * math.sin(angle) + 3.0 * math.sin(y / 17.0)
                py = center_y + dx * math.sin(angle) + dy * math.cos(angle) + 2.0 * math.cos(x / 23.0)
            elif kind == "scale4":
                px = center_x + 4.0 * (x - center_x) + rng.uniform(-3, 3)
                py = center_y + 4.0 * (y - center_y) + rng.uniform(-3, 3)
            else:
                raise ValueError(kind)
            nodes.append((clamp16(px * 16), clamp16(py * 16)))
    return nodes


def expected_pairs(nodes, tiles_x, tiles_y):
    width = 192 * tiles_x
    height = 120 * tiles_y
    source = [pixel(0, x, y) for y in range(height) for x in range(width)]
    reference = [pixel(1, x, y) for y in range(height) for x in range(width)]
    pairs = []
    outside = 0
    walk = stats.tiles(nodes, tiles_x, tiles_y)
    last_tile = {}
    for number, tile in enumerate(walk):
        last_tile[tile.cell] = number
    first_seen = set()
    for number, tile in enumerate(walk):
        for index, (x, y) in enumerate(tile.positions):
            sx = tile.sx + index % stats.TILE_W
            sy = tile.sy + index // stats.TILE_W
            inside = tile.window is not None and tile.window.inside(x >> 6, y >> 6)
            first = tile.cell not in first_seen
            first_seen.add(tile.cell)
            last = number == last_tile[tile.cell] and index == len(tile.positions) - 1
            src = source[sy * width + sx]
            ref = stats.pack(stats.bilinear(reference, width, x, y)) if inside else None
            if not inside:
                outside += 1
            pairs.append((tile.cell, int(first), int(last), int(inside), src, ref))
    windows = [tile.window for tile in walk]
    return pairs, outside, windows


def compare(got_file, expected):
    mismatches = 0
    with open(got_file) as handle:
        got = [line.split() for line in handle if line.strip()]
    if len(got) != len(expected):
        print(f"  pair count {len(got)}, expected {len(expected)}")
        mismatches += 1
    for number, (fields, want) in enumerate(zip(got, expected)):
        cell, first, last, inside = (int(v) for v in fields[:4])
        src = int(fields[4], 16)
        ref = int(fields[5], 16)
        ok = (cell, first, last, inside, src) == want[:5] and (not inside or ref == want[5])
        if not ok:
            if mismatches < 10:
                print(f"  pair {number}: got {cell} {first} {last} {inside} {src:08x} {ref:08x}, "
                      f"expected {want[0]} {want[1]} {want[2]} {want[3]} {want[4]:08x} "
                      f"{want[5] if want[5] is None else format(want[5], '08x')}")
            mismatches += 1
    return mismatches


def run_case(bench, build, name, kind, tiles_x, tiles_y, extra, rng):
    nodes = make_mesh(kind, tiles_x, tiles_y, rng)
    mesh_file = os.path.join(build, f"{name}.mesh.hex")
    pair_file = os.path.join(build, f"{name}.pairs.txt")
    log_file = os.path.join(build, f"{name}.log")
    with open(mesh_file, "w") as handle:
        for x, y in nodes:
            handle.write(f"{mesh_word(x, y):08x}\n")
    command = [bench, f"+mesh={mesh_file}", f"+pairs={pair_file}", f"+tiles_x={tiles_x}",
               f"+tiles_y={tiles_y}"] + extra
    with open(log_file, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log_file) as handle:
        log = handle.read()
    expected, outside, windows = expected_pairs(nodes, tiles_x, tiles_y)
    mismatches = compare(pair_file, expected)
    passed = result.returncode == 0 and "BENCH PASS" in log and mismatches == 0
    reported = [line for line in log.splitlines() if line.startswith("pairs ")]
    if reported and f"outside {outside} " not in reported[0]:
        print(f"  outside count: bench '{reported[0]}', model {outside}")
        passed = False
    figure = [line for line in log.splitlines() if line.startswith("FIGURE")]
    truncated = sum(1 for w in windows if w is not None and (w.xlast - w.xbase == 63 or w.ylast - w.ybase == 31))
    empty = sum(1 for w in windows if w is None)
    print(f"{name}: {'pass' if passed else 'FAIL'} ({len(expected)} pairs, {outside} outside, "
          f"{empty} tiles without window, {truncated} truncated windows) {figure[0] if figure else ''}")
    if not passed:
        for line in log.splitlines():
            if "FAIL" in line or "Error" in line or "error" in line:
                print(f"  {line}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench")
    parser.add_argument("build")
    parser.add_argument("--only", default="")
    arguments = parser.parse_args()
    rng = random.Random(7)
    cases = [
        ("identity", "identity", 1, 1, []),
        ("near", "near", 1, 1, ["+ready=70", "+seed=3"]),
        ("edges", "edges", 1, 1, ["+seed=5"]),
        ("scale4", "scale4", 1, 1, ["+seed=9"]),
        ("tiles_2x3", "edges", 2, 3, ["+seed=11", "+ready=90"]),
        ("fabric_error", "near", 1, 1, ["+error_beat=300"]),
        ("abandon", "near", 1, 1, ["+abandon_at=3000", "+latency=200"]),
        ("latency_500", "near", 1, 1, ["+latency=500"]),
    ]
    status = True
    for name, kind, tiles_x, tiles_y, extra in cases:
        if arguments.only and name not in arguments.only.split(","):
            continue
        status &= run_case(arguments.bench, arguments.build, name, kind, tiles_x, tiles_y, extra, rng)
    print("STATS FRONT UNIT PASS" if status else "STATS FRONT UNIT FAIL")
    return 0 if status else 1


if __name__ == "__main__":
    sys.exit(main())
