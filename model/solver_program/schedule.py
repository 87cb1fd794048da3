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
# The table has one entry per pass, and one issues every cycle. An entry's operands are read in the
# cycle before it issues. A MAC result is in the result register during the cycle MAC_LAT after its last
# pass issues and in its register from the next cycle, so a read in that cycle takes the result
# register, and an operand needed at issue in that cycle is forwarded. A quotient needed exactly
# DIV_LAT after its divide is read from the divider's output. A stall at the sync operation would move
# such a read away from its source, so none crosses it, and the sync operation reads no operand.
last_pass = {ops[i]["dest"]: ops[i]["t"] + length(ops[i]) - 1 for i in order
             if ops[i]["dest"] and ops[i]["kind"] != "div"}
divided = {ops[i]["dest"]: ops[i]["t"] for i in order if ops[i]["kind"] == "div"}
def quotient_read(v, when):
    """True when quotient v is read from the divider's output."""
    return v in divided and when == divided[v] + DIV_LAT
def result_read(v, when):
    """0 when v is forwarded at issue, 1 when it is read from the result register, else None."""
    if v not in last_pass:
        return None
    return {last_pass[v] + MAC_LAT: 0, last_pass[v] + MAC_LAT + 1: 1}.get(when)
for i in order:
    o = ops[i]
    for v, when in reads(o, o["t"]):
        if result_read(v, when) is not None:
            assert (last_pass[v] < ts) == (o["t"] < ts), ("result register read across the sync operation", v, o)
        if quotient_read(v, when):
            assert (divided[v] < ts) == (o["t"] < ts), ("divider output read across the sync operation", v, o)
    if i == first_coef:
        assert o["a"] == "ZERO" and o["b"] == "ZERO" and not o["c"], ("the sync operation reads operands", o)
def a_src(v, when):
    if v is None or v == "ZERO": return "A_ZERO"
    if result_read(v, when) == 0: return "A_FORWARD"
    if result_read(v, when) == 1: return "A_RESULT"
    if v in assign: return "A_REG + 6'd%d" % assign[v]
    if v[0] == "P": return "A_PRODUCT + 6'd%s" % v[1:]
    if v[0] == "K": return "A_SUM + 6'd%s" % v[1:]
    if v == "N": return "A_COUNT"
    raise Exception(v)
def b_src(v, when):
    table = {"F1": "B_F1", "F2": "B_F2", "G": "B_G", "LAMBDA": "B_LAMBDA", "N": "B_COUNT", "C4096": "B_4096",
             "ZERO": "B_ZERO", "Q0": "B_Q0", "Q1": "B_Q1", "Q2": "B_Q2", "QN": "B_QN"}
    if result_read(v, when) == 0: return "B_FORWARD"
    if result_read(v, when) == 1: return "B_RESULT"
    if quotient_read(v, when): return "B_QUOTIENT"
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
issue_times = sorted(t for i in order for t in range(ops[i]["t"], ops[i]["t"] + length(ops[i])))
assert issue_times == list(range(end)), "the hardware issues an entry every cycle, so the schedule has no gap"
for i in order:
    o = ops[i]
    label = pretty(o["dest"]) if o["dest"] else ""
    t = o["t"]
    if o["kind"] == "div":
        passes = [(t, "divide(%s, %s)" % (a_src(o["a"], t), dest(o["dest"])))]
    else:
        fields = "1'b%d, %s, 6'd%d, %s, %s" % (o["neg"], "%s", o["shift"], VAR[o["var"]], "%s")
        single = "1'b0, 1'b0, 1'b%d, 1'b%d" % (o["rnd"], o["narrow"])
        if o["passes"] == 1:
            passes = [(t, "operation(%s, %s, %s, %s)" % (a_src(o["a"], t), b_src(o["b"], t), BASE[o["base"]],
                                                          fields % (single, dest(o["dest"]))))]
        else:
            upper = "1'b1, 1'b0, 1'b0, 1'b%d" % o["narrow"]
            lower = "1'b0, 1'b1, 1'b%d, 1'b%d" % (o["rnd"], o["narrow"])
            passes = [(t, "operation(%s, %s, %s, %s)" % (a_src(o["a"], t), b_src(o["b"], t), BASE[o["base"]],
                                                          fields % (upper, "D_NONE"))),
                      (t + 1, "operation(%s, %s, BASE_TOTAL18, %s)" % (a_src(o["c"], t + 1), b_src(o["b"], t + 1),
                                                                      fields % (lower, dest(o["dest"]))))]
    for number, (when, text) in enumerate(passes):
        flags = []
        if when == 0: flags.append("op.first = 1'b1;")
        if i == first_coef and number == 0: flags.append("op.sync = 1'b1;")
        if i == last_moment and number == len(passes) - 1: flags.append("op.moment_done = 1'b1;")
        lines.append((len(lines), text, flags, label if number == len(passes) - 1 else "", when))
first = ops[order[0]]
assert first["a"] == "N" and first["b"] == "N" and length(first) == 1, ("the first entry reads the count at issue", first)
assert len(lines) + 3 <= 160, "the one-hot program counter covers ten groups of sixteen entries"

# FILTER READS
# The filter reads coefficient k in the cycle end + 2 + k, end being the issue of the final entry, and
# a coefficient is in its register from MAC_LAT + 1 cycles after its last pass issues.
for i in order:
    d = ops[i]["dest"] or ""
    if d.startswith("C"):
        assert last_pass[d] + MAC_LAT + 1 <= end + 2 + int(d[1:]), ("coefficient late for the filter", d)

def write_entry(f, index, text, flags, label):
    if flags:
        f.write("      8'd%d: begin\n        op = %s;\n" % (index, text))
        for fl in flags:
            f.write("        %s\n" % fl)
        f.write("      end\n")
    else:
        f.write("      8'd%d: op = %s;%s\n" % (index, text, ("  // " + label) if label else ""))

# The final entry is followed by the first two again, where the end of a program leaves the sequencer.
with open(sys.argv[1] if len(sys.argv) > 1 else "rom.sv", "w") as f:
    for index, text, flags, label, t in lines:
        write_entry(f, index, text, flags, label)
    f.write("      8'd%d: op = finish();\n" % len(lines))
    for index, text, flags, label, t in lines[:2]:
        write_entry(f, len(lines) + 1 + index, text, flags, "")
print("entries", len(lines) + 3)
for index, text, flags, label, t in lines:
    print(t, index, label)
