import argparse
import fnmatch
import os
import re
import sys

import odb

from block_config import read_settings, tone_count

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


try:
    settings = read_settings(arguments.settings)
    tones = tone_count(settings)
except (OSError, ValueError) as error:
    raise SystemExit("check_floorplan: %s" % error)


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

# Rows end one core margin short of the notch, so a wider gap leaves a notch larger than the quarter.
site_width = max((row.getSite().getWidth() / unit for row in block.getRows()), default=0.0)
row_height = max((row.getSite().getHeight() / unit for row in block.getRows()), default=0.0)
arm_rows = [um(row.getBBox()) for row in block.getRows() if um(row.getBBox())[3] <= notch[3]]
bar_rows = [um(row.getBBox()) for row in block.getRows() if um(row.getBBox())[2] > notch[0]]
arm_end = max((box[2] for box in arm_rows), default=0.0)
bar_start = min((box[1] for box in bar_rows), default=height)
if notch[0] - arm_end > float(setting("TSE_MARGIN_X")) + site_width + 0.005:
    failures.append("the arm's rows end at x = %.2f, short of the notch's west edge at %.2f" % (arm_end, notch[0]))
if bar_start - notch[3] > float(setting("TSE_MARGIN_Y")) + row_height + 0.005:
    failures.append("the bar's rows start at y = %.2f, short of the notch's north edge at %.2f" % (bar_start, notch[3]))
report("notch", failures, "no instance, row, wire or pin in the southeast quarter (%d wire shapes read)" % wire_shapes)

# macros: legal, in the west arm, pins toward their channel
grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
queue_master = setting("TSE_QUEUE_MASTER")
cal_master = setting("TSE_CAL_MASTER")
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

# bays from west to east in tone order, each a queue SRAM, its channel and its calibration SRAM
columns = {}
for inst in macros:
    tone = re.search(r"tone\D{0,3}(\d+)", inst.getName())
    kind = {queue_master: "queue", cal_master: "calibration"}.get(inst.getMaster().getName())
    if tone is None or kind is None:
        failures.append("%s belongs to no bay" % inst.getName())
        continue
    if kind in columns.setdefault(int(tone.group(1)), {}):
        failures.append("tone %s has two %s SRAMs" % (tone.group(1), kind))
    columns[int(tone.group(1))][kind] = um(inst.getBBox())
if sorted(columns) != list(range(tones)) or any(len(bay) != 2 for bay in columns.values()):
    failures.append("bays %s, planned one of each SRAM for tones 0 to %d" % (
        " ".join("%d:%s" % (tone, "+".join(sorted(columns[tone]))) for tone in sorted(columns)), tones - 1))
else:
    east = 0.0
    for tone in range(tones):
        queue, calibration = columns[tone]["queue"], columns[tone]["calibration"]
        if queue[0] < east:
            failures.append("tone %d's bay starts at x = %.2f, west of tone %d's bay" % (tone, queue[0], tone - 1))
        if calibration[0] <= queue[2]:
            failures.append("tone %d's calibration SRAM stands west of its queue SRAM, leaving no channel" % tone)
        east = calibration[2]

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

# SRAM outputs, captured beside their pins where the block's settings limit the net
def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


if "TSE_SRAM_OUTPUT_NET_MAX" in settings:
    limit = float(setting("TSE_SRAM_OUTPUT_NET_MAX"))
    failures = []
    lengths = []
    for inst in macros:
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith("A_DOUT") or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            points = [centre(um(other.getBBox())) for other in net.getITerms()]
            points += [centre(um(box)) for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()]
            length = max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)
            lengths.append((length, "%s/%s" % (inst.getName(), iterm.getMTerm().getName())))
    for length, pin in sorted(lengths, reverse=True):
        if length > limit:
            failures.append("%s: %.1f um" % (pin, length))
    if not lengths:
        failures.append("no SRAM output pin is on a net")
    longest = max(lengths) if lengths else (0.0, "none")
    report("outputs", failures, "%d SRAM output nets (A_DOUT), the longest %.1f um of half-perimeter (%s), limit %.0f um" % (
        len(lengths), longest[0], longest[1], limit))

# Antenna diodes at the SRAMs (flow/diodes.tcl): one on the net of each SRAM input, within the
# reach of its pin, and one beside each gate that an SRAM output drives
def is_diode(inst):
    return inst.getMaster().getType() == "CORE_ANTENNACELL"


def gap(a, b):
    dx = max(0.0, a[0] - b[2], b[0] - a[2])
    dy = max(0.0, a[1] - b[3], b[1] - a[3])
    return dx + dy


if "TSE_DIODE_REACH" in settings:
    reach = float(setting("TSE_DIODE_REACH"))
    fanout_limit = int(setting("TSE_DIODE_FANOUT_LIMIT"))
    failures = []
    no_room = []
    inputs = 0
    gates = 0
    farthest = (0.0, "none")
    for inst in macros:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            diodes = [other for other in net.getITerms() if is_diode(other.getInst())]
            if iterm.isInputSignal():
                targets = [iterm]
                inputs += 1
            elif iterm.isOutputSignal():
                targets = [other for other in net.getITerms() if other.isInputSignal()
                           and not is_diode(other.getInst()) and not other.getInst().getMaster().isBlock()]
                gates += len(targets)
            else:
                continue
            for target in targets:
                name = "%s/%s" % (target.getInst().getName(), target.getMTerm().getName())
                box = um(target.getBBox())
                distances = [gap(box, um(diode.getInst().getBBox())) for diode in diodes]
                if not distances:
                    # a net at the fanout limit has no room for a diode (flow/diodes.tcl)
                    if sum(1 for other in net.getITerms() if other.isInputSignal()) >= fanout_limit:
                        no_room.append(name)
                    else:
                        failures.append("%s: no diode on %s" % (name, net.getName()))
                    continue
                nearest = min(distances)
                farthest = max(farthest, (nearest, name))
                if nearest > reach:
                    failures.append("%s: nearest diode %.1f um away" % (name, nearest))
    if not inputs:
        failures.append("no SRAM input pin is on a net")
    report("diodes", failures, "%d SRAM inputs and %d gates that SRAM outputs drive, each with a diode within %.0f um "
           "but those at the fanout limit; "
           "the farthest %.1f um (%s); %d on nets at the fanout limit of %d have none%s" % (
               inputs, gates, reach, farthest[0], farthest[1], len(no_room), fanout_limit,
               (": " + " ".join(no_room[:8]) + (" ..." if len(no_room) > 8 else "")) if no_room else ""))


# Each queue's write register and its muxes stand at their bay's mouth, where the
# channel between the queue and calibration columns opens north into the bar. Its
# muxes are the cells that synthesis names after the register and the first logic
# cell on each flop's data input.
def data_source(flop):
    iterm = flop.findITerm("D")
    net = iterm.getNet() if iterm is not None else None
    for _ in range(10):
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None) if net else None
        if driver is None:
            return None
        inst = driver.getInst()
        if not passes_through(inst):
            return None if inst.getMaster().findMTerm("CLK") else inst
        source = inst.findITerm("A")
        net = source.getNet() if source is not None else None
    return None


if "TSE_WRITE_MOUTH_TOLERANCE" in settings:
    tolerance = float(setting("TSE_WRITE_MOUTH_TOLERANCE"))
    pattern = re.compile(r"u_tone\[(\d+)\]\.u_tone\.u_queue\.write_q\[")
    registers = {}
    for inst in cells:
        match = pattern.search(inst.getName().replace("\\", ""))
        if match:
            registers.setdefault(int(match.group(1)), set()).add(inst)
    failures = []
    summary = []
    for tone in range(tones):
        bay = columns.get(tone, {})
        flops = [inst for inst in registers.get(tone, ()) if inst.getMaster().findMTerm("CLK")]
        if "queue" not in bay or "calibration" not in bay or not flops:
            failures.append("tone %d: %d write register flops, bay %s" % (tone, len(flops), "+".join(sorted(bay)) or "missing"))
            continue
        mouth = ((bay["queue"][2] + bay["calibration"][0]) / 2, bay["queue"][3])
        group = registers[tone] | {source for source in map(data_source, flops) if source is not None}
        distances = []
        for inst in group:
            x, y = centre(um(inst.getBBox()))
            distances.append((max(abs(x - mouth[0]), abs(y - mouth[1])), inst.getName(), x, y))
        for distance, name, x, y in sorted(distances, reverse=True):
            if distance > tolerance:
                failures.append("tone %d: %s at (%.1f, %.1f) is %.1f um from the mouth at (%.1f, %.1f)" % (
                    tone, name, x, y, distance, mouth[0], mouth[1]))
        summary.append("tone %d %d flops and %d muxes, mouth (%.1f, %.1f), farthest %.1f um" % (
            tone, len(flops), len(group) - len(flops), mouth[0], mouth[1], max(distances)[0]))
    report("mouths", failures, "write registers within %.0f um of their bay's mouth in x and y: %s" % (tolerance, "; ".join(summary)))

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
