WORD = 36                       # register width of the solver datapath
COEFF = 16                      # coefficient width
RECIP_BITS = 26                 # quotient bits of the serial divider
RECIP_NUMERATOR = (1 << (WORD + RECIP_BITS - 1)) - 1
FRACTION = 24                   # ratios and solutions, Q11.24

# Index of the source product RR RG RB GG GB BB for channels i <= j.
SOURCE_PRODUCT = {(0, 0): 0, (0, 1): 1, (0, 2): 2, (1, 1): 3, (1, 2): 4, (2, 2): 5}


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def mac(terms, shift, c=0, c_shift=0, rounding=False, width=WORD):
    """One multiplier operation or chain: (c << c_shift + sum of a * b) >> shift, saturated."""
    total = c << c_shift
    for a, b in terms:
        total += a * b
    if rounding:
        total += 1 << (shift - 1)
    return saturate(total >> shift, width)


def reciprocal(value):
    """Serial divider: normalized reciprocal of 0 < value < 2**36, as (quotient, shift)."""
    shift = WORD - value.bit_length()
    return RECIP_NUMERATOR // (value << shift), shift


def _field(moment, name):
    if isinstance(moment, dict):
        return moment[name]
    return getattr(moment, name)


def fit_bin(moment, lam, min_count):
    """Fitted coefficients m00..m22 (Q3.12), o0..o2 (Q11.4) of one bin, or None to keep."""
    count = _field(moment, "count")
    sums = list(_field(moment, "sum"))
    products = list(_field(moment, "product"))
    if count == 0 or count < min_count:
        return None

    # COVARIANCES TIMES COUNT SQUARED
    cov_shift = max(0, 2 * count.bit_length() - 16) + 4
    count_squared = mac([(count, count)], 0)
    a = {}
    for (i, j), index in SOURCE_PRODUCT.items():
        terms = [(16 * count, products[index]), (-16 * sums[i], sums[j])]
        if i == j:
            terms.append((lam, count_squared))
        a[i, j] = mac(terms, cov_shift)
        a[j, i] = a[i, j]
    b = {}
    for i in range(3):
        for k in range(3):
            terms = [(16 * count, products[6 + 3 * i + k]), (-16 * sums[i], sums[3 + k])]
            if i == k:
                terms.append((lam, count_squared))
            b[i, k] = mac(terms, cov_shift)

    count_recip, count_shift = reciprocal(count)

    # FIRST PIVOT
    pivot = a[0, 0]
    if pivot <= 0:
        return None
    recip0, shift0 = reciprocal(pivot)
    ratio_shift = WORD + RECIP_BITS - 1 - FRACTION
    f1 = mac([(a[0, 1], recip0)], ratio_shift - shift0)
    f2 = mac([(a[0, 2], recip0)], ratio_shift - shift0)
    y0 = [mac([(b[0, k], recip0)], ratio_shift - shift0) for k in range(3)]
    a11 = mac([(-f1, a[0, 1])], FRACTION, a[1, 1], FRACTION)
    a12 = mac([(-f1, a[0, 2])], FRACTION, a[1, 2], FRACTION)
    a22 = mac([(-f2, a[0, 2])], FRACTION, a[2, 2], FRACTION)
    b1 = [mac([(-f1, b[0, k])], FRACTION, b[1, k], FRACTION) for k in range(3)]
    b2 = [mac([(-f2, b[0, k])], FRACTION, b[2, k], FRACTION) for k in range(3)]

    # SECOND PIVOT
    pivot = a11
    if pivot <= 0:
        return None
    recip1, shift1 = reciprocal(pivot)
    g = mac([(a12, recip1)], ratio_shift - shift1)
    y1 = [mac([(b1[k], recip1)], ratio_shift - shift1) for k in range(3)]
    a22 = mac([(-g, a12)], FRACTION, a22, FRACTION)
    b2 = [mac([(-g, b1[k])], FRACTION, b2[k], FRACTION) for k in range(3)]

    # THIRD PIVOT AND BACK SUBSTITUTION
    pivot = a22
    if pivot <= 0:
        return None
    recip2, shift2 = reciprocal(pivot)
    to_coeff = FRACTION - 12
    x2 = [mac([(b2[k], recip2)], ratio_shift - shift2) for k in range(3)]
    m2 = [mac([(b2[k], recip2)], ratio_shift - shift2 + to_coeff, rounding=True, width=COEFF)
          for k in range(3)]
    x1 = [mac([(-g, x2[k])], FRACTION, y1[k], FRACTION) for k in range(3)]
    m1 = [mac([(-g, x2[k])], FRACTION + to_coeff, y1[k], FRACTION, True, COEFF) for k in range(3)]
    y0 = [mac([(-f2, x2[k])], FRACTION, y0[k], FRACTION) for k in range(3)]
    m0 = [mac([(-f1, x1[k])], FRACTION + to_coeff, y0[k], FRACTION, True, COEFF) for k in range(3)]

    # OFFSETS
    offsets = []
    for k in range(3):
        terms = [(-m0[k], sums[0]), (-m1[k], sums[1]), (-m2[k], sums[2])]
        scaled = mac(terms, 7, sums[3 + k], 12)
        offsets.append(mac([(scaled, count_recip)], WORD + RECIP_BITS - count_shift, rounding=True,
                           width=COEFF))

    coefficients = []
    for k in range(3):
        coefficients += [m0[k], m1[k], m2[k]]
    return coefficients + offsets


def filter_bin(fit, applied, weight):
    """Next coefficients of one bin from its fit (or None) and the applied ones."""
    if fit is None:
        return list(applied)
    return [old + ((weight * (new - old) + 128) >> 8) for new, old in zip(fit, applied)]
