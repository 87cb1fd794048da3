from .grid import COEFFS, IDENTITY
from .stats import BINS, CELLS_X, luma, pack, unpack

ROWS = 8


def line_position(y, live_height):
    """Grid rows r0, r1 and the fraction fy of output line y."""
    num = 16 * y + 8 - live_height
    if num < 0:
        return 0, 1, 0
    q = (num * 4096) // (2 * live_height)
    r0 = q >> 12
    fy = q & 4095
    if r0 >= ROWS - 1:
        r0 = ROWS - 1
        fy = 0
    return r0, min(r0 + 1, ROWS - 1), fy


def column_position(x, live_width):
    num = 24 * x + 12 - live_width
    if num < 0:
        return 0, 1, 0
    q = (num * 4096) // (2 * live_width)
    c0 = q >> 12
    fx = q & 4095
    if c0 >= CELLS_X - 1:
        c0 = CELLS_X - 1
        fx = 0
    return c0, min(c0 + 1, CELLS_X - 1), fx


def line_coefficients(grid, y, live_height, ramp):
    """L[column][bin][k] of output line y, as the row buffer holds them."""
    r0, r1, fy = line_position(y, live_height)
    result = []
    for c in range(CELLS_X):
        bins = []
        for b in range(BINS):
            g0 = grid[r0 * CELLS_X + c][b]
            g1 = grid[r1 * CELLS_X + c][b]
            coefficients = []
            for k in range(COEFFS):
                v = g0[k] + ((fy * (g1[k] - g0[k]) + 2048) >> 12)
                coefficients.append(IDENTITY[k] + ((ramp * (v - IDENTITY[k]) + 128) >> 8))
            bins.append(coefficients)
        result.append(bins)
    return result


def row_words(line, y):
    """Row macro words of one line: {bin: [(address, 64-bit word)]}."""
    result = {}
    for b in range(BINS):
        entries = []
        for c in range(CELLS_X):
            for w in range(3):
                value = 0
                for n in range(4):
                    value |= (line[c][b][4 * w + n] & 0xFFFF) << (16 * n)
                entries.append((64 * (y & 1) + 3 * c + w, value))
        result[b] = entries
    return result


def luma_position(rgb):
    level = luma(rgb)
    if level < 128:
        return 0, 0
    b0 = min((level - 128) >> 8, 2)
    return b0, min(level - 128 - 256 * b0, 256)


def transform(line, x, live_width, rgb):
    c0, c1, fx = column_position(x, live_width)
    b0, wl = luma_position(rgb)
    h = []
    for b in (b0, b0 + 1):
        low = line[c0][b]
        high = line[c1][b]
        h.append([low[k] + ((fx * (high[k] - low[k]) + 2048) >> 12) for k in range(COEFFS)])
    e = [h[0][k] + ((wl * (h[1][k] - h[0][k]) + 128) >> 8) for k in range(COEFFS)]
    result = []
    for i in range(3):
        acc = e[3 * i] * rgb[0] + e[3 * i + 1] * rgb[1] + e[3 * i + 2] * rgb[2] + 256 * e[9 + i]
        result.append(max(0, min(1023, (acc + 2048) >> 12)))
    return tuple(result)


def frame(pixels, live_width, live_height, grid, ramp, apply_enable):
    """Corrected pixel words of one frame (row-major words, upper two bits ignored)."""
    output = []
    for y in range(live_height):
        line = line_coefficients(grid, y, live_height, ramp) if apply_enable else None
        for x in range(live_width):
            word = pixels[y * live_width + x] & 0x3FFFFFFF
            if apply_enable:
                word = pack(transform(line, x, live_width, unpack(word)))
            output.append(word)
    return output
