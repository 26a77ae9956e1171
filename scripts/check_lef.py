#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

from block_config import flow_config, read_settings

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# pin groups along each edge, west to east, as flow/pins.tcl places them
PLAN = [
    ("north", "stream", ["s_axis_*"]),
    ("north", "triggers", ["trig*"]),
    ("north", "APB", ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*",
                      "pready", "prdata*", "pslverr", "irq"]),
    ("north", "resets, pclk, test", ["rst_n", "presetn", "pclk", "scan_en", "test_mode", "scan_in*", "scan_out*"]),
    ("notch", "clock", ["clk"]),
    ("notch", "sample bus", ["dac_data*"]),
]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
ANTENNA_FIGURES = ["ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                   "ANTENNADIFFAREA", "ANTENNAGATEAREA"]
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")


def config_value(settings, path, name):
    if name not in settings:
        raise ValueError(f"{path}: no {name}")
    return float(settings[name])


def netlist_ports(path, top):
    ports = {}
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module\s+{top}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(0), re.M):
        if high:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module {top} declares no port")
    return ports


# each layer's type, plain spacing, spacing tables and antenna ratios
def tech_layers(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        layers[name] = {"type": kind.group(1) if kind else None,
                        "width": float(width.group(1)) if width else None,
                        "spacing": [float(v) for v in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)],
                        "tables": len(re.findall(r"\bSPACINGTABLE\b|\bSPACING\s+[\d.]+\s+\w", body)),
                        "ratios": sorted(set(re.findall(r"\b(ANTENNA\w*RATIO)\b", body)))}
    if not layers:
        raise ValueError(f"{path}: no LAYER")
    return layers


# the kit's fixed vias as {name: [(layer, box)]}, in um
def tech_vias(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    vias = {}
    for name, body in re.findall(r"^\s*(?i:via)\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        layer = None
        vias[name] = []
        for statement in body.split(";"):
            words = statement.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                vias[name].append((layer, tuple(float(v) for v in words[1:5])))
    return vias


# the figures that the kit's antenna rules count on a layer
def counted_figures(layer):
    figures = set()
    for ratio in layer["ratios"]:
        side = "SIDE" in ratio
        if layer["type"] == "ROUTING":
            figures.add("ANTENNAPARTIALMETALSIDEAREA" if side else "ANTENNAPARTIALMETALAREA")
        elif layer["type"] == "CUT" and not side:
            figures.add("ANTENNAPARTIALCUTAREA")
    return figures


# gate and diffusion area of each cell pin; the kit repeats one gate for each layer that
# reaches it, so a pin gives its largest entry
def cell_antenna(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    cells = {}
    for cell, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        cells[cell] = {}
        for pin, lines in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M):
            gate = [float(v) for v in re.findall(r"\bANTENNAGATEAREA\s+([\d.]+)", lines)]
            diffusion = [float(v) for v in re.findall(r"\bANTENNADIFFAREA\s+([\d.]+)", lines)]
            cells[cell][pin] = (max(gate, default=0.0), max(diffusion, default=0.0))
    if not cells:
        raise ValueError(f"{path}: no MACRO")
    return cells


# the cell pins on each port's net, from the routed block's DEF, diode cells included
def port_loads(path):
    with open(path) as handle:
        text = handle.read()
    components = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise ValueError(f"{path}: no COMPONENTS or NETS")
    unit = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not components or not nets or not unit:
        raise ValueError(f"{path}: no UNITS, COMPONENTS or NETS")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(0), re.M))
    loads = {}
    for statement in nets.group(1).split(";"):
        head, _, tail = statement.partition("+")
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        cells = [(masters[instance], pin) for instance, pin in pairs if instance != "PIN"]
        for instance, pin in pairs:
            if instance == "PIN":
                loads[pin] = (cells, "+" + tail)
    if not loads:
        raise ValueError(f"{path}: no net reaches a port")
    return loads, int(unit.group(1))


# Shapes of a routed DEF net by layer, in database units: wire segments with an extension
# of half the width unless the point gives one, fixed vias and patches.
def routed_shapes(options, layers, vias, unit):
    shapes = {}
    if "NONDEFAULTRULE" in options:
        raise ValueError("routed with a nondefault rule, which the check does not read")
    for part in re.split(r"\+\s*(?=[A-Z])", options):
        if part.startswith(("FIXED", "COVER", "NOSHIELD")):
            raise ValueError(f"cannot read '{part.split()[0]}' wiring")
        if not part.startswith("ROUTED"):
            continue
        for piece in re.split(r"\bNEW\b", part[len("ROUTED"):]):
            words = piece.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            width = round(layers[layer]["width"] * unit)
            point = None
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else width // 2
                    if point is not None:
                        if point[0] != x and point[1] != y:
                            raise ValueError(f"a diagonal wire on {layer}")
                        (x1, y1, e1), (x2, y2, e2) = sorted([point, (x, y, extension)])
                        half = width // 2
                        box = ((x1 - e1, y1 - half, x2 + e2, y2 + half) if y1 == y2
                               else (x1 - half, y1 - e1, x2 + half, y2 + e2))
                        shapes.setdefault(layer, []).append(box)
                    point = (x, y, extension)
                    index = end + 1
                elif word == "RECT":
                    values = [int(v) for v in words[index + 2:index + 6]]
                    shapes.setdefault(layer, []).append((point[0] + values[0], point[1] + values[1],
                                                         point[0] + values[2], point[1] + values[3]))
                    index += 7
                elif word in vias:
                    for via_layer, box in vias[word]:
                        shapes.setdefault(via_layer, []).append(tuple(
                            round(v * unit) + point[k % 2] for k, v in enumerate(box)))
                    metals = {name for name, _ in vias[word] if layers[name]["type"] == "ROUTING"}
                    if layer not in metals or len(metals) != 2:
                        raise ValueError(f"via {word} does not leave {layer}")
                    layer = (metals - {layer}).pop()
                    width = round(layers[layer]["width"] * unit)
                    point = (point[0], point[1], width // 2)
                    index += 1
                elif word == "TAPER":
                    index += 1
                else:
                    raise ValueError(f"cannot read '{word}' in a routed net")
    return shapes


# the macro as {size, class, foreign, origin, pins: {name: {direction, use, shapes}}, obstructions}
def parse_lef(path, macro_name):
    with open(path) as handle:
        statements = [s.strip() for s in re.sub(r"#[^\n]*", "", handle.read()).split(";")]
    macro = None
    pin = None
    section = None
    layer = None
    for statement in statements:
        words = statement.split()
        while words:
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO" and len(words) > 1 and words[1] == macro_name:
                    macro = {"pins": {}, "obstructions": [], "size": None, "class": None,
                             "foreign": None, "origin": None}
                    words = words[2:]
                else:
                    words = words[1:]
                continue
            if keyword == "END" and len(words) > 1 and words[1] == macro_name:
                return macro
            if keyword == "PIN" and section is None:
                pin = {"direction": None, "use": None, "shapes": [], "antenna": [], "model": None}
                macro["pins"][words[1]] = pin
                section = "pin"
                words = words[2:]
            elif keyword == "END" and len(words) > 1 and section == "pin":
                section = None
                words = words[2:]
            elif keyword == "OBS" and section is None:
                section = "obs"
                layer = None
                words = words[1:]
            elif keyword == "PORT" and section == "pin":
                section = "port"
                layer = None
                words = words[1:]
            elif keyword == "END" and section in ("port", "obs"):
                section = "pin" if section == "port" else None
                words = words[1:]
            elif keyword == "LAYER" and section in ("port", "obs"):
                layer = words[1]
                words = []
            elif keyword == "RECT" and section in ("port", "obs") and layer:
                values = [float(v) for v in words[1:5]]
                if len(words) != 5:
                    raise ValueError(f"{path}: cannot read '{statement}'")
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                (pin["shapes"] if section == "port" else macro["obstructions"]).append((layer, box))
                words = []
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
                words = []
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
                words = []
            elif keyword == "ANTENNAMODEL" and section == "pin" and len(words) == 2:
                pin["model"] = words[1]
                words = []
            elif keyword in ANTENNA_FIGURES and section == "pin" and len(words) in (2, 4):
                if len(words) == 4 and words[2] != "LAYER":
                    raise ValueError(f"{path}: cannot read '{statement}'")
                model = pin["model"] if keyword == "ANTENNAGATEAREA" else None
                pin["antenna"].append((keyword, float(words[1]), words[3] if len(words) == 4 else None, model))
                words = []
            elif keyword == "SHAPE" and section == "pin":
                words = []
            elif keyword == "SIZE" and section is None:
                macro["size"] = (float(words[1]), float(words[3]))
                words = []
            elif keyword == "CLASS" and section is None:
                macro["class"] = " ".join(words[1:])
                words = []
            elif keyword == "FOREIGN" and section is None:
                macro["foreign"] = words[1:]
                words = []
            elif keyword == "ORIGIN" and section is None:
                macro["origin"] = (float(words[1]), float(words[2]))
                words = []
            elif keyword in ("SYMMETRY", "SITE") and section is None:
                words = []
            else:
                raise ValueError(f"{path}: cannot read '{statement}' in macro {macro_name}")
    raise ValueError(f"{path}: no complete MACRO {macro_name}")


def clip(box, region):
    box = (max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def union_area(boxes, region):
    boxes = [b for b in (clip(box, region) for box in boxes) if b]
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        covered = 0.0
        top = None
        for bottom, upper in sorted((b[1], b[3]) for b in boxes if b[0] <= left and right <= b[2]):
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


# The net's area is merged by KLayout rather than by union_area, whose sweep the abstract's
# writer shares, so that a fault of that sweep cannot pass in both.
def merged_area(boxes):
    import klayout.db

    region = klayout.db.Region()
    for left, bottom, right, top in boxes:
        region.insert(klayout.db.Box(int(left), int(bottom), int(right), int(top)))
    return region.merged().area()


def port_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def main():
    parser = argparse.ArgumentParser(description="abstract LEF against the floorplan and the routed block: L outline, pins, antenna figures, grid, obstructions")
    parser.add_argument("--block", default="tse", help="the block, named so in the abstract and the netlist")
    parser.add_argument("--lef", help="default build/BLOCK/views/BLOCK.lef")
    parser.add_argument("--netlist", help="default build/BLOCK/views/BLOCK.v")
    parser.add_argument("--def", dest="def_file", help="the routed block, for the cells on each port's net"
                        " (default: the block's in build/BLOCK)")
    parser.add_argument("--tech-lef", default=os.path.join(KIT_LEF, "sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", default=os.path.join(KIT_LEF, "sg13g2_stdcell.lef"))
    parser.add_argument("--config", help="flow settings (default flow/BLOCK/config.mk)")
    parser.add_argument("--pin-layer", default="Metal4")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--obstructed", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"])
    parser.add_argument("--chip-pitch", type=float, default=150.0, help="pitch of the chip's TopMetal2 pairs, um")
    parser.add_argument("--chip-vdd", type=float, default=37.5, help="y of the first chip VDD strap, um")
    parser.add_argument("--chip-vss", type=float, default=112.5, help="y of the first chip VSS strap, um")
    args = parser.parse_args()
    args.lef = args.lef or f"build/{args.block}/views/{args.block}.lef"
    args.netlist = args.netlist or f"build/{args.block}/views/{args.block}.v"
    args.def_file = args.def_file or f"build/{args.block}/results/ihp-sg13g2/{args.block}/base/6_final.def"
    args.config = args.config or flow_config(args.block)

    problems = []
    try:
        settings = read_settings([args.config])
        width = config_value(settings, args.config, "TSE_WIDTH")
        height = config_value(settings, args.config, "TSE_HEIGHT")
        margin_x = config_value(settings, args.config, "TSE_MARGIN_X")
        margin_y = config_value(settings, args.config, "TSE_MARGIN_Y")
        strap_width = config_value(settings, args.config, "TSE_TM1_WIDTH")
        ports = netlist_ports(args.netlist, args.block)
        macro = parse_lef(args.lef, args.block)
        tech = tech_layers(args.tech_lef)
        vias = tech_vias(args.tech_lef)
        cells = cell_antenna(args.cell_lef)
        loads, def_unit = port_loads(args.def_file)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"fail: {error}")
        print("lef check: FAIL")
        return 1

    die = (0.0, 0.0, width, height)
    notch = (width / 2, 0.0, width, height / 2)
    arm = (0.0, 0.0, width / 2, height / 2)
    bar = (0.0, height / 2, width, height)
    l_area = width * height * 3 / 4
    # the L less the core margins, where the block has its rows and wires
    inner = [(margin_x, margin_y, width / 2 - margin_x, height / 2 + margin_y),
             (margin_x, height / 2 + margin_y, width - margin_x, height - margin_y)]
    inner_area = union_area(inner, die)
    print(f"lef {args.lef}")
    print(f"outline {width} x {height} um, notch x {notch[0]} to {notch[2]}, y {notch[1]} to {notch[3]}")

    # outline
    if macro["class"] != "BLOCK":
        problems.append(f"CLASS is {macro['class']}, not BLOCK")
    if macro["size"] != (width, height):
        problems.append(f"SIZE {macro['size']} is not the outline {width} x {height}")
    if macro["origin"] not in (None, (0.0, 0.0)):
        problems.append(f"ORIGIN {macro['origin']} is not 0 0")
    overlap = [box for layer, box in macro["obstructions"] if layer == "OVERLAP"]
    if not overlap:
        problems.append("no OVERLAP obstruction, so the abstract is the bounding box and covers the notch")
    else:
        inside = union_area(overlap, arm) + union_area(overlap, bar)
        intruding = union_area(overlap, notch)
        outside = sum((b[2] - b[0]) * (b[3] - b[1]) for b in overlap) - union_area(overlap, die)
        print(f"outline on OVERLAP: {len(overlap)} rectangles, {inside:.0f} of {l_area:.0f} um2 of the L,"
              f" {intruding:.0f} um2 in the notch")
        if abs(inside - l_area) > 1.0 or intruding > 0.0 or outside > 1e-6:
            problems.append("the OVERLAP shapes are not the L")

    # signal pins: side, layer, group order
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal), key=port_key):
        problems.append(f"port {name} has no pin")
    for name in sorted(set(signal) - set(ports), key=port_key):
        problems.append(f"pin {name} is no port of the netlist")
    placed = {}
    for name, pin in signal.items():
        if name in ports and (pin["direction"] or "").lower() != ports[name]:
            problems.append(f"pin {name} is {pin['direction']}, the netlist has {ports[name]}")
        layers = {layer for layer, _ in pin["shapes"]}
        if len(pin["shapes"]) != 1 or layers != {args.pin_layer}:
            problems.append(f"pin {name}: {len(pin['shapes'])} shapes on {sorted(layers)}, not one on {args.pin_layer}")
            continue
        box = pin["shapes"][0][1]
        if box[3] == height and 0.0 <= box[0] and box[2] <= width:
            placed[name] = ("north", box)
        elif box[1] == height / 2 and notch[0] <= box[0] and box[2] <= notch[2]:
            placed[name] = ("notch", box)
        else:
            placed[name] = ("elsewhere", box)
    print()
    print(f"{'group':22} {'side':6} {'layer':7} {'pins':>5} {'x from um':>10} {'x to um':>9}  order")
    east = {}
    claimed = set()
    for side, label, patterns in PLAN:
        names = sorted({n for n in signal if any(fnmatch.fnmatchcase(n, p) for p in patterns)} - claimed, key=port_key)
        claimed.update(names)
        if not names:
            problems.append(f"no pin of the {label} group")
            continue
        for name in names:
            if name in placed and placed[name][0] == "elsewhere":
                problems.append(f"pin {name} of the {label} group is on neither the north edge nor the notch edge")
            elif name in placed and placed[name][0] != side:
                problems.append(f"pin {name} of the {label} group is on the {placed[name][0]} edge, not the {side} edge")
        boxes = [placed[n][1] for n in names if n in placed]
        if not boxes:
            continue
        centres = [(b[0] + b[2]) / 2 for b in boxes]
        if centres != sorted(centres) or len(set(centres)) != len(centres):
            problems.append(f"the {label} pins are not in order from west to east")
        if side in east and min(b[0] for b in boxes) <= east[side]:
            problems.append(f"the {label} group is not east of the group before it on the {side} edge")
        east[side] = max(b[2] for b in boxes)
        print(f"{label:22} {side:6} {args.pin_layer:7} {len(names):5d} {min(b[0] for b in boxes):10.2f}"
              f" {max(b[2] for b in boxes):9.2f}  {names[0]} to {names[-1]}")
    for name in sorted(set(signal) - claimed, key=port_key):
        problems.append(f"pin {name} belongs to no group of the pin plan")
    if "clk" in placed and placed["clk"][0] == "notch":
        nearest = min((placed[n][1][0] - notch[0], n) for n in placed if placed[n][0] == "notch")[1]
        if nearest != "clk":
            problems.append(f"{nearest}, not clk, is nearest the notch's inner corner")

    # antenna figures against the cells on each pin's net and the kit's rules
    figures = {}
    for name in sorted(signal, key=port_key):
        pin = signal[name]
        direction = (pin["direction"] or "").upper()
        if name not in loads:
            problems.append(f"pin {name} is on no net of the routed block")
            continue
        gate = 0.0
        diffusion = 0.0
        for cell, cell_pin in loads[name][0]:
            if cell_pin not in cells.get(cell, {}):
                problems.append(f"pin {name}: no antenna data for {cell}/{cell_pin} in the cell LEF")
                continue
            gate += cells[cell][cell_pin][0]
            diffusion += cells[cell][cell_pin][1]
        entries = {}
        for keyword, value, layer, model in pin["antenna"]:
            if (keyword, layer) in entries:
                problems.append(f"pin {name} gives {keyword} {layer or ''} twice")
            entries[(keyword, layer)] = value
            label = f"{keyword} {layer}" if layer else f"{keyword} ({direction.lower()})"
            figures.setdefault(label, []).append(value)
            if keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                if layer:
                    problems.append(f"pin {name}: {keyword} on {layer} alone, not on every layer")
                if keyword == "ANTENNAGATEAREA" and model != "OXIDE1":
                    problems.append(f"pin {name}: ANTENNAGATEAREA without ANTENNAMODEL OXIDE1")
                continue
            if layer not in tech or keyword not in counted_figures(tech[layer]):
                problems.append(f"pin {name}: {keyword} on {layer}, where the kit's antenna rules count no such area")
            if value <= 0.0:
                problems.append(f"pin {name}: {keyword} {value} on {layer} is not above 0")
        expected = [("ANTENNAGATEAREA", gate, direction == "INPUT"),
                    ("ANTENNADIFFAREA", diffusion, direction == "OUTPUT")]
        for keyword, value, required in expected:
            given = entries.get((keyword, None))
            if given is None and (required or value > 0.0):
                problems.append(f"{direction.lower()} pin {name} has no {keyword}, its net's cells give {value:.4f} um2")
            elif given is not None and abs(given - value) > 1e-4:
                problems.append(f"pin {name}: {keyword} {given} um2, its net's cells give {value:.4f} um2")
        if direction == "OUTPUT" and diffusion <= 0.0:
            problems.append(f"output pin {name} has no driving cell with a diffusion area")
        pin_area = sum((b[2] - b[0]) * (b[3] - b[1]) for layer, b in pin["shapes"] if layer == args.pin_layer)
        metal = entries.get(("ANTENNAPARTIALMETALAREA", args.pin_layer), 0.0)
        if metal < pin_area - 1e-6:
            problems.append(f"pin {name}: metal area {metal} um2 on {args.pin_layer} is less than the pin's own {pin_area:.4f} um2")
        try:
            shapes = routed_shapes(loads[name][1], tech, vias, def_unit)
        except (ValueError, KeyError, IndexError, StopIteration) as error:
            problems.append(f"pin {name}: its net in the DEF: {error}")
            continue
        for layer, box in pin["shapes"]:
            shapes.setdefault(layer, []).append(tuple(round(v * def_unit) for v in box))
        for layer in sorted(shapes, key=lambda text: list(tech).index(text) if text in tech else -1):
            keyword = {"ROUTING": "ANTENNAPARTIALMETALAREA", "CUT": "ANTENNAPARTIALCUTAREA"}.get(tech.get(layer, {}).get("type"))
            area = merged_area(shapes[layer]) / def_unit / def_unit
            given = entries.get((keyword, layer))
            if given is None:
                problems.append(f"pin {name}: no {keyword} on {layer}, its routed net in the DEF gives {area:.4f} um2")
            elif abs(given - area) > 1e-4:
                problems.append(f"pin {name}: {keyword} {given} um2 on {layer}, its routed net in the DEF gives {area:.4f} um2")
        for keyword, layer in entries:
            if layer and layer not in shapes:
                problems.append(f"pin {name}: {keyword} on {layer}, where its routed net in the DEF has no shape")
    print()
    print(f"{'antenna figure':36} {'pins':>5} {'above 0':>7} {'min um2':>9} {'max um2':>9}")
    for label in sorted(figures, key=lambda text: (ANTENNA_FIGURES.index(text.split()[0]),
                                                   list(tech).index(text.split()[1]) if text.split()[1] in tech else 0,
                                                   text)):
        values = figures[label]
        print(f"{label:36} {len(values):5d} {sum(v > 0.0 for v in values):7d} {min(values):9.4f} {max(values):9.4f}")

    # supply straps
    print()
    print(f"{'net':4} {'use':7} {'straps':>6} {'in arm':>6} {'in bar':>6} {'width um':>8} {'chip crossings':>14}")
    centres = []
    for net, use, first in (("VDD", "POWER", args.chip_vdd), ("VSS", "GROUND", args.chip_vss)):
        pin = macro["pins"].get(net)
        if not pin:
            problems.append(f"no {net} pin")
            continue
        if pin["use"] != use:
            problems.append(f"{net} has USE {pin['use']}, not {use}")
        straps = [box for layer, box in pin["shapes"] if layer == args.supply_layer]
        others = sorted({layer for layer, _ in pin["shapes"] if layer != args.supply_layer})
        if others:
            problems.append(f"{net} has pin shapes on {others}, not only {args.supply_layer}")
        if not straps:
            problems.append(f"{net} has no {args.supply_layer} strap")
            continue
        crossings = 0
        in_arm = 0
        for box in straps:
            if box[3] - box[1] < 10 * (box[2] - box[0]):
                problems.append(f"{net} strap at x {box[0]} is not a north-south strap")
            if abs((box[2] - box[0]) - strap_width) > 1e-6:
                problems.append(f"{net} strap at x {box[0]} is {box[2] - box[0]:.2f} um wide, not {strap_width}")
            if clip(box, notch) or clip(box, die) != box:
                problems.append(f"{net} strap at x {box[0]} leaves the L")
            in_arm += box[0] < width / 2 and box[1] < height / 2
            lines = [first + k * args.chip_pitch for k in range(int(height / args.chip_pitch) + 1)]
            count = sum(box[1] <= y <= box[3] for y in lines if y <= height)
            if count == 0:
                problems.append(f"{net} strap at x {box[0]} meets no chip {net} strap")
            crossings += count
        print(f"{net:4} {use:7} {len(straps):6d} {in_arm:6d} {len(straps) - in_arm:6d}"
              f" {strap_width:8.2f} {crossings:14d}")
        centres.append(f"{net} strap centres, x um: "
                       + " ".join(f"{(b[0] + b[2]) / 2:.2f}" for b in sorted(straps)))

    for line in centres:
        print(line)

    # obstructions
    print()
    print(f"{'layer':10} {'rects':>5} {'L inside margins':>16} {'in notch um2':>12}")
    for layer in args.obstructed:
        boxes = [box for name, box in macro["obstructions"] if name == layer]
        if not boxes:
            problems.append(f"no obstruction on {layer}")
            continue
        covered = union_area(boxes, inner[0]) + union_area(boxes, inner[1])
        intruding = union_area(boxes, notch)
        print(f"{layer:10} {len(boxes):5d} {100 * covered / inner_area:15.1f}% {intruding:12.0f}")
        if layer != args.supply_layer and covered < inner_area - 1.0:
            problems.append(f"the {layer} obstruction leaves {inner_area - covered:.0f} um2 of the L open")
        if intruding > 0.0:
            problems.append(f"the {layer} obstruction covers {intruding:.0f} um2 of the notch")
        if any(clip(box, die) != box for box in boxes):
            problems.append(f"the {layer} obstruction leaves the outline")

    # The supply straps stay open on their layer for the chip's vias, with the layer's spacing
    # as clearance, and the obstruction covers the rest of the L.
    supply = tech.get(args.supply_layer, {})
    straps = [(net, box) for net in ("VDD", "VSS") for layer, box in macro["pins"].get(net, {}).get("shapes", [])
              if layer == args.supply_layer]
    boxes = [box for name, box in macro["obstructions"] if name == args.supply_layer]
    if len(supply.get("spacing", [])) != 1 or supply.get("tables"):
        problems.append(f"the tech LEF gives {args.supply_layer} no single plain spacing for the strap clearance")
    elif straps and boxes:
        clearance = supply["spacing"][0]
        slots = [tuple(round(v, 3) for v in (b[0] - clearance, b[1] - clearance, b[2] + clearance, b[3] + clearance))
                 for _, b in straps]
        for (net, box), slot in zip(straps, slots):
            if union_area(boxes, box) > 1e-6:
                problems.append(f"the {args.supply_layer} obstruction covers the {net} strap at x {box[0]} to {box[2]}")
            elif union_area(boxes, slot) > 1e-6:
                problems.append(f"the {args.supply_layer} obstruction comes within {clearance} um of the {net} strap"
                                f" at x {box[0]} to {box[2]}")
        covered = union_area(boxes, arm) + union_area(boxes, bar)
        free = union_area(slots, arm) + union_area(slots, bar)
        print(f"{args.supply_layer} obstruction: {len(straps)} straps left open with {clearance} um clearance"
              f" (the layer's spacing), {covered:.0f} um2 of the L covered, {free:.0f} um2 open around the straps")
        if covered + free < l_area - 0.01:
            problems.append(f"the {args.supply_layer} obstruction leaves {l_area - covered - free:.2f} um2 of the L open"
                            f" away from the straps")
    for layer in CHIP_LAYERS:
        if any(name == layer for name, _ in macro["obstructions"]):
            problems.append(f"{layer} is obstructed, but it belongs to the chip")
        if any(shape[0] == layer for pin in macro["pins"].values() for shape in pin["shapes"]):
            problems.append(f"a pin has a shape on {layer}, which belongs to the chip")
    known = set(args.obstructed) | {"OVERLAP"}
    for layer in sorted({name for name, _ in macro["obstructions"]} - known - set(CHIP_LAYERS)):
        print(f"note: obstruction on {layer}, not judged")

    print()
    for problem in problems:
        print(f"fail: {problem}")
    print(f"lef check: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
