import sys

import odb

database_path, figures_path = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def number(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


# the kit repeats one gate for each layer that reaches it, so a cell pin gives its largest entry
def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def diffusion_area(mterm):
    return max((area for area, _ in mterm.getDiffArea()), default=0.0)


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


# net shapes by layer: wire segments with their extensions, both pads and the cut of every
# via, patches and the pin itself
def net_shapes(bterm):
    shapes = {}

    def add(layer, box):
        shapes.setdefault(layer.getName(), (layer, []))[1].append(box)

    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            add(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    wire = bterm.getNet().getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x = item.point.x()
                y = item.point.y()
                for box in via.getBoxes():
                    add(box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            else:
                box = shape.getBox()
                add(shape.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # The path iterator leaves out patches, and dbWireDecoder.getRect has no Python binding,
    # so a patch's four offsets from the last point are read from the data words at its index.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while (code := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2] if code == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
        elif code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            point = None
        elif code == odb.dbWireDecoder.RECT:
            if point is None:
                sys.exit(f"abstract antenna: a patch of {bterm.getName()} follows no point")
            index = decoder.getJunctionId()
            offsets = [wire.getData(index + k) for k in range(4)]
            add(decoder.getLayer(), (point[0] + offsets[0], point[1] + offsets[1],
                                     point[0] + offsets[2], point[1] + offsets[3]))
    return shapes


lines = []
summary = {}
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    net = bterm.getNet()
    name = bterm.getName()
    if net is None:
        sys.exit(f"abstract antenna: pin {name} has no net")
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    direction = bterm.getIoType()
    if direction not in ("INPUT", "OUTPUT"):
        sys.exit(f"abstract antenna: pin {name} is {direction}")
    gate = 0.0
    diffusion = 0.0
    for iterm in sorted(net.getITerms(), key=lambda term: (term.getInst().getName(), term.getMTerm().getName())):
        gate += gate_area(iterm.getMTerm())
        diffusion += diffusion_area(iterm.getMTerm())
    if direction == "OUTPUT" and diffusion <= 0.0:
        sys.exit(f"abstract antenna: output {name} has no driver with a diffusion area")

    statements = []
    layers = sorted(net_shapes(bterm).values(), key=lambda entry: entry[0].getNumber())
    for kind, keyword in (("ROUTING", "ANTENNAPARTIALMETALAREA"), ("CUT", "ANTENNAPARTIALCUTAREA")):
        for layer, boxes in layers:
            if layer.getType() != kind:
                continue
            area = union_area(boxes) / unit / unit
            statements.append(f"{keyword} {number(area)} LAYER {layer.getName()} ;")
            summary.setdefault(keyword, []).append(area)
    if direction == "OUTPUT" or diffusion > 0.0:
        statements.append(f"ANTENNADIFFAREA {number(diffusion)} ;")
        summary.setdefault(f"ANTENNADIFFAREA {direction.lower()}", []).append(diffusion)
    if direction == "INPUT" or gate > 0.0:
        statements.append("ANTENNAMODEL OXIDE1 ;")
        statements.append(f"ANTENNAGATEAREA {number(gate)} ;")
        summary.setdefault(f"ANTENNAGATEAREA {direction.lower()}", []).append(gate)
    lines += [f"{name}\t{statement}" for statement in statements]

with open(figures_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for key in sorted(summary):
    values = summary[key]
    positive = [value for value in values if value > 0.0]
    print(f"abstract antenna: {key}: {len(values)} entries, {len(positive)} above 0,"
          f" {number(min(values))} to {number(max(values))} um2")
