#!/usr/bin/env python3
"""Gate area behind each input pin of an OpenRAM macro, from the kit's SPICE netlist."""
import argparse
import re
import sys
from collections import Counter

MOSFET = re.compile(r"^sky130_fd_pr__(special_)?[np]fet_\w+$")
SUFFIXES = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
NUMBER = re.compile(r"^([+-]?(?:\d+\.?\d*|\.\d+)(?:e[+-]?\d+)?)(meg|[tgkmunpf])?$")
LAYOUT_PARAMETERS = {"ad", "as", "pd", "ps", "nrd", "nrs", "sa", "sb", "sd"}


class NetlistError(Exception):
    pass


class Mosfet:
    def __init__(self, nodes, area):
        self.nodes = nodes
        self.area = area


class Instance:
    def __init__(self, name, nodes, master, where):
        self.name = name
        self.nodes = nodes
        self.master = master
        self.where = where


class Subcircuit:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.mosfets = []
        self.instances = []


class Reach:
    def __init__(self):
        self.area = 0.0
        self.gates = 0
        self.diffusion = False
        self.bulk = False
        self.cells = Counter()

    def add(self, other):
        self.area += other.area
        self.gates += other.gates
        self.diffusion |= other.diffusion
        self.bulk |= other.bulk
        self.cells.update(other.cells)


# Netlist reading

def logical_lines(path):
    lines = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.strip()
            if not text or text.startswith("*"):
                continue
            if text.startswith("+"):
                if not lines:
                    raise NetlistError(f"{path}:{number}: continuation line with nothing to continue")
                lines[-1] = (lines[-1][0], lines[-1][1] + " " + text[1:])
                continue
            lines.append((number, text))
    return lines


def to_microns(token, where):
    match = NUMBER.match(token.lower())
    if not match:
        raise NetlistError(f"{where}: cannot read the value {token!r}")
    value = float(match.group(1))
    if match.group(2):
        return value * SUFFIXES[match.group(2)] * 1e6

    # Bare sky130 device sizes are in microns. A bare value this small was
    # meant in metres, and reading it as microns would hide the error.
    if value < 0.01:
        raise NetlistError(f"{where}: bare value {token} looks like metres, not microns")
    return value


def to_count(token, where):
    match = NUMBER.match(token.lower())
    if not match or match.group(2):
        raise NetlistError(f"{where}: cannot read the multiplier {token!r}")
    value = float(match.group(1))
    if value < 1 or value != int(value):
        raise NetlistError(f"{where}: multiplier {token} is not a positive whole number")
    return int(value)


def mosfet_area(parameters, where):
    for key in parameters:
        if key not in {"w", "l", "m", "mult", "nf"} | LAYOUT_PARAMETERS:
            raise NetlistError(f"{where}: unknown device parameter {key}")
    for key in ("w", "l"):
        if key not in parameters:
            raise NetlistError(f"{where}: device has no {key.upper()}")

    # Whether W is per finger or in total differs between netlisters, so a
    # fingered device is refused rather than guessed.
    if "nf" in parameters and to_count(parameters["nf"], where) != 1:
        raise NetlistError(f"{where}: nf={parameters['nf']} is not handled")

    width = to_microns(parameters["w"], where)
    length = to_microns(parameters["l"], where)
    count = to_count(parameters.get("m", "1"), where) * to_count(parameters.get("mult", "1"), where)
    return width * length * count


def split_element(tokens, where):
    parameters = {}
    positional = []
    for token in tokens[1:]:
        if "=" in token:
            key, _, value = token.partition("=")
            if not key or not value:
                raise NetlistError(f"{where}: cannot read the parameter {token!r}")
            parameters[key] = value
        elif parameters:
            raise NetlistError(f"{where}: node or model {token!r} after a parameter")
        else:
            positional.append(token)
    if len(positional) < 2:
        raise NetlistError(f"{where}: element without nodes or model")
    return positional[:-1], positional[-1], parameters


def read_netlist(path):
    # SPICE names are case-insensitive, so every name is folded to lower case.
    subcircuits = {}
    current = None
    for number, text in logical_lines(path):
        where = f"{path}:{number}"
        tokens = text.lower().split()
        keyword = tokens[0]

        if keyword == ".subckt":
            if current:
                raise NetlistError(f"{where}: .subckt inside {current.name}")
            if len(tokens) < 2:
                raise NetlistError(f"{where}: .subckt without a name")
            ports = [token for token in tokens[2:] if "=" not in token]
            if len(set(ports)) != len(ports):
                raise NetlistError(f"{where}: subcircuit {tokens[1]} lists a port twice")
            if tokens[1] in subcircuits:
                raise NetlistError(f"{where}: subcircuit {tokens[1]} defined twice")
            current = Subcircuit(tokens[1], ports)
            subcircuits[current.name] = current
        elif keyword == ".ends":
            if not current:
                raise NetlistError(f"{where}: .ends outside a subcircuit")
            if len(tokens) > 1 and tokens[1] != current.name:
                raise NetlistError(f"{where}: .ends {tokens[1]} closes {current.name}")
            current = None
        elif keyword == ".end":
            break
        elif keyword.startswith("."):
            raise NetlistError(f"{where}: control line {keyword} is not handled")
        elif not current:
            raise NetlistError(f"{where}: element outside a subcircuit")
        elif keyword[0] in "xm":
            nodes, model, parameters = split_element(tokens, where)
            if MOSFET.match(model):
                if len(nodes) != 4:
                    raise NetlistError(f"{where}: MOSFET {tokens[0]} has {len(nodes)} nodes, not 4")
                current.mosfets.append(Mosfet(nodes, mosfet_area(parameters, where)))
            elif keyword[0] == "m":
                raise NetlistError(f"{where}: unknown MOSFET model {model}")
            else:
                if parameters:
                    raise NetlistError(f"{where}: parameters on subcircuit instance {tokens[0]}")
                current.instances.append(Instance(tokens[0], nodes, model, where))
        else:
            raise NetlistError(f"{where}: device line not handled: {text[:60]}")
    if current:
        raise NetlistError(f"{path}: subcircuit {current.name} has no .ends")
    return subcircuits


# Net tracing

def port_reach(subcircuits, name, memo, open_names=()):
    if name in memo:
        return memo[name]
    if name in open_names:
        raise NetlistError(f"subcircuit {name} instantiates itself")
    cell = subcircuits[name]
    nets = {}

    for mosfet in cell.mosfets:
        drain, gate, source, body = mosfet.nodes
        reach = nets.setdefault(gate, Reach())
        reach.area += mosfet.area
        reach.gates += 1
        reach.cells[name] += mosfet.area
        nets.setdefault(drain, Reach()).diffusion = True
        nets.setdefault(source, Reach()).diffusion = True
        nets.setdefault(body, Reach()).bulk = True

    for instance in cell.instances:
        if instance.master not in subcircuits:
            raise NetlistError(f"{instance.where}: unknown subcircuit {instance.master} "
                               f"(instance {instance.name} in {name})")
        master = subcircuits[instance.master]
        if len(instance.nodes) != len(master.ports):
            raise NetlistError(f"{instance.where}: instance {instance.name} has {len(instance.nodes)} "
                               f"nodes, {master.name} has {len(master.ports)} ports")
        inner = port_reach(subcircuits, master.name, memo, set(open_names) | {name})
        for node, port in zip(instance.nodes, master.ports):
            nets.setdefault(node, Reach()).add(inner[port])

    memo[name] = {port: nets.get(port, Reach()) for port in cell.ports}
    return memo[name]


def input_pins(lef_path, macro):
    with open(lef_path) as handle:
        text = handle.read()
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise NetlistError(f"{lef_path}: no MACRO {macro}")
    pins = [match.group(1) for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1(?=\s)", body.group(1), re.S)
            if re.search(r"DIRECTION\s+INPUT\s*;", match.group(2))]
    if not pins:
        raise NetlistError(f"{lef_path}: MACRO {macro} has no input pin")
    return pins


def gate_areas(netlist_path, lef_path, macro):
    """Return {pin: Reach} for every input pin of the macro's LEF."""
    subcircuits = read_netlist(netlist_path)
    top = macro.lower()
    if top not in subcircuits:
        raise NetlistError(f"{netlist_path}: unknown subcircuit {macro}")
    reach = port_reach(subcircuits, top, {})

    result = {}
    for pin in input_pins(lef_path, macro):
        if pin.lower() not in reach:
            raise NetlistError(f"input pin {pin} of the LEF is no port of subcircuit {macro}")
        if reach[pin.lower()].gates == 0:
            raise NetlistError(f"input pin {pin} of {macro} reaches no transistor gate")
        result[pin] = reach[pin.lower()]
    return result


# Table

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("macro")
    parser.add_argument("lef", help="the kit's LEF of the macro, for its input pins")
    parser.add_argument("--table", help="also write the table here, tab-separated")
    args = parser.parse_args()
    try:
        areas = gate_areas(args.netlist, args.lef, args.macro)
    except (NetlistError, OSError) as error:
        sys.exit(f"sram_gate_area: {error}")

    rows = [("pin", "gate_area_um2", "gates", "diffusion", "bulk", "cells")]
    for pin, reach in areas.items():
        cells = " ".join(f"{cell}:{area:.4f}" for cell, area in sorted(reach.cells.items()))
        rows.append((pin, f"{reach.area:.4f}", str(reach.gates), "yes" if reach.diffusion else "no",
                     "yes" if reach.bulk else "no", cells))
    for row in rows:
        print(f"{row[0]:<12} {row[1]:>13} {row[2]:>5} {row[3]:>9} {row[4]:>4}  {row[5]}")
    values = [reach.area for reach in areas.values()]
    print(f"{args.macro}: {len(values)} input pins, gate area min {min(values):.4f} max {max(values):.4f} um2")

    if args.table:
        with open(args.table, "w") as handle:
            for row in rows:
                handle.write("\t".join(row) + "\n")


if __name__ == "__main__":
    main()
