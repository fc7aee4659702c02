#!/usr/bin/env python3
"""Clock trunk report: layers, widths and spacing of the routed trunk nets."""

import argparse
import collections
import math
import sys

TRUNK_LAYERS = ("Metal4", "Metal5")
ACCESS_LAYERS = ("Metal1", "Metal2", "Metal3")

# A trunk reaches a Metal1 cell pin through a via stack. Where the stack cannot
# land on a free Metal4 track at the double spacing, the router may step it over
# by up to two tracks (0.48 um each) on Metal2 or Metal3. We therefore allow
# 1.0 um of Metal1 to Metal3 per pin, lying within 1.0 um of that pin, and
# count every other lower-layer wire as a fault.
ACCESS_UM = 1.0

# Half a database unit at 1000 per um, for comparing widths and gaps
TOLERANCE_UM = 0.0005

CLOSEST_SHOWN = 20


class Net:
    def __init__(self, name, clock, rule, wired):
        self.name = name
        self.clock = clock
        self.rule = rule
        self.wired = wired
        self.pins = []
        self.length = collections.Counter()
        self.double = 0.0
        self.narrow = 0.0
        self.vias = 0
        self.access = collections.Counter()
        self.access_layers = collections.defaultdict(collections.Counter)
        self.stray = []
        self.gaps = []


def read_wires(path):
    rules, layers, nets, measured = {}, {}, {}, {}
    order = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            # patches fill a pin or a via landing and have no length
            if kind in ("units", "patch"):
                continue
            if kind == "rule":
                rules[fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "layer":
                layers[fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "net":
                nets[fields[1]] = Net(fields[1], fields[2], fields[3], fields[4] == "1")
                order.append(fields[1])
            elif kind == "pin":
                box = tuple(float(value) for value in fields[3:7])
                nets[fields[1]].pins.append((fields[2], box))
            elif kind == "segment":
                net = nets[fields[1]]
                layer, width, length = fields[2], float(fields[3]), float(fields[4])
                ends = [float(value) for value in fields[5:9]]
                net.length[layer] += length
                if layer in TRUNK_LAYERS:
                    if width + TOLERANCE_UM >= 2 * layers[layer][0]:
                        net.double += length
                    else:
                        net.narrow += length
                elif layer in ACCESS_LAYERS:
                    place_access(net, layer, length, ends)
                else:
                    net.stray.append((layer, length, "off the trunk layers"))
            elif kind == "via":
                nets[fields[1]].vias += 1
            elif kind == "gap":
                if fields[1] not in nets:
                    raise ValueError(f"{path}:{number}: gap of '{fields[1]}', which is no trunk net")
                nets[fields[1]].gaps.append((fields[2], fields[3], float(fields[4])))
            elif kind == "measured":
                measured[fields[1]] = (int(fields[2]), int(fields[3]))
            else:
                raise ValueError(f"{path}:{number}: unknown line '{kind}'")
    return rules, layers, measured, [nets[name] for name in order]


def distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def place_access(net, layer, length, ends):
    # The farther end decides, since a straight piece is nearest a box at one of its ends.
    def reach(pin):
        return max(distance(ends[0], ends[1], pin[1]), distance(ends[2], ends[3], pin[1]))

    if not net.pins:
        net.stray.append((layer, length, "no pin on the net"))
        return
    pin = min(net.pins, key=reach)
    if reach(pin) > ACCESS_UM + TOLERANCE_UM:
        net.stray.append((layer, length, f"{reach(pin):.2f} um from the nearest pin {pin[0]}"))
        return
    net.access[pin[0]] += length
    net.access_layers[pin[0]][layer] += length


def close_gaps(net, rules):
    return sorted(((gap, other, layer) for other, layer, gap in net.gaps
                   if gap + TOLERANCE_UM < rules[layer][1]), key=lambda close: close[0])


def faults_of(net, rules):
    faults = []
    if net.rule != "clock_trunk":
        faults.append(f"rule {net.rule}, not clock_trunk")
    if not net.wired:
        faults.append("no routed wire")
        return faults
    # A connected net has about as much wire as the gaps between its pins;
    # centre lines stop short of the pin boxes, hence the 10% slack. This
    # catches a trunk left with vias only (the ECO of run r07).
    if net.pins:
        span = (max(0.0, max(box[0] for _, box in net.pins) - min(box[2] for _, box in net.pins))
                + max(0.0, max(box[1] for _, box in net.pins) - min(box[3] for _, box in net.pins)))
        wire = sum(net.length.values())
        if wire + ACCESS_UM < 0.9 * span:
            faults.append(f"{wire:.2f} um of wire for pins {span:.2f} um apart, so the net is open")
    if net.narrow > 0:
        faults.append(f"{net.narrow:.2f} um on Metal4/Metal5 below double width")
    for layer, length, why in net.stray:
        faults.append(f"{length:.2f} um on {layer}, {why}")
    for pin, length in sorted(net.access.items()):
        if length > ACCESS_UM + TOLERANCE_UM:
            faults.append(f"{length:.2f} um on Metal1-Metal3 at {pin}, over {ACCESS_UM:.1f} um")
    for gap, other, layer in close_gaps(net, rules):
        faults.append(f"{gap:.3f} um from net {other} on {layer}, under the rule's {rules[layer][1]:.3f} um")
    return faults


def rule_faults(rules, layers, measured):
    faults = []
    for layer in TRUNK_LAYERS:
        if layer not in rules:
            faults.append(f"clock_trunk has no {layer} entry")
            continue
        if layer not in measured:
            faults.append(f"spacing on {layer} was not measured")
        width, spacing = rules[layer]
        default_width, default_spacing = layers[layer]
        if width + TOLERANCE_UM < 2 * default_width or spacing + TOLERANCE_UM < 2 * default_spacing:
            faults.append(f"clock_trunk on {layer} is {width:.3f} um wide at {spacing:.3f} um spacing, "
                          f"under twice {default_width:.3f} and {default_spacing:.3f}")
    return faults


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def row(cells, widths, left=1):
    return "  ".join(str(cell).ljust(width) if index < left else str(cell).rjust(width)
                     for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wires", required=True, help="table from trunk_wires.tcl")
    parser.add_argument("--database", required=True, help="database named in the report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rules, layers, measured, nets = read_wires(args.wires)
    faults = rule_faults(rules, layers, measured)
    if not nets:
        faults.append("no trunk net found")
    if not layers:
        faults.append("no routing layer in the table")
    per_net = {net.name: faults_of(net, rules) for net in nets}
    close = [(gap, net.name, other, layer) for net in nets for gap, other, layer in close_gaps(net, rules)]
    close.sort(key=lambda pair: pair[0])
    close_nets = len({name for _, name, _, _ in close})

    lines = [f"Clock trunk report for {args.database}", ""]
    for layer in TRUNK_LAYERS:
        if layer in rules:
            width, spacing = rules[layer]
            lines.append(f"clock_trunk on {layer}: {width:.3f} um wide, {spacing:.3f} um spacing "
                         f"(default {layers[layer][0]:.3f} and {layers[layer][1]:.3f})")
    lines += [
        "",
        "Every trunk net must carry clock_trunk and run at double width on Metal4 and",
        "Metal5. Vias and pin shapes are not counted as length. Wiring on Metal1 to",
        f"Metal3 is pin access when it lies within {ACCESS_UM:.1f} um of a pin of the net, and",
        f"each pin may have {ACCESS_UM:.1f} um of it in total (a via stack stepped over by at",
        "most two tracks). Any other wiring off Metal4 and Metal5 is a fault. On Metal4",
        "and Metal5, every shape of a trunk net (segments, via pads and the router's",
        "patches) is measured edge to edge against every shape there of each other net,",
        "save the special (supply) nets. A trunk net and another net closer than the",
        "rule's spacing on a layer are a fault. Between corners the gap is the straight",
        "line, and shapes that touch or overlap are 0 um apart.",
        "",
    ]

    layer_names = ACCESS_LAYERS + TRUNK_LAYERS
    header = ["net", "clock", "pins", *layer_names, "double", "access", "vias", "result"]
    widths = [max([len("net")] + [len(net.name) for net in nets]), 8, 4] + [9] * 7 + [5, 6]
    lines.append(row(header, widths, 2))
    lines.append(row(["-" * width for width in widths], widths, 2))
    totals = collections.defaultdict(collections.Counter)
    for net in nets:
        access = sum(net.access.values())
        result = "fail" if per_net[net.name] else "pass"
        lines.append(row([net.name, net.clock, len(net.pins)]
                         + [f"{net.length[layer]:.2f}" for layer in layer_names]
                         + [f"{net.double:.2f}", f"{access:.2f}", net.vias, result], widths, 2))
        for group in (net.clock, "both"):
            total = totals[group]
            total["nets"] += 1
            total["pins"] += len(net.pins)
            for layer in layer_names:
                total[layer] += net.length[layer]
            total["double"] += net.double
            total["access"] += access
            total["vias"] += net.vias
            total["failed"] += bool(per_net[net.name])
    lines.append("")
    lines.append("Lengths are in um along the centre line. 'double' is the Metal4 and Metal5 length")
    lines.append("at double width or wider, 'access' the Metal1 to Metal3 length that counts as pin")
    lines.append("access.")
    lines.append("")

    lines.append("Totals")
    lines.append("")
    total_header = ["clock", "nets", "pins", *layer_names, "double", "access", "vias", "failed"]
    total_widths = [8, 5, 5] + [10] * 7 + [6, 6]
    lines.append(row(total_header, total_widths))
    lines.append(row(["-" * width for width in total_widths], total_widths))
    for group in ("clk", "ring_clk", "both"):
        total = totals[group]
        lines.append(row([group, total["nets"], total["pins"]]
                         + [f"{total[layer]:.2f}" for layer in layer_names]
                         + [f"{total['double']:.2f}", f"{total['access']:.2f}",
                            total["vias"], total["failed"]], total_widths))
    lines.append("")

    lines.append("Pin access on Metal1 to Metal3")
    lines.append("")
    access_rows = [(net.name, pin, layers_used)
                   for net in nets for pin, layers_used in sorted(net.access_layers.items())]
    if access_rows:
        pin_width = max(len("pin"), *(len(pin) for _, pin, _ in access_rows))
        net_width = max(len("net"), *(len(name) for name, _, _ in access_rows))
        access_widths = [net_width, pin_width, 7, 7, 7, 7]
        lines.append(row(["net", "pin", *ACCESS_LAYERS, "total"], access_widths, 2))
        lines.append(row(["-" * width for width in access_widths], access_widths, 2))
        for name, pin, layers_used in access_rows:
            lines.append(row([name, pin] + [f"{layers_used[layer]:.2f}" for layer in ACCESS_LAYERS]
                             + [f"{sum(layers_used.values()):.2f}"], access_widths, 2))
    else:
        lines.append("none")
    lines.append("")

    lines.append("Spacing on Metal4 and Metal5")
    lines.append("")
    spacing_widths = [8, 8, 12, 12, 6]
    lines.append(row(["layer", "rule", "trunk shapes", "other shapes", "close"], spacing_widths))
    lines.append(row(["-" * width for width in spacing_widths], spacing_widths))
    for layer in TRUNK_LAYERS:
        if layer in measured and layer in rules:
            lines.append(row([layer, f"{rules[layer][1]:.3f}", *measured[layer],
                              sum(pair[3] == layer for pair in close)], spacing_widths))
    lines.append("")
    lines.append(f"{count(len(close), 'pair')} of a trunk net and another net closer than the rule's "
                 f"spacing, on {count(close_nets, 'trunk net')}.")
    if close:
        shown = close[:CLOSEST_SHOWN]
        lines.append("")
        lines.append("Closest pairs" if len(close) <= CLOSEST_SHOWN else f"Closest {CLOSEST_SHOWN} pairs")
        lines.append("")
        trunk_width = max(len("trunk net"), *(len(name) for _, name, _, _ in shown))
        other_width = max(len("other net"), *(len(other) for _, _, other, _ in shown))
        close_widths = [trunk_width, other_width, 6, 6]
        lines.append(row(["trunk net", "other net", "layer", "gap"], close_widths, 3))
        lines.append(row(["-" * width for width in close_widths], close_widths, 3))
        for gap, name, other, layer in shown:
            lines.append(row([name, other, layer, f"{gap:.3f}"], close_widths, 3))
    lines.append("")

    failed = [(name, fault) for name, found in per_net.items() for fault in found]
    lines.append("Faults")
    lines.append("")
    for fault in faults:
        lines.append(f"  {fault}")
    for name, fault in failed:
        lines.append(f"  {name}: {fault}")
    if not faults and not failed:
        lines.append("  none")
    lines.append("")
    verdict = "FAIL" if faults or failed else "PASS"
    lines.append(f"trunk report: {verdict}, {len(nets)} trunk nets, "
                 f"{sum(bool(found) for found in per_net.values())} failed, {len(faults) + len(failed)} faults")

    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    for fault in (faults + [f"{name}: {fault}" for name, fault in failed])[:20]:
        print(f"fault: {fault}")
    print(f"spacing: {count(len(close), 'pair')} under the rule, on {count(close_nets, 'trunk net')}")
    print(lines[-1])
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
