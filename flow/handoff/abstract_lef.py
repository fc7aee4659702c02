#!/usr/bin/env python3
"""LEF abstract of lidar_seg for the chip, from the one that OpenROAD writes."""

import argparse
import re
import sys

GENERATOR = "# lidar_seg abstract, made by make handoff (flow/handoff/abstract.tcl, flow/handoff/abstract_lef.py)"

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
NORTH_GROUPS = ("ret_", "lbl_", "obj_")
PIN_LAYERS = {"north": {"Metal4"}, "west": {"Metal3", "Metal5"}}
WEST_METAL5 = {"clk", "ring_clk"}


def fail(message):
    sys.exit(f"abstract_lef: {message}")


def number(text):
    return float(text)


def read_pins(lines):
    pins = {}
    name = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": None, "rects": []}
        elif name is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pins[name]["rects"].append((layer, *map(number, words[1:5])))
    return pins


def read_antennas(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "direction", "gate", "diff", "metal", "cut"]:
        fail(f"{path} is not an antenna table")
    antennas = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] in antennas:
            fail(f"{path}: unreadable line: {line}")
        name, direction, gate, diff, metal, cut = fields
        statements = []
        for keyword, areas in (("ANTENNAPARTIALMETALAREA", metal), ("ANTENNAPARTIALCUTAREA", cut)):
            for entry in areas.split() if areas != "-" else []:
                layer, _, area = entry.partition(":")
                statements.append(f"{keyword} {area} LAYER {layer}")
        for keyword, area in (("ANTENNADIFFAREA", diff), ("ANTENNAGATEAREA", gate)):
            if area != "-":
                statements.append(f"{keyword} {area}")
        for statement in statements:
            if not re.fullmatch(r"[A-Z]+ \d+\.\d{4}( LAYER \w+)?", statement):
                fail(f"{path}: {name}: bad value in {statement}")
        antennas[name] = (direction, statements)
    return antennas


def edge_of(rect, width, height):
    _, x1, y1, x2, y2 = rect
    if abs(y2 - height) < 1e-6:
        return "north"
    if abs(x1) < 1e-6:
        return "west"
    if abs(y1) < 1e-6:
        return "south"
    if abs(x2 - width) < 1e-6:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="LEF from write_abstract_lef")
    parser.add_argument("--antennas", required=True, help="antenna table from antennas.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.raw).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size or "MACRO lidar_seg" not in text:
        fail(f"{args.raw} holds no lidar_seg macro with a size")
    width, height = float(size.group(1)), float(size.group(2))

    # obstructions
    # write_abstract_lef bloats each occupied layer to the bounding box of the
    # block's shapes, which stops short of the outline on the south and east
    # margins and covers the supply pins on TopMetal1 as well. We obstruct
    # Metal1 to Metal5 over the whole outline instead and leave TopMetal1 with
    # the supply pins alone, since the block draws nothing else there.
    head, obs, tail = re.match(r"(.*?)^  OBS\n(.*?)^  END\n(.*)", text, re.S | re.M).groups()
    occupied = re.findall(r"LAYER\s+(\S+)\s*;", obs)
    if CHIP_LAYER in occupied:
        fail(f"the block has shapes on {CHIP_LAYER}, which belongs to the chip")
    unknown = set(occupied) - set(SIGNAL_LAYERS) - {SUPPLY_LAYER}
    if unknown:
        fail(f"shapes on unexpected layers: {sorted(unknown)}")
    outline = f"0 0 {width:g} {height:g}"
    obstruction = "".join(f"    LAYER {layer} ;\n     RECT  {outline} ;\n" for layer in SIGNAL_LAYERS)

    lines = head.splitlines()
    pins = read_pins(lines)

    # pins
    problems = []
    counts = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            layers = {rect[0] for rect in pin["rects"]}
            if layers != {SUPPLY_LAYER}:
                problems.append(f"{name}: supply pin on {sorted(layers)}")
            counts[(name, SUPPLY_LAYER)] = len(pin["rects"])
            continue
        if len(pin["rects"]) != 1:
            problems.append(f"{name}: {len(pin['rects'])} shapes")
            continue
        rect = pin["rects"][0]
        edge = edge_of(rect, width, height)
        wanted = "north" if name.startswith(NORTH_GROUPS) else "west"
        if edge != wanted:
            problems.append(f"{name}: on the {edge} edge, not {wanted}")
        elif rect[0] not in PIN_LAYERS[edge] or (rect[0] == "Metal5") != (name in WEST_METAL5):
            problems.append(f"{name}: on {rect[0]}")
        key = (edge, rect[0])
        counts[key] = counts.get(key, 0) + 1
    if "VDD" not in pins or "VSS" not in pins:
        problems.append("no VDD or VSS pin")
    if problems:
        fail(f"{len(problems)} pins off their places: " + "; ".join(problems[:10]))

    # antenna areas
    antennas = read_antennas(args.antennas)
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if set(antennas) != signals:
        strays = sorted(set(antennas) ^ signals)
        fail(f"{len(strays)} pins in only one of the abstract and the antenna table: {', '.join(strays[:10])}")
    for name, (direction, statements) in antennas.items():
        if direction != pins[name]["direction"]:
            fail(f"{name}: {direction} in the antenna table, {pins[name]['direction']} in the abstract")
    # Each pin's antenna lines go after its ports, in the order that the LEF
    # reference gives for a PIN.
    marked = []
    ended = []
    for line in head.splitlines(keepends=True):
        words = line.split()
        if len(words) == 2 and words[0] == "END" and words[1] in antennas:
            marked += [f"    {statement} ;\n" for statement in antennas[words[1]][1]]
            ended.append(words[1])
        marked.append(line)
    if sorted(ended) != sorted(antennas):
        fail(f"{len(ended)} pin ends found for {len(antennas)} pins with antenna areas")

    with open(args.out, "w") as out:
        out.write(GENERATOR + "\n")
        out.write("".join(marked))
        out.write("  OBS\n" + obstruction + "  END\n")
        out.write(tail)

    signal = sum(count for key, count in counts.items() if key[0] in ("north", "west"))
    placed = ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(counts.items())
                       if edge in ("north", "west"))
    print(f"lef: lidar_seg {width:g} x {height:g} um, {signal} signal pins ({placed})")
    print(f"lef: VDD {counts[('VDD', SUPPLY_LAYER)]} and VSS {counts[('VSS', SUPPLY_LAYER)]} straps on {SUPPLY_LAYER}")
    print(f"lef: obstructions on {', '.join(SIGNAL_LAYERS)} over the outline; none on {SUPPLY_LAYER} or {CHIP_LAYER}")
    stated = {}
    for _, statements in antennas.values():
        for keyword in {statement.split()[0] for statement in statements}:
            stated[keyword] = stated.get(keyword, 0) + 1
    print("lef: antenna areas on " + ", ".join(f"{count} pins {keyword}" for keyword, count in sorted(stated.items())))


if __name__ == "__main__":
    main()
