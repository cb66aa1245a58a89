import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8
PATTERN = 256
MARGIN = 64
THREADS = 3
PERIOD = 40.0
PROBES = 64
# pclk's edge after clk's at the pins in ns, and whether it lies inside the shift window. The simulation has
# no delays, so its lockup latches pass the right bit while pclk's edge is within half a period (20 ns) of
# clk's. STA moves each side by the insertion, latch and setup or hold delays of the paths through the
# latches (make shift-window: lead 16.283 ns and lag 19.691 ns, both at the slow corner), so each inside
# phase lies within both windows and each outside phase beyond both.
PHASES = [(0.0, True), (19.5, True), (-16.0, True), (20.5, False), (-20.5, False)]
HAND_MODELS = ["sg13g2_slgcp_1", "sg13g2_dllrq_1"]
MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

failures = []


def phase_name(offset):
    if offset == 0:
        return "in phase"
    return f"pclk {abs(offset):g} ns {'late' if offset > 0 else 'early'}"


def fail(message):
    failures.append(message)
    print(f"error: {message}")


def stop(message):
    print(f"error: {message}")
    print("FAIL")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            print("\n".join(handle.read().splitlines()[-20:]))
        stop(f"{os.path.basename(command[0])} failed, see {log}")


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+ofe\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        stop(f"{path} has no module ofe")
    body = module.group(2)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                for bit in range(int(lsb), int(msb) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
        instances[name.strip()] = (master, connections)
    assigns = re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M)
    return ports, instances, [(left.strip(), right.strip()) for left, right in assigns]


def read_outputs(paths):
    outputs = {}
    for path in paths:
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", open(path).read(), re.S):
            outputs[name] = set(re.findall(r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\]\s*)?(\w+)", body))
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.instances, assigns = read_netlist(path)
        self.driver = {}
        self.sinks = defaultdict(list)
        contested = []
        for name, (master, pins) in self.instances.items():
            if master not in outputs:
                stop(f"no model for {master} ({name})")
            for pin, net in pins.items():
                if not net:
                    continue
                if pin not in outputs[master]:
                    self.sinks[net].append((name, pin))
                elif net in self.driver:
                    contested.append(net)
                else:
                    self.driver[net] = (name, pin)
        for left, right in assigns:
            if left in self.driver:
                contested.append(left)
            self.driver[left] = ("assign", right)
            self.sinks[right].append(("assign", left))
        if contested:
            fail(f"{len(contested)} nets have two drivers, the first {contested[0]}")

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin, "")


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_flop(master):
    return master.startswith(("sg13g2_df", "sg13g2_sdf"))


def is_latch(master):
    return master.startswith("sg13g2_dl") and not master.startswith("sg13g2_dlygate")


def through_buffers(netlist, net):
    # the driving cell behind buffers and inverters, the net it drives, and the inversion on the way
    inverted = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return None, net, inverted
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        master = netlist.master(name)
        if not is_buffer(master) and not is_inverter(master):
            return name, net, inverted
        net = netlist.net(name, "A")
        inverted ^= is_inverter(master)
    return None, net, inverted


def clock_root(netlist, net, cache):
    visited = []
    while net not in cache:
        visited.append(net)
        name, source, _ = through_buffers(netlist, net)
        if name is not None and netlist.master(name).startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            net = netlist.net(name, "CLK")
            continue
        if name is None:
            cache[net] = source if netlist.ports.get(source) == "input" else f"undriven {source}"
        else:
            cache[net] = f"{netlist.master(name)} {name}"
    for step in visited:
        cache[step] = cache[net]
    return cache[net]


def scan_successors(netlist, net, ends):
    # scan inputs, latch inputs and chain ends that a net feeds through buffers and inverters
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.sinks.get(net, []):
            if name == "assign":
                stack.append((pin, inverted))
                continue
            master = netlist.master(name)
            if is_buffer(master):
                stack.append((netlist.net(name, "X"), inverted))
            elif is_inverter(master):
                stack.append((netlist.net(name, "Y"), inverted ^ 1))
            elif is_scan_flop(master) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif is_latch(master) and pin == "D":
                found.append(("latch", name, inverted))
            elif name in ends:
                found.append(("end", name, inverted))
    return found


# a flop whose reset pin a tie cell holds high has no reset state
def not_reset(netlist, name):
    reset = netlist.net(name, "RESET_B")
    if not reset:
        return False
    driver = through_buffers(netlist, reset)[0]
    return driver is not None and driver != "assign" and netlist.master(driver) == "sg13g2_tiehi"


def trace(netlist):
    # chain ends: each scan_out port behind the AND gate that scan_en opens
    ends = {}
    end_inversion = {}
    for index in range(CHAINS):
        port = f"scan_out[{index}]"
        if netlist.ports.get(port) != "output":
            stop(f"no output port {port}")
        gate, _, inverted = through_buffers(netlist, port)
        if gate is None or not netlist.master(gate).startswith("sg13g2_and2"):
            fail(f"{port} is not driven by an AND gate")
            continue
        ends[gate] = index
        end_inversion[index] = inverted
        enables = [pin for pin in ("A", "B") if through_buffers(netlist, netlist.net(gate, pin))[1] == "scan_en"]
        if len(enables) != 1:
            fail(f"{port}: gate {gate} is not opened by scan_en alone")

    # each chain from scan_in, one scan input after the other
    clocks = {}
    chains = []
    on_chain = set()
    for index in range(CHAINS):
        chain = {"flops": [], "latches": 0, "parity": [], "domains": [], "unreset": [], "crossings": [], "complete": False}
        chains.append(chain)
        net = f"scan_in[{index}]"
        if netlist.ports.get(net) != "input":
            stop(f"no input port {net}")
        inverted = 0
        latch = None
        while True:
            found = scan_successors(netlist, net, ends)
            if len(found) != 1:
                where = chain["flops"][-1] if chain["flops"] else net
                what = f"{len(found)} scan inputs ({', '.join(name for _, name, _ in found[:3])})" if found else "no scan input or chain end"
                fail(f"chain {index} breaks after {len(chain['flops'])} flops: {where} reaches {what}")
                break
            kind, name, step = found[0]
            inverted ^= step
            if kind == "end":
                if ends[name] != index:
                    fail(f"chain {index} ends on scan_out[{ends[name]}]")
                    break
                chain["parity"].append(inverted ^ end_inversion[index])
                chain["complete"] = True
                break
            if kind == "latch":
                chain["latches"] += 1
                if latch or not chain["flops"]:
                    fail(f"chain {index}: lockup latch {name} follows no flop")
                latch = name
                net = netlist.net(name, "Q")
                continue
            if name in on_chain:
                fail(f"chain {index} reaches {name} a second time")
                break
            on_chain.add(name)
            chain["parity"].append(inverted)
            chain["flops"].append(name)
            chain["unreset"].append(not_reset(netlist, name))
            domain = clock_root(netlist, netlist.net(name, "CLK"), clocks)
            if latch and len(chain["flops"]) > 1:
                chain["crossings"].append({"latch": latch, "launch": chain["flops"][-2], "receive": name,
                                           "domains": (chain["domains"][-1][0], domain), "inverted": inverted})
            latch = None
            if not chain["domains"] or chain["domains"][-1][0] != domain:
                chain["domains"].append([domain, 0])
            chain["domains"][-1][1] += 1
            net = netlist.net(name, "Q")
            inverted = 0

    flops = [name for name, (master, _) in netlist.instances.items() if is_flop(master)]
    stray = [name for name in flops if name not in on_chain]
    if stray:
        fail(f"{len(stray)} of {len(flops)} flops are on no chain, the first {stray[0]}")
    return chains, len(flops)


def mutate(source, target, kind, chains, netlist, seed):
    text = open(source).read()
    rng = random.Random(seed)
    index = rng.choice([index for index, chain in enumerate(chains) if len(chain["flops"]) > 8])
    flops = chains[index]["flops"]

    def escaped(name):
        return name + " " if name.startswith("\\") else name

    def reconnect(text, name, pin, net):
        start = re.search(rf"\s{re.escape(name)}\s*\(", text).start()
        end = text.index(");", start)
        body = re.sub(rf"\.{pin}\s*\([^()]*\)", lambda match: f".{pin}({escaped(net)})", text[start:end], count=1)
        return text[:start] + body + text[end:]

    if kind == "cut":
        position = rng.randrange(1, len(flops) - 1)
        text = reconnect(text, flops[position], "SCD", "")
        print(f"mutation: chain {index}, scan input of flop {position} ({flops[position]}) left open")
    elif kind == "swap":
        first, second = sorted(rng.sample(range(1, len(flops) - 1), 2))
        text = reconnect(text, flops[first], "SCD", netlist.net(flops[second], "SCD"))
        text = reconnect(text, flops[second], "SCD", netlist.net(flops[first], "SCD"))
        print(f"mutation: chain {index}, scan inputs of flops {first} and {second} swapped")
    elif kind == "lockup":
        latches = [name for name, (master, _) in netlist.instances.items() if is_latch(master)]
        if not latches:
            stop("no lockup latch to bypass")
        for latch in latches:
            data = netlist.net(latch, "D")
            for name, pin in netlist.sinks[netlist.net(latch, "Q")]:
                text = reconnect(text, name, pin, data)
            text = reconnect(text, latch, "D", "")
        print(f"mutation: {len(latches)} lockup latches bypassed by a wire")
    open(target, "w").write(text)


def add_probes(source, target, netlist, chains):
    # a copy of the netlist with an output port scan_probe on the flops either side of each lockup latch, so that
    # the cycle in which each latch passes its bit is seen
    nets = []
    for chain in chains:
        for crossing in chain["crossings"]:
            for flop, domain in zip((crossing["launch"], crossing["receive"]), crossing["domains"]):
                if domain not in ("clk", "pclk"):
                    stop(f"{flop} is clocked from {domain}, not clk or pclk")
                crossing.setdefault("bits", []).append(len(nets))
                nets.append(netlist.net(flop, "Q"))
    if len(nets) > PROBES:
        stop(f"{len(nets)} flops at lockup latches, more than the {PROBES} probes")
    text = open(source).read()
    header = re.search(r"\bmodule\s+ofe\s*\(.*?\);", text, re.S)
    if not header:
        stop(f"{source} has no module ofe")
    body_end = text.index("endmodule", header.end())
    escaped = [net + " " if net.startswith("\\") else net for net in nets]
    assigns = "".join(f"  assign scan_probe[{bit}] = {net};\n" for bit, net in enumerate(escaped))
    if len(nets) < PROBES:
        assigns += f"  assign scan_probe[{PROBES - 1}:{len(nets)}] = 0;\n"
    opening = re.sub(r"\(", "(scan_probe, ", header.group(0), count=1)
    text = (text[:header.start()] + opening + f"\n  output [{PROBES - 1}:0] scan_probe;\n" + text[header.end():body_end]
            + assigns + text[body_end:])
    open(target, "w").write(text)
    return len(nets)


def write_models(build, kit):
    library = f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    if not os.path.exists(library):
        stop(f"missing {library}")
    models = os.path.join(build, "cells.v")
    script = f"read_liberty -ignore_miss_func -ignore_miss_data_latch {library}; delete {' '.join(HAND_MODELS)}; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], os.path.join(build, "cells.log"))
    return models


def build_model(build, netlist_path, models, kit):
    sram = f"{kit}/sg13g2_sram/verilog"
    sources = [models] + [os.path.join(HERE, f"{name}.v") for name in HAND_MODELS]
    sources += [f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"] + [f"{sram}/{macro}.v" for macro in MACROS]
    for path in sources:
        if not os.path.exists(path):
            stop(f"missing {path}")
    # the simulation takes seconds, so the compiler's optimization would only slow the build
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(THREADS), "--no-timing",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN",
               "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "ofe", "-Mdir", os.path.join(build, "obj"), "-o", "scan_shift",
               *sources, netlist_path, os.path.join(HERE, "scan_shift.cpp")]
    run(command, os.path.join(build, "verilator.log"))
    return os.path.join(build, "obj", "scan_shift")


def read_samples(path, cycles):
    samples = {}
    current = None
    for line in open(path):
        fields = line.split()
        if fields[0] == "phase" and len(fields) == 2:
            current = samples.setdefault(int(fields[1]), [])
        elif current is not None and len(fields) == 3:
            current.append([int(field, 16) for field in fields])
        else:
            stop(f"{path}: unexpected line {line.strip()}")
    for phase, values in samples.items():
        if len(values) != cycles:
            stop(f"phase {phase} ps: {len(values)} samples for {cycles} cycles")
    return {phase: np.array(values, dtype=np.uint64) for phase, values in samples.items()}


def describe(delay):
    return "never reappears" if delay is None else f"reappears after {delay} cycles"


def check_crossing(index, crossing, words, offset, phase):
    # clk's edge k opens cycle k and pclk's edge k comes offset later, so with pclk early the edge of cycle k is
    # sampled in cycle k - 1. The receiving flop must hold after its edge k what the launching flop held after
    # edge k - 1.
    edges = []
    for bit, domain in zip(crossing["bits"], crossing["domains"]):
        column = 1 if domain == "clk" else 2
        values = ((words[:, column] >> np.uint64(bit)) & np.uint64(1)).astype(np.uint8)
        if domain == "pclk" and offset < 0:
            values = np.concatenate(([values[0]], values[:-1]))
        edges.append(values)
    launched, received = edges
    launched = launched ^ crossing["inverted"]
    start = 4
    if len(set(launched[start:].tolist())) < 2:
        return None, f"chain {index}, {phase}: no bit change reaches {crossing['latch']}"
    fits = [delay for delay in range(4) if (received[start:] == launched[start - delay:len(launched) - delay]).all()]
    if len(fits) != 1:
        return None, f"chain {index}, {phase}: {crossing['receive']} follows {crossing['launch']} at no single delay ({fits})"
    delay = fits[0]
    if delay != 1:
        return delay, (f"chain {index}, {phase}: {crossing['latch']} from {crossing['domains'][0]} to {crossing['domains'][1]} "
                       f"passes its bit after {delay} cycles, not 1")
    return delay, None


def check_chain(index, chain, bits_in, bits_out, phase):
    length = len(chain["flops"])
    parity = np.array(chain["parity"], dtype=np.uint8)
    expected = bits_in[:PATTERN] ^ np.bitwise_xor.reduce(parity)

    # the first delay at which the output repeats the pattern
    windows = np.lib.stride_tricks.sliding_window_view(bits_out, PATTERN)
    fits = np.flatnonzero((windows == expected).all(axis=1))
    measured = int(fits[0]) if len(fits) else None
    if not chain["complete"]:
        return measured, [f"chain {index}, {phase}: no traced length to compare, the pattern {describe(measured)}"]

    # the reset state comes out first, the last flop's first; a flop without a reset gives no known bit
    flushed = np.bitwise_xor.accumulate(parity[::-1])[:-1]
    known = ~np.array(chain["unreset"][::-1], dtype=bool)
    problems = []
    mismatch = np.flatnonzero((bits_out[:length] != flushed) & known)
    if len(mismatch):
        cycle = int(mismatch[0])
        problems.append(f"chain {index}, {phase}: reset state not shifted out, cycle {cycle} reads {bits_out[cycle]} for {flushed[cycle]}")
    mismatch = np.flatnonzero(bits_out[length:length + PATTERN] != expected)
    if len(mismatch):
        bit = int(mismatch[0])
        problems.append(f"chain {index}, {phase}: pattern bit {bit} reads {bits_out[length + bit]} for {expected[bit]} at cycle {length + bit}")
    if measured != length:
        problems.append(f"chain {index}, {phase}: the netlist traces {length} flops, the pattern {describe(measured)}")
    return measured, problems


def main():
    parser = argparse.ArgumentParser(description="shifts a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", nargs="?", default="build/ofe/6_final.v", help="netlist (.v), or a database (.odb) to write one from")
    parser.add_argument("--build", default="build/ofe/scan_shift")
    parser.add_argument("--mutate", choices=["cut", "swap", "lockup"], help="check a damaged copy of the netlist instead")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.time()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        stop("PDK_ROOT is not set")
    kit = f"{kit}/ihp-sg13g2/libs.ref"
    for tool in ("verilator", "yosys") + (("openroad",) if args.netlist.endswith(".odb") else ()):
        if not shutil.which(tool):
            stop(f"{tool} is not on PATH")
    if not os.path.exists(args.netlist):
        stop(f"missing netlist {args.netlist}")
    os.makedirs(args.build, exist_ok=True)

    netlist_path = args.netlist
    if netlist_path.endswith(".odb"):
        netlist_path = os.path.join(args.build, "netlist.v")
        script = os.path.join(args.build, "write_netlist.tcl")
        open(script, "w").write(f"read_db {args.netlist}\nwrite_verilog {netlist_path}\n")
        run(["openroad", "-no_init", "-exit", script], os.path.join(args.build, "write_netlist.log"))

    models = write_models(args.build, kit)
    sram = f"{kit}/sg13g2_sram/verilog"
    outputs = read_outputs([models] + [os.path.join(HERE, f"{name}.v") for name in HAND_MODELS] + [f"{sram}/{macro}.v" for macro in MACROS])
    netlist = Netlist(netlist_path, outputs)
    chains, flop_count = trace(netlist)

    if args.mutate:
        if failures:
            stop("the netlist fails before it is damaged")
        mutant = os.path.join(args.build, f"mutant_{args.mutate}.v")
        mutate(netlist_path, mutant, args.mutate, chains, netlist, args.seed)
        netlist_path = mutant
        netlist = Netlist(netlist_path, outputs)
        chains, flop_count = trace(netlist)

    probed_path = os.path.join(args.build, "probed.v")
    probes = add_probes(netlist_path, probed_path, netlist, chains)

    print(f"netlist {netlist_path}: {len(netlist.instances)} instances, {flop_count} flops")
    for index, chain in enumerate(chains):
        domains = ", ".join(f"{domain} {count}" for domain, count in chain["domains"])
        broken = "" if chain["complete"] else ", broken"
        print(f"chain {index}: {len(chain['flops'])} flops, {chain['latches']} lockup latches, "
              f"{sum(chain['parity'])} inversions, {sum(chain['unreset'])} without reset, domains {domains}{broken}")
    for index, chain in enumerate(chains):
        for crossing in chain["crossings"]:
            print(f"chain {index}: {crossing['latch']} from {crossing['launch']} ({crossing['domains'][0]}) "
                  f"to {crossing['receive']} ({crossing['domains'][1]})")
    print(f"trace: {sum(len(chain['flops']) for chain in chains)} flops in {CHAINS} chains, {probes} probes, {time.time() - started:.0f} s")

    executable = build_model(args.build, probed_path, models, kit)
    print(f"verilator build: {time.time() - started:.0f} s")

    # random bits into all chains at once, then zeros until the longest chain has shifted them out
    rng = np.random.default_rng(args.seed)
    cycles = max(len(chain["flops"]) for chain in chains) + MARGIN + PATTERN
    pattern = np.zeros((cycles, CHAINS), dtype=np.uint8)
    pattern[:PATTERN] = rng.integers(0, 2, size=(PATTERN, CHAINS))
    pattern_path = os.path.join(args.build, "pattern.hex")
    samples_path = os.path.join(args.build, "samples.hex")
    weights = 1 << np.arange(CHAINS)
    with open(pattern_path, "w") as handle:
        handle.writelines(f"{int(word):02x}\n" for word in pattern @ weights)
    offsets = [round(offset * 1000) for offset, _ in PHASES]
    if any(abs(offset) >= PERIOD * 1000 for offset in offsets):
        stop("a phase of a period or more")
    run([executable, pattern_path, samples_path, *map(str, offsets), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
        os.path.join(args.build, "simulation.log"))
    samples = read_samples(samples_path, cycles)
    if sorted(samples) != sorted(offsets):
        stop(f"the simulation wrote phases {sorted(samples)} ps for {sorted(offsets)} ps")
    print(f"simulation: {len(PHASES)} clock phases of {cycles} shift cycles, {time.time() - started:.0f} s")

    # Outside the window the latch into pclk and the latch out of it each pass their bit a cycle off, in
    # opposite directions, so chain 3 keeps its length end to end and only the probes show the fault.
    for (offset, inside), picoseconds in zip(PHASES, offsets):
        name = phase_name(offset)
        words = samples[picoseconds]
        scan_out = (words[:, 0] & np.uint64(0xff)).astype(np.uint8)
        problems = []
        measured = []
        for index, chain in enumerate(chains):
            delay, seen = check_chain(index, chain, pattern[:, index], (scan_out >> index) & 1, name)
            measured.append(delay)
            problems += seen
        crossing_faults = 0
        delays = []
        for index, chain in enumerate(chains):
            for crossing in chain["crossings"]:
                delay, seen = check_crossing(index, crossing, words, picoseconds, name)
                delays.append("-" if delay is None else str(delay))
                if seen:
                    problems.append(seen)
                    crossing_faults += delay is not None
        shown = " ".join("-" if delay is None else str(delay) for delay in measured)
        passed = f"the lockup latches pass their bits after {' '.join(delays)} cycles" if delays else "no lockup latch"
        print(f"{name}: the pattern reappears after {shown} cycles, {passed}")
        if inside:
            for problem in problems:
                fail(problem)
            continue
        for problem in problems:
            print(f"outside the window: {problem}")
        if not delays:
            fail(f"{name} is outside the window, but there is no lockup latch to pass a bit in the wrong cycle")
        elif not crossing_faults:
            fail(f"{name} is outside the window, but every lockup latch passes its bit in the right cycle")

    print(f"{len(failures)} failures, {time.time() - started:.0f} s")
    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
