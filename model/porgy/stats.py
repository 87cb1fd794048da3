from dataclasses import dataclass, field

CELLS_X = 12
CELLS_Y = 8
CELLS = CELLS_X * CELLS_Y
BINS = 4
TILE_W = 16
TILE_H = 15
MESH_X = 17
RECIP = [None, 5461, 2730, 1820, 1365, 1092, 910, 780, 682, 606, 546]


def luma(rgb):
    return (rgb[0] + 2 * rgb[1] + rgb[2]) >> 2


def unpack(word):
    return ((word >> 20) & 1023, (word >> 10) & 1023, word & 1023)


def pack(rgb):
    return (rgb[0] << 20) | (rgb[1] << 10) | rgb[2]


# WARP POSITION

def position(mesh, tiles_x, tiles_y, sx, sy):
    """Reference position of sample (sx, sy) as signed Q12.6 (x, y)."""
    spacing_x = 12 * tiles_x
    spacing_y = 12 * tiles_y
    c, i = divmod(sx, spacing_x)
    r, j = divmod(sy, spacing_y)
    fx = i * RECIP[tiles_x]
    fy = j * RECIP[tiles_y]
    fxy = (fx * fy) >> 16
    n = r * MESH_X + c
    result = []
    for axis in (0, 1):
        p00 = mesh[n][axis]
        p10 = mesh[n + 1][axis]
        p01 = mesh[n + MESH_X][axis]
        p11 = mesh[n + MESH_X + 1][axis]
        a = p00
        b = p10 - p00
        c_term = p01 - p00
        d = p11 - p10 - p01 + p00
        result.append(4 * a + ((fx * b + fy * c_term + fxy * d + 8192) >> 14))
    return result[0], result[1]


# REFERENCE WINDOW

@dataclass
class Window:
    xbase: int
    xlast: int
    ybase: int
    ylast: int

    def inside(self, xi, yi):
        return self.xbase <= xi and xi + 1 <= self.xlast and self.ybase <= yi and yi + 1 <= self.ylast


def window(integer_positions, width, height):
    """Window of one tile from the integer parts of its samples' positions, or None."""
    xs = [p[0] for p in integer_positions]
    ys = [p[1] for p in integer_positions]
    x0 = max(min(xs), 0)
    x1 = min(max(xs) + 1, width - 1)
    y0 = max(min(ys), 0)
    y1 = min(max(ys) + 1, height - 1)
    if x0 > x1 or y0 > y1:
        return None
    xbase = x0 & ~7
    ybase = y0 & ~1
    return Window(xbase, min(x1, xbase + 63), ybase, min(y1, ybase + 31))


# BILINEAR SAMPLE

def bilinear(reference, width, x, y):
    xi, ax = x >> 6, x & 63
    yi, ay = y >> 6, y & 63
    p00 = unpack(reference[yi * width + xi])
    p10 = unpack(reference[yi * width + xi + 1])
    p01 = unpack(reference[(yi + 1) * width + xi])
    p11 = unpack(reference[(yi + 1) * width + xi + 1])
    result = []
    for k in range(3):
        total = ((64 - ax) * (64 - ay) * p00[k] + ax * (64 - ay) * p10[k]
                 + (64 - ax) * ay * p01[k] + ax * ay * p11[k] + 2048)
        result.append(total >> 12)
    return tuple(result)


# MOMENT SUMS

@dataclass
class Moment:
    count: int = 0
    sum: list = field(default_factory=lambda: [0] * 6)
    product: list = field(default_factory=lambda: [0] * 15)

    def add(self, s, t):
        self.count += 1
        for k in range(3):
            self.sum[k] += s[k]
            self.sum[3 + k] += t[k]
        self.product[0] += s[0] * s[0]
        self.product[1] += s[0] * s[1]
        self.product[2] += s[0] * s[2]
        self.product[3] += s[1] * s[1]
        self.product[4] += s[1] * s[2]
        self.product[5] += s[2] * s[2]
        for i in range(3):
            for j in range(3):
                self.product[6 + 3 * i + j] += s[i] * t[j]


@dataclass
class Tile:
    cell: int
    sx: int
    sy: int
    window: Window
    positions: list


@dataclass
class StatsResult:
    moments: list                 # [cell][bin]
    outside: int
    tiles: list


def tiles(mesh, tiles_x, tiles_y):
    """Tiles in walk order: cells in raster order, tiles of a cell in raster order."""
    width = 192 * tiles_x
    height = 120 * tiles_y
    result = []
    for cell in range(CELLS):
        cy, cx = divmod(cell, CELLS_X)
        for v in range(tiles_y):
            for u in range(tiles_x):
                sx0 = (cx * tiles_x + u) * TILE_W
                sy0 = (cy * tiles_y + v) * TILE_H
                positions = [position(mesh, tiles_x, tiles_y, sx0 + k, sy0 + l)
                             for l in range(TILE_H) for k in range(TILE_W)]
                integer = [(x >> 6, y >> 6) for x, y in positions]
                result.append(Tile(cell, sx0, sy0, window(integer, width, height), positions))
    return result


def stats_frame(mesh, tiles_x, tiles_y, source, reference):
    """Moment sums of one stats frame; source and reference are W x H lists of pixel words."""
    width = 192 * tiles_x
    moments = [[Moment() for _ in range(BINS)] for _ in range(CELLS)]
    outside = 0
    walk = tiles(mesh, tiles_x, tiles_y)
    for tile in walk:
        for index, (x, y) in enumerate(tile.positions):
            sx = tile.sx + index % TILE_W
            sy = tile.sy + index // TILE_W
            if tile.window is None or not tile.window.inside(x >> 6, y >> 6):
                outside += 1
                continue
            s = unpack(source[sy * width + sx])
            t = bilinear(reference, width, x, y)
            moments[tile.cell][luma(s) >> 8].add(s, t)
    return StatsResult(moments, outside, walk)


# FABRIC READS OF ONE TILE

def reference_rows(tile_window, base, stride):
    """Row bursts of a window as (byte address, beats), split at 4 KB boundaries."""
    if tile_window is None:
        return []
    bursts = []
    first_beat = tile_window.xbase >> 3
    last_beat = tile_window.xlast >> 3
    for row in range(tile_window.ybase, tile_window.ylast + 1):
        address = base + row * stride + 32 * first_beat
        beats = last_beat - first_beat + 1
        room = (4096 - (address & 4095)) // 32
        if beats > room:
            bursts.append((address, room))
            bursts.append((address + 32 * room, beats - room))
        else:
            bursts.append((address, beats))
    return bursts
