#!/usr/bin/env python3
"""Checks lidar_seg's throughput with diagonal neighbours against two directions, on the RTL testbench."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_FILES = [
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

# The bench prints returns per cycle to four places. The two settings see
# different labels, so merges and forced emitter slots fall on different
# cycles, and the workload may come out lower by this much at most.
TOLERANCE = 0.0005

# Stalls of the specification that a column of joins and merges can meet:
# two cycles per merge, and a forced emitter slot for a visit that has
# waited 16 cycles, so one in 17 cycles at most.
MERGE_CYCLES = 2
FORCED_PERIOD = 17

# Label word latency bound of the specification's pipeline, in cycles
LATENCY_LIMIT = 14

# Verilator cannot set a parameter below the top module (-G reaches the
# testbench only), so the top's default is rewritten in a copy.
DIRS_DEFAULT = re.compile(r"(parameter\s+int\s+NEIGHBOR_DIRS\s*=\s*)2\b")

FIGURE = re.compile(r"^FIGURE returns_per_cycle (\d+\.\d+)$", re.M)
TRACE_BEAT = re.compile(r"^(\d+) beat (\d+): ([0-9a-f]{16})$")
TRACE_WORD = re.compile(r"^(\d+) word (\d+): class \d head (\d) row (\d+) column (\d+) label \d+$")

OP_BEAT = 0


class CheckError(Exception):
    pass


def run(command, log, cwd=PROJECT):
    log.write("$ " + " ".join(str(part) for part in command) + "\n")
    log.flush()
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    log.write(result.stdout + result.stderr)
    log.flush()
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise CheckError(f"{Path(command[0]).name} failed ({result.returncode}): {' / '.join(tail)}")
    return result.stdout


def generate(dirs, runs, folder, log):
    run([sys.executable, "model/gen_cases.py", "--dirs", str(dirs), "--runs", *runs,
         "--out", str(folder), "--summary", str(folder / "summary.txt")], log)


def script_body(folder):
    """Script lines of a case without the header comments."""
    path = folder / "script.hex"
    if not path.is_file():
        raise CheckError(f"no script at {path}")
    return [line for line in path.read_text().splitlines() if not line.startswith("//")]


def build_bench(dirs, work, threads, log):
    design = json.loads((PROJECT / "design.json").read_text())
    bench = design["bench"]
    sources = [PROJECT / name for name in design["files"]]
    top_source = PROJECT / "rtl" / "lidar_seg.sv"
    if top_source not in sources:
        raise CheckError("design.json does not list rtl/lidar_seg.sv")
    text, count = DIRS_DEFAULT.subn(rf"\g<1>{dirs}", top_source.read_text())
    if count != 1:
        raise CheckError(f"rtl/lidar_seg.sv has {count} NEIGHBOR_DIRS defaults of 2, expected one")
    work.mkdir(parents=True, exist_ok=True)
    top_copy = work / "lidar_seg.sv"
    top_copy.write_text(text)
    sources[sources.index(top_source)] = top_copy
    (work / "gate_model.sv").write_text(GATE_MODEL)

    models = [SRAM_MODELS / name for name in SRAM_FILES]
    for model in models:
        if not model.is_file():
            raise CheckError(f"no SRAM model at {model}")
    command = [
        "verilator", "--timing", "--timescale", bench["timescale"], "-Wno-fatal", "-Wno-lint",
        "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", str(work / "obj"), "--cc", "--main", "--exe",
        "--prefix", "Vbench", "--top-module", bench["top"], "-o", "bench",
        "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(threads),
        "--output-split-cfuncs", "1000", "--build", "-j", str(threads),
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=",
        *[str(model) for model in models], str(work / "gate_model.sv"),
        *[str(source) for source in sources], *[str(PROJECT / name) for name in bench["files"]],
    ]
    run(command, log)
    image = work / "obj" / "bench"
    if not image.is_file():
        raise CheckError(f"verilator left no bench at {image}")
    return image


def simulate(image, cases, test, log, trace=False):
    command = [str(image), "+verilator+seed+1", f"+test={test}", f"+cases={cases}", "+period_ns=8.47"]
    if trace:
        command.append("+trace")
    output = run(command, log)
    if not re.search(r"^BENCH PASS$", output, re.M):
        raise CheckError(f"+test={test} at {cases.name} did not pass")
    return output


def returns_per_cycle(output, where):
    figures = FIGURE.findall(output)
    if len(figures) != 1:
        raise CheckError(f"{where}: {len(figures)} returns-per-cycle lines, expected one")
    return float(figures[0])


def script_beats(case):
    beats = []
    for line in script_body(case):
        word = int(line, 16)
        if word >> 76 == OP_BEAT:
            beats.append(word & ((1 << 64) - 1))
    return beats


def first_column(case):
    beats = script_beats(case)
    if not beats:
        raise CheckError(f"no beat in {case / 'script.hex'}")
    return (beats[0] >> 32) & 0x7FF


def traced_columns(name, case, output):
    """First column and accepted beats of a run of four whole columns, from its trace."""
    beats = script_beats(case)
    if len(beats) != 1024:
        raise CheckError(f"{name}: {len(beats)} beats in the script, expected four columns of 256")

    accepted = {}
    for line in output.splitlines():
        match = TRACE_BEAT.match(line)
        if match:
            accepted[int(match.group(2))] = (int(match.group(1)), int(match.group(3), 16))
    if sorted(accepted) != list(range(len(beats))):
        raise CheckError(f"{name}: the trace shows {len(accepted)} accepted beats of {len(beats)}")
    for index, data in enumerate(beats):
        if accepted[index][1] != data:
            raise CheckError(f"{name}: beat {index} in the trace differs from the script")

    columns = [(data >> 32) & 0x7FF for data in beats]
    first = columns[0]
    if columns != [first + step // 256 for step in range(1024)]:
        raise CheckError(f"{name}: the script is not four whole columns in order")
    return first, accepted


def column_stalls(first, accepted):
    """Cycles and ret_ready low cycles while each column after the first was offered."""
    low = []
    for step in (1, 2, 3):
        end = 256 * step - 1
        cycles = accepted[end + 256][0] - accepted[end][0]
        low.append((first + step, cycles, cycles - 256))
    return low


def word_latencies(name, output, accepted, step):
    """Latency of every label word of the column offered as the given step."""
    taken = {}
    for line in output.splitlines():
        match = TRACE_WORD.match(line)
        if match:
            index = int(match.group(2))
            if index in taken:
                raise CheckError(f"{name}: the trace shows label word {index} twice")
            taken[index] = tuple(int(group) for group in match.group(1, 3, 4, 5))
    if len(taken) != len(accepted):
        raise CheckError(f"{name}: the trace shows {len(taken)} label words for {len(accepted)} beats")

    latencies = []
    for index in range(256 * step, 256 * (step + 1)):
        if index not in taken:
            raise CheckError(f"{name}: no label word {index} in the trace")
        cycle, head, row, column = taken[index]
        beat_cycle, data = accepted[index]
        if (head, row, column) != ((data >> 43) & 0x3, (data >> 24) & 0xFF, (data >> 32) & 0x7FF):
            raise CheckError(f"{name}: label word {index} is not for beat {index}")
        # No offset is taken off. Both lines count the same clock edges, and a
        # word loaded into the port register at the end of stage 10 is taken
        # 12 edges after its beat, the specification's 12.
        latencies.append((cycle - beat_cycle, row))
    return latencies


def triple_figures(name, case, output):
    """Column c's cycles, ret_ready low cycles, merges and word latencies."""
    first, accepted = traced_columns(name, case, output)
    column, cycles, low = column_stalls(first, accepted)[1]
    merges = merges_in_column(case, column)
    latencies = word_latencies(name, output, accepted, 2)
    return column, cycles, low, merges, latencies


def merges_in_column(case, column):
    path = case / "merges.hex"
    if not path.is_file():
        raise CheckError(f"no merge list at {path}")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("//")]
    if not lines or lines[-1] != "f" * 16:
        raise CheckError(f"{path} has no end line")
    return sum(1 for line in lines[:-1] if (int(line, 16) >> 18) & 0x7FF == column)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the verdict diag.txt and the work folder diag")
    parser.add_argument("--dirs", type=int, default=4, choices=(3, 4), help="NEIGHBOR_DIRS under test")
    parser.add_argument("--threads", type=int, default=2, choices=range(1, 9), metavar="N")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    work = out / "diag"
    work.mkdir(parents=True, exist_ok=True)
    verdict_path = out / "diag.txt"
    verdict_path.unlink(missing_ok=True)
    start = time.monotonic()
    faults = []
    results = []

    with open(work / "check.log", "w") as log:
        def say(line):
            print(line)
            log.write(line + "\n")
            log.flush()

        try:
            for tool in ("verilator", "make", "g++"):
                if shutil.which(tool) is None:
                    raise CheckError(f"{tool} is not installed")

            # cases: the workload and triple at both settings, the others with diagonals
            cases_wide = work / f"cases_dirs{args.dirs}"
            cases_two = work / "cases_dirs2"
            wide_runs = ["workload", "diag", "pieces", "triple", "ahead_merge"]
            if args.dirs == 4:
                wide_runs.append("both_copies")
            generate(args.dirs, wide_runs, cases_wide, log)
            generate(2, ["workload", "triple"], cases_two, log)
            for name in ("workload", "triple"):
                if script_body(cases_wide / name) != script_body(cases_two / name):
                    raise CheckError(f"the {name} stimulus differs between the two settings")

            bench_wide = build_bench(args.dirs, work / f"bench_dirs{args.dirs}", args.threads, log)
            bench_two = build_bench(2, work / "bench_dirs2", args.threads, log)
            say(f"benches built at NEIGHBOR_DIRS {args.dirs} and 2 ({time.monotonic() - start:.0f} s)")

            # workload
            rate_two = returns_per_cycle(simulate(bench_two, cases_two, "workload", log), "NEIGHBOR_DIRS 2")
            rate_wide = returns_per_cycle(simulate(bench_wide, cases_wide, "workload", log),
                                          f"NEIGHBOR_DIRS {args.dirs}")
            line = (f"workload: {rate_wide:.4f} returns per cycle at NEIGHBOR_DIRS {args.dirs}, "
                    f"{rate_two:.4f} at 2, tolerance {TOLERANCE}")
            say(line)
            results.append(f"workload {rate_wide:.4f} against {rate_two:.4f}")
            if rate_wide < rate_two - TOLERANCE:
                faults.append(line)

            # existing diagonal run
            simulate(bench_wide, cases_wide, "diag", log)
            say(f"diag: BENCH PASS at NEIGHBOR_DIRS {args.dirs}")

            # a label read ahead whose root the same head then merges
            simulate(bench_wide, cases_wide, "ahead_merge", log)
            say(f"ahead_merge: BENCH PASS at NEIGHBOR_DIRS {args.dirs}")
            results.append("ahead_merge")

            # a return that reads two merged children in the two copies
            if args.dirs == 4:
                simulate(bench_wide, cases_wide, "both_copies", log)
                say(f"both_copies: BENCH PASS at NEIGHBOR_DIRS {args.dirs}")
                results.append("both_copies")

            # pieces, column by column
            output = simulate(bench_wide, cases_wide, "pieces", log, trace=True)
            first, accepted = traced_columns("pieces", cases_wide / "pieces", output)
            for column, cycles, low in column_stalls(first, accepted):
                merges = merges_in_column(cases_wide / "pieces", column)
                allowed = 0
                if column == first_column(cases_wide / "pieces") + 1:
                    allowed = MERGE_CYCLES * merges + -(-cycles // FORCED_PERIOD)
                line = (f"pieces: column {column} took {cycles} cycles for 256 beats, ret_ready low "
                        f"{low}, {merges} merges, {allowed} allowed")
                say(line)
                results.append(f"column {column} low {low} of {allowed}")
                if low > allowed:
                    faults.append(line)

            # triple: left and both diagonals on three labels of one component
            output = simulate(bench_wide, cases_wide, "triple", log, trace=True)
            column, cycles, low, merges, latencies = triple_figures("triple", cases_wide / "triple",
                                                                     output)
            say(f"triple: BENCH PASS at NEIGHBOR_DIRS {args.dirs}")
            allowed = -(-cycles // FORCED_PERIOD)
            line = (f"triple: column {column} took {cycles} cycles for 256 beats, ret_ready low "
                    f"{low}, {merges} merges, {allowed} allowed")
            say(line)
            if low > allowed or merges != 0:
                faults.append(line)
            latency = max(taken for taken, _ in latencies)
            late = [(row, taken) for taken, row in latencies if taken > LATENCY_LIMIT]
            line = (f"triple: column {column} label words at most {latency} cycles after their beats, "
                    f"{len(late)} of 256 over the limit of {LATENCY_LIMIT}")
            if late:
                line += f", the first on row {late[0][0]} at {late[0][1]}"
            say(line)
            if late:
                faults.append(line)
            results.append(f"triple column {column} low {low} of {allowed}, latency {latency}")

            # the same case at two directions, as a reference
            output = simulate(bench_two, cases_two, "triple", log, trace=True)
            _, _, low_two, merges_two, latencies_two = triple_figures("triple at 2", cases_two / "triple",
                                                                       output)
            latency_two = max(taken for taken, _ in latencies_two)
            say(f"triple: column {column} at NEIGHBOR_DIRS 2 ret_ready low {low_two}, {merges_two} merges, "
                f"label words at most {latency_two} cycles")
            if low > low_two or latency > latency_two:
                faults.append(f"triple: NEIGHBOR_DIRS {args.dirs} worse than 2, ret_ready low {low} "
                              f"against {low_two}, latency {latency} against {latency_two}")
        except (OSError, ValueError, KeyError, CheckError, subprocess.SubprocessError) as error:
            faults.append(f"check not completed: {error}")

        elapsed = time.monotonic() - start
        if faults:
            verdict = f"diag FAIL {'; '.join(faults)} ({elapsed:.0f} s)"
        else:
            verdict = f"diag PASS NEIGHBOR_DIRS {args.dirs}: {', '.join(results)} ({elapsed:.0f} s)"
        say(verdict)
    verdict_path.write_text(verdict + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
