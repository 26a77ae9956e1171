#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

from block_config import design

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {
    "slow": ("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_slow_1p08V_125C.lib"),
    "fast": ("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_fast_1p32V_m55C.lib"),
}


def libraries(corner, macros):
    cells, macro = CORNERS[corner]
    return [os.path.expandvars(cells)] + [os.path.expandvars(macro.format(m)) for m in macros]


def run_corner(args, corner, spef):
    environment = dict(os.environ)
    environment.update({
        "CLOCK_ODB": os.path.abspath(args.odb),
        "CLOCK_SPEF": spef if spef == "estimate" else os.path.abspath(spef),
        "CLOCK_SDC": " ".join(os.path.abspath(p) for p in (args.sdc or ["constraints/tse_func.sdc"])),
        "CLOCK_LIBS": " ".join(libraries(corner, args.macros)),
        "CLOCK_NAMES": " ".join(args.clocks),
    })
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
               os.path.join(ROOT, "scripts", "clock_report.tcl")]
    problems = []
    pins = []
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True,
                             timeout=args.timeout, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return pins, [f"{corner}: openroad did not finish: {error}"]
    log = run.stdout + run.stderr
    if args.log:
        with open(f"{args.log}.{corner}", "w") as handle:
            handle.write(log)
    for line in log.splitlines():
        fields = line.split("\t")
        if fields[0] == "clock error":
            problems.append(f"{corner}: {fields[1]}")
        elif fields[0] == "clock" and len(fields) == 6:
            late, early = float(fields[4]), float(fields[5])
            if not (math.isfinite(late) and math.isfinite(early)):
                problems.append(f"{corner}: no clock arrival at {fields[3]}")
                continue
            pins.append({"clock": fields[1], "kind": fields[2], "pin": fields[3],
                         "late": late, "early": early})
        elif re.match(r"\[ERROR|Error:", line):
            problems.append(f"{corner}: {line.strip()}")
    if run.returncode != 0 or "clock done" not in log.splitlines():
        problems.append(f"{corner}: openroad stopped (exit {run.returncode})")
        if not args.log:
            print(f"last lines of the {corner} openroad log:")
            for line in [line for line in log.splitlines() if not line.startswith("clock\t")][-10:]:
                print(f"  {line}")
    return pins, problems


def main():
    parser = argparse.ArgumentParser(description="clock arrival, skew and SRAM lead by clock and corner")
    parser.add_argument("--block", default="tse", help="block, whose design file names the SRAMs")
    parser.add_argument("--odb", help="default: the block's routed database in build/BLOCK")
    parser.add_argument("--spef", help="parasitics for both corners")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from placement, for a database not yet routed")
    parser.add_argument("--spef-slow", help="parasitics for the slow corner (max RC)")
    parser.add_argument("--spef-fast", help="parasitics for the fast corner (min RC)")
    parser.add_argument("--sdc", action="append", help="constraints (default constraints/tse_func.sdc)")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--sram-clock", default="clk", help="clock whose SRAM lead is judged")
    parser.add_argument("--min-sram-lead", type=float, default=1.0,
                        help="least lead in ns of every SRAM clock pin over the register mean, slow corner")
    parser.add_argument("--log", help="keep each corner's openroad log as LOG.CORNER")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.odb = args.odb or f"build/{args.block}/results/ihp-sg13g2/{args.block}/base/6_final.odb"
    try:
        args.macros = design(args.block).get("macros", [])
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        return 2

    if args.estimate and (args.spef or args.spef_slow or args.spef_fast):
        print("error: --estimate takes no SPEF")
        return 2
    if args.estimate:
        spefs = {"slow": "estimate", "fast": "estimate"}
    else:
        spefs = {"slow": args.spef_slow or args.spef, "fast": args.spef_fast or args.spef}
    problems = []
    results = {}
    for corner, spef in spefs.items():
        if not spef:
            problems.append(f"{corner}: no SPEF given")
            continue
        results[corner], found = run_corner(args, corner, spef)
        problems.extend(found)

    print(f"database {args.odb}")
    for corner, spef in spefs.items():
        if spef == "estimate":
            print(f"{corner} parasitics estimated from placement, not a sign-off figure")
        else:
            print(f"{corner} parasitics {spef}")
    print("arrival is the late (setup) arrival of the rising edge at each clock pin, with the SDC's derates;"
          " the SRAM lead is the register mean less each SRAM pin's arrival")
    print()
    print(f"{'clock':6} {'corner':6} {'sinks':>6} {'min ns':>8} {'max ns':>8} {'mean ns':>8} {'skew ns':>8}"
          f" {'srams':>6} {'sram ns':>8} {'lead ns':>8}")
    for corner, pins in results.items():
        for clock in args.clocks:
            registers = [p["late"] for p in pins if p["clock"] == clock and p["kind"] == "register"]
            macros = [p for p in pins if p["clock"] == clock and p["kind"] == "macro"]
            if not registers:
                problems.append(f"{corner}: no register clock pin read for {clock}")
                continue
            mean = sum(registers) / len(registers)
            line = (f"{clock:6} {corner:6} {len(registers):6d} {min(registers):8.3f} {max(registers):8.3f}"
                    f" {mean:8.3f} {max(registers) - min(registers):8.3f}")
            if macros:
                latest = max(p["late"] for p in macros)
                line += f" {len(macros):6d} {latest:8.3f} {mean - latest:8.3f}"
            print(line)
            for macro in sorted(macros, key=lambda p: p["pin"]):
                print(f"    {macro['pin']}: arrival {macro['late']:.3f} ns, lead {mean - macro['late']:.3f} ns")
            if clock == args.sram_clock and corner == "slow":
                if not macros:
                    problems.append(f"slow: no SRAM clock pin on {clock}, so its lead cannot be measured")
                for macro in macros:
                    if mean - macro["late"] < args.min_sram_lead:
                        problems.append(f"slow: {macro['pin']} leads the {clock} registers by"
                                        f" {mean - macro['late']:.3f} ns, less than {args.min_sram_lead} ns")
    for problem in problems:
        print(f"fail: {problem}")
    print(f"clock report: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
