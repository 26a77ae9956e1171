import argparse
import fnmatch
import os
import re
import sys

import odb

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
EDGE_TOLERANCE_UM = 1.0
SIGNAL_TOP_LAYER = "Metal5"
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}

NORTH_PORTS = [
    "s_axis_*", "trig*", "paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*",
    "pready", "prdata*", "pslverr", "irq", "rst_n", "presetn", "pclk",
    "scan_en", "test_mode", "scan_in*", "scan_out*",
]
NOTCH_PORTS = ["clk", "dac_data*"]

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="placed database")
parser.add_argument("--settings", action="append", default=[], help="make file of flow settings, in order")
arguments = parser.parse_args()

results = []


def report(name, failures, summary):
    results.append((name, not failures))
    print("%s %s: %s" % ("PASS" if not failures else "FAIL", name, summary))
    for line in failures[:20]:
        print("    " + line)
    if len(failures) > 20:
        print("    ... %d more" % (len(failures) - 20))


# flow settings
def read_settings(paths):
    values = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0]
                match = pattern.match(line)
                if not match:
                    continue
                name, operator, value = match.groups()
                if operator == "?=" and name in values:
                    continue
                values[name] = value
    for _ in range(5):
        for name, value in values.items():
            values[name] = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), value)
    return values


settings = read_settings(arguments.settings)


def setting(name):
    if name not in settings:
        raise SystemExit("check_floorplan: setting %s is not in %s" % (name, " ".join(arguments.settings) or "any file"))
    return settings[name]


# database
if not os.path.isfile(arguments.odb):
    raise SystemExit("check_floorplan: cannot read %s" % arguments.odb)
db = odb.dbDatabase.create()
if odb.read_db(db, arguments.odb) is None or db.getChip() is None:
    raise SystemExit("check_floorplan: cannot read %s" % arguments.odb)
block = db.getChip().getBlock()
tech = db.getTech()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / unit
height = die.yMax() / unit
notch = (width / 2, 0.0, width, height / 2)


def um(box):
    return (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wire_boxes(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
if not cells or not macros:
    raise SystemExit("check_floorplan: %s holds %d cells and %d macros" % (arguments.odb, len(cells), len(macros)))

# outline
expected = (float(setting("TSE_WIDTH")), float(setting("TSE_HEIGHT")))
failures = []
if die.xMin() != 0 or die.yMin() != 0 or abs(width - expected[0]) > 0.005 or abs(height - expected[1]) > 0.005:
    failures.append("die %s against W x H = %.2f x %.2f" % (um(die), expected[0], expected[1]))
report("outline", failures, "W x H = %.2f x %.2f um, notch x > %.2f, y < %.2f" % (width, height, notch[0], notch[3]))

# utilization over the L
# buffers and ties are left out, as the outline leaves them out: synthesis, the placer's
# repairs and the tie fan-out make them, and they add about 4 points by placement
def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight() / unit / unit


extra = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_tie")
# filler cells and antenna diodes come after placement and fill the rows
physical = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")
cells = [inst for inst in cells if not inst.getMaster().getName().startswith(physical)]
cell_area = sum(area(inst) for inst in cells if not inst.getMaster().getName().startswith(extra))
extra_area = sum(area(inst) for inst in cells if inst.getMaster().getName().startswith(extra))
macro_area = sum(area(inst) for inst in macros)
l_area = 0.75 * width * height
utilization = (cell_area + macro_area) / l_area
failures = []
if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
    failures.append("%.1f%% is outside %.0f%% +- %.0f points" % (100 * utilization, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
report("utilization", failures, "cells %.0f um2 + macros %.0f um2 over the L of %.0f um2 = %.1f%% (%.1f%% with buffers and ties)" % (
    cell_area, macro_area, l_area, 100 * utilization, 100 * (cell_area + extra_area + macro_area) / l_area))

# empty southeast quarter
failures = []
for inst in block.getInsts():
    if overlaps(um(inst.getBBox()), notch):
        failures.append("instance %s at %s" % (inst.getName(), um(inst.getBBox())))
for row in block.getRows():
    if overlaps(um(row.getBBox()), notch):
        failures.append("row %s at %s" % (row.getName(), um(row.getBBox())))
wire_shapes = 0
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            wire_shapes += 1
            if overlaps(um(shape), notch):
                failures.append("%s wire on %s at %s" % (net.getName(), shape.getTechLayer().getName(), um(shape)))
                break
    wire = net.getWire()
    if wire is None:
        continue
    inside = None
    for box in wire_boxes(wire):
        wire_shapes += 1
        if inside is None and overlaps(um(box.getBox()), notch):
            inside = um(box.getBox())
    if inside is not None:
        failures.append("%s wire at %s" % (net.getName(), inside))
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if overlaps(um(box), notch):
                failures.append("pin %s at %s" % (bterm.getName(), um(box)))
report("notch", failures, "no instance, row, wire or pin in the southeast quarter (%d wire shapes read)" % wire_shapes)

# macros: legal, in the west arm, pins toward their channel
grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
queue_master = setting("TSE_QUEUE_MASTER")
cal_master = setting("TSE_CAL_MASTER")
tones = int(re.search(r"TONES\s+(\d+)", setting("VERILOG_TOP_PARAMS")).group(1))
failures = []
faces = []
for inst in macros:
    name = inst.getName()
    box = um(inst.getBBox())
    master = inst.getMaster().getName()
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        failures.append("%s is %s, not fixed" % (name, inst.getPlacementStatus()))
    x, y = inst.getLocation()
    if x % grid or y % grid:
        failures.append("%s origin (%d, %d) is off the %d dbu grid" % (name, x, y, grid))
    if box[0] < 0 or box[1] < 0 or box[2] > width / 2 or box[3] > height / 2:
        failures.append("%s at %s is outside the west arm" % (name, box))
    for other in macros:
        if other.getName() > name and overlaps(box, um(other.getBBox())):
            failures.append("%s overlaps %s" % (name, other.getName()))
    pins = [um(iterm.getBBox()) for iterm in inst.getITerms()
            if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
    middle = sum((pin[0] + pin[2]) / 2 for pin in pins) / len(pins)
    face = "east" if middle > (box[0] + box[2]) / 2 else "west"
    spread = max(pin[2] for pin in pins) - min(pin[0] for pin in pins)
    if spread > 0.25 * (box[2] - box[0]):
        face = "spread"
    wanted = {queue_master: "east", cal_master: "west"}.get(master)
    if wanted is None:
        failures.append("%s is a %s, which the plan does not place" % (name, master))
    elif face != wanted:
        failures.append("%s (%s) has its pins %s, not %s" % (name, master, face, wanted))
    tone = re.search(r"tone\D{0,3}(\d+)", name)
    kind = {queue_master: "queue", cal_master: "calibration"}.get(master, master)
    faces.append("%s%s %s %s" % ("tone %s " % tone.group(1) if tone else "", kind, inst.getOrient(), face))
count = {queue_master: 0, cal_master: 0}
for inst in macros:
    count[inst.getMaster().getName()] = count.get(inst.getMaster().getName(), 0) + 1
if count[queue_master] != tones or count[cal_master] != tones:
    failures.append("%d queue and %d calibration SRAMs for %d tones" % (count[queue_master], count[cal_master], tones))
report("macros", failures, "%d SRAMs fixed in the west arm: %s" % (len(macros), ", ".join(sorted(faces))))

# placement
unplaced = [inst.getName() for inst in cells if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED")]
report("placed", ["%d of %d cells are not placed, e.g. %s" % (len(unplaced), len(cells), unplaced[0])] if unplaced else [],
       "%d cells placed" % len(cells))

# keep-outs around the SRAMs
halo = float(setting("TSE_MACRO_HALO"))
failures = []
for inst in macros if not unplaced else []:
    box = um(inst.getBBox())
    keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    for cell in cells:
        if overlaps(um(cell.getBBox()), keepout):
            failures.append("%s lies within %.1f um of %s" % (cell.getName(), halo, inst.getName()))
report("keepouts", failures, "no cell within %.1f um of an SRAM" % halo)

# pin sides
failures = []
notch_pins = []
bays = (min(um(inst.getBBox())[0] for inst in macros), max(um(inst.getBBox())[2] for inst in macros))
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [um(box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        failures.append("%s has no pin" % name)
        continue
    box = boxes[0]
    north = abs(box[3] - height) < EDGE_TOLERANCE_UM
    on_notch = box[0] >= width / 2 - EDGE_TOLERANCE_UM and (
        abs(box[1] - height / 2) < EDGE_TOLERANCE_UM or abs(box[3] - height / 2) < EDGE_TOLERANCE_UM)
    if matches(name, NORTH_PORTS):
        if not north:
            failures.append("%s at %s is not on the north edge" % (name, box))
        elif name.startswith("s_axis_") and not bays[0] <= (box[0] + box[2]) / 2 <= bays[1]:
            failures.append("%s at %s is not above the bays" % (name, box))
    elif matches(name, NOTCH_PORTS):
        if not on_notch:
            failures.append("%s at %s is not on the notch's inner horizontal edge" % (name, box))
        else:
            notch_pins.append(((box[0] + box[2]) / 2, name))
    else:
        failures.append("%s has no side in the plan" % name)
notch_pins.sort()
if not notch_pins or notch_pins[0][1] != "clk":
    failures.append("clk is not the notch pin nearest the inner corner")
report("pins", failures, "%d signal pins; notch edge from the inner corner: %s" % (
    sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")),
    " ".join(name for _, name in notch_pins[:3]) + " ..."))

# scan chains
def passes_through(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_"))


def output_net(inst):
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getMTerm().getName() in ("Q", "X", "Y")]
    return outputs[0] if outputs else None


def reached(net):
    # scan inputs and scan outputs that a net reaches, through buffers and inverters
    inputs, ports, nets = [], [], [net]
    while nets:
        net = nets.pop()
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD":
                inputs.append(iterm.getInst())
            elif passes_through(iterm.getInst()) and output_net(iterm.getInst()) is not None:
                nets.append(output_net(iterm.getInst()))
    return inputs, ports


def clock_root(net):
    # the port behind a clock pin, through buffers, inverters and clock gates
    for _ in range(100):
        if net is None:
            return "unclocked"
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return "undriven"
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.getMTerm().getName() in ("A", "CLK")]
        if len(inputs) != 1:
            return driver.getInst().getName()
        net = inputs[0].getNet()
    return "too deep"


def first_stage(inst):
    match = re.match(r"(.*?u_(?:reset_)?sync[^.]*\.)", inst.getName())
    if not match:
        return False
    data = inst.findITerm("D").getNet()
    driver = next((iterm for iterm in data.getITerms() if iterm.isOutputSignal()), None) if data else None
    return driver is None or not driver.getInst().getName().startswith(match.group(1))


clk_chains = int(setting("TSE_CLK_CHAINS"))
pclk_chains = int(setting("TSE_PCLK_CHAINS"))
failures = []
chained = set()
domains = {}
lengths = []
for index in range(clk_chains + pclk_chains):
    start = block.findBTerm("scan_in[%d]" % index)
    end = "scan_out[%d]" % index
    flops = []
    inputs, ports = reached(start.getNet()) if start is not None and start.getNet() is not None else ([], [])
    while len(inputs) == 1 and not ports and inputs[0].getName() not in chained:
        flop = inputs[0]
        chained.add(flop.getName())
        flops.append(flop)
        inputs, ports = reached(output_net(flop)) if output_net(flop) is not None else ([], [])
    if inputs or ports != [end] or not flops:
        failures.append("chain %d ends after %d flops at %d scan inputs and ports %s" % (index, len(flops), len(inputs), ports))
        continue
    clocks = sorted({clock_root(flop.findITerm("CLK").getNet()) for flop in flops})
    if len(clocks) != 1:
        failures.append("chain %d mixes clocks %s" % (index, " ".join(clocks)))
        continue
    domains[clocks[0]] = domains.get(clocks[0], 0) + 1
    lengths.append("%d:%s:%d" % (index, clocks[0], len(flops)))
    if first_stage(flops[-1]):
        failures.append("chain %d ends on the synchronizer's first stage %s" % (index, flops[-1].getName()))
loose = [inst.getName() for inst in cells if inst.getMaster().findMTerm("SCD") is not None and inst.getName() not in chained]
if loose:
    failures.append("%d scan flops on no chain, e.g. %s" % (len(loose), loose[0]))
if domains != {"clk": clk_chains, "pclk": pclk_chains}:
    failures.append("chains by clock %s, planned clk %d and pclk %d" % (domains, clk_chains, pclk_chains))
report("chains", failures, "%d chains, %d scan flops: %s" % (len(lengths), len(chained), " ".join(lengths)))

# routing layers
failures = []
if setting("MAX_ROUTING_LAYER") != SIGNAL_TOP_LAYER:
    failures.append("MAX_ROUTING_LAYER is %s, not %s" % (setting("MAX_ROUTING_LAYER"), SIGNAL_TOP_LAYER))
routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
allowed = routing[:routing.index(SIGNAL_TOP_LAYER) + 1]
if block.getMaxRoutingLayer() > 0:
    top = tech.findRoutingLayer(block.getMaxRoutingLayer()).getName()
    if top not in allowed:
        failures.append("the database's maximum routing layer is %s" % top)
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if bterm.getSigType() not in ("POWER", "GROUND") and layer not in allowed:
                failures.append("pin %s on %s" % (bterm.getName(), layer))
            if bterm.getSigType() in ("POWER", "GROUND") and layer != "TopMetal1":
                failures.append("supply pin %s on %s, not TopMetal1" % (bterm.getName(), layer))
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                # the grid generator pads its via stacks with small fill on the layers between
                if shape.getWireShapeType() == "DRCFILL":
                    continue
                if not shape.isVia() and shape.getTechLayer().getName() not in SUPPLY_LAYERS:
                    failures.append("%s strap on %s at %s" % (net.getName(), shape.getTechLayer().getName(), um(shape)))
                    break
        continue
    wire = net.getWire()
    if wire is None:
        continue
    layers = set()
    for box in wire_boxes(wire):
        if not box.isVia():
            layers.add(box.getTechLayer().getName())
    for layer in sorted(layers - set(allowed)):
        failures.append("%s routed on %s" % (net.getName(), layer))
report("layers", failures, "signals on %s to %s, supplies on %s" % (allowed[0], allowed[-1], " ".join(sorted(SUPPLY_LAYERS))))

# supplies
failures = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            failures.append("%s/%s is on no supply net" % (inst.getName(), iterm.getMTerm().getName()))
supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
for net in supplies:
    if not net.getSWires():
        failures.append("%s has no straps" % net.getName())
    if not net.getBTerms():
        failures.append("%s has no block pin" % net.getName())
report("supplies", failures, "supply nets %s" % " ".join(net.getName() for net in supplies))

passed = sum(1 for _, ok in results if ok)
print("check_floorplan: %d passed, %d failed" % (passed, len(results) - passed))
sys.exit(0 if passed == len(results) else 1)
