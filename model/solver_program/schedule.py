import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from program import ops, chains, MAC_LAT, DIV_LAT, DIV_SPACING

FREE = {"N", "LAMBDA", "C4096", "ZERO"} | {"K%d" % i for i in range(6)} | {"P%d" % i for i in range(15)}

def reads(o, t):
    """(value, cycle) pairs read by op o issued at t."""
    r = []
    if o["kind"] == "div":
        return [(o["a"], t)]
    r.append((o["a"], t)); r.append((o["b"], t))
    if o["passes"] == 2:
        r.append((o["b"], t + 1))
    if o["c"]:
        r.append((o["c"], t + 1))
    if o["var"] not in ("none", "cov"):
        r.append((o["var"], t))
    return r

def length(o):
    return 1 if o["kind"] == "div" else o["passes"]

producer = {}
for ci, ch in enumerate(chains):
    for i in ch:
        if ops[i]["dest"]:
            producer[ops[i]["dest"]] = ci

# priorities: longest path from chain start to end
import functools
consumers = {ci: set() for ci in range(len(chains))}
for ci, ch in enumerate(chains):
    for i in ch:
        for v, _ in reads(ops[i], 0):
            if v in producer and producer[v] != ci:
                consumers[producer[v]].add(ci)

@functools.lru_cache(None)
def prio(ci):
    ch = chains[ci]
    own = sum(length(ops[i]) for i in ch)
    lat = DIV_LAT if ops[ch[-1]]["kind"] == "div" else MAC_LAT
    return own + max([lat + prio(c) for c in consumers[ci]] or [lat])

ready = {}
done = set()
order = []
t = 0
last_div = -100
pending = list(range(len(chains)))
def p_index(ci):
    for i in chains[ci]:
        a = ops[i]["a"]
        if a and a[0] == "P":
            return int(a[1:])
    return None
def feasible(ci, t):
    p = p_index(ci)
    if p is not None and any(p_index(c) is not None and p_index(c) < p for c in pending):
        return False
    tt = t
    for i in chains[ci]:
        o = ops[i]
        if o["kind"] == "div" and tt < last_div + DIV_SPACING:
            return False
        for v, when in reads(o, tt):
            if v in FREE:
                continue
            if v not in ready or ready[v] > when:
                return False
        tt += length(o)
    return True

while pending:
    cands = [ci for ci in pending if feasible(ci, t)]
    if not cands:
        t += 1
        continue
    ci = max(cands, key=lambda c: (prio(c), -c))
    pending.remove(ci)
    for i in chains[ci]:
        o = ops[i]
        o["t"] = t
        order.append(i)
        if o["kind"] == "div":
            last_div = t
            ready[o["dest"]] = t + DIV_LAT
        elif o["dest"]:
            ready[o["dest"]] = t + o["passes"] - 1 + MAC_LAT
        t += length(o)
end = t
print("issue end", end, "last result", max(ready.values()))
# moment word last read
mom = max(ops[i]["t"] + length(ops[i]) - 1 for i in order if any(str(v).startswith("P") or v == "N" for v, _ in reads(ops[i], 0)))
print("moment last read cycle", mom)

# REGISTER ALLOCATION
general = {}
lastread = {}
for i in order:
    o = ops[i]
    for v, when in reads(o, o["t"]):
        lastread[v] = max(lastread.get(v, -1), when)
for i in order:
    o = ops[i]
    d = o["dest"]
    if d and o["kind"] != "div" and not d.startswith("C") and d not in ("F1", "F2", "G"):
        general[d] = (o["t"] + o["passes"] - 1 + 4, lastread.get(d, None))
for v, (w, r) in general.items():
    assert r is not None, v
# b-port check
for i in order:
    o = ops[i]
    assert o["a"] not in ("F1", "F2", "G") and o.get("c") not in ("F1", "F2", "G"), o
    if o["kind"] != "div":
        assert o["b"] in ("F1", "F2", "G", "N", "LAMBDA", "C4096", "ZERO") or o["b"][0] in "QKC", o
first_coef = min((i for i in order if (ops[i]["dest"] or "").startswith("C")), key=lambda i: ops[i]["t"])
TS = ops[first_coef]["t"]
issue_of = {ops[i]["dest"]: ops[i]["t"] for i in order if ops[i]["dest"]}
phys = []  # list of free-after cycle
assign = {}
for v, (w, r) in sorted(general.items(), key=lambda x: x[1][0]):
    for p, free_after in enumerate(phys):
        if free_after <= w and not (issue_of[v] < TS and free_after >= TS):
            assign[v] = p
            phys[p] = r
            break
    else:
        assign[v] = len(phys)
        phys.append(r)
print("general registers", len(phys))
print(assign)

# SYNC POINT: first coefficient writer
def reg_of(v):
    if v in assign: return "R%d" % assign[v]
    if v in ("F1", "F2", "G"): return v
    return None
first_coef = min((i for i in order if (ops[i]["dest"] or "").startswith("C")), key=lambda i: ops[i]["t"])
ts = ops[first_coef]["t"]
print("first coefficient writer", ops[first_coef]["dest"], "at", ts)
def straddle(ts):
    bad = []
    for x in order:
        ox = ops[x]
        if ox["t"] >= ts or not ox["dest"] or reg_of(ox["dest"]) is None:
            continue
        land = ox["t"] + (1 if ox["kind"] == "div" else ox["passes"]) - 1 + 4
        for r in order:
            o = ops[r]
            if o["t"] < ts: continue
            for v, when in reads(o, o["t"]):
                if reg_of(v) == reg_of(ox["dest"]) and v != ox["dest"] and when <= land and general.get(v, (0,))[0] < land:
                    bad.append((ox["dest"], v, ox["t"], when))
    return bad
print("straddles", straddle(ts))
for cand in range(ts - 30, ts + 1):
    if cand in [ops[i]["t"] for i in order] and not straddle(cand):
        print("safe op start", cand, [ops[i]["dest"] for i in order if ops[i]["t"] == cand])

# ROM EMISSION
def a_src(v):
    if v is None or v == "ZERO": return "A_ZERO"
    if v in assign: return "A_REG + 5'd%d" % assign[v]
    if v[0] == "P": return "A_PRODUCT"
    if v[0] == "K": return "A_SUM + 5'd%s" % v[1:]
    if v == "N": return "A_COUNT"
    raise Exception(v)
def b_src(v):
    table = {"F1": "B_F1", "F2": "B_F2", "G": "B_G", "LAMBDA": "B_LAMBDA", "N": "B_COUNT", "C4096": "B_4096",
             "ZERO": "B_ZERO", "Q0": "B_Q0", "Q1": "B_Q1", "Q2": "B_Q2", "QN": "B_QN"}
    if v in table: return table[v]
    if v[0] == "K": return "B_SUM + 5'd%s" % v[1:]
    if v[0] == "C": return "B_COEF + 5'd%s" % v[1:]
    raise Exception(v)
def dest(v):
    if v is None: return "D_NONE"
    if v in assign: return "D_REG + 5'd%d" % assign[v]
    if v in ("F1", "F2", "G"): return "D_" + v
    if v[0] == "C": return "D_COEF + 5'd%s" % v[1:]
    if v in ("Q0", "Q1", "Q2", "QN"): return "5'd%d" % ["Q0", "Q1", "Q2", "QN"].index(v)
    raise Exception(v)
VAR = {"none": "VAR_NONE", "cov": "VAR_COV", "Q0": "VAR_Q0", "Q1": "VAR_Q1", "Q2": "VAR_Q2", "QN": "VAR_QN"}
BASE = {"none": "BASE_ZERO", "c": "BASE_ADDEND", "acc": "BASE_TOTAL", "acc16": "BASE_TOTAL16"}
last_moment = max((i for i in order if any(str(v)[0] in "PK" or v == "N" for v, _ in reads(ops[i], 0))),
                  key=lambda i: ops[i]["t"])
divs = [ops[i]["t"] for i in order if ops[i]["kind"] == "div" and ops[i]["a"] != "N"]
def pretty(v):
    import re
    if v[0] == "C":
        return "coefficient %s" % v[1:]
    m = re.match(r"^([ABXY])(\d)(\d)([uv]?)$", v)
    if m:
        name = m.group(1)
        if name in "AB":
            text = "%s[%s][%s]" % (name, m.group(2), m.group(3))
        else:
            text = "%s%s[%s]" % (name.lower(), m.group(2), m.group(3))
        return text + {"": "", "u": " updated", "v": " updated again"}[m.group(4)]
    return {"N2": "n2", "F1": "f1", "F2": "f2", "G": "g", "Q0": "q0", "Q1": "q1", "Q2": "q2", "QN": "qn",
            "W0": "w[0]", "W1": "w[1]", "W2": "w[2]"}[v]
lines = []
for index, i in enumerate(order):
    o = ops[i]
    label = pretty(o["dest"]) if o["dest"] else ""
    if o["kind"] == "div":
        text = "divide(%s, %s)" % (a_src(o["a"]), dest(o["dest"]))
    else:
        text = "operation(%s, %s, %s, %s, 1'b%d, 1'b%d, 1'b%d, 1'b%d, 6'd%d, %s, %s)" % (
            a_src(o["a"]), a_src(o["c"]), b_src(o["b"]), BASE[o["base"]], o["neg"], o["passes"] == 2,
            o["rnd"], o["narrow"], o["shift"], VAR[o["var"]], dest(o["dest"]))
    flags = []
    if i == first_coef: flags.append("op.sync = 1'b1;")
    if i == last_moment: flags.append("op.moment_done = 1'b1;")
    lines.append((index, text, flags, label, o["t"]))
with open(sys.argv[1] if len(sys.argv) > 1 else "rom.sv", "w") as f:
    for index, text, flags, label, t in lines:
        if flags:
            f.write("      7'd%d: begin\n        op = %s;\n" % (index, text))
            for fl in flags:
                f.write("        %s\n" % fl)
            f.write("      end\n")
        else:
            f.write("      7'd%d: op = %s;%s\n" % (index, text, ("  // " + label) if label else ""))
    f.write("      7'd%d: op = finish();\n" % len(lines))
print("entries", len(lines) + 1)
for index, text, flags, label, t in lines:
    print(t, index, label)
