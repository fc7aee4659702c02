#!/usr/bin/env python3
"""Port arcs of the timing models, measured on the flat layout."""

import argparse
import collections
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
DIRECTION = re.compile(r"^\s*direction : (\w+);$")
RELATED = re.compile(r'^\s*related_pin : "([^"]+)";$')
TYPE = re.compile(r"^\s*timing_type : (\w+);$")
TABLE = re.compile(r"^\s*(\w+)\((\w+)\) \{$")
INDEX = re.compile(r'^\s*index_1\("([^"]+)"\);$')
VALUES = re.compile(r'^(\s*values\(")([^"]+)("\);)$')
CAPACITANCE = re.compile(r"^(\s*capacitance : )[0-9.]+;$")

OUTPUT_TABLES = {"cell_rise": ("arrival", "rise"), "cell_fall": ("arrival", "fall"),
                 "rise_transition": ("slew", "rise"), "fall_transition": ("slew", "fall")}
CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TREES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
SCALAR = re.compile(r"^(\s*)(\w+)\(scalar\) \{$")
TEMPLATE = re.compile(r"^(\s*)lu_table_template\((\w+)\) \{$")

# Setup and hold run over the transition at the input pin, at the points of
# the kit's own index of input transitions.
TRANSITIONS = ("0.0186", "0.0966", "0.174", "0.3294", "0.6408", "1.263", "2.5074")
CHECK_TEMPLATE = "constraint_template"


def fail(message):
    sys.exit(f"port_arcs: {message}")


def tables(lines):
    """Yields (line number, pin, direction, related pin, timing type, table, index) for each values line."""
    pin = direction = related = kind = table = index = None
    for number, line in enumerate(lines):
        if match := PIN.match(line):
            pin, direction = match.group(1), None
        elif match := DIRECTION.match(line):
            direction = match.group(1)
        elif line.strip() == "timing() {":
            related = kind = None
        elif match := RELATED.match(line):
            related = match.group(1)
        elif match := TYPE.match(line):
            kind = match.group(1)
        elif match := TABLE.match(line):
            table, index = match.group(1), None
        elif match := INDEX.match(line):
            index = match.group(1)
        elif VALUES.match(line) and kind is not None:
            yield number, pin, direction, related, kind, table, index


def loads_of(index):
    return [value.strip() for value in index.split(",")]


def plan(raw):
    entries = []
    seen = set()
    for _, pin, direction, related, kind, table, index in tables(raw):
        if kind == "rising_edge" and direction == "output" and table in OUTPUT_TABLES:
            if index is None:
                fail(f"{pin}: {table} has no load index")
            entry = ("output", pin, related, *loads_of(index))
        elif kind in CHECKS and direction == "input" and table in CHECK_TABLES:
            entry = ("input", pin, related, CHECKS[kind])
        elif kind in TREES and table in ("cell_rise", "cell_fall"):
            entry = ("clock", pin)
        else:
            fail(f"{pin}: no measurement for {kind} {table} on a pin of direction {direction}")
        if entry not in seen:
            seen.add(entry)
            entries.append(entry)
    return entries


def read_measured(path):
    measured = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            try:
                key, value = tuple(fields[:-1]), float(fields[-1])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unreadable line")
            if key[0] not in ("arrival", "slew", "setup", "hold", "tree") or key in measured:
                fail(f"{path}:{number}: unexpected line")
            measured[key] = value
    return measured


def splice(raw, measured, early, library):
    """Returns the model text with every port arc replaced, and the largest change of each kind."""
    analysis = "min" if early else "max"
    lines = list(raw)
    changes = collections.defaultdict(float)
    used = set()
    for number, pin, _, related, kind, table, index in tables(raw):
        if kind == "rising_edge":
            quantity, edge = OUTPUT_TABLES[table]
            keys = [(quantity, pin, related, load, analysis, edge) if quantity == "arrival"
                    else (quantity, pin, load, analysis, edge) for load in loads_of(index)]
            label = f"{quantity} {analysis}"
        elif kind in CHECKS:
            keys = [(CHECKS[kind], pin, related, CHECK_TABLES[table], transition)
                    for transition in TRANSITIONS]
            label = CHECKS[kind]
        else:
            keys = [("tree", pin, TREES[kind], "rise" if table == "cell_rise" else "fall")]
            label = "clock tree"
        missing = [key for key in keys if key not in measured]
        if missing:
            fail(f"no measurement for {' '.join(missing[0])}")
        prefix, old, suffix = VALUES.match(lines[number]).groups()
        old_values = [float(value) for value in old.split(",")]
        new_values = [measured[key] for key in keys]
        if len(old_values) != len(new_values) and kind not in CHECKS:
            fail(f"{pin}: {table} has {len(old_values)} values for {len(new_values)} loads")
        for before, after in zip(old_values, new_values):
            changes[label] = max(changes[label], abs(after - before), key=abs)
        lines[number] = prefix + ",".join(f"{value:.5f}" for value in new_values) + suffix
        if kind in CHECKS:
            # write_timing_model gives each check one value; it becomes a table
            # over the input pin's transition.
            header = SCALAR.match(lines[number - 1])
            if not header or header.group(2) != table or len(old_values) != 1:
                fail(f"{pin}: {table} is not the scalar that was expected")
            lines[number - 1] = f"{header.group(1)}{table}({CHECK_TEMPLATE}) {{"
            indent = prefix[:len(prefix) - len(prefix.lstrip())]
            lines[number] = (f'{indent}index_1("{", ".join(TRANSITIONS)}");\n'
                             + prefix + ",".join(f"{value:.5f}" for value in new_values) + suffix)
        used.update(keys)
    if not used:
        fail("the model has no port arcs")

    # The clock to output tables already hold the block's own wire, so an
    # output pin loads the chip's net with nothing more.
    pin = direction = None
    cleared = 0
    for number, line in enumerate(lines):
        if match := PIN.match(line):
            pin, direction = match.group(1), None
        elif match := DIRECTION.match(line):
            direction = match.group(1)
        elif (match := CAPACITANCE.match(line)) and pin is not None and direction == "output":
            lines[number] = match.group(1) + "0.0000;"
            pin = None
            cleared += 1
    if cleared == 0:
        fail("no output pin capacitance found")

    # the checks' template, after the model's own
    starts = [number for number, line in enumerate(lines) if TEMPLATE.match(line)]
    if len(starts) != 1:
        fail(f"{len(starts)} table templates in the model, one expected")
    end = next((number for number in range(starts[0], len(lines)) if lines[number].strip() == "}"), None)
    if end is None:
        fail("the model's table template does not end")
    indent = TEMPLATE.match(lines[starts[0]]).group(1)
    lines[end] += (f"\n{indent}lu_table_template({CHECK_TEMPLATE}) {{\n"
                   f"{indent}  variable_1 : constrained_pin_transition;\n"
                   f'{indent}  index_1("{", ".join(TRANSITIONS)}");\n'
                   f"{indent}}}")
    lines[0] = re.sub(r"^library \(\w+\)", f"library ({library})", lines[0])
    return lines, changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    planning = commands.add_parser("plan", help="list what to measure")
    planning.add_argument("--raw", required=True, help="model from write_timing_model")
    planning.add_argument("--out", required=True)
    splicing = commands.add_parser("splice", help="put the measured values into the model")
    splicing.add_argument("--raw", required=True)
    splicing.add_argument("--measured", required=True)
    splicing.add_argument("--library", required=True, help="library name of the late view")
    splicing.add_argument("--late", required=True)
    splicing.add_argument("--early", required=True)
    args = parser.parse_args()

    raw = open(args.raw).read().splitlines()
    if args.command == "plan":
        entries = plan(raw)
        with open(args.out, "w") as out:
            out.write(" ".join(("transitions",) + TRANSITIONS) + "\n")
            for entry in entries:
                out.write(" ".join(entry) + "\n")
        counts = collections.Counter(entry[0] for entry in entries)
        print(f"port_arcs: to measure {counts['output']} output pins, {counts['input']} input checks and {counts['clock']} clock pins")
        return 0

    measured = read_measured(args.measured)
    for path, early, library in ((args.late, False, args.library), (args.early, True, args.library + "_min")):
        lines, changes = splice(raw, measured, early, library)
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"port_arcs: {library}, largest change from write_timing_model: "
              + ", ".join(f"{label} {change:+.3f} ns" for label, change in sorted(changes.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
