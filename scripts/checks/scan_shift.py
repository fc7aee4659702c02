#!/usr/bin/env python3
"""Traces the scan chains of a lidar_seg gate netlist and shifts a pattern through all of them."""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# chain index to clock, from the specification's Test section
CHAIN_CLOCKS = ["clk"] * 8 + ["ring_clk"]

SCAN_FLOP = re.compile(r"sg13g2_sdf")
FLOP = re.compile(r"sg13g2_s?df")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
REPEATER = re.compile(r"sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")

# Every flop output gets this delay in simulation. The clock trees have zero delay
# there, so without it a flop on a short branch updates before a flop on a long
# branch has sampled it.
FLOP_DELAY_NS = 0.1

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.port_nets = {}

    def net(self, name):
        while self.alias.get(name, name) != name:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[second] = first


def read_netlist(path):
    """Reads a flat netlist as OpenROAD writes it."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    connections = []
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise ValueError(f"{path}: expected '{value}' near token {position}, found '{tokens[position]}'")
        position += 1

    def reference():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            nets = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                nets += reference()
            position += 1
            return nets
        name = token[1:] if token.startswith("\\") else token
        if tokens[position] == "[" and not token.startswith("\\"):
            name += "[" + tokens[position + 1] + "]"
            position += 3
        return [name]

    while position < len(tokens):
        word = tokens[position]
        if word in ("module", "wire"):
            position = tokens.index(";", position) + 1
        elif word == "endmodule":
            position += 1
        elif word in ("input", "output", "inout"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for name in (w for w in words if w != ","):
                bits = [name] if width is None else \
                    [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                for bit in bits:
                    netlist.ports[bit] = word
            position = end + 1
        elif word == "assign":
            position += 1
            left = reference()
            expect("=")
            right = reference()
            expect(";")
            for a, b in zip(left, right):
                netlist.join(a, b)
        else:
            master = word
            name = tokens[position + 1]
            name = name[1:] if name.startswith("\\") else name
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                pins[pin] = [] if tokens[position] == ")" else reference()
                expect(")")
            position += 1
            expect(";")
            netlist.instances[name] = (master, pins)

    for port, direction in netlist.ports.items():
        netlist.port_nets.setdefault(netlist.net(port), []).append(port)
    masters = {master for master, _ in netlist.instances.values()}
    outputs = cell_outputs(masters)
    for name, (master, pins) in netlist.instances.items():
        if master not in outputs:
            raise ValueError(f"{path}: no model for {master} ({name})")
        for pin, nets in pins.items():
            for net in nets:
                target = netlist.drivers if pin in outputs[master] else netlist.loads
                target[netlist.net(net)].append((name, pin))
    return netlist


def cell_outputs(masters):
    """Output pins of every cell and macro, read from the kit's models."""
    files = [STDCELL_MODELS / "sg13g2_stdcell.v"]
    files += [SRAM_MODELS / f"{master}.v" for master in masters if master.startswith("RM_IHPSG13_")]
    outputs = {}
    for path in files:
        if not path.exists():
            raise ValueError(f"missing cell model {path}")
        text = path.read_text()
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declared in re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                names |= {name.strip() for name in declared.split(",")}
            outputs[module] = names
    return outputs


def output_net(netlist, instance, pin):
    nets = netlist.instances[instance][1].get(pin, [])
    return netlist.net(nets[0]) if nets else None


def scan_sinks(netlist, start, inverted=0):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    pending = [(start, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for port in netlist.port_nets.get(net, []):
            if port.startswith("scan_out["):
                found.append((port, inverted))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.instances[instance][0]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((instance, inverted))
            elif REPEATER.match(master):
                pending.append((output_net(netlist, instance, "X"), inverted))
            elif INVERTER.match(master):
                pending.append((output_net(netlist, instance, "Y"), 1 - inverted))
    return found


def clock_domains(netlist):
    """Clock of every flop, found by walking each clock port through buffers, inverters and gates."""
    domains = defaultdict(set)
    for clock in sorted(set(CHAIN_CLOCKS)):
        pending = [netlist.net(clock)]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.loads.get(net, []):
                master = netlist.instances[instance][0]
                if FLOP.match(master) and pin == "CLK":
                    domains[instance].add(clock)
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    pending.append(output_net(netlist, instance, "GCLK"))
                elif REPEATER.match(master):
                    pending.append(output_net(netlist, instance, "X"))
                elif INVERTER.match(master):
                    pending.append(output_net(netlist, instance, "Y"))
    return domains


def trace_chains(netlist):
    """Returns each chain's flops in shift order and its inversion, and a list of faults."""
    faults = []
    chains = []
    owner = {}
    for index in range(len(CHAIN_CLOCKS)):
        port = f"scan_in[{index}]"
        if port not in netlist.ports:
            faults.append(f"chain {index}: no port {port}")
            chains.append(None)
            continue
        net = netlist.net(port)
        flops = []
        parity = 0
        while True:
            sinks = scan_sinks(netlist, net)
            last = flops[-1] if flops else port
            if len(sinks) != 1:
                names = ", ".join(name for name, _ in sinks[:4]) or "nothing"
                faults.append(f"chain {index}: {last} reaches {len(sinks)} scan inputs or ports ({names})")
                flops = None
                break
            target, inverted = sinks[0]
            parity ^= inverted
            if target in netlist.ports:
                if target != f"scan_out[{index}]":
                    faults.append(f"chain {index}: ends at {target} after {len(flops)} flops")
                    flops = None
                break
            if target in owner:
                faults.append(f"chain {index}: {last} shifts into {target}, already on chain {owner[target]}")
                flops = None
                break
            owner[target] = index
            flops.append(target)
            net = output_net(netlist, target, "Q")
            inverse = output_net(netlist, target, "Q_N")
            if inverse is not None and scan_sinks(netlist, inverse):
                faults.append(f"chain {index}: {target} shifts from Q_N, which the trace does not follow")
                flops = None
                break
        chains.append(None if flops is None else (flops, parity))

    scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    unchained = [name for name in scan_flops if name not in owner]
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain: " + ", ".join(sorted(unchained)[:5]))

    domains = clock_domains(netlist)
    for name in scan_flops:
        if len(domains[name]) != 1:
            clocks = " and ".join(sorted(domains[name])) or "no clock port"
            faults.append(f"scan flop {name} is clocked by {clocks}")
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        crossing = [name for name in chain[0] if domains[name] != {CHAIN_CLOCKS[index]}]
        if crossing:
            faults.append(f"chain {index}: {len(crossing)} flops outside {CHAIN_CLOCKS[index]}, first {crossing[0]}")
    return chains, len(scan_flops), faults


def simulation_models(folder):
    """Writes the kit's cell models in the form Icarus accepts and returns the files to compile."""
    folder.mkdir(parents=True, exist_ok=True)
    text = (STDCELL_MODELS / "sg13g2_stdcell.v").read_text()

    # Icarus rejects the kit's ifnone edge paths, so the specify blocks are dropped.
    # The delayed_ nets that their timing checks drove are then tied to the ports.
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    def tie_delayed(match):
        names = [name.strip() for name in match.group(2).split(",")]
        assigns = "".join(f"{match.group(1)}assign {name} = {name[len('delayed_'):]};\n" for name in names)
        return match.group(0) + "\n" + assigns

    text = re.sub(r"^(\s*)wire\s+(delayed_[^;]*);", tie_delayed, text, flags=re.M)
    text, flops = re.subn(r"^(\s*)(ihp_dff\w*)\s*\(", rf"\1\2 #({FLOP_DELAY_NS}) (", text, flags=re.M)
    if "specify" in text or flops == 0:
        raise ValueError("the cell models no longer have the layout this script expects")
    cells = folder / "sg13g2_stdcell_sim.v"
    cells.write_text(text)
    return [str(cells), str(STDCELL_MODELS / "sg13g2_udp.v")] + \
        [str(SRAM_MODELS / name) for name in SRAM_CORES] + ["-y", str(SRAM_MODELS)]


def compile_simulation(testbench, top, netlist_path, folder, log):
    """Compiles a testbench with the gate netlist and returns the simulation image."""
    image = folder / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-Y", ".v", "-s", top, "-o", str(image),
               str(testbench), str(netlist_path)] + simulation_models(folder)
    result = subprocess.run(command, capture_output=True, text=True)
    log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"iverilog failed ({result.returncode}): {result.stderr.strip()[-400:]}")
    return image


def compare_shift(trace, length, inverted, index):
    """Checks one chain's scan_out against its scan_in delayed by the chain length."""
    inputs = [line[0][index] for line in trace]
    outputs = [line[1][index] for line in trace]
    checked = 0
    for cycle in range(length, len(trace)):
        expected = inputs[cycle - length]
        if inverted:
            expected = "1" if expected == "0" else "0"
        if outputs[cycle] != expected:
            return f"scan_out[{index}] is {outputs[cycle]} at cycle {cycle}, expected {expected}", checked
        checked += 1
    return None, checked


def measured_delay(trace, inverted, index, limit):
    """Smallest delay at which scan_out matches scan_in, for the failure report."""
    for delay in range(limit):
        if compare_shift(trace, delay, inverted, index)[0] is None:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the verdict NAME.txt and the work folder NAME with its log")
    parser.add_argument("--name", default="scan_shift")
    parser.add_argument("--margin", type=int, default=256, choices=range(64, 100000), metavar="CYCLES",
                        help="cycles shifted beyond the longest chain, at least 64")
    parser.add_argument("--seed", type=int, default=20240)
    args = parser.parse_args()

    out = Path(args.out)
    work = out / args.name
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / "check.log"
    verdict_path = out / f"{args.name}.txt"
    verdict_path.unlink(missing_ok=True)
    start = time.monotonic()
    faults = []

    with open(log_path, "w") as log:
        def say(line):
            print(line)
            log.write(line + "\n")
            log.flush()

        # chains from the netlist
        say(f"netlist {args.netlist}")
        try:
            netlist = read_netlist(args.netlist)
            chains, flop_count, faults = trace_chains(netlist)
        except (OSError, ValueError, IndexError) as error:
            chains, flop_count, faults = [], 0, [f"netlist not read: {error}"]
        say(f"{flop_count} scan flops, {sum(len(c[0]) for c in chains if c)} on traced chains, "
            f"read and traced in {time.monotonic() - start:.0f} s")
        for index, chain in enumerate(chains):
            if chain:
                flops, inverted = chain
                say(f"chain {index}  {CHAIN_CLOCKS[index]:<8} {len(flops):4d} flops  "
                    f"{'inverting' if inverted else 'in phase'}  first {flops[0]}  last {flops[-1]}")
        for fault in faults:
            say(f"FAULT {fault}")

        # shift simulation
        traced = [(index, chain) for index, chain in enumerate(chains) if chain]
        if traced:
            longest = max(len(chain[0]) for _, chain in traced)
            cycles = longest + args.margin
            trace_path = work / "shift_trace.txt"
            trace_path.unlink(missing_ok=True)
            try:
                phase = time.monotonic()
                image = compile_simulation(PROJECT / "tb" / "scan_shift_tb.sv", "scan_shift_tb",
                                           args.netlist, work, log)
                say(f"compiled in {time.monotonic() - phase:.0f} s")
                phase = time.monotonic()
                command = ["vvp", "-n", str(image), f"+cycles={cycles}", f"+seed={args.seed}",
                           f"+trace={trace_path}"]
                result = subprocess.run(command, capture_output=True, text=True)
                log.write(result.stdout + result.stderr)
                if result.returncode != 0:
                    raise RuntimeError(f"vvp failed ({result.returncode})")
                trace = [line.split() for line in trace_path.read_text().splitlines()]
                trace = [(fields[1][::-1], fields[2][::-1]) for fields in trace]
                if len(trace) != cycles:
                    raise RuntimeError(f"trace has {len(trace)} cycles of {cycles}")
                say(f"shifted {cycles} cycles at seed {args.seed} in {time.monotonic() - phase:.0f} s")
                for index, (flops, inverted) in traced:
                    problem, checked = compare_shift(trace, len(flops), inverted, index)
                    if problem:
                        delay = measured_delay(trace, inverted, index, cycles - 64)
                        seen = f"matches at delay {delay}" if delay is not None else "matches at no delay"
                        faults.append(f"chain {index}: {problem}; traced length {len(flops)}, {seen}")
                        say(f"FAULT {faults[-1]}")
                    else:
                        say(f"chain {index}: {checked} bits out at delay {len(flops)}, all match")
            except (OSError, RuntimeError) as error:
                faults.append(f"simulation not run: {error}")
                say(f"FAULT {faults[-1]}")
        else:
            faults.append("no chain traced, nothing to simulate")
            say(f"FAULT {faults[-1]}")

        elapsed = time.monotonic() - start
        lengths = " ".join(str(len(chain[0])) if chain else "-" for chain in chains)
        if faults:
            verdict = f"scan-shift FAIL {len(faults)} faults, first: {faults[0]} ({elapsed:.0f} s)"
        else:
            verdict = f"scan-shift PASS {len(chains)} chains of {lengths} flops, {flop_count} scan flops ({elapsed:.0f} s)"
        say(verdict)
    verdict_path.write_text(verdict + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
