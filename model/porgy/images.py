from .stats import CELLS_X, CELLS_Y, luma, pack

MASK32 = 0xFFFFFFFF


def mix(*values):
    """Deterministic 32-bit hash of a few integers (a small avalanche mixer)."""
    h = 0x9E3779B9
    for value in values:
        h = (h ^ (value & MASK32)) * 0x85EBCA6B & MASK32
        h ^= h >> 13
        h = h * 0xC2B2AE35 & MASK32
        h ^= h >> 16
    return h


def clamp(value):
    return max(0, min(1023, value))


def color(level, u, v):
    """RGB with luma close to level and two chroma offsets."""
    r = clamp(level + u)
    b = clamp(level + v)
    g = clamp((4 * level - r - b + 1) // 2)
    return r, g, b


# SOURCE CELL CONTENT
# Cell kinds exercise the moment sums: every bin, one bin only, two bins alternating sample by sample,
# only the middle bins (empty bins 0 and 3, after cells 0 to 15 filled the same slots), a bin with
# fewer samples than the minimum count, and one flat colour.

def cell_kind(cell):
    special = {20: "sparse", 21: "flat", 60: "sparse", 77: "middle", 90: "flat"}
    if cell in special:
        return special[cell]
    if cell < 16:
        return "full"
    if cell < 32:
        return "middle"
    if cell < 48:
        return "alternate" if cell % 2 == 0 else "single"
    return "full"


def source_pixel(seed, x, y, width, height):
    cx = min(max(x * CELLS_X // width, 0), CELLS_X - 1)
    cy = min(max(y * CELLS_Y // height, 0), CELLS_Y - 1)
    cell = cy * CELLS_X + cx
    kind = cell_kind(cell)
    h = mix(seed, x, y)
    u = (7 * x + 13 * y + seed) % 241 - 120 + h % 5 - 2
    v = (11 * x + 5 * y + 3 * seed) % 241 - 120 + (h >> 8) % 5 - 2
    if kind == "full":
        level = (53 * x + 29 * y + 17 * seed) % 1024
    elif kind == "middle":
        level = 264 + (31 * x + 17 * y) % 496
    elif kind == "alternate":
        level = 40 + (13 * x + 7 * y) % 200 if (x + y) % 2 == 0 else 790 + (11 * x + 5 * y) % 220
    elif kind == "single":
        level = 280 + (13 * x + 7 * y) % 200
    elif kind == "sparse":
        level = (23 * x + 41 * y) % 760 if h % 64 else 800 + h % 200
    else:
        return color(600, 40, -30)
    return color(level, u, v)


# KEPT BIN CELLS
# Each cell pairs a fitted bin with the other bin of its grid word, whose samples make one pivot of the
# elimination exactly zero: all three channels constant (pivot 0), green constant (pivot 1) or blue
# constant (pivot 2).
KEPT_CELLS = {11: (0, 0), 14: (0, 1), 29: (0, 2), 40: (2, 0), 57: (2, 1), 66: (2, 2)}
KEPT_LEVEL = {1: 400, 3: 900}


def kept_pixel(seed, x, y, width, height):
    cx = min(max(x * CELLS_X // width, 0), CELLS_X - 1)
    cy = min(max(y * CELLS_Y // height, 0), CELLS_Y - 1)
    cell = cy * CELLS_X + cx
    if cell not in KEPT_CELLS:
        return source_pixel(seed, x, y, width, height)
    fitted, pivot = KEPT_CELLS[cell]
    h = mix(seed, x, y)
    if h & 1:
        if fitted == 0:
            rgb = color(40 + (h >> 1) % 176, (h >> 9) % 81 - 40, (h >> 17) % 81 - 40)
        else:
            rgb = color(530 + (h >> 1) % 216, (h >> 9) % 121 - 60, (h >> 17) % 121 - 60)
        assert luma(rgb) >> 8 == fitted, (cell, rgb)
        return rgb
    level = KEPT_LEVEL[fitted + 1]
    first = level + (h >> 1) % 201 - 100
    second = level + (h >> 9) % 201 - 100
    rgb = [(level, level, level), (first, level, second), (first, second, level)][pivot]
    assert luma(rgb) >> 8 == fitted + 1, (cell, rgb)
    return rgb


def source_frame(seed, width, height, pixel=source_pixel):
    return [pack(pixel(seed, x, y, width, height)) for y in range(height) for x in range(width)]


def reference_frame(seed, width, height, shift_x, shift_y, pixel=source_pixel):
    """The source scene moved by (shift_x, shift_y) pixels under a colour transform that varies over
    the frame, with a little noise."""
    frame = []
    for y in range(height):
        for x in range(width):
            sx = min(max(x - shift_x, 0), width - 1)
            sy = min(max(y - shift_y, 0), height - 1)
            r, g, b = pixel(seed, sx, sy, width, height)
            gain = 3700 + 600 * x // width
            offset = 40 + 60 * y // height
            noise = mix(seed + 1, x, y)
            out = (
                clamp((gain * r + 150 * g) // 4096 + offset + noise % 5 - 2),
                clamp((4000 * g + 200 * b) // 4096 - 10 + (noise >> 8) % 5 - 2),
                clamp((300 * r + (gain - 200) * b) // 4096 + offset // 2 + (noise >> 16) % 5 - 2),
            )
            frame.append(pack(out))
    return frame


def live_frame(seed, width, height):
    """Live source pixels spanning every luma bin, with a few extreme values to reach the clamps."""
    frame = []
    for y in range(height):
        for x in range(width):
            h = mix(seed, x, y)
            if h % 31 == 0:
                rgb = (1023, 1023, 1023) if h & 32 else (0, 0, 0)
            elif h % 37 == 0:
                rgb = (1023, (h >> 8) % 1024, 0)
            else:
                rgb = color((h >> 4) % 1024, (h >> 14) % 301 - 150, (h >> 23) % 301 - 150)
            frame.append(pack(rgb) | ((h & 3) << 30))
    return frame


# WARP MESHES (Q12.4 reference pixels)

def mesh_affine(tiles_x, tiles_y, scale_num, scale_den, shift_x, shift_y, center=None):
    """Nodes of a mesh that scales about a centre and shifts; shift in 1/16 pixel."""
    width = 192 * tiles_x
    height = 120 * tiles_y
    cx, cy = center if center else (8 * width, 8 * height)
    nodes = []
    for r in range(11):
        for c in range(17):
            x = 16 * 12 * tiles_x * c
            y = 16 * 12 * tiles_y * r
            nodes.append((cx + (x - cx) * scale_num // scale_den + shift_x,
                          cy + (y - cy) * scale_num // scale_den + shift_y))
    return nodes


def mesh_wobble(tiles_x, tiles_y, seed, shift_x, shift_y, amplitude):
    """A near-identity mesh with a random offset at each node, in 1/16 pixel."""
    nodes = []
    for r in range(11):
        for c in range(17):
            h = mix(seed, r, c)
            nodes.append((16 * 12 * tiles_x * c + shift_x + h % (2 * amplitude + 1) - amplitude,
                          16 * 12 * tiles_y * r + shift_y + (h >> 12) % (2 * amplitude + 1) - amplitude))
    return nodes
