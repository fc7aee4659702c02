#!/usr/bin/env python3
"""Timing models against the flat layout: the plan, the chip netlist and the comparison."""

import argparse
import re
import statistics
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
BUS = re.compile(r'^\s*bus\("([^"]+)"\) \{$')
RELATED = re.compile(r'^\s*related_pin : "([^"]+)";$')
TYPE = re.compile(r"^\s*timing_type : (\w+);$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;\s*$")


def fail(message):
    sys.exit(f"pair: {message}")


def plan(lib):
    """Returns [(kind, pin, clock)]: inputs with a setup arc, outputs with a clock to output arc."""
    entries = {}
    pin = related = None
    for line in open(lib):
        if match := PIN.match(line):
            pin = match.group(1)
        elif BUS.match(line):
            pin = None
        elif line.strip() == "timing() {":
            related = None
        elif match := RELATED.match(line):
            related = match.group(1)
        elif (match := TYPE.match(line)) and pin is not None:
            kind = {"setup_rising": "input", "rising_edge": "output"}.get(match.group(1))
            if kind is None:
                continue
            if related is None:
                fail(f"{pin}: {match.group(1)} arc without a related pin")
            if entries.setdefault(pin, (kind, related)) != (kind, related):
                fail(f"{pin}: arcs to more than one clock or of both directions")
    if not entries:
        fail(f"{lib} has no setup or clock to output arcs")
    return [(kind, pin, clock) for pin, (kind, clock) in entries.items()]


def wrapper(netlist):
    """A chip netlist that wires every port of lidar_seg straight through."""
    text = open(netlist).read()
    start = text.find("module lidar_seg ")
    if start < 0:
        fail(f"{netlist} has no module lidar_seg")
    ports = []
    for line in text[text.index(";", start) + 1:].splitlines():
        if not line.strip():
            continue
        match = PORT.match(line)
        if not match:
            break
        ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        fail(f"{netlist}: no port declarations after the module header")
    names = [name for _, _, name in ports]
    lines = ["// chip netlist for the models' check, made by flow/handoff/pair.py",
             f"module lidar_seg_chip ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append("  lidar_seg u_lidar_seg (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(ports)


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if fields and fields[0] == "clock" and len(fields) == 4:
            continue
        if len(fields) != 4 or fields[0] != "slack" or fields[2] not in ("max", "min"):
            fail(f"{path}:{number}: unreadable line")
        key = (fields[1], fields[2])
        if key in slacks:
            fail(f"{path}:{number}: {fields[1]} {fields[2]} twice")
        try:
            slacks[key] = None if fields[3] == "none" else float(fields[3])
        except ValueError:
            fail(f"{path}:{number}: unreadable slack")
    if not slacks:
        fail(f"{path} holds no slacks")
    return slacks


def compare(flat, model, tolerance, corner):
    """Returns the report lines and the count of faults."""
    faults = []
    differences = []
    for key in sorted(set(flat) | set(model)):
        pin, analysis = key
        if key not in flat or key not in model:
            faults.append(f"{pin} {analysis}: timed on the {'flat' if key in flat else 'model'} side only")
            continue
        if (flat[key] is None) != (model[key] is None):
            faults.append(f"{pin} {analysis}: a path on the {'model' if flat[key] is None else 'flat'} side only")
            continue
        if flat[key] is None:
            continue
        difference = model[key] - flat[key]
        differences.append((abs(difference), difference, pin, analysis, flat[key], model[key]))
        if abs(difference) > tolerance:
            faults.append(f"{pin} {analysis}: slack {model[key]:+.4f} ns through the models, "
                          f"{flat[key]:+.4f} flat ({difference:+.4f})")
    if not differences:
        fail("no pin is timed on both sides")
    lines = [f"pair {corner}: {len(differences)} pin slacks compared, tolerance {tolerance:.3f} ns"]
    for analysis, label in (("max", "setup"), ("min", "hold")):
        values = [difference for _, difference, _, kind, _, _ in differences if kind == analysis]
        if values:
            lines.append(f"pair {corner}: {label}: {len(values)} slacks, model less flat median "
                         f"{statistics.median(values):+.4f} ns, from {min(values):+.4f} to {max(values):+.4f}")
    for _, difference, pin, analysis, before, after in sorted(differences, reverse=True)[:5]:
        lines.append(f"pair {corner}: largest: {pin} {analysis} flat {before:+.4f} model {after:+.4f} ({difference:+.4f})")
    lines += [f"pair {corner}: fault: {fault}" for fault in faults]
    return lines, len(faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    planning = commands.add_parser("plan", help="list the pins and write the chip netlist")
    planning.add_argument("--lib", required=True, help="the late model")
    planning.add_argument("--netlist", required=True, help="the block's netlist")
    planning.add_argument("--plan", required=True)
    planning.add_argument("--wrapper", required=True)
    comparing = commands.add_parser("compare", help="compare the two sides' slacks")
    comparing.add_argument("--flat", required=True)
    comparing.add_argument("--model", required=True)
    comparing.add_argument("--corner", required=True)
    comparing.add_argument("--tolerance", type=float, required=True, help="ns")
    args = parser.parse_args()

    if args.command == "plan":
        entries = plan(args.lib)
        text, count = wrapper(args.netlist)
        with open(args.plan, "w") as out:
            out.writelines(" ".join(entry) + "\n" for entry in entries)
        with open(args.wrapper, "w") as out:
            out.write(text)
        inputs = sum(1 for entry in entries if entry[0] == "input")
        print(f"pair: {inputs} inputs and {len(entries) - inputs} outputs to time, {count} ports in the chip netlist")
        return 0

    lines, faults = compare(read_slacks(args.flat), read_slacks(args.model), args.tolerance, args.corner)
    print("\n".join(lines))
    print(f"pair {args.corner}: {'PASS' if faults == 0 else 'FAIL'}, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
