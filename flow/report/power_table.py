#!/usr/bin/env python3
"""Power of a lidar_seg layout by unit and by clock tree level, from sign-off's instance table."""

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
CATEGORIES = ["clock buffers", "dummy loads", "clock gates", "flops", "SRAMs", "other logic"]
FLOP = re.compile(r"sg13g2_s?df")
GATE = re.compile(r"sg13g2_s?lgcp_")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")


def plain(name):
    return name.replace("\\", "")


def read_instances(path):
    instances = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            instances[plain(row["instance"])] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                                 float(row["leakage_w"]), float(row["total_w"]))
    if not instances:
        sys.exit(f"power_table: no instances in {path}")
    return instances


def read_levels(args):
    levels = Path(args.levels) if args.levels else Path(args.work) / "clock_levels.tsv"
    if not args.levels:
        levels.parent.mkdir(parents=True, exist_ok=True)
        env = dict(os.environ, LIDAR_ODB=str(Path(args.odb).resolve()), LIDAR_REPORT=str(levels.resolve()))
        result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit",
                                 str(PROJECT / "flow" / "report" / "clock_levels.tcl")],
                                env=env, stdin=subprocess.DEVNULL, capture_output=True, text=True)
        if result.returncode != 0 or not levels.is_file():
            sys.exit(f"power_table: clock_levels.tcl failed: {(result.stderr or result.stdout)[-400:]}")
    with open(levels) as source:
        rows = [dict(row, instance=plain(row["instance"]), gate=plain(row["gate"]))
                for row in csv.DictReader(source, delimiter="\t")]
    if not rows:
        sys.exit(f"power_table: no tree pins in {levels}")
    return rows


def unit_of(name):
    return name.split("/", 1)[0] if "/" in name else "top level"


def mw(value):
    return f"{value * 1e3:.2f}"


def rst_table(headers, rows):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def cell_counts(counter):
    return ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, count in sorted(counter.items())) or "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--odb", help="final layout, for the clock trees")
    parser.add_argument("--levels", help="clock_levels.tcl output, instead of reading the layout")
    parser.add_argument("--flops", help="per-flop table of a power-corners session, for the clock-pin split")
    parser.add_argument("--own", help="per-instance table of a power-corners session, compared with sign-off's")
    parser.add_argument("--work", default="build/report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.odb and not args.levels:
        sys.exit("power_table: give --odb or --levels")

    instances = read_instances(args.instances)
    tree = read_levels(args)
    missing = [row["instance"] for row in tree if row["kind"] in ("repeater", "load", "gate")
               and row["instance"] not in instances]
    if missing:
        sys.exit(f"power_table: {len(missing)} tree cells not in the instance table, first {missing[0]}")
    tree_cell = {row["instance"]: row for row in tree if row["kind"] in ("repeater", "load")}
    gate_of = {row["instance"]: row for row in tree if row["kind"] == "gate"}

    def category_of(name, cell):
        if name in tree_cell:
            return "clock buffers" if tree_cell[name]["kind"] == "repeater" else "dummy loads"
        if GATE.match(cell):
            return "clock gates"
        if FLOP.match(cell):
            return "flops"
        if cell.startswith("RM_"):
            return "SRAMs"
        return "other logic"

    # by unit
    # Tree cells of a gated subtree go to the unit of their gate, the rest of each
    # tree to its own row. Fill, taps and diodes are counted apart.
    power = defaultdict(lambda: defaultdict(float))
    count = defaultdict(Counter)
    physical = Counter()
    physical_power = 0.0
    for name, (cell, _, _, _, total) in instances.items():
        if PHYSICAL.match(cell):
            physical[cell] += 1
            physical_power += total
            continue
        category = category_of(name, cell)
        if name in tree_cell:
            row = tree_cell[name]
            unit = unit_of(row["gate"]) if row["gate"] != "-" else f"{row['clock']} tree, ungated"
        else:
            unit = unit_of(name)
        power[unit][category] += total
        count[unit][category] += 1

    units = sorted(power, key=lambda unit: -sum(power[unit].values()))
    power_rows, count_rows = [], []
    sums = defaultdict(float)
    counts = Counter()
    for unit in units:
        power_rows.append([unit] + [mw(power[unit][category]) if count[unit][category] else "-"
                                    for category in CATEGORIES] + [mw(sum(power[unit].values()))])
        count_rows.append([unit] + [count[unit][category] or "-" for category in CATEGORIES]
                          + [sum(count[unit].values())])
        for category in CATEGORIES:
            sums[category] += power[unit][category]
            counts[category] += count[unit][category]
    power_rows.append(["total"] + [mw(sums[category]) for category in CATEGORIES] + [mw(sum(sums.values()))])
    count_rows.append(["total"] + [counts[category] for category in CATEGORIES] + [sum(counts.values())])

    out = [f"Written by flow/report/power_table.py from {args.instances}", ""]
    out += ["Power by unit (mW)", "", rst_table(["unit"] + CATEGORIES + ["total"], power_rows), ""]
    out += ["Cells by unit", "", rst_table(["unit"] + CATEGORIES + ["total"], count_rows), ""]
    out += [f"Not in the tables: {sum(physical.values())} fill, tap and diode cells "
            f"({cell_counts(physical)}), {mw(physical_power)} mW.", ""]

    # by tree level
    for clock in ("clk", "ring_clk"):
        for gated in (False, True):
            level_key = "gate_level" if gated else "level"
            rows = [row for row in tree if row["clock"] == clock and (row["gate"] != "-") == gated]
            if not rows:
                continue
            table = []
            for level in sorted({int(row[level_key]) for row in rows}):
                here = [row for row in rows if int(row[level_key]) == level]
                buffers = Counter(instances[row["instance"]][0] for row in here if row["kind"] == "repeater")
                loads = Counter(instances[row["instance"]][0] for row in here if row["kind"] == "load")
                cells = [row["instance"] for row in here if row["kind"] in ("repeater", "load")]
                internal = sum(instances[name][1] for name in cells)
                switching = sum(instances[name][2] for name in cells)
                table.append([level, cell_counts(buffers), sum(loads.values()) or "-",
                              sum(1 for row in here if row["kind"] == "gate") or "-",
                              sum(1 for row in here if row["kind"] in ("flop", "sram")) or "-",
                              mw(internal), mw(switching)])
            title = (f"{clock}, gated subtrees by level below the gate ({len({row['gate'] for row in rows})} gates)"
                     if gated else f"{clock} tree above its gates, by level from the port")
            out += [title, "", rst_table(["level", "buffers", "dummy loads", "gates", "sinks",
                                          "internal mW", "switching mW"], table), ""]

    # by gate
    table = []
    for gate, row in sorted(gate_of.items()):
        below = [item for item in tree if item["gate"] == gate]
        cells = [item["instance"] for item in below if item["kind"] in ("repeater", "load")]
        flops = [item["instance"] for item in below if item["kind"] == "flop"]
        table.append([gate, row["clock"], row["level"], len(cells), len(flops),
                      mw(sum(instances[name][4] for name in cells)), mw(sum(instances[name][4] for name in flops))])
    table.sort(key=lambda line: -float(line[5]))
    out += ["Clock gates", "", rst_table(["gate", "clock", "level", "tree cells", "flops", "tree mW", "flops mW"],
                                         table), ""]

    # flops, clock pin against data
    if args.flops:
        with open(args.flops) as source:
            flops = list(csv.DictReader(source, delimiter="\t"))
        if not flops:
            sys.exit(f"power_table: no flops in {args.flops}")
        internal = sum(float(row["internal_w"]) for row in flops)
        clock_part = sum(float(row["clock_internal_w"]) for row in flops)
        signoff_internal = sum(value[1] for value in instances.values() if FLOP.match(value[0]))
        signoff_switching = sum(value[2] for value in instances.values() if FLOP.match(value[0]))
        signoff_leakage = sum(value[3] for value in instances.values() if FLOP.match(value[0]))
        share = clock_part / internal
        table = [["internal, clock pin", mw(clock_part), mw(signoff_internal * share)],
                 ["internal, data side", mw(internal - clock_part), mw(signoff_internal * (1 - share))],
                 ["switching (Q nets)", mw(sum(float(row["switching_w"]) for row in flops)), mw(signoff_switching)],
                 ["leakage", mw(sum(float(row["leakage_w"]) for row in flops)), mw(signoff_leakage)]]
        out += [f"Flops ({len(flops)}), clock pin against data", "",
                rst_table(["part", "own session mW", "sign-off, split by share mW"], table), ""]

    # sign-off against an own session
    if args.own:
        own = read_instances(args.own)
        if set(own) != set(instances):
            sys.exit(f"power_table: {args.own} and {args.instances} list different instances")
        signoff_total, own_total = defaultdict(float), defaultdict(float)
        for name, (cell, _, _, _, total) in instances.items():
            if not PHYSICAL.match(cell):
                signoff_total[category_of(name, cell)] += total
                own_total[category_of(name, cell)] += own[name][4]
        table = [[category, mw(signoff_total[category]), mw(own_total[category]),
                  f"{(own_total[category] - signoff_total[category]) * 1e3:+.3f}"] for category in CATEGORIES]
        table.append(["total", mw(sum(signoff_total.values())), mw(sum(own_total.values())),
                      f"{(sum(own_total.values()) - sum(signoff_total.values())) * 1e3:+.3f}"])
        out += [f"Sign-off against {args.own} (mW)", "",
                rst_table(["category", "sign-off", "own session", "difference"], table), ""]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out))
    print(f"power_table: wrote {args.out}")


if __name__ == "__main__":
    main()
