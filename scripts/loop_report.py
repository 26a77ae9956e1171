#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys

from block_config import design, flow_config, read_settings, tone_count

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_LIB = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_slow_1p08V_125C.lib"
# synthesis names x_q after tse_spline's output port x, which x_q drives directly
DEFAULT_NAMES = "x=x_q|x,d1=d1_q,d2=d2_q,d3=d3_q,acc=acc_q"
CASCADE_TERMS = ("x", "d1", "d2")
CASCADES_PER_TONE = 3


def slow_libraries(block):
    macros = design(block).get("macros", [])
    return [os.path.expandvars(PLATFORM_LIB)] + [os.path.expandvars(SRAM_LIB.format(m)) for m in macros]


# what keeps a loop's registers apart: a few strays from a compact group, or the whole group
def spread_cause(flops, limit, die):
    middle = (statistics.median(x for _, x, _ in flops), statistics.median(y for _, _, y in flops))
    strays = [flop for flop in flops if max(abs(flop[1] - middle[0]), abs(flop[2] - middle[1])) > limit / 2]
    rest = [flop for flop in flops if flop not in strays]
    arm = [flop for flop in flops if flop[1] < die[0] / 2 and flop[2] < die[1] / 2]
    if strays and len(strays) <= len(flops) / 4 and \
            max(x for _, x, _ in rest) - min(x for _, x, _ in rest) <= limit and \
            max(y for _, _, y in rest) - min(y for _, _, y in rest) <= limit:
        name, x, y = max(strays, key=lambda flop: max(abs(flop[1] - middle[0]), abs(flop[2] - middle[1])))
        cause = f"{len(strays)} of {len(flops)} registers stray from the rest, farthest {name} at ({x:.0f}, {y:.0f}) um"
    else:
        quartiles = [statistics.quantiles([flop[axis] for flop in flops], n=4) for axis in (1, 2)]
        cause = (f"the group itself is spread, its middle half over {quartiles[0][2] - quartiles[0][0]:.0f}"
                 f" x {quartiles[1][2] - quartiles[1][0]:.0f} um")
    if arm:
        cause += f"; {len(arm)} in the west arm"
    return cause


def ranges(numbers):
    groups = []
    for number in sorted(numbers):
        if groups and number == groups[-1][1] + 1:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return ",".join(f"{low}" if low == high else f"{low}..{high}" for low, high in groups)


# merged flops by register, named from the scope that they share with the cascade
def register_names(scope, names):
    common = os.path.commonprefix([scope + ".", *names])
    common = common[:common.rfind(".") + 1]
    registers = {}
    for name in names:
        match = re.match(r"^(.*?)(?:\[(\d+)\])?(?:\$[^./]*)?$", name[len(common):])
        bits = registers.setdefault(match.group(1), [])
        if match.group(2) is not None:
            bits.append(int(match.group(2)))
    return ", ".join(f"{register}[{ranges(bits)}]" if bits else register for register, bits in sorted(registers.items()))


def main():
    parser = argparse.ArgumentParser(description="setup slack, depth and spread of every accumulator loop")
    parser.add_argument("--block", default="tse", help="block, whose flow settings give the tone count and"
                        " any spread limit (TSE_LOOP_SPREAD_MAX)")
    parser.add_argument("--odb", help="default: the block's routed database in build/BLOCK")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--spef", help="parasitics of the routed database")
    source.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from placement, for a database not yet routed")
    parser.add_argument("--sdc", action="append", help="constraints, read in order"
                        " (default constraints/tse_func.sdc)")
    parser.add_argument("--lib", action="append", help="Liberty files (default: the slow corner"
                        " of the cells and of the design file's macros)")
    parser.add_argument("--tones", type=int, help="tone count (default: the block's TONES)")
    parser.add_argument("--names", default=DEFAULT_NAMES,
                        help="register names of each role, alternatives separated by |")
    parser.add_argument("--tone-pattern", default=r"tone\D{0,3}(\d+)",
                        help="regular expression giving the tone index from a register's scope")
    parser.add_argument("--scale", default="1.12",
                        help="capacitance unit in PF that the SPEF must carry (default 1.12, sign-off's slow corner)")
    parser.add_argument("--log", help="keep the openroad log here")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.odb = args.odb or f"build/{args.block}/results/ihp-sg13g2/{args.block}/base/6_final.odb"
    try:
        settings = read_settings([flow_config(args.block)])
        args.tones = args.tones or tone_count(settings)
        libraries = args.lib or slow_libraries(args.block)
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        return 2
    spread_limit = float(settings["TSE_LOOP_SPREAD_MAX"]) if "TSE_LOOP_SPREAD_MAX" in settings else None

    # sign-off times the slow corner with the extracted capacitance scaled by 1.12, written
    # into the SPEF's capacitance unit
    scale = None
    if args.spef:
        try:
            with open(args.spef) as handle:
                for line in handle:
                    if line.startswith("*C_UNIT"):
                        scale = line.split()[1]
                        break
        except OSError as error:
            print(f"error: {error}")
            return 2
        if scale != args.scale:
            print(f"error: {args.spef} has capacitance unit {scale} PF, sign-off's slow corner takes {args.scale}")
            return 2

    names = dict(item.split("=", 1) for item in args.names.split(","))
    if sorted(names) != sorted(["x", "d1", "d2", "d3", "acc"]):
        print(f"error: --names must give x, d1, d2, d3 and acc, not {args.names}")
        return 2
    environment = dict(os.environ)
    environment.update({
        "LOOP_ODB": os.path.abspath(args.odb),
        "LOOP_SPEF": "estimate" if args.estimate else os.path.abspath(args.spef),
        "LOOP_SDC": " ".join(os.path.abspath(p) for p in (args.sdc or ["constraints/tse_func.sdc"])),
        "LOOP_LIBS": " ".join(libraries),
        "LOOP_NAMES": " ".join(f"{role} {name}" for role, name in names.items()),
        "LOOP_TONE_PATTERN": args.tone_pattern,
    })
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
               os.path.join(ROOT, "scripts", "loop_report.tcl")]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True,
                             timeout=args.timeout, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"error: openroad did not finish: {error}")
        return 2
    log = run.stdout + run.stderr
    if args.log:
        with open(args.log, "w") as handle:
            handle.write(log)

    problems = []
    loops = []
    flops = {}
    roles = {}
    short = {}
    merged = {}
    die = None
    for line in log.splitlines():
        fields = line.split("\t")
        if fields[0] == "loop flop" and len(fields) == 6:
            flops.setdefault((fields[1], fields[2]), []).append((fields[3], float(fields[4]), float(fields[5])))
        elif fields[0] == "loop role" and len(fields) == 4:
            roles.setdefault(fields[1], {})[fields[2]] = int(fields[3])
        elif fields[0] == "loop short" and len(fields) == 4:
            short[(fields[1], fields[2])] = [int(bit) for bit in fields[3].split()]
        elif fields[0] == "loop merged" and len(fields) == 4:
            merged.setdefault((fields[1], fields[2]), []).append(fields[3])
        elif fields[0] == "loop die" and len(fields) == 3:
            die = (float(fields[1]), float(fields[2]))
        elif fields[0] == "loop error":
            problems.append(fields[1])
        elif fields[0] == "loop stray":
            problems.append(f"registers named as loop registers outside a tone: {fields[1]} ({fields[2]})")
        elif fields[0] == "loop" and len(fields) == 13:
            loops.append({
                "tone": int(fields[1]), "scope": fields[2], "term": fields[3],
                "slack": float(fields[4]), "depth": int(fields[5]), "buffers": int(fields[6]),
                "width": float(fields[7]), "height": float(fields[8]), "distance": float(fields[9]),
                "registers": int(fields[10]), "start": fields[11], "end": fields[12],
            })
        elif re.match(r"\[ERROR|Error:", line):
            problems.append(line.strip())
    if run.returncode != 0 or "loop done" not in log.splitlines():
        problems.append(f"openroad stopped (exit {run.returncode})")

    # every tone must hold its three cascades and its phase accumulator
    tones = sorted(set(loop["tone"] for loop in loops))
    if len(tones) != args.tones:
        problems.append(f"{len(tones)} tones found, {args.tones} expected")
    for tone in tones:
        scopes = {}
        for loop in loops:
            if loop["tone"] == tone:
                scopes.setdefault(loop["scope"], set()).add(loop["term"])
        cascades = [s for s, terms in scopes.items() if terms == set(CASCADE_TERMS)]
        accumulators = [s for s, terms in scopes.items() if terms == {"acc"}]
        others = [s for s in scopes if s not in cascades and s not in accumulators]
        if len(cascades) != CASCADES_PER_TONE:
            problems.append(f"tone {tone}: {len(cascades)} complete cascades, {CASCADES_PER_TONE} expected")
        if len(accumulators) != 1:
            problems.append(f"tone {tone}: {len(accumulators)} phase accumulators, 1 expected")
        for scope in others:
            problems.append(f"tone {tone}: {scope} holds terms {sorted(scopes[scope])}")
        # A cascade's terms are equally wide, so a short one lost registers to another name.
        # The merged flops found by their connections count, and any still missing go untimed.
        for scope in cascades:
            counts = {role: roles.get(scope, {}).get(role, 0) + len(merged.get((scope, role), []))
                      for role in ("x", "d1", "d2", "d3")}
            if len(set(counts.values())) != 1:
                listed = " ".join(f"{role} {count}" + (f" ({len(merged[(scope, role)])} merged)"
                                                       if (scope, role) in merged else "")
                                  for role, count in counts.items())
                problems.append(f"{scope}: {listed} registers, so some carry another name and their paths are not timed")
    expected = args.tones * (CASCADES_PER_TONE * len(CASCADE_TERMS) + 1)
    if len(loops) != expected:
        problems.append(f"{len(loops)} loops found, {expected} expected")

    print(f"database {os.path.relpath(args.odb)}")
    if args.estimate:
        print("parasitics estimated from placement, not a sign-off figure")
    else:
        print(f"parasitics {os.path.relpath(args.spef)}, extracted, capacitance unit {scale} PF as at sign-off's slow corner")
    print(f"constraints {' '.join(os.path.relpath(path) for path in environment['LOOP_SDC'].split())}")
    print("setup at the slow corner; depth counts the cells between the registers (buffers and"
          " inverters in brackets); spread is the bounding box of the loop's register centres and"
          " the longest straight line between two of them")
    print()
    # the loop column widens for the longer scopes of a hierarchical top
    column = max([40] + [len(f"{loop['scope']} {loop['term']}") for loop in loops])
    print(f"{'loop':{column}} {'slack ns':>9} {'depth':>9} {'regs':>5} {'width um':>9} {'height um':>9} {'far um':>8}")
    for loop in sorted(loops, key=lambda item: (item["tone"], item["scope"], item["term"])):
        name = f"{loop['scope']} {loop['term']}"
        depth = f"{loop['depth']} ({loop['buffers']})"
        print(f"{name:{column}} {loop['slack']:9.3f} {depth:>9} {loop['registers']:5d}"
              f" {loop['width']:9.1f} {loop['height']:9.1f} {loop['distance']:8.1f}")
    if loops:
        worst = min(loops, key=lambda item: item["slack"])
        print()
        print(f"worst loop {worst['scope']} {worst['term']}: {worst['slack']:.3f} ns,"
              f" from {worst['start']} to {worst['end']}")
    if merged:
        print()
        print("merged registers, timed in their cascade's loops")
        for scope, role in sorted(merged):
            missing = short.get((scope, role), [])
            found = merged[(scope, role)]
            unmatched = f", {len(missing) - len(found)} of {len(missing)} not found" if len(found) < len(missing) else ""
            print(f"{scope} {role}[{ranges(missing)}] merged into {register_names(scope, found)}{unmatched}")
    for loop in loops:
        if loop["slack"] <= 0:
            problems.append(f"{loop['scope']} {loop['term']} has slack {loop['slack']:.3f} ns")

    # Flops spread beyond the floorplan's aim are listed as misses, which leave the verdict to slack.
    if spread_limit is not None and loops:
        print()
        print(f"spread limit {spread_limit:.0f} um in x and in y (TSE_LOOP_SPREAD_MAX)")
        misses = 0
        for loop in sorted(loops, key=lambda item: (item["tone"], item["scope"], item["term"])):
            if loop["width"] <= spread_limit and loop["height"] <= spread_limit:
                continue
            misses += 1
            group = flops.get((loop["scope"], loop["term"]), [])
            if len(group) != loop["registers"] or die is None:
                problems.append(f"{loop['scope']} {loop['term']}: {len(group)} register positions read,"
                                f" {loop['registers']} expected")
                continue
            print(f"MISS {loop['scope']} {loop['term']}: {loop['width']:.1f} x {loop['height']:.1f} um,"
                  f" {spread_cause(group, spread_limit, die)}")
        print(f"spread misses: {misses} of {len(loops)} loops over {spread_limit:.0f} um")
    for problem in problems:
        print(f"fail: {problem}")
    print(f"loop report: {'FAIL' if problems else 'PASS'} ({len(loops)} loops)")
    if problems and not args.log:
        print("last lines of the openroad log:")
        for line in [line for line in log.splitlines() if not line.startswith(("loop\t", "loop flop\t"))][-15:]:
            print(f"  {line}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
