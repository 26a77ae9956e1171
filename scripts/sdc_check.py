#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLASSES = {"setup": "setup", "hold": "hold", "output setup": "output_setup", "output hold": "output_hold",
           "recovery": "recovery", "removal": "removal"}

# the two clocks are asynchronous, so they share no period; every other warning fails the check
EXPECTED = [
    re.compile(r"^(Warning|\[WARNING STA-1010\]).*No common period was found between clocks clk and pclk\.$"),
]


def run_session(args, session, mode, corner, sdc, log):
    environment = dict(os.environ)
    environment.update({
        "SDC_CHECK_LIBS": args.libs[corner],
        "SDC_CHECK_SDC": os.path.abspath(sdc),
    })
    if session == "sta":
        environment.update({
            "SDC_CHECK_NETLIST": os.path.abspath(os.path.join(args.views, f"{args.top}.v")),
            "SDC_CHECK_TOP": args.top,
            "SDC_CHECK_SPEF": os.path.abspath(os.path.join(args.views, f"{args.top}_{corner}.spef")),
        })
        command = ["sta", "-no_init", "-threads", str(args.threads), "-exit"]
    else:
        environment.update({
            "SDC_CHECK_ODB": os.path.abspath(args.odb),
            "SDC_CHECK_SPEF": os.path.abspath(args.spef[corner]),
        })
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit"]
    command.append(os.path.join(ROOT, "scripts", "sdc_check.tcl"))
    problems = []
    classes = {}
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True,
                             timeout=args.timeout, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return classes, [f"{mode} {corner} {session}: did not finish: {error}"]
    text = run.stdout + run.stderr
    with open(log, "w") as handle:
        handle.write(text)
    lines = text.splitlines()
    unexpected = []
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "sdc error":
            problems.append(f"{mode} {corner} {session}: {fields[1]}")
        elif fields[0] == "sdc class" and len(fields) == 4:
            role, slack, pin = fields[1:]
            classes[CLASSES.get(role, role.replace(" ", "_"))] = (float(slack), pin)
        elif fields[0] == "sdc class":
            problems.append(f"{mode} {corner} {session}: cannot read '{line.strip()}'")
        elif re.match(r"^(Error|\[ERROR)", line):
            problems.append(f"{mode} {corner} {session}: {line.strip()}")
        elif re.match(r"^(Warning|\[WARNING)", line) and not any(p.match(line) for p in EXPECTED):
            unexpected.append(line.strip())
    if unexpected:
        problems.append(f"{mode} {corner} {session}: {len(unexpected)} unexpected warnings, first: {unexpected[0]}")
    if run.returncode != 0 or "sdc read" not in lines or "sdc done" not in lines:
        problems.append(f"{mode} {corner} {session}: stopped (exit {run.returncode}), see {log}")
    return classes, problems


def main():
    parser = argparse.ArgumentParser(
        description="Hand-off SDC in a plain sta session against the constraints on the routed block")
    parser.add_argument("--top", default="tse", help="the block, named so in every view")
    parser.add_argument("--odb", help="default: the block's routed database in build/TOP")
    parser.add_argument("--views", help="folder of the netlist, SPEF and SDC views (default build/TOP/views)")
    parser.add_argument("--signoff", help="sign-off configuration whose modes name the constraints"
                        " (default signoff/TOP.toml)")
    parser.add_argument("--libs", action="append", default=[], metavar="CORNER=FILES",
                        help="Liberty files of a corner, separated by spaces")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="the routed block's SPEF, scaled for the corner")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE:CORNER=FILE",
                        help="take this hand-off SDC instead of the views folder's")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference in ns")
    parser.add_argument("--work", help="default build/TOP/view_checks/sdc")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.odb = args.odb or f"build/{args.top}/results/ihp-sg13g2/{args.top}/base/6_final.odb"
    args.views = args.views or f"build/{args.top}/views"
    args.work = args.work or f"build/{args.top}/view_checks/sdc"
    args.signoff = args.signoff or os.path.join(ROOT, "signoff", f"{args.top}.toml")

    def pairs(values, option):
        found = {}
        for value in values:
            key, _, path = value.partition("=")
            if not key or not path:
                parser.error(f"{option} {value}: give KEY=VALUE")
            found[key] = path
        return found

    args.libs = pairs(args.libs, "--libs")
    args.spef = pairs(args.spef, "--spef")
    chosen = pairs(args.sdc, "--sdc")
    for corner in args.corners:
        if corner not in args.libs or corner not in args.spef:
            parser.error(f"give --libs and --spef for the {corner} corner")
    os.makedirs(args.work, exist_ok=True)

    # the constraints that sign-off times each mode with, one file a mode
    try:
        with open(args.signoff, "rb") as handle:
            modes = {mode.get("name"): mode.get("sdc", []) for mode in tomllib.load(handle).get("mode", [])}
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"fail: {error}")
        print("sdc check: FAIL")
        return 1
    for mode in args.modes:
        if len(modes.get(mode, [])) != 1:
            print(f"fail: {args.signoff} gives mode {mode} {len(modes.get(mode, []))} SDC files, not one")
            print("sdc check: FAIL")
            return 1
    sources = {mode: modes[mode][0] for mode in args.modes}

    problems = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            handoff = chosen.get(f"{mode}:{corner}", os.path.join(args.views, f"{args.top}_{mode}_{corner}.sdc"))
            constraints = os.path.join(ROOT, sources[mode])
            plain, found = run_session(args, "sta", mode, corner, handoff,
                                       os.path.join(args.work, f"sta_{mode}_{corner}.log"))
            problems.extend(found)
            block, found = run_session(args, "openroad", mode, corner, constraints,
                                       os.path.join(args.work, f"openroad_{mode}_{corner}.log"))
            problems.extend(found)
            if not plain or not block:
                problems.append(f"{mode} {corner}: no slack from the {'plain session' if not plain else 'routed block'}")
                continue
            for name in sorted(set(plain) | set(block), key=lambda n: (list(CLASSES.values()) + [n]).index(n)):
                if name not in plain or name not in block:
                    problems.append(f"{mode} {corner}: {name} is timed only in the"
                                    f" {'plain session' if name in plain else 'routed block'}")
                    continue
                difference = plain[name][0] - block[name][0]
                rows.append((mode, corner, name, plain[name][0], block[name][0], difference))
                if abs(difference) > args.tolerance + 1e-9:
                    problems.append(f"{mode} {corner}: {name} differs by {difference * 1000:.2f} ps"
                                    f" ({plain[name][1]} against {block[name][1]})")

    stems = {os.path.join(os.path.dirname(path), os.path.basename(path).replace(f"_{mode}.", "_MODE."))
             for mode, path in sources.items()}
    print(f"hand-off SDC in sta {args.views}/{args.top}_MODE_CORNER.sdc on {args.top}.v and {args.top}_CORNER.spef;"
          f" constraints {stems.pop() if len(stems) == 1 else ' '.join(sources.values())} in openroad on {args.odb}")
    print(f"tolerance {args.tolerance * 1000:.0f} ps on the worst slack of each class")
    rule = "===== ====== ============ ========= ========= ======="
    print()
    print(rule)
    print("mode  corner class        sta ns    block ns  diff ps")
    print(rule)
    for mode, corner, name, plain, block, difference in rows:
        print(f"{mode:5} {corner:6} {name:12} {plain:9.4f} {block:9.4f} {difference * 1000:7.2f}")
    print(rule)
    for problem in problems:
        print(f"fail: {problem}")
    passed = not problems and rows
    print(f"sdc check: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
