"""Scan chains of a flat porrima_svs netlist, traced from scan_in to scan_out."""

import argparse
import re
import sys

CHAINS = 8
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)


def net_name(text):
    return text.strip()


def read_netlist(text):
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for left, right in ASSIGN.findall(text):
        aliases.setdefault(net_name(right), []).append(net_name(left))
    return cells, loads, aliases


def trace(cells, loads, aliases, chain):
    """Returns the flops of one chain in shift order, or raises ValueError."""
    end = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    order = []
    seen = set()
    while True:
        reached = [net]
        scan_loads = []
        for current in reached:
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if pin == "SCD":
                    scan_loads.append(name)
                elif pin == "A" and BUFFER.match(master) and pins.get("X"):
                    reached.append(pins["X"])
        at_end = any(current == end or end in aliases.get(current, []) for current in reached)
        if at_end and not scan_loads and order:
            return order
        if len(scan_loads) != 1 or at_end:
            raise ValueError(f"chain {chain} branches or breaks after {len(order)} flops at {net}")
        name = scan_loads[0]
        if name in seen:
            raise ValueError(f"chain {chain} loops at {name}")
        seen.add(name)
        order.append(name)
        net = cells[name][1].get("Q", "")
        if not net:
            raise ValueError(f"chain {chain}: {name} has no Q net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="write a copy in which the middle flop of CHAIN takes its own Q on SCD")
    parser.add_argument("--out", help="the copy's path, with --cut")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells, loads, aliases = read_netlist(text)
    chains = []
    try:
        for chain in range(CHAINS):
            chains.append(trace(cells, loads, aliases, chain))
    except ValueError as error:
        sys.exit(f"scan chains: {error}")

    in_chains = set(name for chain in chains for name in chain)
    outside = [name for name, (master, pins) in cells.items() if "SCD" in pins and name not in in_chains]
    if outside:
        sys.exit(f"scan chains: {len(outside)} scan flops in no chain, first {outside[0]}")

    for chain, flops in enumerate(chains):
        print(f"chain {chain}: {len(flops)} flops, {flops[0]} to {flops[-1]}", file=sys.stderr)
    print(" ".join(f"+length{chain}={len(flops)}" for chain, flops in enumerate(chains)))

    if arguments.cut is not None:
        flops = chains[arguments.cut]
        victim = flops[len(flops) // 2]
        master, pins = cells[victim]
        match = next(match for match in INSTANCE.finditer(text) if match.group(2) == victim)
        body = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({pins['Q']} )", match.group(3), count=1)
        text = text[:match.start(3)] + body + text[match.end(3):]
        open(arguments.out, "w").write(text)
        print(f"cut: {victim} (chain {arguments.cut}, position {len(flops) // 2}) takes its own Q",
              file=sys.stderr)


if __name__ == "__main__":
    main()
