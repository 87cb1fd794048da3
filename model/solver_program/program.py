import random, sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))
from porgy.solver import fit_bin

W = 72
MASK = (1 << W) - 1
DIV_LAT = 17      # div op O at t, quotient readable at t + DIV_LAT
DIV_SPACING = 15  # next div op O at >= t + 15
MAC_LAT = 5       # last pass O at t, result readable at t + 5

def sx(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v

# Op: dict(kind, a, b, c, neg, base, shift, var, rnd, narrow, dest, passes)
ops = []
def op(kind, dest=None, a=None, b=None, c=None, neg=0, base="none", shift=0, var="none", rnd=0, narrow=0, passes=1, deps=None):
    ops.append(dict(kind=kind, dest=dest, a=a, b=b, c=c, neg=neg, base=base, shift=shift, var=var, rnd=rnd,
                    narrow=narrow, passes=passes, name=dest))
    return len(ops) - 1

SP = {(0, 0): 0, (0, 1): 1, (0, 2): 2, (1, 1): 3, (1, 2): 4, (2, 2): 5}
# chains are lists of ops; a chain's ops must be contiguous
chains = []
def chain(parts):
    chains.append(parts)

# Formation
chain([op("mac", "N2", a="N", b="N", shift=0)])
for (i, j), p in SP.items():
    name = "A%d%d" % (i, j)
    parts = [op("mac", None, a="K%d" % i, b="K%d" % j, neg=1, base="none", passes=2)]
    parts.append(op("mac", None if i == j else name, a="P%d" % p, b="N", base="acc", shift=0, var="cov"))
    if i == j:
        parts.append(op("mac", name, a="N2", b="LAMBDA", base="acc16", shift=4, var="cov"))
    chain(parts)
for i in range(3):
    for k in range(3):
        name = "B%d%d" % (i, k)
        parts = [op("mac", None, a="K%d" % i, b="K%d" % (3 + k), neg=1, base="none", passes=2)]
        parts.append(op("mac", None, a="P%d" % (6 + 3 * i + k), b="N", base="acc", shift=0, var="cov"))
        if i == k:
            parts.append(op("mac", name, a="N2", b="LAMBDA", base="acc16", shift=4, var="cov"))
        else:
            ops[parts[-1]]["dest"] = name; ops[parts[-1]]["name"] = name
        chain(parts)
chain([op("div", "QN", a="N")])
chain([op("div", "Q0", a="A00")])

def ratio(dest, v, q, qv):
    chain([op("mac", dest, a=v, b=q, passes=2, shift=37, var=qv)])
def update(dest, c, a, b, coef=False):
    chain([op("upd", dest, a=a, b=b, c=c, neg=1, base="c", passes=2, shift=36 if coef else 24, rnd=int(coef),
              narrow=int(coef))])

ratio("F1", "A01", "Q0", "Q0"); ratio("F2", "A02", "Q0", "Q0")
for k in range(3):
    ratio("Y0%d" % k, "B0%d" % k, "Q0", "Q0")
update("A11u", "A11", "A01", "F1"); update("A12u", "A12", "A02", "F1"); update("A22u", "A22", "A02", "F2")
for k in range(3):
    update("B1%du" % k, "B1%d" % k, "B0%d" % k, "F1")
    update("B2%du" % k, "B2%d" % k, "B0%d" % k, "F2")
chain([op("div", "Q1", a="A11u")])
ratio("G", "A12u", "Q1", "Q1")
for k in range(3):
    ratio("Y1%d" % k, "B1%du" % k, "Q1", "Q1")
update("A22v", "A22u", "A12u", "G")
for k in range(3):
    update("B2%dv" % k, "B2%du" % k, "B1%du" % k, "G")
chain([op("div", "Q2", a="A22v")])
for k in range(3):
    chain([op("mac", "X2%d" % k, a="B2%dv" % k, b="Q2", passes=2, shift=37, var="Q2"),
           op("mac", "C%d" % (3 * k + 2), a="ZERO", b="ZERO", base="acc", shift=49, var="Q2", rnd=1, narrow=1)])
for k in range(3):
    chain([op("upd", "X1%d" % k, a="X2%d" % k, b="G", c="Y1%d" % k, neg=1, base="c", passes=2, shift=24),
           op("mac", "C%d" % (3 * k + 1), a="ZERO", b="ZERO", base="acc", shift=36, rnd=1, narrow=1)])
for k in range(3):
    update("Y0%du" % k, "Y0%d" % k, "X2%d" % k, "F2")
for k in range(3):
    update("C%d" % (3 * k), "Y0%du" % k, "X1%d" % k, "F1", coef=True)
for k in range(3):
    chain([op("mac", None, a="K%d" % (3 + k), b="C4096"),
           op("mac", None, a="K0", b="C%d" % (3 * k), neg=1, base="acc"),
           op("mac", None, a="K1", b="C%d" % (3 * k + 1), neg=1, base="acc"),
           op("mac", "W%d" % k, a="K2", b="C%d" % (3 * k + 2), neg=1, base="acc", shift=7)])
for k in range(3):
    chain([op("mac", "C%d" % (9 + k), a="W%d" % k, b="QN", passes=2, shift=62, var="QN", rnd=1, narrow=1)])

# FUNCTIONAL MODEL OF THE DATAPATH
def reciprocal(x):
    s = 36 - x.bit_length()
    return ((1 << 61) - 1) // (x << s), s

def run(moment, lam, min_count):
    n = moment["count"]
    if n == 0 or n < min_count:
        return None
    S = moment["sum"]; P = moment["product"]
    bl = n.bit_length()
    cov = max(0, 2 * bl - 16)
    val = {"N": n, "LAMBDA": lam, "C4096": 4096, "ZERO": 0}
    for i in range(6):
        val["K%d" % i] = S[i]
    for i in range(15):
        val["P%d" % i] = P[i]
    qs = {}
    total = 0
    for chain_ops in chains:
        for o in [ops[i] for i in chain_ops]:
            if o["kind"] == "div":
                x = sx(val[o["a"]], 36)
                if x <= 0:
                    return None
                q, s = reciprocal(x)
                val[o["dest"]] = q
                qs[o["dest"]] = s
                continue
            a = sx(val[o["a"]], 36)
            b = sx(val[o["b"]], 36)
            products = []
            if o["passes"] == 1:
                lo = sx(b, 18)
                assert lo == b, (o, b)
                products.append(a * lo)
            else:
                bu = b & ((1 << 36) - 1)
                lo = sx(bu, 18)
                hi = sx(bu >> 18, 18) + ((bu >> 17) & 1)
                assert lo + (hi << 18) == b
                products += [a * hi, a * lo]
            for p_index, prod in enumerate(products):
                if o["neg"]:
                    prod = -prod
                if p_index == 1:
                    base = total << 18
                elif o["base"] == "acc":
                    base = total
                elif o["base"] == "acc16":
                    base = total << 4
                elif o["base"] == "c":
                    base = sx(val[o["c"]], 36) << 6
                else:
                    base = 0
                sh = o["shift"]
                if o["var"] == "cov":
                    sh += cov
                elif o["var"] != "none":
                    sh -= qs[o["var"]]
                half = (1 << (sh - 1)) if o["rnd"] and p_index == len(products) - 1 else 0
                total = sx(base + prod + half, W)
            if o["dest"] is not None:
                r = total >> sh
                lim = 15 if o["narrow"] else 35
                r = max(-(1 << lim), min((1 << lim) - 1, r))
                val[o["dest"]] = r & ((1 << 36) - 1)
    return [sx(val["C%d" % k], 36) for k in range(12)]
