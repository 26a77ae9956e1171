"""Layout picture from a stage's DEF, rendered by KLayout without a display."""
import argparse
import re

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lyp", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--labels", action="store_true",
                    help="outline and name the SRAMs, and mark the notch as the DAC interface macro's place")
args = parser.parse_args()

options = kdb.LoadLayoutOptions()
options.lefdef_config.lef_files = args.lef
options.lefdef_config.map_file = args.map
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.instance_property_name = "name"

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(args.def_file, options, True)
view.load_layer_props(args.lyp)
cellview = view.cellview(0)
die = cellview.cell.dbbox()
frame = die.enlarged(die.width() * 0.05, die.height() * 0.05)


def roles(name):
    found = re.search(r"u_tone\[(\d+)\].*\.u_(queue|amp_cal)\.", name)
    if not found:
        raise SystemExit("image: no tone and role in the SRAM instance %s" % name)
    return "tone %s %s" % (found.group(1), "queue" if found.group(2) == "queue" else "calibration")


def macro_sizes(files):
    sizes = {}
    for name in files:
        with open(name) as lef:
            for macro, width, height in re.findall(r"\bMACRO\s+(\S+).*?\bSIZE\s+(\S+)\s+BY\s+(\S+)", lef.read(), re.S):
                sizes[macro] = (float(width), float(height))
    return sizes


def outline(cell, layer, box, width):
    cell.shapes(layer).insert(kdb.Path([box.p1, kdb.Point(box.left, box.top), box.p2,
                                        kdb.Point(box.right, box.bottom), box.p1], width))


# font 2 is drawn to scale, where the default font keeps one pixel size
def label(cell, layer, text, box, size):
    turn = kdb.Trans.R90 if box.height() > 2 * box.width() else kdb.Trans.R0
    mark = kdb.Text(text, kdb.Trans(turn, box.center().to_v()), size, 2)
    mark.halign = kdb.HAlign.HAlignCenter
    mark.valign = kdb.VAlign.VAlignCenter
    cell.shapes(layer).insert(mark)


# SRAM outlines and names, and the notch
if args.labels:
    layout = cellview.layout()
    top = cellview.cell
    unit = 1 / layout.dbu
    marks = layout.layer(kdb.LayerInfo(10000, 0, "marks"))
    notes = layout.layer(kdb.LayerInfo(10001, 0, "notes"))
    size = int(24 * unit)
    sizes = macro_sizes(args.lef)
    srams = 0
    for instance in top.each_inst():
        if not instance.cell.name.startswith("RM_IHPSG13"):
            continue
        name = instance.property("name")
        if name is None or instance.cell.name not in sizes:
            raise SystemExit("image: no name or no LEF size for the SRAM %s" % instance.cell.name)
        width, height = sizes[instance.cell.name]
        box = instance.trans * kdb.DBox(0, 0, width, height).to_itype(layout.dbu)
        outline(top, marks, box, int(4 * unit))
        label(top, notes, roles(name.replace("\\", "")), box, size)
        srams += 1
    if not srams:
        raise SystemExit("image: no SRAM instance in the DEF")

    # the DAC interface macro takes the southeast quarter of the bounding box
    notch = kdb.DBox(die.center().x, die.bottom, die.right, die.center().y).to_itype(layout.dbu)
    outline(top, marks, notch, int(4 * unit))
    label(top, notes, "DAC interface macro", notch.moved(0, size), size)
    label(top, notes, "%.2f x %.2f um" % (notch.width() / unit, notch.height() / unit), notch.moved(0, -size), size)

    for layer, colour in ((marks, 0x000000), (notes, 0x000000)):
        properties = klay.LayerPropertiesNode()
        properties.source = "%d/0@1" % layout.get_info(layer).layer
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    # pin names would crowd the picture, so only the notes keep their text
    for layer in layout.layer_indexes():
        if layer != notes:
            top.shapes(layer).clear(kdb.Shapes.STexts)
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    print("image: %d SRAMs outlined, notch x %.2f to %.2f um, y %.2f to %.2f um"
          % (srams, notch.left / unit, notch.right / unit, notch.bottom / unit, notch.top / unit))

view.max_hier()
view.zoom_box(frame)
box = view.box()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print("wrote %s (%d x %d)" % (args.out, args.width, height))
