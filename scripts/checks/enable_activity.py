#!/usr/bin/env python3
"""Enable duty and change rate of every register group of lidar_seg on a bench run."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
FLOP_TYPES = {"$dff", "$adff", "$dffe", "$adffe"}
GATE_CELL = "sg13g2_slgcp_1"

# kit models for the simulation
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

GATE_MODEL = """\
// latch-based clock gate, as the kit's Liberty states it
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def run(command, log, cwd=PROJECT):
    log.write("$ " + " ".join(str(part) for part in command) + "\n")
    log.flush()
    result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed ({result.returncode}), see {log.name}")


def elaborate(design, work, log):
    """Generic netlist after proc and opt_dff, so every enable is a single net."""
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    libraries = [pdk / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [pdk / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]
    for library in libraries:
        if not library.is_file():
            raise RuntimeError(f"no Liberty at {library}")
    sources = " ".join(design["files"])
    script = "\n".join(
        [f"read_liberty -lib {library}" for library in libraries]
        + [
            f"read_slang {sources} --top {design['top']}",
            f"hierarchy -top {design['top']}",
            "proc",
            f"write_json {work / 'processed.json'}",
            "flatten",
            "opt_expr",
            "opt_clean",
            "memory -nomap",
            "memory_map",
            "opt -nosdff",
            "opt_dff -nosdff",
            "opt_clean",
            f"write_json {work / 'flat.json'}",
        ]
    )
    (work / "elaborate.ys").write_text(script + "\n")
    run(["yosys", "-q", "-l", str(work / "yosys.log"), str(work / "elaborate.ys")], log)
    return json.loads((work / "processed.json").read_text()), json.loads((work / "flat.json").read_text())


def register_names(processed, top):
    """Registers by name: read_slang names every flop it infers $driver$NAME."""
    names = set()
    for name, cell in processed["modules"][top]["cells"].items():
        if name.startswith("$driver$") and "dff" in cell["type"]:
            names.add(name[len("$driver$"):])
    if not names:
        raise RuntimeError("no named flop in the processed design")
    return names


def register_name(bit, names, registers):
    """Name of a flop's output, preferring the register that drives it over ports it feeds."""
    candidates = sorted(names.get(bit, []), key=lambda text: (-text.count("."), text))
    for name in candidates:
        if name in registers:
            return name
    return candidates[0] if candidates else f"bit{bit}"


def collect_groups(processed, flat, top):
    module = flat["modules"][top]
    registers_known = register_names(processed, top)
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)
    clk = module["ports"]["clk"]["bits"][0]
    ring_clk = module["ports"]["ring_clk"]["bits"][0]

    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            gate_name = name.rsplit(".u_cell", 1)[0]
            gates[cell["connections"]["GCLK"][0]] = (gate_name, cell["connections"]["CLK"][0])

    groups = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        connections = cell["connections"]
        clock = connections["CLK"][0]
        if clock in gates:
            gate, root = gates[clock]
        else:
            gate, root = "", clock
        if root == clk:
            domain = "clk"
        elif root == ring_clk:
            domain = "ring_clk"
        else:
            raise RuntimeError(f"flop {name} has a clock from neither port")
        block = cell["attributes"].get("src", "").split("|")[0].rsplit(".", 1)[0]
        enable = connections.get("EN", [None])[0]
        polarity = int(cell["parameters"].get("EN_POLARITY", "1"), 2) if enable is not None else 1
        if isinstance(enable, str) and enable == str(polarity):
            enable = None
        registers = []
        for bit in connections["Q"]:
            registers.append(register_name(bit, names, registers_known))
        if enable is None:
            key = (clock, None, 1, registers[0])
        else:
            key = (clock, enable, polarity, block)
        group = groups.setdefault(key, {
            "clock": clock, "enable": enable, "polarity": polarity, "gate": gate,
            "domain": domain, "block": block, "registers": [], "bits": [],
        })
        group["bits"].extend(connections["Q"])
        group["registers"].extend(registers)
    return module, clk, ring_clk, list(groups.values())


def instrument(module, groups):
    """Adds the enables, clocks and outputs of every group as ports of the top."""
    enables, clocks, states = [], [], []
    for group in groups:
        enable = group["enable"]
        enables.append("1" if enable is None else enable)
        if group["clock"] not in clocks:
            clocks.append(group["clock"])
        group["clock_index"] = clocks.index(group["clock"])
        group["state_low"] = len(states)
        states.extend(group["bits"])
    module["ports"]["activity_enable"] = {"direction": "output", "bits": enables}
    module["ports"]["activity_clock"] = {"direction": "output", "bits": clocks}
    module["ports"]["activity_state"] = {"direction": "output", "bits": states}
    for name, bits in (("activity_enable", enables), ("activity_clock", clocks), ("activity_state", states)):
        module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}


def monitor_source(top, groups):
    """Counts loads and changes over the whole run and over the traffic window.

    The traffic window runs from the first beat accepted on the return port
    to the last, the span that the bench's returns_per_cycle divides by.
    """
    count = len(groups)
    lines = [
        "module enable_activity_monitor (",
        "  input wire clk, input wire rst_n, input wire ring_clk, input wire ring_rst_n,",
        "  input wire ret_valid, input wire ret_ready,",
        f"  input wire [{count - 1}:0] enable,",
        f"  input wire [{max(group['clock_index'] for group in groups)}:0] clock,",
        f"  input wire [{sum(len(group['bits']) for group in groups) - 1}:0] state",
        ");",
        "  bit started = 0, accepted = 0;",
        "  longint unsigned cycles = 0, ring_cycles = 0;",
        "  longint unsigned traffic_cycles = 0, traffic_ring_cycles = 0;",
        "  longint unsigned window_cycles = 0, window_ring_cycles = 0;",
        f"  longint unsigned loads [{count}], changes [{count}];",
        f"  longint unsigned traffic_loads [{count}], traffic_changes [{count}];",
        f"  longint unsigned window_loads [{count}], window_changes [{count}];",
        "  initial begin",
        f"    for (int g = 0; g < {count}; g++) begin",
        "      loads[g] = 0; changes[g] = 0; traffic_loads[g] = 0; traffic_changes[g] = 0;",
        "      window_loads[g] = 0; window_changes[g] = 0;",
        "    end",
        "  end",
        "",
        "  always @(posedge clk) begin",
        "    accepted = rst_n && ret_valid && ret_ready;",
        "    if (accepted) started = 1;",
        "    if (rst_n) cycles++;",
        "    if (started) traffic_cycles++;",
        "  end",
        "",
        "  always @(posedge ring_clk) begin",
        "    if (ring_rst_n) ring_cycles++;",
        "    if (started) traffic_ring_cycles++;",
        "  end",
        "",
        "  always @(negedge clk) if (accepted) begin",
        "    window_cycles = traffic_cycles;",
        "    window_ring_cycles = traffic_ring_cycles;",
        "    window_loads = traffic_loads;",
        "    window_changes = traffic_changes;",
        "  end",
    ]
    for index, group in enumerate(groups):
        reset = "rst_n" if group["domain"] == "clk" else "ring_rst_n"
        low = group["state_low"]
        high = low + len(group["bits"]) - 1
        lines += [
            "",
            f"  always @(posedge clock[{group['clock_index']}])",
            f"    if ({reset} && enable[{index}] == 1'b{group['polarity']}) begin",
            f"      loads[{index}]++;",
            f"      if (started) traffic_loads[{index}]++;",
            "    end",
            f"  logic [{high - low}:0] last{index};",
            f"  always @(posedge {group['domain']}) begin",
            f"    if ({reset} && state[{high}:{low}] !== last{index}) begin",
            f"      changes[{index}]++;",
            f"      if (started) traffic_changes[{index}]++;",
            "    end",
            f"    last{index} = state[{high}:{low}];",
            "  end",
        ]
    lines += [
        "",
        "  final begin",
        '    $display("ACTIVITY_CYCLES %0d %0d %0d %0d", cycles, ring_cycles, window_cycles, window_ring_cycles);',
        f"    for (int g = 0; g < {count}; g++)",
        '      $display("ACTIVITY %0d %0d %0d %0d %0d", g, loads[g], changes[g], window_loads[g], window_changes[g]);',
        "  end",
        "endmodule",
        "",
        f"bind {top} enable_activity_monitor u_enable_activity (",
        "  .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),",
        "  .ret_valid(ret_valid), .ret_ready(ret_ready),",
        "  .enable(activity_enable), .clock(activity_clock), .state(activity_state)",
        ");",
    ]
    return "\n".join(lines) + "\n"


def simulate(design, work, test, threads, log):
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [pdk / name for name in SRAM_MODELS]
    for model in models:
        if not model.is_file():
            raise RuntimeError(f"no SRAM model at {model}")
    (work / "gate_model.sv").write_text(GATE_MODEL)
    bench = design["bench"]
    objects = work / "obj"
    command = [
        "verilator", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
        "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", bench["top"], "-o", "bench",
        "--Mdir", str(objects), "--output-split", "20000", "--output-split-cfuncs", "1000",
    ]
    command += [str(model) for model in models]
    command += [str(work / "gate_model.sv"), str(work / "netlist.v"), str(work / "monitor.sv")]
    command += [str(PROJECT / path) for path in bench["files"]]
    run(command, log)
    run(["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{threads}",
         "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="], log)
    with open(work / f"run.{test}.log", "w") as run_log:
        run([str(objects / "bench"), "+verilator+seed+1", f"+test={test}"], run_log)
    return (work / f"run.{test}.log").read_text()


def summarize(groups, output, test):
    if "BENCH PASS" not in output or "BENCH FAIL" in output:
        raise RuntimeError(f"the bench did not pass test={test}")
    cycle_line = re.search(r"^ACTIVITY_CYCLES (\d+) (\d+) (\d+) (\d+)$", output, re.M)
    counts = {int(fields[0]): [int(field) for field in fields[1:]]
              for fields in re.findall(r"^ACTIVITY (\d+) (\d+) (\d+) (\d+) (\d+)$", output, re.M)}
    if not cycle_line or len(counts) != len(groups):
        raise RuntimeError(f"activity counts missing: {len(counts)} of {len(groups)} groups")
    cycles = [int(field) for field in cycle_line.groups()]
    if 0 in cycles:
        raise RuntimeError(f"a clock or the traffic window counted no cycles: {cycles}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", output, re.M))
    rows = []
    for index, group in enumerate(groups):
        loads, changes, window_loads, window_changes = counts[index]
        ring = group["domain"] == "ring_clk"
        run_total = cycles[1] if ring else cycles[0]
        window_total = cycles[3] if ring else cycles[2]
        has_enable = group["enable"] is not None or bool(group["gate"])
        registers = []
        for name in group["registers"]:
            if name not in registers:
                registers.append(name)
        row = {
            "registers": registers, "flops": len(group["bits"]), "gate": group["gate"],
            "domain": group["domain"], "block": group["block"], "enabled": group["enable"] is not None,
            "duty": loads / run_total, "change": changes / run_total,
            "traffic_duty": window_loads / window_total, "traffic_change": window_changes / window_total,
            "bound": not has_enable,
        }
        # a group with no enable loads every cycle, so its change rate is the bound
        reachable = row["change"] if row["bound"] else row["duty"]
        row["saving"] = row["flops"] * (1.0 - reachable)
        rows.append(row)
    rows.sort(key=lambda row: (-row["saving"], row["registers"][0]))
    return cycles, figures, rows


def write_tables(rows, cycles, figures, work):
    with open(work / "activity.tsv", "w") as table:
        table.write("saving\tflops\tgate\tdomain\tenable\tduty\tchange\ttraffic_duty\ttraffic_change\t"
                    "block\tregisters\n")
        for row in rows:
            table.write(f"{row['saving']:.1f}\t{row['flops']}\t{row['gate'] or '-'}\t{row['domain']}\t"
                        f"{'yes' if row['enabled'] else 'no'}\t{row['duty']:.4f}\t{row['change']:.4f}\t"
                        f"{row['traffic_duty']:.4f}\t{row['traffic_change']:.4f}\t"
                        f"{row['block']}\t{' '.join(row['registers'])}\n")
    gated = sum(row["flops"] for row in rows if row["gate"])
    total = sum(row["flops"] for row in rows)
    summary = [
        f"cycles clk {cycles[0]} ring_clk {cycles[1]}, traffic window clk {cycles[2]} ring_clk {cycles[3]}",
        f"groups {len(rows)}, flops {total}, behind a gate {gated}",
        "figures " + " ".join(f"{name}={value}" for name, value in sorted(figures.items())),
    ]
    (work / "summary.txt").write_text("\n".join(summary) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/enable_activity")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    work = (PROJECT / args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("activity.tsv", "summary.txt"):
        (work / stale).unlink(missing_ok=True)
    design = json.loads((PROJECT / args.design).read_text())
    start = time.monotonic()
    with open(work / "tools.log", "w") as log:
        try:
            processed, flat = elaborate(design, work, log)
            module, _, _, groups = collect_groups(processed, flat, design["top"])
            instrument(module, groups)
            (work / "flat_instrumented.json").write_text(json.dumps(flat))
            run(["yosys", "-q", "-p", f"read_json {work / 'flat_instrumented.json'}; "
                 "bwmuxmap; bmuxmap; demuxmap; "
                 f"write_verilog -noattr {work / 'netlist.v'}"], log)
            (work / "monitor.sv").write_text(monitor_source(design["top"], groups))
            output = simulate(design, work, args.test, args.threads, log)
            cycles, figures, rows = summarize(groups, output, args.test)
        except (RuntimeError, KeyError, OSError, json.JSONDecodeError) as error:
            print(f"enable_activity FAIL {error}")
            return 1
    for line in write_tables(rows, cycles, figures, work):
        print(line)
    print(f"enable_activity PASS test={args.test}, {len(rows)} groups, "
          f"{time.monotonic() - start:.0f} s, table {work / 'activity.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
