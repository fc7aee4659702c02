#!/usr/bin/env python3
"""Power of a lidar_seg layout at the slow, typical and fast corners, on the reference workload."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import KIT, PROJECT, SRAM_CORES, SRAM_MODELS, STDCELL_MODELS, read_netlist  # noqa: E402

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_LIB = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib"
SRAM_LIB = KIT / "sg13g2_sram" / "lib"

# flow corner, cell Liberty suffix, SRAM Liberty suffix (the kit has no SRAM view at -40 C)
CORNERS = [
    ("slow", "slow_1p08V_125C", "slow_1p08V_125C"),
    ("typ", "typ_1p20V_25C", "typ_1p20V_25C"),
    ("fast", "fast_1p32V_m40C", "fast_1p32V_m55C"),
]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
MIN_ANNOTATED = 0.95
PROBE_WIDTH = 4096
PROBE_SCOPE = "TOP.lidar_seg_tb.dut.u_power_probe"
WORKLOAD = "+test=workload"


class Failure(Exception):
    pass


def run(command, log, cwd=None, what=None):
    log.write("$ " + " ".join(str(part) for part in command) + "\n")
    log.flush()
    result = subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True, text=True)
    log.write(result.stdout + result.stderr)
    log.flush()
    if result.returncode != 0:
        tail = (result.stderr or result.stdout).strip()[-400:]
        raise Failure(f"{what or command[0]} failed ({result.returncode}): {tail}")
    return result.stdout


def verilator_models(folder):
    """The kit's cell models without their specify blocks, for Verilator."""
    # Unlike the Icarus checks, the flops get no output delay: Verilator updates
    # them after every clock of the time step has settled.
    text = (STDCELL_MODELS / "sg13g2_stdcell.v").read_text()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    def tie_delayed(match):
        names = [name.strip() for name in match.group(2).split(",")]
        return match.group(0) + "\n" + "".join(
            f"{match.group(1)}assign {name} = {name[len('delayed_'):]};\n" for name in names)

    text, tied = re.subn(r"^(\s*)wire\s+(delayed_[^;]*);", tie_delayed, text, flags=re.M)
    if "specify" in text or tied == 0:
        raise Failure("the cell models no longer have the layout this script expects")
    cells = folder / "sg13g2_stdcell_sim.v"
    cells.write_text(text)
    return [cells, STDCELL_MODELS / "sg13g2_udp.v"] + [SRAM_MODELS / name for name in SRAM_CORES]


def net_names(netlist):
    """Every connected net of the netlist with all of its names, its own name first."""
    names = {}
    for name in list(netlist.alias) + list(netlist.ports):
        names.setdefault(netlist.net(name), set()).add(name)
    connected = set(netlist.loads) | set(netlist.drivers) | {netlist.net(port) for port in netlist.ports}
    nets = []
    for net in sorted(connected):
        others = sorted(names.get(net, set()) - {net})
        nets.append([net] + others)
    return nets


def reference(name, ports):
    if name in ports and "[" in name:
        return name
    return f"\\{name} "


def write_probes(nets, ports, path):
    """Binds probe modules into the netlist, PROBE_WIDTH nets each, bit i of probe k being net k*PROBE_WIDTH+i."""
    lines = ["module lidar_power_probe #(parameter int WIDTH = 1) (",
             "  input wire [WIDTH-1:0] nets /*verilator public_flat_rd*/",
             ");",
             "endmodule",
             ""]
    for index, first in enumerate(range(0, len(nets), PROBE_WIDTH)):
        part = nets[first:first + PROBE_WIDTH]
        bits = ",\n    ".join(reference(names[0], ports) for names in reversed(part))
        lines.append(f"bind lidar_seg lidar_power_probe #(.WIDTH({len(part)})) u_power_probe{index} (.nets({{")
        lines.append(f"    {bits}}}));")
        lines.append("")
    path.write_text("\n".join(lines))


def bench_settings():
    design = json.loads((PROJECT / "design.json").read_text())
    bench = design["bench"]
    if WORKLOAD not in bench["plusargs"]:
        raise Failure(f"design.json's bench has no {WORKLOAD} run")
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    return bench, period


def simulate(netlist_path, work, threads, log, say):
    """Gate-level workload run in Verilator with the toggle count of every net. Returns the activity rows."""
    bench, period = bench_settings()
    phase = time.monotonic()
    netlist = read_netlist(netlist_path)
    nets = net_names(netlist)
    say(f"netlist: {len(netlist.instances)} instances, {len(nets)} nets probed, read in {time.monotonic() - phase:.0f} s")

    probes = work / "power_probes.sv"
    write_probes(nets, netlist.ports, probes)
    models = verilator_models(work)
    obj = work / "obj"
    command = ["verilator", "--cc", "--exe", "--timing", "--timescale", bench["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--Mdir", obj, "--prefix", "Vbench", "--top-module", bench["top"], "-o", "bench",
               "--output-split", "20000", "--output-split-cfuncs", "1000"]
    command += [f"-I{PROJECT / folder}" for folder in bench["inc"]]
    command += [PROJECT / name for name in bench["files"]]
    command += [netlist_path, probes] + models + ["-y", SRAM_MODELS, PROJECT / "scripts" / "checks" / "power_count.cpp"]
    phase = time.monotonic()
    run(command, log, what="verilator")
    run(["make", "-s", "-C", obj, "-f", "Vbench.mk", f"-j{threads}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OPT_SLOW=-O0"],
        log, what="model build")
    say(f"model built in {time.monotonic() - phase:.0f} s")

    phase = time.monotonic()
    counts = work / "counts.txt"
    counts.unlink(missing_ok=True)
    output = run([obj / "bench", WORKLOAD, f"+period_ns={period}", f"+counts={counts}", f"+probe_scope={PROBE_SCOPE}"],
                 log, cwd=PROJECT, what="bench")
    if not re.search(r"^BENCH PASS$", output, re.M):
        failed = re.search(r"^BENCH FAIL.*$", output, re.M)
        raise Failure(f"the bench did not pass: {failed.group(0) if failed else 'no BENCH PASS line'}")
    figure = re.search(r"^FIGURE returns_per_cycle (\S+)", output, re.M)
    cycles = re.search(r"^run ends at cycle (\d+)", output, re.M)
    say(f"bench {WORKLOAD}: BENCH PASS, returns_per_cycle {figure.group(1) if figure else '?'}, "
        f"{cycles.group(1) if cycles else '?'} cycles, run in {time.monotonic() - phase:.0f} s")

    lines = counts.read_text().splitlines()
    header = dict(line.split() for line in lines[:3])
    duration_s = int(header["duration_ps"]) * 1e-12
    if int(header["nets"]) != len(nets) or len(lines) != 3 + len(nets) or duration_s <= 0:
        raise Failure(f"the count file has {header['nets']} nets and {len(lines) - 3} rows for {len(nets)} probed nets")
    rows = []
    for names, line in zip(nets, lines[3:]):
        _, toggles, high_ps = line.split()
        rows.append((int(toggles) / duration_s, int(high_ps) * 1e-12 / duration_s, names))
    return rows, duration_s


def write_activity(rows, path):
    with open(path, "w") as out:
        for density, duty, names in rows:
            quoted = " ".join("{" + name + "}" for name in names)
            out.write(f"{density:.6g} {min(max(duty, 0.0), 1.0):.6f} {quoted}\n")


def read_activity(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        density, duty, rest = line.split(" ", 2)
        names = re.findall(r"\{([^}]*)\}", rest)
        rows.append((float(density), float(duty), names))
    if not rows:
        raise Failure(f"no activity in {path}")
    return rows


def liberty_files(cell_folder, cell_suffix, sram_suffix, macros):
    files = [Path(cell_folder) / f"sg13g2_stdcell_{cell_suffix}.lib"]
    files += [SRAM_LIB / f"{macro}_{sram_suffix}.lib" for macro in macros]
    for path in files:
        if not path.is_file():
            raise Failure(f"missing Liberty {path}")
    return files


def parse_report(path):
    """Group powers (W) and annotation counts of one corner's report; raises on anything unread."""
    text = Path(path).read_text()
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise Failure(f"{path}: no {group} line in the power report")
        groups[group] = [float(value) for value in match.groups()]
    annotation = {origin: int(count) for origin, count in re.findall(r"^annotation (\w+) (\d+)$", text, re.M)}
    if "unannotated" not in annotation or len(annotation) < 2:
        raise Failure(f"{path}: no activity annotation summary")
    pins_set = re.search(r"^activity_pins_set (\d+)$", text, re.M)
    missing = re.search(r"^activity_nets_missing (\d+)$", text, re.M)
    if not pins_set or not missing:
        raise Failure(f"{path}: no activity summary")
    total = sum(annotation.values())
    share = (total - annotation["unannotated"]) / total
    return groups, share, total, int(pins_set.group(1)), int(missing.group(1))


def corner_session(corner, files, args, work):
    flow_corner, cell_suffix, _ = corner
    spef = Path(args.spef_dir) / f"{cell_suffix}.spef"
    report = work / f"power_{cell_suffix}.txt"
    log = work / f"power_{cell_suffix}.log"
    report.unlink(missing_ok=True)
    env = dict(os.environ, POWER_CORNER=flow_corner, POWER_LIBERTY=" ".join(str(f) for f in files),
               POWER_ODB=str(Path(args.odb).resolve()), POWER_SPEF=str(spef.resolve()),
               POWER_ACTIVITY=str((work / "activity.txt").resolve()), POWER_REPORT=str(report.resolve()),
               POWER_UNANNOTATED=str((work / f"unannotated_{cell_suffix}.txt").resolve()),
               LIDAR_GRADE_TCL=str(Path(args.grade).resolve()))
    if args.instance_tables:
        env["POWER_INSTANCES"] = str((work / f"instances_{cell_suffix}.tsv").resolve())
        env["POWER_FLOPS"] = str((work / f"flops_{cell_suffix}.tsv").resolve())
    start = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit",
                                 str(PROJECT / "scripts" / "checks" / "power_corner.tcl")],
                                cwd=PROJECT, env=env, stdin=subprocess.DEVNULL, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not report.is_file():
        raise Failure(f"{cell_suffix}: OpenROAD failed ({result.returncode}), see {log}")
    return parse_report(report), time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist, simulated with the bench")
    parser.add_argument("--odb", required=True, help="final layout, read by the power sessions")
    parser.add_argument("--spef-dir", required=True, help="folder with sign-off's SPEF of each corner")
    parser.add_argument("--grade", default=str(PROJECT / "build" / "grade" / "grade.tcl"))
    parser.add_argument("--cell-liberty", default=str(PLATFORM_LIB), help="folder of the cell Liberty files")
    parser.add_argument("--out", required=True, help="folder for the verdict NAME.txt and the work folder NAME")
    parser.add_argument("--name", default="power_corners")
    parser.add_argument("--activity", help="activity file of an earlier run, instead of the simulation")
    parser.add_argument("--drop-every", type=int, default=0, metavar="N",
                        help="drop the activity of every Nth net (a planted fault)")
    parser.add_argument("--instance-tables", action="store_true",
                        help="also write each corner's power by instance, and by flop with the data side quiet")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    out = Path(args.out)
    work = out / args.name
    work.mkdir(parents=True, exist_ok=True)
    verdict_path = out / f"{args.name}.txt"
    verdict_path.unlink(missing_ok=True)
    start = time.monotonic()
    faults = []
    table = []

    with open(work / "check.log", "w") as log:
        def say(line):
            print(line)
            log.write(line + "\n")
            log.flush()

        say(f"layout {args.odb}")
        say(f"netlist {args.netlist}")
        say(f"parasitics {args.spef_dir}")
        try:
            inputs = [Path(args.netlist), Path(args.odb), Path(args.grade)]
            inputs += [Path(args.spef_dir) / f"{suffix}.spef" for _, suffix, _ in CORNERS]
            for path in inputs:
                if not path.is_file() or path.stat().st_size == 0:
                    raise Failure(f"missing input {path}")
            macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(args.netlist).read_text(), re.M)))
            libraries = {corner: liberty_files(args.cell_liberty, corner[1], corner[2], macros) for corner in CORNERS}

            # activity
            if args.activity:
                rows = read_activity(args.activity)
                say(f"activity of {len(rows)} nets read from {args.activity}")
            else:
                rows, duration = simulate(Path(args.netlist), work, args.threads, log, say)
                say(f"activity of {len(rows)} nets over {duration * 1e3:.4f} ms")
            if args.drop_every > 0:
                rows = [row for index, row in enumerate(rows) if index % args.drop_every != 0]
                say(f"planted fault: the activity of one net in {args.drop_every} dropped, {len(rows)} nets left")
            write_activity(rows, work / "activity.txt")

            # corners
            with ThreadPoolExecutor(max_workers=max(1, min(args.threads, len(CORNERS)))) as pool:
                sessions = {corner: pool.submit(corner_session, corner, libraries[corner], args, work)
                            for corner in CORNERS}
                for corner, session in sessions.items():
                    try:
                        (groups, share, pins, pins_set, missing), seconds = session.result()
                    except Failure as error:
                        faults.append(str(error))
                        say(f"FAULT {error}")
                        continue
                    table.append((corner, groups, share, pins))
                    say(f"{corner[1]}: {groups['Total'][3] * 1e3:.2f} mW, {share:.2%} of {pins} pins annotated, "
                        f"{pins_set} pin activities set, {missing} nets not found, {seconds:.0f} s")
                    if share < MIN_ANNOTATED:
                        faults.append(f"{corner[1]}: {share:.2%} of pins annotated, under {MIN_ANNOTATED:.0%}")
                        say(f"FAULT {faults[-1]}")
        except (Failure, OSError, ValueError, KeyError, IndexError) as error:
            faults.append(f"not run: {error}")
            say(f"FAULT {faults[-1]}")

        if table:
            say("")
            say(f"{'corner':<18}{'total':>9}{'internal':>10}{'switching':>11}{'leakage':>9}"
                f"{'clock':>8}{'sequential':>12}{'combin.':>9}{'macro':>8}{'annotated':>11}   (mW)")
            for corner, groups, share, _ in table:
                total = groups["Total"]
                say(f"{corner[1]:<18}{total[3] * 1e3:9.2f}{total[0] * 1e3:10.2f}{total[1] * 1e3:11.2f}"
                    f"{total[2] * 1e3:9.3f}{groups['Clock'][3] * 1e3:8.2f}{groups['Sequential'][3] * 1e3:12.2f}"
                    f"{groups['Combinational'][3] * 1e3:9.2f}{groups['Macro'][3] * 1e3:8.2f}{share:11.2%}")
            say("")

        elapsed = time.monotonic() - start
        if faults:
            verdict = f"power-corners FAIL {len(faults)} faults, first: {faults[0]} ({elapsed:.0f} s)"
        else:
            figures = ", ".join(f"{corner[1]} {groups['Total'][3] * 1e3:.2f} mW" for corner, groups, _, _ in table)
            lowest = min(share for _, _, share, _ in table)
            verdict = f"power-corners PASS {figures}; at least {lowest:.2%} of pins annotated ({elapsed:.0f} s)"
        say(verdict)
    verdict_path.write_text(verdict + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
