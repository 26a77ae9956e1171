import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8

statement_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
chain_log_pattern = re.compile(r"^chain (\d+) (\w+)\s+(\d+) flops")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate|dlyb)", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_", cell) is not None


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"trace: no module {top} in {path}")

    instances = {}
    loads = defaultdict(list)
    drivers = {}
    for statement in body.group(1).split(";"):
        assign = assign_pattern.match(statement)
        if assign:
            target = net_name(assign.group(1))
            source = net_name(assign.group(2))
            loads[source].append(("assign", target, "A"))
            continue
        match = statement_pattern.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "module"):
            continue
        cell = match.group(1)
        name = net_name(match.group(2))
        pins = {}
        for pin, net in pin_pattern.findall(match.group(3)):
            if net:
                pins[pin] = net_name(net)
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, cell, pin))
    return instances, loads, drivers


def scan_endpoints(net, loads, instances):
    """Scan inputs and ports reached from net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append(("port", current, inversions))
        for name, cell, pin in loads.get(current, []):
            if name == "assign":
                pending.append((cell, inversions))
            elif pin == "SCD":
                found.append(("flop", name, inversions))
            elif pin == "A" and is_buffer(cell):
                pending.append((instances[name][1].get("X"), inversions))
            elif pin == "A" and is_inverter(cell):
                pending.append((instances[name][1].get("Y"), inversions + 1))
    return found


def clock_root(net, instances, drivers):
    """Clock port behind net, through buffers, inverters and clock gates."""
    for _ in range(64):
        if net in ("clk", "pclk"):
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, pins = instances[driver[0]]
        if is_buffer(cell) or is_inverter(cell):
            net = pins.get("A")
        elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
            net = pins.get("CLK")
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tse")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-log", help="flow log with the stitcher's chain lines, to compare")
    args = parser.parse_args()

    instances, loads, drivers = read_netlist(args.netlist, args.top)
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}
    if not scan_flops:
        sys.exit("trace: no scan flop in the netlist")

    errors = []
    chained = set()
    lines = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        members = []
        inversions = 0
        clocks = set()
        while True:
            found = scan_endpoints(net, loads, instances)
            if len(found) != 1:
                where = members[-1] if members else net
                what = "is cut" if not found else "forks to " + ", ".join(item[1] for item in found)
                errors.append(f"chain {chain} {what} after {where} ({len(members)} flops)")
                break
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain} ends on {name}")
                break
            if name in chained or name in members:
                errors.append(f"chain {chain} meets {name} a second time")
                break
            members.append(name)
            clocks.add(clock_root(instances[name][1].get("CLK"), instances, drivers))
            net = instances[name][1].get("Q")
            if net is None:
                errors.append(f"chain {chain}: {name} has no Q net")
                break
        chained.update(members)
        if not members:
            errors.append(f"chain {chain} has no flop")
        if len(clocks) != 1 or None in clocks:
            errors.append(f"chain {chain} clocks: {sorted(str(clock) for clock in clocks)}")
        clock = "/".join(sorted(str(clock) for clock in clocks))
        lines.append(f"{chain} {clock} {len(members)} {inversions % 2}")
        first = members[0] if members else "-"
        last = members[-1] if members else "-"
        print(f"trace chain {chain} {clock:5s} {len(members):5d} flops, first {first}, last {last}")

    outside = scan_flops - chained
    if outside:
        errors.append(f"{len(outside)} scan flops on no chain, e.g. {sorted(outside)[0]}")
    print(f"trace: {len(chained)} of {len(scan_flops)} scan flops on the chains")

    if args.flow_log:
        reported = {}
        with open(args.flow_log) as handle:
            for line in handle:
                match = chain_log_pattern.match(line)
                if match:
                    reported[int(match.group(1))] = (match.group(2), int(match.group(3)))
        if len(reported) != CHAINS:
            errors.append(f"{args.flow_log} lists {len(reported)} chains")
        for line in lines:
            chain, clock, length, _ = line.split()
            if reported.get(int(chain)) != (clock, int(length)):
                errors.append(f"chain {chain}: traced {clock} {length}, flow log {reported.get(int(chain))}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for error in errors:
        print(f"trace: {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
