#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

CHAINS = 16
SPREAD_LIMIT_PERCENT = 10.0
SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 96
PASS_CELLS = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
ANY_FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class ChainError(Exception):
    pass


# NETLIST
def normalize(net):
    net = net.strip()
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?", net)
    if match and match.group(2):
        return match.group(1) + match.group(2)
    return net


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.DOTALL)
    modules = re.findall(r"^\s*module\s+(" + IDENTIFIER + r")", text, re.MULTILINE)
    if len(modules) != 1:
        raise ChainError(f"{path} holds {len(modules)} modules, a flat netlist has one")

    ports = []
    instances = {}
    aliases = []
    statements = {"": [text[text.index("module"):text.index(";", text.index("module")) + 1]]}
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"):
            statements[""].append(statement + " ;")
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.DOTALL)
            for name in match.group(4).split(","):
                ports.append((match.group(1), name.strip(), match.group(2), match.group(3)))
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((normalize(left), normalize(right)))
        elif keyword not in ("wire", "reg", "supply0", "supply1"):
            match = re.match(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", statement, re.DOTALL)
            if not match:
                raise ChainError(f"cannot read the statement '{statement[:80]}'")
            pins = {pin: normalize(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
            instances[match.group(2).strip()] = (match.group(1), pins)
            statements[match.group(2).strip()] = statement + " ;"
    return ports, instances, aliases, statements


def read_directions(model_files):
    # Output pins of every cell and macro, from the simulation models.
    outputs = {}
    for path in model_files:
        with open(path) as models:
            text = models.read()
        for name, module in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;\n]*)", module):
                declaration = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]|[;)]", " ", declaration)
                pins.update(part.strip() for part in declaration.split(",") if part.strip())
            outputs[name] = pins
    return outputs


class Connectivity:
    def __init__(self, ports, instances, aliases, outputs):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.driver_of = {}
        self.instances = instances
        self.outputs = outputs
        for name, (master, pins) in instances.items():
            if master not in outputs:
                if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                    continue
                raise ChainError(f"no model gives the pins of {master} ({name})")
            for pin, net in pins.items():
                if not net:
                    continue
                net = self.find(net)
                if pin in outputs[master]:
                    self.driver_of[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_nets = {}
        for direction, name, high, low in ports:
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                self.port_nets[bit] = self.find(bit)
        self.scan_outputs = {}
        for port, net in self.port_nets.items():
            if port.startswith("scan_out["):
                self.scan_outputs.setdefault(net, []).append(port)

    def find(self, net):
        while net in self.parent and self.parent[net] != net:
            net = self.parent[net]
        return net

    def scan_sinks(self, net, depth=0):
        # SI pins and scan outputs that a net reaches through buffers and inverters, with the inversions.
        net = self.find(net)
        sinks = [("port", port, 0) for port in self.scan_outputs.get(net, [])]
        for name, pin in self.loads.get(net, []):
            master, pins = self.instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                sinks.append(("flop", name, 0))
            elif PASS_CELLS.match(master) and depth < 64:
                output = next(iter(self.outputs[master]))
                inversion = 1 if master.startswith("INV") else 0
                for kind, sink, parity in self.scan_sinks(pins[output], depth + 1):
                    sinks.append((kind, sink, parity ^ inversion))
        return sinks


def trace_chain(connectivity, chain):
    net = connectivity.port_nets.get(f"scan_in[{chain}]")
    if net is None:
        raise ChainError(f"no port scan_in[{chain}]")
    flops = []
    parity = 0
    while True:
        sinks = connectivity.scan_sinks(net)
        if len(sinks) != 1:
            place = flops[-1] if flops else f"scan_in[{chain}]"
            found = ", ".join(f"{kind} {name}" for kind, name, _ in sinks) or "nothing"
            raise ChainError(f"chain {chain} after {len(flops)} flops ({place}) reaches {found}")
        kind, name, inversion = sinks[0]
        parity ^= inversion
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain} ends at {name}")
            return flops, parity
        if name in flops:
            raise ChainError(f"chain {chain} loops at {name}")
        flops.append(name)
        parity ^= 1
        master, pins = connectivity.instances[name]
        net = pins.get("QN")
        if net is None:
            raise ChainError(f"{name} has no QN net")


# SHIFT VIEW
def write_shift_view(path, connectivity, statements):
    # Only the fan-in of every flop's CLK, SE and SI pin and of the scan outputs can act in shift, so the
    # rest of the logic is left out of the run. Flops take their D input as unknown, which SE overrides.
    driver_of = connectivity.driver_of
    kept = set()
    pending = [net for net in connectivity.scan_outputs]
    for name, (master, pins) in connectivity.instances.items():
        if ANY_FLOP.match(master):
            kept.add(name)
            pending += [connectivity.find(pins[pin]) for pin in ("CLK", "SE", "SI") if pins.get(pin)]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited or net not in driver_of:
            continue
        visited.add(net)
        name = driver_of[net][0]
        if name in kept:
            continue
        kept.add(name)
        master, pins = connectivity.instances[name]
        outputs = connectivity.outputs[master]
        pending += [connectivity.find(net) for pin, net in pins.items() if pin not in outputs and net]
    with open(path, "w") as view:
        view.write("\n".join(statements[""]) + "\n")
        for name in kept:
            view.write(statements[name] + "\n")
        view.write("endmodule\n")
    return len(kept)


# SIMULATION
def write_bench(path, ports, cycles, pattern_file):
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    connections = []
    for direction, name, high, low in ports:
        width = "" if high is None else f"[{high}:{low}] "
        if direction == "input":
            value = "1'b1" if name == "scan_en" else "'0"
            lines.append(f"  reg {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        "  porgy dut (" + ", ".join(connections) + ");",
        "",
        f"  always #{SHIFT_PERIOD_NS // 2} clk = ~clk;",
        "",
        "  // Inputs change 1 ns after the cycle starts, outputs are read 1 ns before its rising edge.",
        "  initial begin",
        f'    $readmemb("{pattern_file}", pattern);',
        "    #1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        f"      #{SHIFT_PERIOD_NS // 2 - 2};",
        '      $display("SHIFT %0d %b", cycle, scan_out);',
        f"      #{SHIFT_PERIOD_NS // 2 + 2};",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def measure(chain, pattern, observed, cycles):
    # The delay and polarity at which scan_out repeats scan_in, over the last cycles of the run.
    inputs = [word[chain] for word in pattern]
    outputs = [word[chain] for word in observed]
    for delay in range(cycles - EXTRA_CYCLES + 1):
        window = range(delay, cycles)
        if any(outputs[cycle] not in "01" for cycle in window):
            continue
        for parity in (0, 1):
            if all(int(outputs[cycle]) == int(inputs[cycle - delay]) ^ parity for cycle in window):
                return delay, parity
    return None, None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("netlist", help="flat netlist of the top, with its chains stitched")
    parser.add_argument("--build", default="build/checks/scan_flush", help="scratch folder")
    parser.add_argument("--write-broken", metavar="FILE", help="write a broken copy of the netlist and run nothing")
    parser.add_argument("--fault", choices=["si", "gate"], default="si",
                        help="for --write-broken: move one SI connection, or tie one clock gate's SE low")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    cells = os.path.join(args.build, "asap7_cells.v")
    macro_models = sorted(os.path.join("sim", name) for name in os.listdir("sim") if name.endswith(".v"))
    models = subprocess.run([sys.executable, "scripts/cell_models.py", cells, "--skip", "ICGx1_ASAP7_75t_R"],
                            capture_output=True, text=True)
    if models.returncode != 0:
        print(models.stdout + models.stderr + "FAIL scan_flush: no cell models")
        return 1

    # CHAINS
    try:
        ports, instances, aliases, statements = read_netlist(args.netlist)
        connectivity = Connectivity(ports, instances, aliases, read_directions([cells] + macro_models))
        if args.write_broken:
            return write_broken(args.netlist, args.write_broken, args.fault, connectivity)
        chains = [trace_chain(connectivity, chain) for chain in range(CHAINS)]
    except (OSError, ChainError, ValueError) as error:
        print(f"FAIL scan_flush: {error}")
        return 1
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    plain_flops = {name for name, (master, _) in instances.items() if ANY_FLOP.match(master)} - scan_flops
    on_chains = {flop for flops, _ in chains for flop in flops}
    print(f"read {args.netlist}: {len(instances)} instances, {len(scan_flops)} scan flops, "
          f"{len(plain_flops)} other flops, {len(on_chains)} flops on {CHAINS} chains")

    # SHIFT RUN
    longest = max(len(flops) for flops, _ in chains)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(7)
    pattern = ["".join(generator.choice("01") for _ in range(CHAINS)) for _ in range(cycles)]
    pattern_file = os.path.abspath(os.path.join(args.build, "pattern.mem"))
    with open(pattern_file, "w") as memory:
        memory.write("\n".join(pattern) + "\n")
    pattern = [word[::-1] for word in pattern]
    view = os.path.join(args.build, "shift_view.v")
    kept = write_shift_view(view, connectivity, statements)
    print(f"shift view {view}: {kept} of {len(instances)} instances")
    bench = os.path.join(args.build, "scan_flush_tb.v")
    write_bench(bench, ports, cycles, pattern_file)
    program = os.path.join(args.build, "scan_flush.vvp")
    compile_log = os.path.join(args.build, "compile.log")
    with open(compile_log, "w") as log:
        compiled = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "scan_flush_tb", bench, cells,
                                   *macro_models, view], stdout=log, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        print(f"FAIL scan_flush: Icarus cannot compile the netlist, log {compile_log}")
        return 1
    try:
        run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        print("FAIL scan_flush: the shift run timed out")
        return 1
    observed = [line.split()[2][::-1] for line in run.stdout.splitlines() if line.startswith("SHIFT ")]
    if len(observed) != cycles:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print(f"FAIL scan_flush: the shift run gave {len(observed)} of {cycles} cycles")
        return 1
    print(f"shifted {cycles} cycles at {SHIFT_PERIOD_NS} ns with scan_en at 1")

    # RESULTS
    failures = 0
    for chain, (flops, parity) in enumerate(chains):
        delay, seen_parity = measure(chain, pattern, observed, cycles)
        polarity = "inverted" if parity else "true"
        if delay is None:
            verdict = "FAIL no shifted pattern at scan_out"
        elif delay != len(flops) or seen_parity != parity:
            seen = "inverted" if seen_parity else "true"
            verdict = f"FAIL shifts in {delay} cycles {seen}"
        else:
            verdict = "PASS"
        failures += verdict != "PASS"
        print(f"chain {chain:2}: {len(flops):5} flops, {polarity:8} {verdict}")
    lengths = [len(flops) for flops, _ in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(min(lengths), 1)
    print(f"lengths {min(lengths)} to {max(lengths)}, spread {spread:.1f}% (limit {SPREAD_LIMIT_PERCENT:.0f}%)")
    if spread > SPREAD_LIMIT_PERCENT:
        print("FAIL scan_flush: chain lengths spread beyond the limit")
        failures += 1
    missing = len(scan_flops - on_chains) + len(plain_flops)
    if missing:
        print(f"FAIL scan_flush: {missing} flops are on no chain")
        failures += 1
    print(f"{'PASS' if failures == 0 else 'FAIL'} scan_flush: {CHAINS} chains, {failures} failures")
    return 0 if failures == 0 else 1


# BAD INPUTS
def write_broken(source, target, fault, connectivity):
    if fault == "si":
        # The middle flop of chain 0 takes its SI from the net of the flop ahead of it, which skips one flop.
        flops, _ = trace_chain(connectivity, 0)
        if len(flops) < 3:
            raise ChainError("chain 0 is too short to break")
        before = flops[len(flops) // 2 - 1]
        changed = flops[len(flops) // 2]
        pin = "SI"
        new_net = connectivity.instances[before][1]["SI"]
        note = f"moved to {new_net}, the SI net of {before}"
    else:
        # A clock gate whose test enable is tied low stops its flops in shift, which only the run can show.
        gates = [name for name, (master, pins) in connectivity.instances.items()
                 if master.startswith("ICG") and pins.get("SE") and "'b" not in pins["SE"]]
        if not gates:
            raise ChainError("no clock gate has a test enable net")
        changed = sorted(gates)[0]
        pin = "SE"
        new_net = "1'b0"
        note = "tied low"
    with open(source) as netlist:
        text = netlist.read()
    master = connectivity.instances[changed][0]
    start = re.search(re.escape(master) + r"\s+" + re.escape(changed) + r"\s*\(", text).start()
    end = text.index(";", start)
    statement = re.sub(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({new_net})", text[start:end])
    with open(target, "w") as netlist:
        netlist.write(text[:start] + statement + text[end:])
    print(f"wrote {target}: {pin} of {changed} {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
