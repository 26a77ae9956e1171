#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")


# {pin: (direction, gate area, diff area)} of one macro, None where the pin gives no figure and
# the largest where it gives several, as OpenROAD takes them
def pin_antennas(path, macro_name):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    macro = re.search(rf"^\s*MACRO\s+{re.escape(macro_name)}\s*$(.*?)^\s*END\s+{re.escape(macro_name)}\s*$",
                      text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO {macro_name}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        gate = [float(v) for v in re.findall(r"\bANTENNAGATEAREA\s+([-+0-9.eE]+)", body)]
        diff = [float(v) for v in re.findall(r"\bANTENNADIFFAREA\s+([-+0-9.eE]+)", body)]
        pins[name] = (direction.group(1) if direction else None, max(gate, default=None), max(diff, default=None))
    if not pins:
        raise ValueError(f"{path}: MACRO {macro_name} has no signal pin")
    return pins


# {layer: [(diff area, ratio)]} from ANTENNACUMDIFFAREARATIO PWL of the routing layers
def diff_ratios(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    ratios = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        match = re.search(r"\bANTENNACUMDIFFAREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.S)
        if match:
            ratios[name] = [(float(a), float(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(1))]
    if not ratios:
        raise ValueError(f"{path}: no ANTENNACUMDIFFAREARATIO PWL")
    return ratios


def interpolate(points, area):
    if area <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if area <= x1:
            return y0 + (y1 - y0) * (area - x0) / (x1 - x0)
    return points[-1][1]


# ports of the top module that no instance or assignment of the netlist uses
def unused_ports(path, top, names):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module\s+{top}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    body = module.group(0)
    body = body[body.index(");") + 2:]
    body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
    unused = []
    for name in names:
        base = name.split("[")[0]
        if not re.search(re.escape(name) if "[" in name else rf"\b{re.escape(name)}\b", body) \
                and not re.search(rf"\b{re.escape(base)}\b(?!\s*\[)", body):
            unused.append(name)
    return unused


# The chip's straps must meet the block's straps at exactly the points that sign-off's IR
# analysis takes as its sources, so those lists give the expected crossings.
def source_counts(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    counts = {net: len(sources.get(net, [])) for net in ("VDD", "VSS")}
    missing = [net for net, count in counts.items() if not count]
    if missing:
        raise ValueError(f"{path} lists no {' or '.join(missing)} source in [power]")
    return counts


# {net: [(pin, master, [(layer, required cumulative area ratio)])]} from check_antennas -verbose
def antenna_report(path):
    nets = {}
    net = None
    pin = None
    layer = None
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = re.match(r"^Net:\s+(\S+)$", text)
            if match:
                net = nets.setdefault(match.group(1), [])
                pin = None
                continue
            match = re.match(r"^Pin:\s+(\S+)\s+\((\S+)\)$", text)
            if match and net is not None:
                pin = (match.group(1), match.group(2), [])
                net.append(pin)
                continue
            match = re.match(r"^Layer:\s+(\S+)$", text)
            if match and pin is not None:
                layer = match.group(1)
                continue
            match = re.match(r"^(Partial|Cumulative) (area|side area) ratio:\s+([-+0-9.eE]+)(\s+\*)?$", text)
            if match and layer is not None:
                kind = f"{match.group(1)} {match.group(2)}"
                continue
            match = re.match(r"^Required ratio:\s+([-+0-9.eE]+)\s+\(([A-Za-z. ]+)\)\s*(\(VIOLATED\))?$", text)
            if match and layer is not None:
                if match.group(3):
                    raise ValueError(f"{path}:{number}: violation on {layer}")
                if match.group(2) == "Cumulative area":
                    pin[2].append((layer, float(match.group(1))))
                continue
            raise ValueError(f"{path}:{number}: cannot read '{text}'")
    return nets


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser(
        description="the abstract as one macro of a chip block: TopMetal2 straps, a routed net at every pin, antennas")
    parser.add_argument("--top", default="tse", help="the block, named so in the abstract and the netlist")
    parser.add_argument("--lef", help="default build/TOP/views/TOP.lef")
    parser.add_argument("--netlist", help="the block's netlist, to tell an input without gates from one without"
                        " a figure (default build/TOP/views/TOP.v)")
    parser.add_argument("--work", help="default build/TOP/view_checks/trial")
    parser.add_argument("--cell", default="sg13g2_buf_1", help="chip cell that drives or loads each pin")
    parser.add_argument("--signoff", help="sign-off configuration whose [power] sources are the expected"
                        " crossings (default signoff/TOP.toml)")
    parser.add_argument("--wide-spacing", type=float, default=5.0,
                        help="least spacing of TopMetal2 lines where one is wider than 5 um (TM2.bR), um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    args.lef = args.lef or f"build/{args.top}/views/{args.top}.lef"
    args.netlist = args.netlist or f"build/{args.top}/views/{args.top}.v"
    args.work = args.work or f"build/{args.top}/view_checks/trial"
    args.signoff = args.signoff or os.path.join(ROOT, "signoff", f"{args.top}.toml")
    os.makedirs(args.work, exist_ok=True)
    for name in ("drc.rpt", "antenna.rpt", "trial.log"):
        if os.path.exists(os.path.join(args.work, name)):
            os.remove(os.path.join(args.work, name))

    problems = []
    try:
        crossings = source_counts(args.signoff)
        pins = pin_antennas(args.lef, args.top)
        cell = pin_antennas(os.path.join(KIT_LEF, "sg13g2_stdcell.lef"), args.cell)
        ratios = diff_ratios(os.path.join(KIT_LEF, "sg13g2_tech.lef"))
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"fail: {error}")
        print("integration trial: FAIL")
        return 1

    log_path = os.path.join(args.work, "trial.log")
    environment = dict(os.environ, TRIAL_LEF=os.path.abspath(args.lef), TRIAL_WORK=os.path.abspath(args.work),
                       TRIAL_CELL=args.cell, TRIAL_MACRO=args.top)
    command = ["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
               os.path.join(ROOT, "scripts", "integration_trial.tcl")]
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        status = None
        problems.append(f"openroad did not finish: {error}")
    seconds = time.monotonic() - start
    with open(log_path) as handle:
        log = handle.read()
    if status is not None and status != 0:
        problems.append(f"openroad exited with {status} (log {log_path})")
    for line in re.findall(r"^.*\[ERROR [^\]]+\].*$|^Error: .*$", log, re.M):
        problems.append(f"openroad: {line}")
    if not re.search(r"^trial done$", log, re.M):
        problems.append("the session did not reach its end")

    print(f"lef {shown(args.lef)}")
    print(f"log {shown(log_path)}, {seconds:.0f} s with {args.threads} threads")

    # supply crossings
    print()
    print(f"{'net':4} {'straps':>6} {'chip lines':>10} {'crossings':>9} {'expected':>8} {'connected':>9}"
          f" {'on obstruction':>14}")
    for net, expected in crossings.items():
        match = re.search(rf"^trial crossings {net} (\d+) straps (\d+) lines (\d+) crossings (\d+) connected"
                          rf" (\d+) obstructed (\d+) vias$", log, re.M)
        if not match:
            problems.append(f"no crossing count for {net}")
            continue
        straps, lines, crossings, connected, obstructed, vias = (int(v) for v in match.groups())
        print(f"{net:4} {straps:6d} {lines:10d} {crossings:9d} {expected:8d} {connected:9d} {obstructed:14d}")
        if crossings != expected:
            problems.append(f"{net}: {crossings} crossings, not {expected}")
        if connected != crossings:
            problems.append(f"{net}: {crossings - connected} of {crossings} crossings have no TopVia2")
        if obstructed:
            problems.append(f"{net}: the TopVia2 of {obstructed} crossings land on the block's TopMetal1 obstruction")
    match = re.search(r"^trial topmetal2 (\d+) lines widths (\S+) least (\S+) run (\S+)$", log, re.M)
    if not match:
        problems.append("no TopMetal2 spacing figure")
    else:
        count, widths, least, run = match.groups()
        print(f"TopMetal2: {count} lines, {widths} um wide, least spacing {least} um over a run of {run} um"
              f" (TM2.bR {args.wide_spacing} um)")
        if least != "none" and float(least) < args.wide_spacing:
            problems.append(f"TopMetal2 lines {least} um apart, under TM2.bR's {args.wide_spacing} um")

    # routing
    reached = re.findall(r"^trial net (\S+) (INPUT|OUTPUT|INOUT) (\d+) shapes reached ([01])$", log, re.M)
    violations = re.findall(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.", log)
    markers = None
    try:
        with open(os.path.join(args.work, "drc.rpt")) as handle:
            text = handle.read()
        markers = len(re.findall(r"^\s*violation type:", text, re.M))
        if text.strip() and not markers:
            problems.append("cannot read the DRC report")
    except OSError as error:
        problems.append(f"no DRC report: {error}")
    routed = re.search(r"\[INFO GRT-0014\] Routed nets: (\d+)", log)
    print()
    print(f"signal pins {len(pins)}: {sum(1 for p in pins.values() if p[0] == 'INPUT')} inputs driven by"
          f" {args.cell}/X, {sum(1 for p in pins.values() if p[0] == 'OUTPUT')} outputs loading {args.cell}/A")
    print(f"global route: {routed.group(1) if routed else 'no'} nets routed")
    print(f"pins reached by their net's wires: {sum(1 for r in reached if r[3] == '1')} of {len(pins)}")
    print(f"detailed route: {violations[-1] if violations else 'no'} violations at the end,"
          f" {markers if markers is not None else 'no'} in the DRC report")
    if not routed or int(routed.group(1)) != len(pins):
        problems.append(f"global route did not report {len(pins)} routed nets")
    if not violations or int(violations[-1]) != 0 or markers != 0:
        problems.append("the detailed router left violations or reported none")
    unchecked = sorted(set(pins) - {r[0] for r in reached})
    if unchecked:
        problems.append(f"{len(unchecked)} of {len(pins)} pins have no reach figure ({unchecked[0]} first)")
    for name, direction, shapes, hit in reached:
        if name in pins and direction != pins[name][0]:
            problems.append(f"pin {name}: {direction} in the session, {pins[name][0]} in the abstract")
        if hit != "1":
            problems.append(f"pin {name}: its wires ({shapes} shapes) do not join it to the chip cell")

    # antennas
    summary = re.search(r"\[INFO ANT-0002\] Found (\d+) net violations\.", log)
    pin_summary = re.search(r"\[INFO ANT-0001\] Found (\d+) pin violations\.", log)
    try:
        report = antenna_report(os.path.join(args.work, "antenna.rpt"))
    except (OSError, ValueError) as error:
        problems.append(f"antenna report: {error}")
        report = {}
    inputs = sorted(name for name, pin in pins.items() if pin[0] == "INPUT")
    outputs = sorted(name for name, pin in pins.items() if pin[0] == "OUTPUT")
    for name in sorted(set(pins) - set(inputs) - set(outputs)):
        problems.append(f"pin {name} is {pins[name][0]}, neither an input nor an output")
    bare = [name for name in inputs if pins[name][1] is None] + [name for name in outputs if not pins[name][2]]
    # An input that declares no gate area must be one that the netlist leaves unused, since
    # its net then holds no gate at all and check_antennas has nothing to judge on it.
    gateless = [name for name in inputs if pins[name][1] == 0.0]
    try:
        unused = set(unused_ports(args.netlist, args.top, gateless))
    except (OSError, ValueError) as error:
        problems.append(f"netlist: {error}")
        unused = set()
    unjudged = []
    without = []
    mismatched = []
    nothing = []
    for name in inputs + outputs:
        direction, _, diff = pins[name]
        sections = report.get(name)
        if name in gateless and name in unused and not sections:
            nothing.append(name)
            continue
        if not sections:
            unjudged.append(name)
            continue
        # the block's gate is judged as a pin of its own, its diffusion through the required ratio
        if direction == "INPUT" and not any(pin == f"u_{args.top}/{name}" for pin, _, _ in sections):
            without.append(name)
        if direction == "OUTPUT" and not diff:
            without.append(name)
        # every pin of the net is joined at the top layer of each gate's section, so the
        # required ratio there is the kit's curve at the net's whole diffusion area
        chip_pin = "X" if direction == "INPUT" else "A"
        total = (diff or 0.0) + (cell.get(chip_pin, (None, None, None))[2] or 0.0)
        for pin, _, layers in sections:
            if not layers:
                mismatched.append(f"{name} ({pin}): no cumulative area ratio")
                continue
            layer, required = layers[-1]
            if layer not in ratios:
                mismatched.append(f"{name} ({pin}): no diffusion curve for {layer}")
                continue
            expected = interpolate(ratios[layer], total)
            if abs(required - expected) > max(0.01, 0.001 * expected):
                mismatched.append(f"{name} ({pin}): {layer} requires {required:.2f}, {expected:.2f} expected"
                                  f" at {total:.4f} um2 of diffusion")
    gates = [pins[name][1] for name in inputs if pins[name][1]]
    diffusions = [pins[name][2] for name in outputs if pins[name][2]]
    print()
    print(f"antenna figures: {len(gates)} of {len(inputs)} inputs with a gate area"
          f" ({min(gates, default=0):.4f} to {max(gates, default=0):.4f} um2),"
          f" {len(gateless)} with a gate area of 0, {len(diffusions)} of {len(outputs)} outputs with a diffusion area"
          f" ({min(diffusions, default=0):.4f} to {max(diffusions, default=0):.4f} um2)")
    if gateless:
        print(f"inputs without a gate area, unused in the netlist: {len(unused)} of {len(gateless)}"
              f" ({' '.join(sorted(gateless))})")
    judged = len(pins) - len(unjudged) - len(nothing)
    print(f"check_antennas: {len(report)} nets in the report, {judged} judged, {len(nothing)} without a gate,"
          f" {judged - len(without)} with the block pin's own area,"
          f" {len(mismatched)} required ratios off the pins' figures;"
          f" {summary.group(1) if summary else 'no'} net and {pin_summary.group(1) if pin_summary else 'no'}"
          f" pin violations")
    if bare:
        problems.append(f"{len(bare)} of {len(pins)} signal pins carry no antenna figure ({bare[0]} first)")
    for name in gateless:
        if name not in unused:
            problems.append(f"{name} declares no gate area, but the netlist uses the port")
    if unjudged:
        problems.append(f"{len(unjudged)} of {len(pins)} nets are left unjudged by check_antennas"
                        f" ({unjudged[0]} first)")
    if without:
        problems.append(f"{len(without)} of {len(pins)} nets are judged without the block pin's area"
                        f" ({without[0]} first)")
    problems.extend(f"antenna ratio: {text}" for text in mismatched[:10])
    if len(mismatched) > 10:
        problems.append(f"antenna ratio: {len(mismatched) - 10} more")
    if not summary or not pin_summary:
        problems.append("check_antennas printed no summary")
    elif int(summary.group(1)) or int(pin_summary.group(1)):
        problems.append(f"check_antennas found {summary.group(1)} net and {pin_summary.group(1)} pin violations")

    print()
    for problem in problems:
        print(f"fail: {problem}")
    print(f"integration trial: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
