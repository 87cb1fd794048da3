from . import solver
from .stats import BINS, CELLS

COEFFS = 12
IDENTITY = (4096, 0, 0, 0, 4096, 0, 0, 0, 4096, 0, 0, 0)


def identity():
    return [[list(IDENTITY) for _ in range(BINS)] for _ in range(CELLS)]


def next_grid(moments, applied, lam, min_count, weight):
    """Next grid from a stats frame's moment sums and the applied grid, and the count of kept bins."""
    result = []
    kept = 0
    for cell in range(CELLS):
        bins = []
        for b in range(BINS):
            fit = solver.fit_bin(moments[cell][b], lam, min_count)
            if fit is None:
                kept += 1
            bins.append(solver.filter_bin(fit, applied[cell][b], weight))
        result.append(bins)
    return result, kept


# GRID WORDS

def bin_bits(coefficients):
    value = 0
    for k, coefficient in enumerate(coefficients):
        value |= (coefficient & 0xFFFF) << (16 * k)
    return value


def words(grid):
    """The 192 words of 384 bits of one coefficient set, by address 2 * node + (bin >> 1)."""
    result = []
    for node in range(CELLS):
        for pair in range(2):
            low = bin_bits(grid[node][2 * pair])
            high = bin_bits(grid[node][2 * pair + 1])
            result.append(low | (high << 192))
    return result


def macro_words(grid, macro):
    """Words of one of a set's three 128-bit macros (0: bits 127:0)."""
    return [(word >> (128 * macro)) & ((1 << 128) - 1) for word in words(grid)]
