"""Reads the report of the strict antenna deck and judges it.

The strict deck is a run-time copy of the kit's antenna deck (scripts/antenna_strict.sh) in
which a driver or diode protects a gate only from the metal that joins it, so that metal below
that layer counts in full, and no net is judged as one with a protection diode. It reads the
layout's GDS with the metal and gates inside the SRAMs, which the router's check_antennas does
not see.

Each gate of the report is listed once, at the lowest layer on which it breaks the rule, with
its cumulative ratio there and the instance that holds it (with --odb, under openroad -python).
A cumulative metal ratio up to the allowance (220 against the rule's 200) may stand and is
listed; anything else fails the check:

  - a metal ratio over the allowance, or any via ratio, gate poly or contact ratio over its rule
  - a diode rule (Ant.g, Ant.h, Ant.i)
  - a report that is missing, empty of its header, or holds a category or value that this script
    does not know, or a deck log that does not reach the deck's last rule

usage: antenna_strict.py --lyrdb FILE --log FILE --rules JSON [--odb ODB] [--allow RATIO]
"""
import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEYS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEYS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
KNOWN_KEYS = set(METAL_KEYS + VIA_KEYS + ["has_diode"]) | {
    f"sum_m1_{name}" for name in ("m2", "m3", "m4", "m5", "tm1", "tm2")} | {
    f"sum_v1_{name}" for name in ("v2", "v3", "v4", "tv1", "tv2")}
# the deck's last rule; a log that does not reach it is a deck that stopped
LAST_RULE = "Executing rule Ant.i"


def fail(message):
    print(f"fail: {message}")
    sys.exit(1)


def parse_polygon(text):
    match = re.fullmatch(r"(polygon|box): \((.*)\)", text)
    if not match:
        return None
    points = []
    for pair in re.split(r"[;]", match.group(2).replace(")", "").replace("(", "")):
        x, y = pair.split(",")
        points.append((float(x), float(y)))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--allow", type=float, default=220.0)
    args = parser.parse_args()

    try:
        with open(args.log) as channel:
            log = channel.read()
    except OSError as error:
        fail(f"no deck log: {error}")
    if LAST_RULE not in log:
        fail(f"the deck log {args.log} does not reach '{LAST_RULE}': the deck stopped")
    with open(args.rules) as channel:
        rules = json.load(channel)
    rules = next((value for value in rules.values() if isinstance(value, dict) and "Ant_b" in value), rules)
    limit_metal = float(rules["Ant_b"])
    limit_via = float(rules["Ant_d"])

    try:
        root = ElementTree.parse(args.lyrdb).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no readable report {args.lyrdb}: {error}")
    top = root.findtext("top-cell")
    if root.tag != "report-database" or not top:
        fail(f"{args.lyrdb} is not a report database with a top cell")

    # placements of each cell in the top, from the report's cell list
    placements = {top: [(0.0, 0.0, "r0 *1 0,0")]}
    for cell in root.iter("cell"):
        name = cell.findtext("name")
        if name is None:
            continue
        for ref in cell.iter("ref"):
            if ref.get("parent") != top:
                fail(f"cell {name} is placed in {ref.get('parent')}, not in the top: not handled")
            match = re.search(r"(-?[\d.]+),(-?[\d.]+)$", ref.text or "")
            if not match or not re.fullmatch(r"r0 \*1 -?[\d.]+,-?[\d.]+", ref.text.strip()):
                fail(f"cell {name} has a placement that this script does not read: {ref.text}")
            placements.setdefault(name, []).append((float(match.group(1)), float(match.group(2)), ref.text))

    gates = {}
    categories = {}
    items = root.find("items")
    if items is None:
        fail(f"{args.lyrdb} has no items section")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        categories[category] = categories.get(category, 0) + 1
        polygon = None
        ratios = {}
        for value in item.find("values").findall("value"):
            text = value.text or ""
            shape = parse_polygon(text)
            if shape is not None:
                polygon = shape
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if not match or match.group(1) not in KNOWN_KEYS:
                fail(f"unread value in {category}: {text}")
            ratios[match.group(1)] = float(match.group(2))
        if polygon is None:
            fail(f"item of {category} in {cell} has no shape")
        if cell not in placements:
            fail(f"item of {category} in cell {cell}, which is not placed in the top")
        key = (cell, tuple(polygon))
        gate = gates.setdefault(key, {"cell": cell, "polygon": polygon, "ratios": ratios, "categories": []})
        gate["categories"].append(category)

    known = {f"Ant.b_{name}" for name in METALS} | {f"Ant.e_{name}" for name in METALS} | \
        {f"Ant.d_{name}" for name in VIAS} | {f"Ant.f_{name}" for name in VIAS} | \
        {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
    for category in categories:
        if category not in known:
            fail(f"category {category} is not one that this script reads")

    block = None
    if args.odb:
        import odb
        database = odb.dbDatabase.create()
        odb.read_db(database, args.odb)
        block = database.getChip().getBlock()
        unit = block.getDbUnitsPerMicron()

    def holder(x, y):
        if block is None:
            return ""
        point_x, point_y = round(x * unit), round(y * unit)
        for inst in block.getInsts():
            box = inst.getBBox()
            if box.xMin() <= point_x <= box.xMax() and box.yMin() <= point_y <= box.yMax():
                return f" in {inst.getName()} ({inst.getMaster().getName()})"
        return " in no instance"

    failed = 0
    standing = 0
    lines = []
    for gate in gates.values():
        ratios = gate["ratios"]
        worst = None
        for index, name in enumerate(METALS):
            total = sum(ratios.get(key, 0.0) for key in METAL_KEYS[:index + 1])
            if f"Ant.b_{name}" in gate["categories"] or f"Ant.e_{name}" in gate["categories"]:
                worst = worst or (name, total, limit_metal)
        for index, name in enumerate(VIAS):
            total = sum(ratios.get(key, 0.0) for key in VIA_KEYS[:index + 1])
            if (f"Ant.d_{name}" in gate["categories"] or f"Ant.f_{name}" in gate["categories"]) and worst is None:
                worst = (name, total, limit_via)
        others = [name for name in gate["categories"] if name in ("Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i")]
        xs = [point[0] for point in gate["polygon"]]
        ys = [point[1] for point in gate["polygon"]]
        for offset_x, offset_y, _ in placements[gate["cell"]]:
            x = (min(xs) + max(xs)) / 2 + offset_x
            y = (min(ys) + max(ys)) / 2 + offset_y
            where = f"gate at ({x:.3f}, {y:.3f}){holder(x, y)}"
            if others:
                failed += 1
                lines.append(f"FAIL {where}: {', '.join(others)}")
            if worst is None:
                continue
            layer, total, limit = worst
            if layer in METALS and total <= args.allow:
                standing += 1
                lines.append(f"stands {where}: {layer} {total:.2f} against {limit:g}, within {args.allow:g}")
            else:
                failed += 1
                lines.append(f"FAIL {where}: {layer} {total:.2f} against {limit:g}")
    for line in sorted(lines):
        print(line)
    summary = ", ".join(f"{name} {count}" for name, count in sorted(categories.items())) or "none"
    print(f"report items by rule: {summary}")
    print(f"strict antenna: {len(gates)} gates reported, {failed} over, {standing} standing "
          f"(metal ratio within {args.allow:g})")
    sys.exit(1 if failed else 0)


main()
