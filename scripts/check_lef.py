#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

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


def config_value(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{path}: no {name}")


def netlist_ports(path):
    ports = {}
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+tse\b.*?^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module tse")
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(0), re.M):
        if high:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module tse declares no port")
    return ports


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
                pin = {"direction": None, "use": None, "shapes": [], "antenna": False}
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
            elif keyword.startswith("ANTENNA") and section == "pin":
                pin["antenna"] = True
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
    ys = sorted({v for b in boxes for v in (b[1], b[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(b[0] <= left and right <= b[2] and b[1] <= bottom and top <= b[3] for b in boxes):
                area += (right - left) * (top - bottom)
    return area


def port_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def main():
    parser = argparse.ArgumentParser(description="abstract LEF against the floorplan: L outline, pins, grid, obstructions")
    parser.add_argument("--lef", default="build/tse/views/tse.lef")
    parser.add_argument("--netlist", default="build/tse/views/tse.v")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "tse", "config.mk"))
    parser.add_argument("--pin-layer", default="Metal4")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--obstructed", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"])
    parser.add_argument("--chip-pitch", type=float, default=150.0, help="pitch of the chip's TopMetal2 pairs, um")
    parser.add_argument("--chip-vdd", type=float, default=37.5, help="y of the first chip VDD strap, um")
    parser.add_argument("--chip-vss", type=float, default=112.5, help="y of the first chip VSS strap, um")
    args = parser.parse_args()

    problems = []
    try:
        width = config_value(args.config, "TSE_WIDTH")
        height = config_value(args.config, "TSE_HEIGHT")
        margin_x = config_value(args.config, "TSE_MARGIN_X")
        margin_y = config_value(args.config, "TSE_MARGIN_Y")
        strap_width = config_value(args.config, "TSE_TM1_WIDTH")
        ports = netlist_ports(args.netlist)
        macro = parse_lef(args.lef, "tse")
    except (OSError, ValueError, IndexError) as error:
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
    bare = [name for name, pin in signal.items() if not pin["antenna"]]
    if bare:
        print(f"note: {len(bare)} of {len(signal)} signal pins carry no antenna area, so the chip's antenna"
              f" check cannot judge the nets that cross the edge (not judged here)")
    if "clk" in placed and placed["clk"][0] == "notch":
        nearest = min((placed[n][1][0] - notch[0], n) for n in placed if placed[n][0] == "notch")[1]
        if nearest != "clk":
            problems.append(f"{nearest}, not clk, is nearest the notch's inner corner")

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
        if covered < inner_area - 1.0:
            problems.append(f"the {layer} obstruction leaves {inner_area - covered:.0f} um2 of the L open")
        if intruding > 0.0:
            problems.append(f"the {layer} obstruction covers {intruding:.0f} um2 of the notch")
        if any(clip(box, die) != box for box in boxes):
            problems.append(f"the {layer} obstruction leaves the outline")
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
