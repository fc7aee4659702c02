# Antenna areas of the signal pins, for the abstract

import os
from collections import defaultdict

import odb
import utl
from openroad import Design, Tech

RECT_OPCODE = 14


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= x1 and rect[2] >= x2)
        covered = 0
        top = None
        for y1, y2 in spans:
            if top is None or y1 >= top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (x2 - x1)
    return area


# A cell pin may state its area once for each layer, so the largest entry is
# taken rather than the sum.
def largest(pairs):
    return max((area for area, _ in pairs), default=0.0)


# Take the router's patches from the wire's raw operands, placed at the point
# and on the layer that the decoder has reached. The path iterator skips them,
# and the decoder's getRect wants int references that Python can't pass.
def patches(wire, name):
    deltas = [[wire.getData(i + k) for k in range(4)] for i in range(wire.length())
              if wire.getOpcode(i) & 0x1f == RECT_OPCODE]
    found = []
    if not deltas:
        return found
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif op == odb.dbWireDecoder.RECT and len(found) < len(deltas):
            dx1, dy1, dx2, dy2 = deltas[len(found)]
            found.append((decoder.getLayer(), (x + dx1, y + dy1, x + dx2, y + dy2)))
    if len(found) != len(deltas):
        utl.error(utl.FLW, 1010, f"{name}: {len(found)} patches decoded, {len(deltas)} in the wire")
    return found


def wire_shapes(wire, name):
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            drawn = step.shape
            if not drawn.isVia():
                shapes.append((drawn.getTechLayer(), (drawn.xMin(), drawn.yMin(), drawn.xMax(), drawn.yMax())))
                continue
            via = drawn.getTechVia() or drawn.getVia()
            x, y = drawn.getViaXY()
            for box in via.getBoxes():
                shapes.append((box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return shapes + patches(wire, name)


tech = Tech()
design = Design(tech)
design.readDb(os.environ["LIDAR_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

rows = []
for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    net = bterm.getNet()
    if net is None or net.getBTermCount() != 1:
        utl.error(utl.FLW, 1011, f"{name}: the pin has no net of its own")

    # gates and diffusion inside
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        pin_gate = largest(model.getGateArea()) if model else 0.0
        pin_diff = largest(mterm.getDiffArea())
        if pin_gate == 0.0 and pin_diff == 0.0:
            utl.error(utl.FLW, 1012, f"{name}: {iterm.getInst().getName()}/{mterm.getName()} "
                      f"({mterm.getMaster().getName()}) has no antenna areas")
        gate += pin_gate
        diff += pin_diff

    # metal and cuts of the net, with the pin itself
    shapes = [(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
              for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    wire = net.getWire()
    if wire is None and net.getITermCount() > 0:
        utl.error(utl.FLW, 1013, f"{name}: the net reaches {net.getITermCount()} cell pins but has no wire")
    if wire is not None:
        shapes += wire_shapes(wire, name)
    by_layer = defaultdict(list)
    for layer, rect in shapes:
        by_layer[layer.getNumber(), layer.getName(), layer.getType()].append(rect)
    metal = []
    cut = []
    for (_, layer, kind), rects in sorted(by_layer.items()):
        entry = f"{layer}:{union_area(rects) / dbu / dbu:.4f}"
        if kind == "ROUTING":
            metal.append(entry)
        elif kind == "CUT":
            cut.append(entry)
        else:
            utl.error(utl.FLW, 1014, f"{name}: wire on the {kind.lower()} layer {layer}")

    rows.append((name, bterm.getIoType(), f"{gate:.4f}" if gate else "-", f"{diff:.4f}" if diff else "-",
                 " ".join(metal) or "-", " ".join(cut) or "-"))

with open(os.environ["LIDAR_ANTENNAS"], "w") as table:
    table.write("pin\tdirection\tgate\tdiff\tmetal\tcut\n")
    for row in rows:
        table.write("\t".join(row) + "\n")

gated = [row for row in rows if row[2] != "-"]
if not gated:
    utl.error(utl.FLW, 1015, "no signal pin reaches a gate")
widest = max(gated, key=lambda row: float(row[2]))
utl.report(f"antennas: {len(rows)} signal pins, {len(gated)} with gate area (largest {widest[2]} um2 at {widest[0]}), "
           f"{sum(row[3] != '-' for row in rows)} with diffusion area")
