#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import subprocess
import sys

from block_config import design

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {
    "slow": ("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_slow_1p08V_125C.lib"),
    "typ": ("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib"),
    "fast": ("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_fast_1p32V_m55C.lib"),
}
INPUTS = ["s_axis_tdata[0]", "s_axis_tdata[63]", "s_axis_tvalid", "s_axis_tlast", "s_axis_tdest[1]",
          "trig[0]", "trig[1]", "paddr[2]", "psel", "penable", "pwrite", "pwdata[31]", "pstrb[0]"]
OUTPUTS = ["dac_data[0]", "dac_data[15]", "dac_data[16]", "dac_data[31]", "s_axis_tready",
           "pready", "pslverr", "prdata[0]", "prdata[31]", "irq"]
CLOCKS = ["clk", "pclk"]


def libraries(corner, macros):
    cells, macro = CORNERS[corner]
    return [os.path.expandvars(cells)] + [os.path.expandvars(macro.format(m)) for m in macros]


# Liberty as nested groups: (kind, arguments, attributes, children)
def parse_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(?P<open>[A-Za-z_][\w.]*\s*\([^)]*\)\s*\{)|(?P<close>\})|'
                       r'(?P<simple>[A-Za-z_][\w.]*\s*:\s*(?:"[^"]*"|[^;\n]*?)\s*;?)\s*(?=\n|;|$)|'
                       r'(?P<complex>[A-Za-z_][\w.]*\s*\((?:"[^"]*"|[^)])*\)\s*;?))', re.S)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position] in " \t\r\n;":
            position += 1
        if position >= len(text):
            break
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path}:{line}: cannot parse '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group("open"):
            kind, arguments = re.match(r"([\w.]+)\s*\(([^)]*)\)", match.group("open")).groups()
            group = (kind, [a.strip().strip('"') for a in arguments.split(",") if a.strip()], {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
        elif match.group("simple"):
            name, value = re.match(r'([\w.]+)\s*:\s*(.*?)\s*;?$', match.group("simple").strip(), re.S).groups()
            stack[-1][2][name] = value.strip('"')
        else:
            name, value = re.match(r'([\w.]+)\s*\((.*)\)', match.group("complex").strip(), re.S).groups()
            stack[-1][2].setdefault(name, []).append(value)
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(values):
    return [float(v) for v in re.findall(r"[-+0-9.eE]+", " ".join(values))]


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def table_value(group, load):
    values = numbers(group[2]["values"])
    if "index_1" not in group[2]:
        if len(values) != 1:
            raise ValueError(f"{group[0]} without an index has {len(values)} values")
        return values[0]
    index = numbers(group[2]["index_1"])
    if len(index) != len(values) or len(index) < 2:
        raise ValueError(f"{group[0]}: {len(index)} index points for {len(values)} values")
    at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    left, right = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - left) / (right - left)


# {port: [(related pin, timing type, {rise: group, fall: group})]} and {port: capacitance}
def liberty_arcs(path, block):
    library = children(parse_liberty(path), "library")
    if len(library) != 1:
        raise ValueError(f"{path}: expected one library group")
    cells = children(library[0], "cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell, found {len(cells)}")
    if cells[0][1] != [block]:
        raise ValueError(f"{path}: the cell is {' '.join(cells[0][1])}, not {block}")
    pins = children(cells[0], "pin")
    for bus in children(cells[0], "bus"):
        pins.extend(children(bus, "pin"))
    arcs = {}
    capacitance = {}
    for pin in pins:
        capacitance[pin[1][0]] = float(pin[2].get("capacitance", 0.0))
        for timing in children(pin, "timing"):
            tables = {}
            for child in timing[3]:
                if child[0] in ("rise_constraint", "cell_rise"):
                    tables["rise"] = child
                elif child[0] in ("fall_constraint", "cell_fall"):
                    tables["fall"] = child
            arcs.setdefault(pin[1][0], []).append(
                (timing[2].get("related_pin", ""), timing[2].get("timing_type", ""), tables))
    return arcs, capacitance


def run_corner(args, corner):
    spef = os.path.join(args.work, f"{args.name}.spef")
    if os.path.lexists(spef):
        os.remove(spef)
    os.symlink(os.path.abspath(args.spef), spef)
    environment = dict(os.environ)
    environment.update({
        "LIBERTY_CORNER": corner,
        "LIBERTY_LIBS": " ".join(libraries(corner, args.macros)),
        "LIBERTY_ODB": os.path.abspath(args.odb),
        "LIBERTY_SDC": " ".join(os.path.abspath(p) for p in args.sdc),
        "LIBERTY_SPEF": spef,
        "LIBERTY_FLOW": os.path.join(ROOT, "flow"),
        "LIBERTY_INPUTS": " ".join("{" + p + "}" for p in args.inputs),
        "LIBERTY_OUTPUTS": " ".join("{" + p + "}" for p in args.outputs),
        "LIBERTY_CLOCKS": " ".join(args.clocks),
    })
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(ROOT, "scripts", "liberty_check.tcl")]
    problems = []
    figures = {}
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True,
                             timeout=args.timeout, cwd=args.work)
    except (OSError, subprocess.TimeoutExpired) as error:
        return figures, None, [f"{corner}: openroad did not finish: {error}"]
    log = run.stdout + run.stderr
    with open(os.path.join(args.work, f"liberty_check_{corner}.log"), "w") as handle:
        handle.write(log)
    parasitics = None
    for line in log.splitlines():
        fields = line.split("\t")
        if fields[0] == "liberty error":
            problems.append(f"{corner}: {fields[1]}")
        elif fields[0] == "liberty parasitics":
            parasitics = f"{fields[1]} (capacitance x{float(fields[2]):.2f})"
        elif fields[0] == "liberty" and fields[1] in ("setup", "output") and len(fields) >= 7:
            kind, side, port, edge, clock = fields[1:6]
            figures[(kind, side, port, edge, clock)] = [float(v) for v in fields[6:]]
        elif fields[0] == "liberty" and fields[1] == "insertion" and len(fields) == 6:
            figures[("insertion", "nominal", fields[3], fields[4], fields[3])] = [float(fields[5])]
        elif re.match(r"\[ERROR|Error:", line):
            problems.append(f"{corner}: {line.strip()}")
    if run.returncode != 0 or "liberty done" not in log.splitlines():
        problems.append(f"{corner}: openroad stopped (exit {run.returncode}), see"
                        f" {os.path.join(args.work, f'liberty_check_{corner}.log')}")
    return figures, parasitics, problems


def compare(args, corner, figures, view):
    arcs, capacitance = view
    rows = []
    problems = []

    def modelled(port, related, types, edge, load=0.0):
        found = [tables[edge] for pin_related, kind, tables in arcs.get(port, [])
                 if pin_related == related and kind in types and edge in tables]
        if len(found) != 1:
            problems.append(f"{corner}: {port} has {len(found)} {'/'.join(types)} arcs ({edge}) from {related!r}")
            return None
        return table_value(found[0], load)

    for port in args.inputs + args.outputs:
        kind = "setup" if port in args.inputs else "output"
        keys = sorted(k for k in figures if k[0] == kind and k[1] == "nominal" and k[2] == port)
        if not keys:
            problems.append(f"{corner}: no {kind} figure for {port}")
        for key in keys:
            _, _, _, edge, clock = key
            block = figures[key][0]
            ocv = figures.get((kind, "ocv", port, edge, clock), [None])[0]
            if kind == "setup":
                model = modelled(port, clock, ("setup_rising",), edge)
                load = None
            else:
                # the model's table is indexed by the whole load of its driver, and a reading STA
                # adds the pin's own capacitance (the wire inside the block) to the chip's load
                load = figures[key][1]
                model = modelled(port, clock, ("rising_edge",), edge, load + capacitance.get(port, 0.0))
            if model is not None:
                rows.append((corner, port, kind, clock, edge, load, model, block, ocv))

    for clock in args.clocks:
        for side in ("min", "max"):
            key = ("insertion", "nominal", clock, side, clock)
            if key not in figures:
                problems.append(f"{corner}: no {side} insertion delay read for {clock}")
                continue
            model = modelled(clock, "", (f"{side}_clock_tree_path",), "rise")
            if model is not None:
                rows.append((corner, clock, f"insertion {side}", clock, "rise", None, model, figures[key][0], None))
    return rows, problems


def main():
    parser = argparse.ArgumentParser(
        description="Liberty views against the routed block's own timing, one openroad session a corner")
    parser.add_argument("--block", default="tse", help="block, the cell that the views describe")
    parser.add_argument("--odb", help="default: the block's routed database in build/BLOCK")
    parser.add_argument("--spef", help="extracted parasitics at nominal capacitance (default: the block's)")
    parser.add_argument("--views", help="folder of BLOCK_CORNER.lib (default build/BLOCK/views)")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="take this Liberty file for the corner instead of the views folder's")
    parser.add_argument("--sdc", action="append", help="constraints (default constraints/tse_func.sdc)")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=list(CORNERS))
    parser.add_argument("--inputs", nargs="+", default=INPUTS)
    parser.add_argument("--outputs", nargs="+", default=OUTPUTS)
    parser.add_argument("--clocks", nargs="+", default=CLOCKS)
    parser.add_argument("--tolerance", type=float, default=0.010,
                        help="largest difference in ns between a view and the block")
    parser.add_argument("--work", help="folder for the scaled SPEF copies and the session logs"
                        " (default build/BLOCK/liberty_check)")
    parser.add_argument("--name", help="stem of the SPEF link in the work folder (default: the block)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    results = f"build/{args.block}/results/ihp-sg13g2/{args.block}/base"
    args.odb = args.odb or f"{results}/6_final.odb"
    args.spef = args.spef or f"{results}/6_final.spef"
    args.views = args.views or f"build/{args.block}/views"
    args.work = args.work or f"build/{args.block}/liberty_check"
    args.name = args.name or args.block
    args.sdc = args.sdc or [os.path.join(ROOT, "constraints", "tse_func.sdc")]
    try:
        args.macros = design(args.block).get("macros", [])
    except (OSError, ValueError) as error:
        print(f"fail: {error}")
        print("liberty check: FAIL")
        return 1
    os.makedirs(args.work, exist_ok=True)

    views = {corner: os.path.join(args.views, f"{args.block}_{corner}.lib") for corner in args.corners}
    for choice in args.lib:
        corner, _, path = choice.partition("=")
        if corner not in views or not path:
            parser.error(f"--lib {choice}: give CORNER=FILE for one of {args.corners}")
        views[corner] = path

    problems = []
    rows = []
    sources = {}
    for corner in args.corners:
        try:
            view = liberty_arcs(views[corner], args.block)
        except (OSError, ValueError) as error:
            problems.append(f"{corner}: {error}")
            continue
        figures, sources[corner], found = run_corner(args, corner)
        problems.extend(found)
        if found:
            continue
        corner_rows, found = compare(args, corner, figures, view)
        rows.extend(corner_rows)
        problems.extend(found)

    lines = [f"database {args.odb}"]
    for corner in args.corners:
        lines.append(f"{corner}: view {views[corner]}, parasitics {sources.get(corner)}")
    lines.append("block timed from its own pins (no driving cell); setup is the data delay from the port less the"
                 " capture clock's latency plus the register's setup; output is the arrival at the port from the"
                 " clock edge at the constraints' load, the view read at that load plus its pin capacitance; block"
                 " figures without derates, as the views are written, and with the constraints' 5% OCV alongside")
    lines.append(f"tolerance {args.tolerance * 1000:.0f} ps on |view - block|")
    print("\n".join(lines))

    # every edge in the work folder; here the later edge, the larger difference and the later OCV figure
    with open(os.path.join(args.work, "liberty_check.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n\n")
        handle.write(f"{'corner':6} {'port':18} {'check':14} {'clock':5} {'edge':4} {'load pF':>7} {'view ns':>8}"
                     f" {'block ns':>8} {'diff ps':>7} {'OCV ns':>7}\n")
        for corner, port, kind, clock, edge, load, model, block, ocv in rows:
            load_text = f"{load:7.3f}" if load is not None else f"{'':7}"
            ocv_text = f"{ocv:7.3f}" if ocv is not None else f"{'':7}"
            handle.write(f"{corner:6} {port:18} {kind:14} {clock:5} {edge:4} {load_text} {model:8.3f} {block:8.3f}"
                         f" {(model - block) * 1000:7.1f} {ocv_text}\n")
    for corner, port, kind, clock, edge, load, model, block, ocv in rows:
        if abs(model - block) > args.tolerance:
            problems.append(f"{corner}: {port} {kind} ({edge}) differs by {(model - block) * 1000:.1f} ps")

    merged = {}
    for corner, port, kind, clock, edge, load, model, block, ocv in rows:
        entry = merged.setdefault((port, kind, clock), {}).setdefault(corner, [None, 0.0, None])
        entry[0] = model if entry[0] is None else max(entry[0], model)
        if abs(model - block) >= abs(entry[1]):
            entry[1] = model - block
        if ocv is not None:
            entry[2] = ocv if entry[2] is None else max(entry[2], ocv)
    columns = [("port", 16), ("check", 14), ("clock", 5)]
    for corner in args.corners:
        columns += [(f"{corner} view", 9), ("diff ps", 7), ("OCV", 6)]
    rule = " ".join("=" * width for _, width in columns)
    print()
    print(rule)
    print(" ".join(f"{name:{width}}" for name, width in columns))
    print(rule)
    for (port, kind, clock), corners in merged.items():
        cells = [f"{port:16}", f"{kind:14}", f"{clock:5}"]
        for corner in args.corners:
            if corner in corners:
                model, difference, ocv = corners[corner]
                cells += [f"{model:9.3f}", f"{difference * 1000:7.1f}", f"{ocv:6.3f}" if ocv is not None else f"{'-':>6}"]
            else:
                cells += [f"{'-':>9}", f"{'-':>7}", f"{'-':>6}"]
        print(" ".join(cells))
    print(rule)
    for problem in problems:
        print(f"fail: {problem}")
    print(f"liberty check: {'FAIL' if problems or not rows else 'PASS'}")
    return 1 if problems or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
