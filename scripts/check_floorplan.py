#!/usr/bin/env python3
"""Holds a lidar_seg layout and its flow settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

MACROS = {
    "u_elev": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_prev0": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_prev1": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_parent0": "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "u_parent1": "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "u_acc0": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_acc1": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_acc2": "RM_IHPSG13_2P_512x32_c2_bm_bist",
}
# DEF orientation names of R0 and MX
ORIENTATION = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
NORTH_GROUPS = ["ret_", "lbl_", "obj_"]
WEST_PORTS = ["clk", "rst_n", "ring_clk", "ring_rst_n", "ring_sin", "ring_sout", "ring_shift", "ring_capture",
              "ring_update", "test_mode", "scan_en"] + [f"scan_in[{i}]" for i in range(9)] + [f"scan_out[{i}]" for i in range(9)]
CLOCK_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
CHAINS = {"clk": 8, "ring_clk": 1}

# buffers, inverters, delay and tie cells may serve a lane from inside or outside its channel
REPEATER = re.compile(r"sg13g2_(buf_|inv_|dlygate|tie|antenna)")
# fill cells have no logic, so halos and channels do not apply to them
FILL = re.compile(r"sg13g2_(fill|decap)")

# tolerances
UTILIZATION_POINTS = 1.0
ASPECT_TOLERANCE = 0.02
POSITION_UM = 1.0


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes, sites = {}, {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def unescape(name):
    return name.replace("\\", "")


def statements(section):
    """Splits a DEF section body into its '- ... ;' statements."""
    return [part.strip() for part in re.split(r"(?m)^\s*-\s", section)[1:]]


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.components = {}
        for body in statements(self.section(text, "COMPONENTS")):
            match = re.match(r"(\S+)\s+(\S+)(.*)", body, re.S)
            name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            self.components[name] = {
                "master": master,
                "placed": place is not None,
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for body in statements(self.section(text, "PINS")):
            name = unescape(body.split()[0])
            net = re.search(r"\+\s*NET\s+(\S+)", body)
            layer = re.search(r"\+\s*LAYER\s+(\S+)", body)
            use = re.search(r"\+\s*USE\s+(\S+)", body)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            self.pins[name] = {
                "net": unescape(net.group(1)) if net else None,
                "layer": layer.group(1) if layer else None,
                "use": use.group(1) if use else "SIGNAL",
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
            }
        self.nets = {}
        for body in statements(self.section(text, "NETS")):
            name = unescape(body.split()[0])
            self.nets[name] = [(unescape(inst), unescape(pin))
                               for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        self.special_text = self.section(text, "SPECIALNETS")
        self.net_text = self.section(text, "NETS")

    @staticmethod
    def section(text, keyword):
        match = re.search(rf"^{keyword}\s+\d+\s*;(.*?)^END\s+{keyword}", text, re.S | re.M)
        return match.group(1) if match else ""


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def require(self, condition, good, bad):
        if condition:
            self.passes.append(good)
        else:
            self.failures.append(bad)
        return condition


def macro_boxes(layout, sizes, check):
    boxes = {}
    by_wrapper = {}
    for name, component in layout.components.items():
        if component["master"].startswith("RM_IHPSG13_"):
            by_wrapper[re.split(r"[/.]", name)[0]] = (name, component)
    for wrapper, master in MACROS.items():
        if not check.require(wrapper in by_wrapper, f"{wrapper} found", f"{wrapper}: no {master} under it"):
            continue
        name, component = by_wrapper[wrapper]
        check.require(component["master"] == master, f"{wrapper} is {master}",
                      f"{wrapper} is {component['master']}, not {master}")
        if not check.require(component["placed"], f"{wrapper} placed", f"{wrapper} is not placed"):
            continue
        orient = ORIENTATION.get(component["orient"], component["orient"])
        check.require(orient in ("R0", "MX"), f"{wrapper} oriented {orient}",
                      f"{wrapper} ({name}) is oriented {orient}; only R0 and MX keep its supply pins upright")
        width, height = sizes[component["master"]]
        if orient in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        boxes[wrapper] = {"x1": component["x"], "y1": component["y"], "x2": component["x"] + width,
                          "y2": component["y"] + height, "orient": orient}
    return boxes


def near(value, target):
    return abs(value - target) <= POSITION_UM


def check_macros(boxes, core, settings, check):
    west_channel = float(settings["LIDAR_WEST_CHANNEL"])
    east_channel = float(settings["LIDAR_EAST_CHANNEL"])
    gap_min = float(settings["LIDAR_SOUTH_GAP_MIN"])
    core_x1, core_y1, core_x2, core_y2 = core
    if len(boxes) != len(MACROS):
        return

    def expect(wrapper, orient, x=None, y=None, x2=None, where=""):
        box = boxes[wrapper]
        placed = (x is None or near(box["x1"], x)) and (y is None or near(box["y1"], y)) and \
                 (x2 is None or near(box["x2"], x2))
        check.require(box["orient"] == orient and placed, f"{wrapper} {orient} {where}",
                      f"{wrapper} is {box['orient']} at ({box['x1']:.2f}, {box['y1']:.2f}), expected {orient} {where}")

    # west stack
    expect("u_prev0", "MX", x=core_x1, y=core_y1, where="at the south-west corner")
    expect("u_prev1", "R0", x=core_x1, y=boxes["u_prev0"]["y2"] + west_channel,
           where=f"{west_channel:g} um above u_prev0")
    expect("u_elev", "MX", x=core_x1, where="on the west edge")
    check.require(boxes["u_elev"]["y1"] >= boxes["u_prev1"]["y2"] - 0.01, "u_elev above u_prev1",
                  "u_elev is not above u_prev1")
    # east stack
    expect("u_acc0", "MX", x2=core_x2, y=core_y1, where="at the south-east corner")
    expect("u_acc1", "R0", x2=core_x2, y=boxes["u_acc0"]["y2"] + east_channel,
           where=f"{east_channel:g} um above u_acc0")
    expect("u_acc2", "MX", x2=core_x2, where="on the east edge")
    check.require(boxes["u_acc2"]["y1"] >= boxes["u_acc1"]["y2"] - 0.01, "u_acc2 above u_acc1",
                  "u_acc2 is not above u_acc1")
    # parent copies between the stacks
    west_edge, east_edge = boxes["u_prev0"]["x2"], boxes["u_acc0"]["x1"]
    first, second = boxes["u_parent0"], boxes["u_parent1"]
    if near(second["y1"], core_y1):
        expect("u_parent0", "MX", y=core_y1, where="on the south edge")
        expect("u_parent1", "MX", y=core_y1, where="on the south edge")
        gaps = [first["x1"] - west_edge, second["x1"] - first["x2"], east_edge - second["x2"]]
    else:
        expect("u_parent0", "MX", y=core_y1, where="on the south edge")
        expect("u_parent1", "R0", y=first["y2"] + west_channel, where=f"{west_channel:g} um above u_parent0")
        gaps = [min(first["x1"], second["x1"]) - west_edge, east_edge - max(first["x2"], second["x2"])]
    check.require(min(gaps) >= gap_min - 0.01, f"south gaps {', '.join(f'{gap:.1f}' for gap in gaps)} um",
                  f"south gaps {', '.join(f'{gap:.1f}' for gap in gaps)} um, below {gap_min:g} um")
    names = list(boxes)
    for i, one in enumerate(names):
        for other in names[i + 1:]:
            a, b = boxes[one], boxes[other]
            apart = a["x2"] <= b["x1"] or b["x2"] <= a["x1"] or a["y2"] <= b["y1"] or b["y2"] <= a["y1"]
            check.require(apart, f"{one} clear of {other}", f"{one} overlaps {other}")
    for name, box in boxes.items():
        inside = box["x1"] >= core_x1 - 0.01 and box["y1"] >= core_y1 - 0.01 and \
            box["x2"] <= core_x2 + 0.01 and box["y2"] <= core_y2 + 0.01
        check.require(inside, f"{name} inside the core", f"{name} lies outside the core")


def check_keepouts(layout, sizes, boxes, settings, check):
    halo = float(settings["LIDAR_MACRO_HALO"])
    channels = {"west lane channel": float(settings["LIDAR_WEST_CHANNEL"]),
                "east lane channel": float(settings["LIDAR_EAST_CHANNEL"])}
    fences = {
        "west lane channel": ((boxes["u_prev0"]["x1"], boxes["u_prev0"]["y2"], boxes["u_prev0"]["x2"],
                               boxes["u_prev1"]["y1"]), ("u_prev_lane/", "u_prev0/", "u_prev1/")),
        "east lane channel": ((boxes["u_acc0"]["x1"], boxes["u_acc0"]["y2"], boxes["u_acc0"]["x2"],
                               boxes["u_acc1"]["y1"]), ("u_acc_lane0/", "u_acc_lane1/", "u_acc0/", "u_acc1/")),
    }
    in_halo, outside_fence, intruders = [], [], []
    lane_cells = {label: 0 for label in fences}
    for name, component in layout.components.items():
        master = component["master"]
        if master.startswith("RM_IHPSG13_") or not component["placed"] or master not in sizes or FILL.match(master):
            continue
        width, height = sizes[master]
        x1, y1 = component["x"], component["y"]
        x2, y2 = x1 + width, y1 + height
        for wrapper, box in boxes.items():
            if x1 < box["x2"] + halo - 0.01 and x2 > box["x1"] - halo + 0.01 and \
               y1 < box["y2"] + halo - 0.01 and y2 > box["y1"] - halo + 0.01:
                in_halo.append(f"{name} near {wrapper}")
        for label, ((fx1, fy1, fx2, fy2), prefixes) in fences.items():
            inside = x1 >= fx1 - 0.01 and x2 <= fx2 + 0.01 and y1 >= fy1 - 0.01 and y2 <= fy2 + 0.01
            # the fence lies on whole sites inside the channel, so a neighbour may touch its edge
            centre_x, centre_y = (x1 + x2) / 2.0, (y1 + y2) / 2.0
            overlaps = fx1 < centre_x < fx2 and fy1 < centre_y < fy2
            repeater = REPEATER.match(master) is not None
            member = name.startswith(prefixes) and not repeater
            if member:
                lane_cells[label] += 1
                if not inside:
                    outside_fence.append(f"{name} outside the {label}")
            elif overlaps and not repeater:
                intruders.append(f"{name} in the {label}")
    check.require(not in_halo, f"no cell within the {halo:g} um macro halos",
                  f"{len(in_halo)} cells within the {halo:g} um macro halos, first {in_halo[:3]}")
    for label, count in lane_cells.items():
        check.require(count > 0, f"{count} lane cells for the {label}", f"no lane cells for the {label}")
    check.require(not outside_fence, "every lane cell inside its channel",
                  f"{len(outside_fence)} lane cells outside their channel, first {outside_fence[:3]}")
    check.require(not intruders, "no other cell in the lane channels",
                  f"{len(intruders)} other cells in the lane channels, first {intruders[:3]}")
    for label, ((fx1, fy1, fx2, fy2), _) in fences.items():
        channel = channels[label]
        check.require(abs((fy2 - fy1) - channel) <= POSITION_UM, f"{label} {fy2 - fy1:.1f} um",
                      f"{label} is {fy2 - fy1:.1f} um, not {channel:g}")


def check_pins(layout, boxes, check):
    _, _, die_x2, die_y2 = layout.die
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["x"] is None]
    check.require(not unplaced, "every signal pin placed", f"unplaced pins: {unplaced[:5]}")
    spans = []
    for prefix in NORTH_GROUPS:
        group = {name: pin for name, pin in signal.items() if name.startswith(prefix) and pin["x"] is not None}
        if not check.require(group, f"{prefix}* pins present", f"no {prefix}* pins"):
            return
        off_edge = [name for name, pin in group.items() if abs(pin["y"] - die_y2) > POSITION_UM]
        check.require(not off_edge, f"{prefix}* on the north edge", f"{prefix}* pins off the north edge: {off_edge[:5]}")
        west = min(group, key=lambda name: group[name]["x"])
        east = max(group, key=lambda name: group[name]["x"])
        spans.append((prefix, west, group[west]["x"], east, group[east]["x"]))
    for (prefix, _, _, east, east_x), (next_prefix, west, west_x, _, _) in zip(spans, spans[1:]):
        check.require(east_x < west_x, f"{prefix}* west of {next_prefix}*",
                      f"{west} at x {west_x:.2f} lies west of {prefix}* ({east} at x {east_x:.2f})")
    stack_top = boxes["u_elev"]["y2"] if "u_elev" in boxes else 0.0
    absent = [name for name in WEST_PORTS if signal.get(name, {}).get("x") is None]
    check.require(not absent, "every west port has a pin", f"west ports without a pin: {', '.join(absent)}")
    for name in WEST_PORTS:
        pin = signal.get(name)
        if name in absent:
            continue
        check.require(pin["x"] <= POSITION_UM and pin["y"] > stack_top, f"{name} on the west edge above the stack",
                      f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on the west edge above the west stack")
    for name in ("clk", "ring_clk"):
        pin = signal.get(name)
        if pin is not None:
            check.require(pin["layer"] == CLOCK_LAYER, f"{name} on {CLOCK_LAYER}",
                          f"{name} is on {pin['layer']}, not {CLOCK_LAYER}")
    wrong_layer = [name for name, pin in signal.items() if pin["layer"] not in SIGNAL_LAYERS]
    check.require(not wrong_layer, "signal pins on Metal1 to Metal5",
                  f"signal pins above Metal5: {wrong_layer[:5]}")
    supply = {name: pin for name, pin in layout.pins.items() if pin["use"] in ("POWER", "GROUND")}
    check.require(supply and all(pin["layer"] == SUPPLY_PIN_LAYER for pin in supply.values()),
                  f"supply pins on {SUPPLY_PIN_LAYER}",
                  f"supply pins must be on {SUPPLY_PIN_LAYER}: {[(n, p['layer']) for n, p in supply.items()][:4]}")


def check_layers(layout, settings, check):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    check.require(top == SIGNAL_LAYERS[-1], f"MAX_ROUTING_LAYER {top}", f"MAX_ROUTING_LAYER is {top}, not Metal5")
    check.require(bottom in SIGNAL_LAYERS, f"MIN_ROUTING_LAYER {bottom}", f"MIN_ROUTING_LAYER is {bottom}")
    check.require(CHIP_LAYER not in layout.special_text and CHIP_LAYER not in layout.net_text,
                  f"nothing on {CHIP_LAYER}", f"wires or straps on {CHIP_LAYER}, which belongs to the chip")


def check_utilization(layout, sizes, sites, settings, check):
    site_width, row_height = sites["CoreSite"]
    margin = float(settings["LIDAR_CORE_MARGIN"])
    margin_x = math.ceil(margin / site_width - 1e-9) * site_width
    margin_y = math.ceil(margin / row_height - 1e-9) * row_height
    die_x1, die_y1, die_x2, die_y2 = layout.die
    core = (die_x1 + margin_x, die_y1 + margin_y, die_x2 - margin_x, die_y2 - margin_y)
    # Scan flops count at their plain twin's area and tie cells not at all, so
    # that the figure is the one the outline was sized from after synthesis.
    area, scan_area = 0.0, 0.0
    for component in layout.components.values():
        master = component["master"]
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[master]
        scan_area += width * height
        if master.startswith("sg13g2_tie"):
            continue
        plain = re.sub(r"^sg13g2_sdf", "sg13g2_df", master)
        width, height = sizes.get(plain, sizes[master])
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    target = float(settings["LIDAR_UTILIZATION"])
    check.require(abs(utilization - target) <= UTILIZATION_POINTS,
                  f"utilization {utilization:.1f}% as synthesized, {100.0 * scan_area / core_area:.1f}% with scan and ties",
                  f"utilization {utilization:.1f}% as synthesized, not within {UTILIZATION_POINTS:g} points of {target:g}%")
    aspect = (die_x2 - die_x1) / (die_y2 - die_y1)
    want = float(settings["LIDAR_ASPECT"])
    check.require(abs(aspect - want) <= ASPECT_TOLERANCE, f"aspect {aspect:.3f}",
                  f"aspect {aspect:.3f}, not {want:g}:1")
    return core


def follow(layout, pin_of_net, net, through):
    """Loads on a net and on nets behind the repeater cells named in through."""
    loads, seen, pending = [], set(), [net]
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in layout.nets.get(current, []):
            master = layout.components.get(inst, {}).get("master", "")
            output = through(master, pin)
            if output:
                pending.append(pin_of_net.get((inst, output)))
            else:
                loads.append((inst, pin))
    return loads, seen


def repeater(master, pin):
    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
        return "X"
    return None


def clock_path(master, pin):
    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
        return "X"
    if master.startswith("sg13g2_inv_") and pin == "A":
        return "Y"
    if "lgcp" in master and pin == "CLK":
        return "GCLK"
    return None


def check_chains(layout, check, allow_unstitched):
    pin_of_net = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            pin_of_net[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in layout.pins.items()}
    clock_nets = {clock: follow(layout, pin_of_net, port_net.get(clock), clock_path)[1] for clock in CHAINS}

    found = {clock: 0 for clock in CHAINS}
    stitched = 0
    for index in range(sum(CHAINS.values())):
        scan_out = ("PIN", f"scan_out[{index}]")
        net = port_net.get(f"scan_in[{index}]")
        flops, domains, ended = [], set(), False
        while net is not None and len(flops) <= len(layout.components):
            loads, _ = follow(layout, pin_of_net, net, repeater)
            shift_loads = [inst for inst, pin in loads if pin == "SCD"]
            if scan_out in loads:
                ended = not shift_loads
                break
            if len(shift_loads) != 1:
                break
            flops.append(shift_loads[0])
            clock_net = pin_of_net.get((shift_loads[0], "CLK"))
            domains |= {clock for clock, nets in clock_nets.items() if clock_net in nets}
            net = pin_of_net.get((shift_loads[0], "Q"))
        if not flops:
            continue
        stitched += 1
        whole = ended and len(domains) == 1
        check.require(whole, f"chain {index}: {len(flops)} flops on {'/'.join(sorted(domains))}",
                      f"chain {index}: {len(flops)} flops, {'reaches' if ended else 'does not reach'} "
                      f"scan_out[{index}], clocks {sorted(domains) or 'none'}")
        if whole:
            found[next(iter(domains))] += 1
    if stitched == 0:
        check.require(allow_unstitched, "scan chains not stitched yet", "no scan chain is stitched")
        return
    for clock, count in CHAINS.items():
        check.require(found[clock] == count, f"{count} chains on {clock}",
                      f"{found[clock]} whole chains on {clock}, expected {count}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF at the floorplan, for utilization (default: --def)")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--allow-unstitched", action="store_true", help="accept a layout without scan chains")
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legalized yet: leave out halos and fence contents")
    parser.add_argument("--verbose", action="store_true", help="print the checks that pass too")
    args = parser.parse_args()

    settings = read_settings(args.config)
    flow_home, pdk_root = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        sys.exit("check_floorplan: FLOW_HOME and PDK_ROOT must be set")
    platform = Path(flow_home) / "platforms" / "ihp-sg13g2" / "lef"
    sram = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    sizes, sites = read_lef_sizes([platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"] +
                                  [sram / f"{master}.lef" for master in sorted(set(MACROS.values()))])

    check = Check()
    layout = Layout(args.def_path)
    floorplan = Layout(args.floorplan_def) if args.floorplan_def else layout
    missing = sorted({c["master"] for c in layout.components.values()} - set(sizes))
    check.require(not missing, "every master has a LEF size", f"masters without a LEF: {missing[:5]}")
    if not missing:
        core = check_utilization(floorplan, sizes, sites, settings, check)
        boxes = macro_boxes(layout, sizes, check)
        check_macros(boxes, core, settings, check)
        if len(boxes) == len(MACROS) and not args.global_placement:
            check_keepouts(layout, sizes, boxes, settings, check)
        check_pins(layout, boxes, check)
        check_layers(layout, settings, check)
        check_chains(layout, check, args.allow_unstitched)

    if args.verbose:
        for line in check.passes:
            print(f"pass: {line}")
    for line in check.failures:
        print(f"FAIL: {line}")
    print(f"check_floorplan: {len(check.passes)} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
