#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEVELS = ("ldpc_engine", "ldpc_frontend", "ldpc_top")
PARTITIONS = ("ldpc_engine", "ldpc_frontend")

# Chain numbering at the top, as "Interfaces and registers" gives it: a partition chain, or the
# clock whose top flops make up the chain.
TOP_CHAINS = {2 * e + i: (f"u_engine{e}", i) for e in range(4) for i in range(2)}
TOP_CHAINS.update({8: ("u_frontend", 0), 9: ("u_frontend", 1), 10: "core_clk", 11: "ring_clk"})

# The reset synchronizers are the only flops left out of scan.
UNSCANNED = re.compile(r"^u_(core|ring)_reset/u_sync/")

# Cycles of matching stream that must follow a chain's delay before the delay is believed.
WINDOW = 256


class NetlistError(Exception):
    pass


# NETLIST
class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.loads = {}
        self.drivers = {}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def port_bits(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = int(bounds[0]), int(bounds[1])
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    modules = {}
    for match in re.finditer(r"(?m)^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                bounds = (msb, lsb) if msb is not None else None
                for name in names.split(","):
                    bits = port_bits(net_name(name), bounds)
                    if direction == "input":
                        module.inputs += bits
                    elif direction in ("output", "inout"):
                        module.outputs += bits
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                module.instances.append(Instance("assign", f"assign {statement}",
                                                 {"A": net_name(assign.group(2)), "Y": net_name(assign.group(1))}))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise NetlistError(f"{path}: cannot read '{statement[:80]}'")
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", instance.group(3), re.S):
                if connection.startswith("{"):
                    nets = [net_name(n) for n in connection.strip("{}").split(",")]
                    for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                        pins[f"{pin}[{bit}]"] = net
                elif connection:
                    pins[pin] = net_name(connection)
            module.instances.append(Instance(instance.group(1), net_name(instance.group(2)), pins))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def cell_kind(cell, partitions):
    if cell in partitions:
        return "partition"
    if cell == "assign" or re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if re.match(r"ICG", cell):
        return "clock_gate"
    if re.match(r"SDF", cell):
        return "scan_flop"
    if re.match(r"(DFF|DHL|DLL)", cell):
        return "flop"
    return "logic"


def index_nets(module, partitions):
    for inst in module.instances:
        kind = cell_kind(inst.cell, partitions)
        for pin, net in inst.pins.items():
            if kind == "partition":
                output = pin in partitions[inst.cell].outputs
            else:
                output = pin in ("Y", "QN", "Q", "GCLK")
            table = module.drivers if output else module.loads
            table.setdefault(net, []).append((inst, pin))


# CHAIN TRACE
class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = 0
        self.inverted = 0
        self.members = []
        self.segments = []


def scan_targets(module, net, partitions):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        net, inverted = pending.pop()
        if net.startswith("scan_out[") and net in module.outputs:
            found.append(("port", net, inverted))
        for inst, pin in module.loads.get(net, ()):
            kind = cell_kind(inst.cell, partitions)
            if kind in ("buffer", "inverter") and pin == "A":
                output = inst.pins.get("Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    pending.append((output, inverted ^ (kind == "inverter")))
            elif kind == "scan_flop" and pin == "SI":
                found.append(("flop", inst, inverted))
            elif kind == "partition" and pin.startswith("scan_in["):
                found.append(("partition", (inst, pin), inverted))
    return found


def describe(target):
    kind, item, _ = target
    if kind == "port":
        return item
    if kind == "flop":
        return item.name
    return f"{item[0].name}/{item[1]}"


def trace_chain(module, index, partitions, partition_chains):
    chain = Chain(f"scan_in[{index}]")
    net = chain.start
    on_chain = set()
    while True:
        targets = scan_targets(module, net, partitions)
        if len(targets) != 1:
            names = ", ".join(describe(t) for t in targets[:4]) or "nothing"
            raise NetlistError(f"after {chain.flops} flops the chain reaches {len(targets)} scan inputs ({names})")
        kind, item, inverted = targets[0]
        chain.inverted ^= inverted
        if kind == "port":
            chain.end = item
            return chain
        if kind == "flop":
            if item.name in on_chain:
                raise NetlistError(f"the chain loops at {item.name}")
            on_chain.add(item.name)
            chain.members.append(item)
            chain.flops += 1
            if "QN" in item.pins:
                chain.inverted ^= 1
                net = item.pins["QN"]
            elif "Q" in item.pins:
                net = item.pins["Q"]
            else:
                raise NetlistError(f"{item.name} has no scan output")
            continue
        inst, pin = item
        inner_index = int(pin[len("scan_in["):-1])
        inner = partition_chains[inst.cell][inner_index]
        if isinstance(inner, str):
            raise NetlistError(f"{inst.name} chain {inner_index} is broken inside the partition")
        if inner.end != f"scan_out[{inner_index}]":
            raise NetlistError(f"{inst.name} chain {inner_index} leaves at {inner.end}")
        segment = (inst.name, inner_index)
        if segment in chain.segments:
            raise NetlistError(f"the chain loops through {inst.name} chain {inner_index}")
        chain.segments.append(segment)
        chain.flops += inner.flops
        chain.inverted ^= inner.inverted
        net = inst.pins.get(f"scan_out[{inner_index}]")
        if net is None:
            raise NetlistError(f"{inst.name}/scan_out[{inner_index}] is unconnected")


def clock_root(module, flop, partitions):
    net = flop.pins.get("CLK")
    for _ in range(64):
        if net is None:
            break
        if net in module.inputs:
            return net
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            break
        inst, _ = drivers[0]
        kind = cell_kind(inst.cell, partitions)
        if kind == "clock_gate":
            net = inst.pins.get("CLK")
        elif kind in ("buffer", "inverter"):
            net = inst.pins.get("A")
        else:
            return f"{inst.cell} {inst.name}"
    return "no clock port"


# SIMULATION MODELS
def liberty_files():
    pattern = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM",
                           "asap7sc7p5t_{}_{}_SS_nldm_2*.lib*")
    files = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavor in ("LVT", "RVT", "SLVT"):
            found = sorted(glob.glob(pattern.format(group, flavor)))
            if not found:
                raise NetlistError(f"no {group} {flavor} Liberty at the SS corner under {FLOW_HOME}")
            files.append(found[-1])
    return files


# The kit's clock gate is a latch_posedge_precontrol cell without a function, so read_liberty
# leaves it out. Every size and flavour of it takes the behaviour of the one model.
CLOCK_GATE_MODEL = os.path.join(HERE, "clock_gate_cell.v")
CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_R"


def write_models(work, modules, partitions):
    cells = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {f};" for f in liberty_files())
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"], "cell models", 600)
    with open(cells) as handle:
        modelled = set(re.findall(r"(?m)^module\s+(\S+?)\s*\(", handle.read()))
    macros = sorted(glob.glob(os.path.join(ROOT, "rtl", "macros", "*.v")))
    modelled |= {os.path.basename(path)[:-2] for path in macros} | set(modules)

    used = {}
    for module in modules.values():
        for inst in module.instances:
            if inst.cell != "assign":
                used.setdefault(inst.cell, False)
                used[inst.cell] |= bool(inst.pins)
    extra = []
    for cell, connected in sorted(used.items()):
        if cell in modelled:
            continue
        if cell_kind(cell, partitions) == "clock_gate":
            with open(CLOCK_GATE_MODEL) as handle:
                model = handle.read()
            if f"module {CLOCK_GATE_CELL} " not in model:
                raise NetlistError(f"{CLOCK_GATE_MODEL} holds no module {CLOCK_GATE_CELL}")
            extra.append(model.replace(f"module {CLOCK_GATE_CELL} ", f"module {cell} "))
        elif not connected:
            # Taps, fill and other cells without signal pins
            extra.append(f"module {cell};\nendmodule\n")
        else:
            raise NetlistError(f"no simulation model for {cell}")
    gates = os.path.join(work, "added_cells.v")
    with open(gates, "w") as handle:
        handle.write("\n".join(extra))
    return [cells, gates] + macros


def write_instance(work, module):
    ports = {}
    for bit in module.inputs + module.outputs:
        ports.setdefault(bit.split("[")[0], bit in module.inputs)
    lines = []
    for port, is_input in ports.items():
        if port in ("core_clk", "ring_clk", "scan_in", "scan_out"):
            value = port
        elif port in ("scan_en", "scan_mode", "core_rst_n", "ring_rst_n"):
            value = "1'b1"
        elif is_input:
            value = "'0"
        else:
            value = ""
        lines.append(f"        .{port} ({value})")
    with open(os.path.join(work, "dut_instance.svh"), "w") as handle:
        handle.write(f"    {module.name} dut (\n" + ",\n".join(lines) + "\n    );\n")


def run(command, what, timeout, log=None, cwd=None):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise NetlistError(f"{what}: {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise NetlistError(f"{what}: timed out after {timeout} s")
    if log:
        with open(log, "w") as handle:
            handle.write(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise NetlistError(f"{what} failed (exit {result.returncode}):\n{tail}")
    return result.stdout


# STREAM CHECK
def find_delay(driven, seen):
    """The shift delay and polarity under which the output repeats the input, or None."""
    flipped = driven.translate(str.maketrans("01", "10"))
    for delay in range(0, len(driven) - WINDOW + 1):
        tail = seen[delay:]
        if tail == driven[:len(tail)]:
            return delay, 0
        if tail == flipped[:len(tail)]:
            return delay, 1
    return None


def read_streams(path, chains):
    driven = [[] for _ in range(chains)]
    seen = [[] for _ in range(chains)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains:
                raise NetlistError(f"{path}: line {number} unreadable: {line.strip()}")
            for chain in range(chains):
                driven[chain].append(fields[0][chains - 1 - chain])
                seen[chain].append(fields[1][chains - 1 - chain])
    return ["".join(d) for d in driven], ["".join(s) for s in seen]


# MAIN
def netlist_path(level, given, work):
    path = given or os.path.join("build", level, "results", "asap7", level, "base", "6_final.odb")
    path = os.path.join(ROOT, path) if not os.path.isabs(path) else path
    if not os.path.isfile(path):
        raise NetlistError(f"{level}: no netlist or database at {path}")
    if not path.endswith(".odb"):
        return path
    netlist = os.path.join(work, f"{level}.v")
    environment = dict(os.environ, NETLIST_DATABASE=path, NETLIST_FILE=netlist)
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1",
                                 os.path.join(HERE, "write_netlist.tcl")],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=900)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        raise NetlistError(f"{level}: cannot write the netlist of {path}: {error}")
    if result.returncode != 0 or not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        raise NetlistError(f"{level}: openroad wrote no netlist from {path}:\n{result.stdout[-2000:]}")
    return netlist


def check_structure(level, modules, partitions, traced, report):
    """Coverage of every module and the traced form of each chain of the level."""
    for name in list(partitions) + [level]:
        module = modules[name]
        scan_flops = {i.name for i in module.instances if cell_kind(i.cell, partitions) == "scan_flop"}
        on_chains = set()
        for chain in traced[name]:
            if not isinstance(chain, str):
                on_chains |= {flop.name for flop in chain.members}
        report(bool(scan_flops) and scan_flops <= on_chains,
               f"{name}: {len(on_chains & scan_flops)} of {len(scan_flops)} scan flops on a chain")
        plain = [i.name for i in module.instances if cell_kind(i.cell, partitions) == "flop"]
        allowed = [n for n in plain if name == "ldpc_top" and UNSCANNED.match(n)]
        stray = sorted(set(plain) - set(allowed))
        report(not stray, f"{name}: {len(allowed)} reset synchronizer flops and {len(stray)} other flops "
                          f"left out of scan" + (f" ({', '.join(stray[:4])})" if stray else ""))

    expected = {}
    for index, chain in enumerate(traced[level]):
        label = f"chain {index:2d} scan_in[{index}]"
        if isinstance(chain, str):
            report(False, f"{label}: structure: {chain}")
            continue
        problems = []
        if chain.end != f"scan_out[{index}]":
            problems.append(f"ends at {chain.end}")
        if chain.flops == 0:
            problems.append("holds no flop")
        plan = TOP_CHAINS.get(index) if level == "ldpc_top" else "core_clk"
        if isinstance(plan, tuple):
            if chain.segments != [plan] or chain.members:
                problems.append(f"{plan[0]} chain {plan[1]} alone expected")
        else:
            if chain.segments:
                problems.append("passes through a partition")
            roots = {}
            for flop in chain.members:
                root = clock_root(modules[level], flop, partitions)
                roots[root] = roots.get(root, 0) + 1
            if set(roots) != {plan}:
                problems.append(f"clocked from {roots}, {plan} expected")
        where = "".join(f" through {instance} chain {inner}" for instance, inner in chain.segments)
        report(not problems, f"{label}: structure: to {chain.end}{where}, {chain.flops} flops, "
                             f"{'inverted' if chain.inverted else 'not inverted'}"
                             + "".join(f"; {problem}" for problem in problems))
        expected[index] = (chain.flops, chain.inverted)
    return expected


def simulate(level, modules, partitions, files, chains, work, seed):
    """Shifts every chain of the level at once and returns what went in and what came out."""
    scan_flops = {name: sum(1 for i in module.instances if cell_kind(i.cell, partitions) == "scan_flop")
                  for name, module in modules.items()}
    if level == "ldpc_top":
        total = scan_flops["ldpc_top"] + 4 * scan_flops["ldpc_engine"] + scan_flops["ldpc_frontend"]
    else:
        total = scan_flops[level]

    # Long enough for a chain that held every scan flop of the level.
    cycles = total + 2 * WINDOW
    streams = os.path.join(work, "streams.txt")
    sources = write_models(work, modules, partitions)
    write_instance(work, modules[level])
    obj = os.path.join(work, "obj")
    started = time.time()
    run(["verilator", "--binary", "-j", "2", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
         f"-GCHAINS={chains}", f"-GCYCLES={cycles}", f"+define+STREAM_FILE=\"{streams}\"",
         f"-I{work}", "--Mdir", obj, "-o", "scan_shift"]
        + sources + files + [os.path.join(HERE, "scan_shift_tb.sv")],
        "verilator build", 3600, log=os.path.join(work, "build.log"))
    built = time.time()
    if os.path.exists(streams):
        os.remove(streams)
    run([os.path.join(obj, "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        "simulation", 3600, log=os.path.join(work, "simulation.log"))
    driven, seen = read_streams(streams, chains)
    if len(driven[0]) != cycles:
        raise NetlistError(f"{streams}: {len(driven[0])} cycles recorded, {cycles} driven")
    print(f"simulation: {cycles} shift cycles, build {built - started:.0f} s, run {time.time() - built:.0f} s",
          flush=True)
    return driven, seen


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of one level's layout netlist.")
    parser.add_argument("level", choices=LEVELS)
    for level in LEVELS:
        parser.add_argument(f"--{level.split('_')[1]}", metavar="PATH",
                            help=f"{level} netlist (.v) or database (.odb); default: its 6_final.odb")
    parser.add_argument("--work", help="build folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "scan_shift", args.level))
    os.makedirs(work, exist_ok=True)
    results = []

    def report(ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}", flush=True)
        results.append(ok)

    def finish():
        passed = sum(results)
        print(f"scan shift {args.level}: {passed} passed, {len(results) - passed} failed")
        sys.exit(0 if results and all(results) else 1)

    # NETLISTS
    levels = [args.level] + (list(PARTITIONS) if args.level == "ldpc_top" else [])
    modules = {}
    files = []
    try:
        for level in levels:
            path = netlist_path(level, getattr(args, level.split("_")[1]), work)
            parsed = parse_netlist(path)
            if level not in parsed:
                raise NetlistError(f"{path} holds no module {level}")
            modules[level] = parsed[level]
            files.append(path)
            print(f"netlist {level}: {path}", flush=True)
    except (NetlistError, OSError) as error:
        report(False, f"netlists: {error}")
        finish()

    partitions = {name: modules[name] for name in PARTITIONS if name in modules and name != args.level}
    for module in modules.values():
        index_nets(module, partitions)

    # STRUCTURE
    traced = {}
    for name in list(partitions) + [args.level]:
        count = sum(1 for bit in modules[name].inputs if bit.startswith("scan_in["))
        traced[name] = []
        for index in range(count):
            try:
                traced[name].append(trace_chain(modules[name], index, partitions, traced))
            except NetlistError as error:
                traced[name].append(str(error))
    chains = len(traced[args.level])
    wanted = 12 if args.level == "ldpc_top" else 2
    report(chains == wanted, f"scan ports: {chains} scan_in bits, {wanted} expected")
    expected = check_structure(args.level, modules, partitions, traced, report)

    # SHIFT
    try:
        driven, seen = simulate(args.level, modules, partitions, files, chains, work, args.seed)
    except (NetlistError, OSError) as error:
        report(False, f"simulation: {error}")
        finish()

    for index in range(chains):
        label = f"chain {index:2d} scan_in[{index}]"
        found = find_delay(driven[index], seen[index])
        if found is None:
            others = [k for k in range(chains) if k != index and find_delay(driven[index], seen[k])]
            where = f"; it leaves at scan_out[{others[0]}]" if others else ""
            report(False, f"{label}: shift: the pattern never reaches scan_out[{index}]{where}")
            continue
        delay, inverted = found
        text = f"{label}: shift: {delay} cycles to scan_out[{index}], {'inverted' if inverted else 'not inverted'}"
        if index not in expected:
            report(False, text + "; no traced chain to compare with")
        elif expected[index] != (delay, inverted):
            flops, flip = expected[index]
            report(False, text + f"; {flops} flops, {'inverted' if flip else 'not inverted'} traced")
        else:
            report(True, text)
    finish()


if __name__ == "__main__":
    main()
