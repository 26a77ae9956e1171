#!/usr/bin/env python3
"""Flow against sign-off: the ten worst setup paths of each class side by side."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBS = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"]
SRAM = re.compile(r"u_(queue|cal)_ram\.u_macro/")
LOOP = re.compile(r"^(.*\.u_(phase|spline_\w+))\.(acc_q|x|d\d_q)\[")
# loops: endpoints at an accumulator loop's registers, whatever their worst path starts from
CLASSES = ["reg to reg", "loops", "SRAM in", "SRAM out", "ports", "crossings"]


def classify(end, start, launch, capture):
    if launch != capture:
        return "crossings"
    if "/" not in end or "/" not in start:
        return "ports"
    if SRAM.search(end):
        return "SRAM in"
    if SRAM.search(start):
        return "SRAM out"
    if end.endswith("/D") and LOOP.match(end):
        return "loops"
    return "reg to reg"


def signoff_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
                slacks[(fields[5], fields[6])] = float(fields[4])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True, help="the flow's slow-corner parasitics")
    parser.add_argument("--sdc", default="constraints/tse_func.sdc")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder for the mode and corner")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=0.025, help="ns")
    parser.add_argument("--work", required=True, help="folder for the flow's endpoint list and log")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    signoff = signoff_slacks(os.path.join(args.signoff, "sta.tsv"))
    if not signoff:
        print(f"error: no setup slacks in {args.signoff}/sta.tsv")
        return 1
    pairs = os.path.join(args.work, "signoff_paths.tsv")
    with open(pairs, "w") as handle:
        for end, start in signoff:
            handle.write(f"{end}\t{start}\n")
    flow_list = os.path.join(args.work, "flow_paths.tsv")
    environment = dict(os.environ, CORR_LIBS=" ".join(os.path.expandvars(lib) for lib in LIBS),
                       CORR_ODB=os.path.abspath(args.odb), CORR_SDC=os.path.abspath(args.sdc),
                       CORR_SPEF=os.path.abspath(args.spef), CORR_PAIRS=pairs, CORR_OUT=flow_list)
    with open(os.path.join(args.work, "correlation.log"), "w") as log:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                              os.path.join(ROOT, "scripts", "correlation.tcl")],
                             env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if run.returncode != 0:
        print(f"error: openroad stopped (exit {run.returncode}), see {args.work}/correlation.log")
        return 1

    rows = {name: [] for name in CLASSES}
    problems = []
    with open(flow_list) as handle:
        for line in handle:
            end, start, launch, capture, slack = line.rstrip("\n").split("\t")
            if slack == "none":
                problems.append(f"no path from {start} to {end} in the flow")
                continue
            rows[classify(end, start, launch, capture)].append((signoff[(end, start)], float(slack), end))
    if len(problems) > 10:
        problems = problems[:10] + [f"and {len(problems) - 10} more paths missing"]
    worst = 0.0
    print(f"flow {os.path.relpath(args.spef)} against sign-off {os.path.relpath(args.signoff)}, setup in ns")
    print()
    print(f"{'class':11} {'endpoint':62} {'sign-off':>9} {'flow':>9} {'diff':>7}")
    for name in CLASSES:
        if not rows[name]:
            problems.append(f"no {name} endpoint found")
            continue
        for signed, flow, end in sorted(rows[name])[:args.count]:
            difference = flow - signed
            worst = max(worst, abs(difference))
            print(f"{name:11} {end[-62:]:62} {signed:9.3f} {flow:9.3f} {difference:7.3f}")
    print()
    print(f"largest difference {worst * 1000:.0f} ps, tolerance {args.tolerance * 1000:.0f} ps")
    if worst > args.tolerance:
        problems.append(f"difference {worst * 1000:.0f} ps over {args.tolerance * 1000:.0f} ps")
    for problem in problems:
        print(f"fail: {problem}")
    print(f"correlation: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
