#!/usr/bin/env python3
"""Runs the four-state reset check of a lidar_seg gate netlist in Icarus Verilog."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import PROJECT, compile_simulation  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the verdict NAME.txt and the work folder NAME with its log")
    parser.add_argument("--name", default="xcheck")
    parser.add_argument("--core-after-ring", action="store_true",
                        help="hold the core in reset until the ring has left reset")
    args = parser.parse_args()

    out = Path(args.out)
    work = out / args.name
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / "check.log"
    verdict_path = out / f"{args.name}.txt"
    verdict_path.unlink(missing_ok=True)
    start = time.monotonic()
    faults = []
    summary = None

    with open(log_path, "w") as log:
        def say(line):
            print(line)
            log.write(line + "\n")
            log.flush()

        say(f"netlist {args.netlist}")
        try:
            if not Path(args.netlist).is_file():
                raise RuntimeError(f"no netlist at {args.netlist}")
            image = compile_simulation(PROJECT / "tb" / "xcheck_tb.sv", "xcheck_tb", args.netlist, work, log)
            say(f"compiled in {time.monotonic() - start:.0f} s")
            command = ["vvp", "-n", str(image)] + (["+core_after_ring"] if args.core_after_ring else [])
            say("resets " + ("core after ring" if args.core_after_ring else "together") + " at minimum length")
            result = subprocess.run(command, capture_output=True, text=True)
            log.write(result.stdout + result.stderr)
            if result.returncode != 0:
                raise RuntimeError(f"vvp failed ({result.returncode})")
            for line in result.stdout.splitlines():
                if line.startswith("XFAULT"):
                    faults.append(line.split(": ", 1)[1])
                    say(line)
                elif line.startswith("XUNKNOWN"):
                    faults.append(line.split(" ", 1)[1])
                    say(line)
                elif line.startswith("XCHECK"):
                    summary = dict(re.findall(r"(\w+)=(\S+)", line))
                    say(line)
            if summary is None:
                raise RuntimeError("the testbench did not reach its summary line")
        except (OSError, RuntimeError, KeyError, ValueError) as error:
            faults.append(f"simulation not run: {error}")

        elapsed = time.monotonic() - start
        if faults:
            verdict = f"xcheck FAIL {'; '.join(faults)} ({elapsed:.0f} s)"
        else:
            verdict = (f"xcheck PASS control outputs known in {summary['core_cycles']} core and "
                       f"{summary['ring_cycles']} ring cycles after reset, ret_ready high at core cycle "
                       f"{summary['ret_ready_at']}, {summary['beats']} beats and {summary['labels']} label words "
                       f"({elapsed:.0f} s)")
        say(verdict)
    verdict_path.write_text(verdict + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
