#!/usr/bin/env python3
"""Runs the testbench on the RTL, or on a copy with one statement replaced, from a chosen initial state.

Without --plant every run must print BENCH PASS. With --plant the copy of
the RTL has exactly one occurrence of the old text replaced, and the check
passes only if at least one run prints a BENCH FAIL line that matches
--expect: the planted fault is seen at the ports.

--init sets what Verilator gives every register, memory word and latch that
no reset sets (+verilator+rand+reset): zero, as in sign-off's bench, or
ones. A register that a reset should set and does not then shows at the
ports under one of the two.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_FILES = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
]
INIT = {"zero": 0, "ones": 1}

# Verilator cannot set a parameter below the top module, so the top's
# default is rewritten in the copy.
DIRS_DEFAULT = re.compile(r"(parameter\s+int\s+NEIGHBOR_DIRS\s*=\s*)2\b")


class CheckError(Exception):
    pass


def copy_design(work, dirs, plant):
    design = json.loads((PROJECT / "design.json").read_text())
    folder = work / "rtl"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    copies = []
    planted = 0
    for name in design["files"]:
        source = PROJECT / name
        text = source.read_text()
        if name == "rtl/lidar_seg.sv":
            text, count = DIRS_DEFAULT.subn(rf"\g<1>{dirs}", text)
            if count != 1:
                raise CheckError(f"{name} has {count} NEIGHBOR_DIRS defaults of 2, expected one")
        if plant and name == plant[0]:
            count = text.count(plant[1])
            if count != 1:
                raise CheckError(f"{name} holds '{plant[1]}' {count} times, expected once")
            text = text.replace(plant[1], plant[2])
            planted += 1
        copy = folder / Path(name).name
        copy.write_text(text)
        copies.append(copy)
    if plant and planted != 1:
        raise CheckError(f"{plant[0]} is not a design file")
    bench = design["bench"]
    return copies, [PROJECT / name for name in bench["files"]], bench["timescale"]


def build(work, copies, bench_files, timescale, threads, log):
    models = [SRAM_MODELS / name for name in SRAM_FILES]
    for model in models:
        if not model.is_file():
            raise CheckError(f"no SRAM model at {model}")
    command = [
        "verilator", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
        "--Mdir", str(work / "obj"), "--binary", "--top-module", "lidar_seg_tb", "-o", "bench",
        "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads),
        *[str(model) for model in models], str(PROJECT / "tb" / "clock_gate_model.sv"),
        *[str(copy) for copy in copies], *[str(name) for name in bench_files],
    ]
    log.write("$ " + " ".join(command) + "\n")
    log.flush()
    result = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True)
    log.write(result.stdout + result.stderr)
    log.flush()
    image = work / "obj" / "bench"
    if result.returncode != 0 or not image.is_file():
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise CheckError(f"verilator failed ({result.returncode}): {' / '.join(tail)}")
    return image


def simulate(image, cases, test, init, work):
    """Outcome of one run: 'pass', 'fail' or 'none', with the BENCH line."""
    path = work / f"{test}_{init}.log"
    command = [str(image), f"+verilator+rand+reset+{INIT[init]}", "+verilator+seed+1",
               f"+test={test}", f"+cases={cases}"]
    with open(path, "w") as log:
        log.write("$ " + " ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT)
    lines = [line for line in path.read_text().splitlines() if line.startswith("BENCH ")]
    if len(lines) != 1:
        return "none", f"{len(lines)} BENCH lines, exit {result.returncode}"
    if lines[0] == "BENCH PASS" and result.returncode == 0:
        return "pass", lines[0]
    if lines[0].startswith("BENCH FAIL"):
        return "fail", lines[0]
    return "none", f"{lines[0]}, exit {result.returncode}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--name", required=True, help="check name, also the verdict file's")
    parser.add_argument("--out", required=True, type=Path, help="folder for <name>.txt and the work folder <name>")
    parser.add_argument("--tests", nargs="+", required=True, help="testbench runs (+test=)")
    parser.add_argument("--cases", type=Path, default=PROJECT / "tests" / "cases")
    parser.add_argument("--dirs", type=int, default=2, choices=(2, 3, 4), help="NEIGHBOR_DIRS of the copy")
    parser.add_argument("--init", nargs="+", choices=sorted(INIT), default=["zero"],
                        help="initial states, each run once from each")
    parser.add_argument("--plant", nargs=3, metavar=("FILE", "OLD", "NEW"),
                        help="design file, as design.json names it, and the text replaced once in its copy")
    parser.add_argument("--expect", help="with --plant: a regular expression that a BENCH FAIL line must match")
    parser.add_argument("--all", action="store_true", help="with --plant: every run must fail")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 17), metavar="N")
    args = parser.parse_args()
    if bool(args.plant) != bool(args.expect):
        parser.error("--plant and --expect go together")

    out = args.out.resolve()
    work = out / args.name
    work.mkdir(parents=True, exist_ok=True)
    verdict_path = out / f"{args.name}.txt"
    verdict_path.unlink(missing_ok=True)
    cases = args.cases.resolve()
    start = time.monotonic()
    faults = []
    notes = []

    with open(work / "check.log", "w") as log:
        def say(line):
            print(line)
            log.write(line + "\n")
            log.flush()

        try:
            for tool in ("verilator", "make", "g++"):
                if shutil.which(tool) is None:
                    raise CheckError(f"{tool} is not installed")
            for test in args.tests:
                if not (cases / test / "script.hex").is_file():
                    raise CheckError(f"no case {test} in {cases}")
            copies, bench_files, timescale = copy_design(work, args.dirs, args.plant)
            image = build(work, copies, bench_files, timescale, args.threads, log)
            what = f"NEIGHBOR_DIRS {args.dirs}"
            if args.plant:
                what += f", {args.plant[0]} with '{args.plant[1]}' replaced by '{args.plant[2]}'"
            say(f"bench built ({what}) in {time.monotonic() - start:.0f} s")

            runs = [(test, init) for init in args.init for test in args.tests]
            with ThreadPoolExecutor(max_workers=args.threads) as pool:
                outcomes = list(pool.map(lambda run: simulate(image, cases, *run, work), runs))
            seen = []
            for (test, init), (outcome, line) in zip(runs, outcomes):
                test = f"{test} from {init}"
                say(f"{test}: {line}")
                if outcome == "none":
                    faults.append(f"{test} did not complete ({line})")
                elif args.plant:
                    if outcome == "fail" and re.search(args.expect, line):
                        seen.append(test)
                elif outcome != "pass":
                    faults.append(f"{test}: {line}")
            if args.plant:
                if not seen:
                    faults.append(f"the planted fault passed, or failed otherwise than '{args.expect}', "
                                  f"in every run")
                elif len(seen) != len(runs) and args.all:
                    faults.append(f"the planted fault fails only {', '.join(seen)} of {len(runs)} runs")
                else:
                    notes.append(f"the planted fault fails {', '.join(seen)}")
            else:
                notes.append(f"{len(runs)} runs pass")
        except (OSError, ValueError, KeyError, CheckError, subprocess.SubprocessError) as error:
            faults.append(f"check not completed: {error}")

        elapsed = time.monotonic() - start
        if faults:
            verdict = f"{args.name} FAIL {'; '.join(faults)} ({elapsed:.0f} s)"
        else:
            verdict = f"{args.name} PASS {'; '.join(notes)} ({elapsed:.0f} s)"
        say(verdict)
    verdict_path.write_text(verdict + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
