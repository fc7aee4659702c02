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
TABLE = re.compile(r"^(\s*)(\w+)\((\w+)\) \{$")
INDEX = re.compile(r'^\s*index_1\("([^"]+)"\);$')
VALUES = re.compile(r'^\s*values\("([^"]+)"\);$')
CAPACITANCE = re.compile(r"^(\s*capacitance : )[0-9.]+;$")
TEMPLATE = re.compile(r"^(\s*)lu_table_template\((\w+)\) \{$")

OUTPUT_TABLES = {"cell_rise": ("arrival", "rise"), "cell_fall": ("arrival", "fall"),
                 "rise_transition": ("slew", "rise"), "fall_transition": ("slew", "fall")}
CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TREES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}

# Every arc runs over the transition at the clock pin, and setup and hold also
# over the transition at the data pin. The data points are the kit's own index
# of input transitions; the clock points run every 0.1 ns up to the clock
# limit of 0.4 ns, since the block's first tree buffer bends the arcs enough
# that the kit's coarser points left 0.005 ns between them (trial t15).
DATA_TRANSITIONS = ("0.0186", "0.0966", "0.174", "0.3294", "0.6408", "1.263", "2.5074")
CLOCK_TRANSITIONS = ("0.0186", "0.1", "0.2", "0.3", "0.4")
OUTPUT_TEMPLATE = "output_template"
CHECK_TEMPLATE = "constraint_template"
TREE_TEMPLATE = "tree_template"


def fail(message):
    sys.exit(f"port_arcs: {message}")


def tables(lines):
    """Yields (header line, values line, pin, direction, related pin, timing type, table, index)."""
    pin = direction = related = kind = table = index = header = None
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
        elif (match := TABLE.match(line)) and kind is not None:
            header, table, index = number, match.group(2), None
        elif match := INDEX.match(line):
            index = match.group(1)
        elif VALUES.match(line) and kind is not None:
            yield header, number, pin, direction, related, kind, table, index


def loads_of(index):
    return [value.strip() for value in index.split(",")]


def plan(raw):
    entries = []
    seen = set()
    for _, _, pin, direction, related, kind, table, index in tables(raw):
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


def values_text(indent, rows):
    """A values statement, one quoted row per line."""
    quoted = ['"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in rows]
    return f"{indent}values(" + f", \\\n{indent}       ".join(quoted) + ");"


def splice(raw, measured, early, library):
    """Returns the model text with every port arc replaced, and the largest change of each kind."""
    analysis = "min" if early else "max"
    lines = list(raw)
    changes = collections.defaultdict(float)
    replaced = {}
    clocks = ", ".join(CLOCK_TRANSITIONS)
    data = ", ".join(DATA_TRANSITIONS)

    def value(key):
        if key not in measured:
            fail(f"no measurement for {' '.join(key)}")
        return measured[key]

    for header, number, pin, _, related, kind, table, index in tables(raw):
        indent = TABLE.match(lines[header]).group(1)
        inner = indent + "  "
        old = [float(value) for value in VALUES.match(lines[number]).group(1).split(",")]
        if lines[number + 1].strip() != "}":
            fail(f"{pin}: {table} does not end after its values")
        if kind == "rising_edge":
            quantity, edge = OUTPUT_TABLES[table]
            loads = loads_of(index)
            if len(old) != len(loads):
                fail(f"{pin}: {table} has {len(old)} values for {len(loads)} loads")
            rows = [[value((quantity, pin, related, load, clock, analysis, edge) if quantity == "arrival"
                           else (quantity, pin, load, clock, analysis, edge)) for load in loads]
                    for clock in CLOCK_TRANSITIONS]
            body = [f"{indent}{table}({OUTPUT_TEMPLATE}) {{", f'{inner}index_1("{clocks}");',
                    f'{inner}index_2("{", ".join(loads)}");', values_text(inner, rows)]
            label, first = f"{quantity} {analysis}", rows[0]
        elif kind in CHECKS:
            check, edge = CHECKS[kind], CHECK_TABLES[table]
            rows = [[value((check, pin, related, edge, transition, clock)) for clock in CLOCK_TRANSITIONS]
                    for transition in DATA_TRANSITIONS]
            body = [f"{indent}{table}({CHECK_TEMPLATE}) {{", f'{inner}index_1("{data}");',
                    f'{inner}index_2("{clocks}");', values_text(inner, rows)]
            label, first = check, rows[0][:1]
        else:
            edge = "rise" if table == "cell_rise" else "fall"
            row = [value(("tree", pin, TREES[kind], edge, clock)) for clock in CLOCK_TRANSITIONS]
            body = [f"{indent}{table}({TREE_TEMPLATE}) {{", f'{inner}index_1("{clocks}");',
                    values_text(inner, [row])]
            label, first = "clock tree", row[:1]
        if index is None and len(old) != 1:
            fail(f"{pin}: {table} has {len(old)} values and no index")
        for before, after in zip(old, first):
            changes[label] = max(changes[label], after - before, key=abs)
        replaced[header] = (number + 1, body + [f"{indent}}}"])
    if not replaced:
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

    # the tables' templates in place of the model's own
    starts = [number for number, line in enumerate(lines) if TEMPLATE.match(line)]
    if len(starts) != 1:
        fail(f"{len(starts)} table templates in the model, one expected")
    end = next((number for number in range(starts[0], len(lines)) if lines[number].strip() == "}"), None)
    if end is None:
        fail("the model's table template does not end")
    indent = TEMPLATE.match(lines[starts[0]]).group(1)
    templates = []
    for name, variables, indexes in (
            (OUTPUT_TEMPLATE, ("input_net_transition", "total_output_net_capacitance"), (clocks, None)),
            (CHECK_TEMPLATE, ("constrained_pin_transition", "related_pin_transition"), (data, clocks)),
            (TREE_TEMPLATE, ("input_net_transition",), (clocks,))):
        templates.append(f"{indent}lu_table_template({name}) {{")
        templates += [f"{indent}  variable_{count} : {variable};" for count, variable in enumerate(variables, 1)]
        # The output template's load index comes from each table, as in the model's own.
        templates += [f'{indent}  index_{count}("{points}");' for count, points in enumerate(indexes, 1) if points]
        templates.append(f"{indent}}}")
    replaced[starts[0]] = (end, templates)

    text = []
    number = 0
    while number < len(lines):
        if number in replaced:
            last, body = replaced[number]
            text += body
            number = last + 1
        else:
            text.append(lines[number])
            number += 1
    text[0] = re.sub(r"^library \(\w+\)", f"library ({library})", text[0])
    return text, changes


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
            out.write(" ".join(("transitions", "data") + DATA_TRANSITIONS) + "\n")
            out.write(" ".join(("transitions", "clock") + CLOCK_TRANSITIONS) + "\n")
            for entry in entries:
                out.write(" ".join(entry) + "\n")
        counts = collections.Counter(entry[0] for entry in entries)
        print(f"port_arcs: to measure {counts['output']} output pins, {counts['input']} input checks and "
              f"{counts['clock']} clock pins, at {len(CLOCK_TRANSITIONS)} clock transitions")
        return 0

    measured = read_measured(args.measured)
    for path, early, library in ((args.late, False, args.library), (args.early, True, args.library + "_min")):
        lines, changes = splice(raw, measured, early, library)
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"port_arcs: {library}, largest change from write_timing_model at the lowest transitions: "
              + ", ".join(f"{label} {change:+.3f} ns" for label, change in sorted(changes.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
