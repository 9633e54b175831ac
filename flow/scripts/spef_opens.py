"""Nets of a SPEF whose resistors do not join all their pins.

Usage: spef_opens.py SPEF [--out FILE]

Each *D_NET's pins (*CONN) are joined through its resistors (*RES). A net
whose pins fall into more than one piece is open in the layout that was
extracted. The open nets go to FILE (or stdout), one name a line, and a
summary to stderr. Exit 0 when the file was read to its end, whatever it
found; exit 2 when it is not a SPEF with nets, or a net has no *END.
"""

import argparse
import re
import sys


def pieces(pins, resistors):
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in resistors:
        parent[find(a)] = find(b)
    return len({find(pin) for pin in pins})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--out")
    args = parser.parse_args()

    names = {}
    opens = []
    nets = 0
    net = None
    section = None
    with open(args.spef) as handle:
        if not handle.readline().startswith("*SPEF"):
            sys.exit(f"{args.spef}: not a SPEF file")
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                if net is not None:
                    print(f"{args.spef}: net {names.get(net, net)} has no *END", file=sys.stderr)
                    sys.exit(2)
                net = line.split()[1]
                pins, resistors, section = [], [], None
                continue
            if net is None:
                continue
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                nets += 1
                if len(pins) > 1 and pieces(pins, resistors) > 1:
                    opens.append((names.get(net, net), pieces(pins, resistors), len(pins)))
                net = None
            elif section == "*CONN" and fields[0] in ("*P", "*I"):
                pins.append(fields[1])
            elif section == "*RES" and len(fields) >= 4:
                resistors.append((fields[1], fields[2]))
    if net is not None:
        print(f"{args.spef}: the last net has no *END", file=sys.stderr)
        sys.exit(2)
    if nets == 0:
        print(f"{args.spef}: no net", file=sys.stderr)
        sys.exit(2)

    text = "".join(f"{name}\n" for name, _, _ in opens)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"{args.spef}: {len(opens)} of {nets} nets open", file=sys.stderr)
    for name, count, total in opens[:20]:
        print(f"  {name}: {count} pieces, {total} pins", file=sys.stderr)


if __name__ == "__main__":
    main()
