#!/usr/bin/env python3
"""Compare the port arcs of a block Liberty model with the flat reference."""

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([^\s(){}:;,"\\]+)|(\S)', re.S)


class LibertyError(Exception):
    pass


def tokens(text):
    """Words, strings and punctuation, with the line each starts on."""
    line = 1
    last = 0
    for match in TOKEN.finditer(text):
        line += text.count('\n', last, match.start())
        last = match.start()
        _, string, _, word, mark = match.groups()
        if word is not None:
            yield line, 'word', word
        elif string is not None:
            yield line, 'string', string[1:-1]
        elif mark is not None:
            yield line, 'mark', mark


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []


def parse(text):
    """Liberty groups and attributes. Anything else stops the check."""
    stream = list(tokens(text))
    position = 0

    def peek(offset=0):
        if position + offset < len(stream):
            return stream[position + offset]
        return (stream[-1][0] if stream else 0, 'end', '')

    def take(kind=None, value=None):
        nonlocal position
        line, token_kind, token = peek()
        if kind and token_kind != kind or value is not None and token != value:
            raise LibertyError(f'line {line}: expected {value or kind}, found "{token}"')
        position += 1
        return line, token

    def body(group):
        while True:
            line, kind, token = peek()
            if kind == 'mark' and token == '}':
                take()
                return
            if kind == 'end':
                raise LibertyError(f'line {line}: group {group.kind} is not closed')
            name_line, name = take('word')
            line, kind, token = peek()
            if kind == 'mark' and token == ':':
                take()
                value_line, kind, value = peek()
                if kind not in ('word', 'string'):
                    raise LibertyError(f'line {value_line}: attribute {name} has no value')
                take()
                # A simple attribute may end at the line break instead of a semicolon.
                line, kind, token = peek()
                if kind == 'mark' and token == ';':
                    take()
                elif line == value_line:
                    raise LibertyError(f'line {line}: attribute {name} ends with "{token}"')
                group.attributes[name] = value
            elif kind == 'mark' and token == '(':
                take()
                arguments = []
                while not (peek()[1] == 'mark' and peek()[2] == ')'):
                    _, kind, token = peek()
                    if kind in ('word', 'string'):
                        arguments.append(token)
                        take()
                    elif kind == 'mark' and token == ',':
                        take()
                    else:
                        raise LibertyError(f'line {peek()[0]}: unexpected "{token}" in {name}(...)')
                take('mark', ')')
                line, kind, token = peek()
                if kind == 'mark' and token == '{':
                    take()
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                elif kind == 'mark' and token == ';':
                    take()
                    group.complex.setdefault(name, []).append(arguments)
                elif line != name_line:
                    group.complex.setdefault(name, []).append(arguments)
                else:
                    raise LibertyError(f'line {line}: {name}(...) ends with "{token}"')
            else:
                raise LibertyError(f'line {line}: unexpected "{token}" after {name}')

    take('word', 'library')
    take('mark', '(')
    _, name = take()
    take('mark', ')')
    take('mark', '{')
    library = Group('library', [name])
    body(library)
    if peek()[1] != 'end':
        raise LibertyError(f'line {peek()[0]}: text after the library')
    return library


def numbers(text):
    return [float(value) for value in text.replace(',', ' ').split()]


def table(group):
    """Scalar or one-dimensional table: (index or None, values)."""
    values = [number for row in group.complex.get('values', []) for entry in row for number in numbers(entry)]
    if group.names == ['scalar']:
        if len(values) != 1:
            raise LibertyError(f'scalar {group.kind} has {len(values)} values')
        return None, values
    index = [number for row in group.complex.get('index_1', []) for entry in row for number in numbers(entry)]
    if 'index_2' in group.complex or len(index) != len(values) or len(index) < 2:
        raise LibertyError(f'{group.kind}({group.names[0]}) is not a table over one index')
    return index, values


def lookup(index, values, point):
    """Linear interpolation between the two nearest index points."""
    segment = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


CHECK_TYPES = {'setup_rising', 'setup_falling', 'hold_rising', 'hold_falling'}
EDGE_TYPES = {'rising_edge', 'falling_edge'}
CLOCK_TREE_TYPES = {'min_clock_tree_path', 'max_clock_tree_path'}
SUPPLIES = {'VDD', 'VSS'}


def model_arcs(library, cell_name):
    cells = [group for group in library.groups if group.kind == 'cell']
    if len(cells) != 1 or cells[0].names != [cell_name]:
        raise LibertyError(f'the library must hold one cell {cell_name}, not {[c.names for c in cells]}')
    pins = {}
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins[group.names[0]] = group
        elif group.kind == 'bus':
            for member in group.groups:
                if member.kind != 'pin':
                    raise LibertyError(f'bus {group.names[0]} holds a {member.kind} group')
                pins[member.names[0]] = member
        elif group.kind not in ('leakage_power',):
            raise LibertyError(f'cell {cell_name} holds an unexpected {group.kind} group')

    arcs = {}
    capacitance = {}
    directions = {}
    clock_tree = 0
    for name, pin in pins.items():
        capacitance[name] = float(pin.attributes.get('capacitance', 0))
        directions[name] = pin.attributes.get('direction')
        for arc in pin.groups:
            if arc.kind == 'internal_power':
                continue
            if arc.kind != 'timing':
                raise LibertyError(f'pin {name} holds an unexpected {arc.kind} group')
            kind = arc.attributes.get('timing_type', 'combinational')
            related = arc.attributes.get('related_pin', '')
            if kind in CLOCK_TREE_TYPES:
                clock_tree += 1
                continue
            if kind in CHECK_TYPES:
                tables = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}
            elif kind in EDGE_TYPES or kind == 'combinational':
                tables = {'rise': 'cell_rise', 'fall': 'cell_fall'}
            else:
                raise LibertyError(f'pin {name} has an arc of unknown type {kind}')
            for transition, table_name in tables.items():
                found = [group for group in arc.groups if group.kind == table_name]
                if len(found) > 1:
                    raise LibertyError(f'pin {name} {kind} {related} has {len(found)} {table_name} tables')
                if found:
                    key = (kind, name, related, transition)
                    if key in arcs:
                        raise LibertyError(f'pin {name} repeats {kind} against {related}')
                    arcs[key] = table(found[0])
    return arcs, capacitance, directions, clock_tree


def reference_arcs(path):
    """Worst figure of each port, clock and edge; outputs keep early and late."""
    settings = {}
    arcs = {}
    complete = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == 'end' and len(fields) == 1:
                complete = True
            elif kind in ('transition', 'load', 'derates', 'netlist', 'spef', 'sdc') and len(fields) == 2:
                settings[kind] = fields[1]
            elif kind == 'clock_ports':
                settings[kind] = fields[1:]
            elif kind == 'port' and len(fields) == 3:
                settings.setdefault('ports', {})[fields[1]] = fields[2]
            elif kind in CHECK_TYPES and len(fields) == 7:
                _, port, clock, transition, value, endpoint, _ = fields
                key = (kind, port, clock, transition)
                value = float(value)
                if key not in arcs or value > arcs[key][0]:
                    arcs[key] = (value, endpoint)
            elif kind in EDGE_TYPES and len(fields) == 7:
                _, port, clock, transition, side, value, startpoint = fields
                key = (kind, port, clock, transition)
                arcs.setdefault(key, {})[side] = (float(value), startpoint)
            elif kind == 'combinational' and len(fields) == 7:
                _, start, end, clock, transition, side, value = fields
                arcs[('combinational', end, start, transition)] = (float(value), clock)
            else:
                raise LibertyError(f'{path} line {number}: cannot read "{line.strip()}"')
    if not complete:
        raise LibertyError(f'{path} has no end line, so the reference run did not finish')
    missing = {'transition', 'load', 'derates', 'netlist', 'spef', 'sdc', 'ports'} - set(settings)
    if missing:
        raise LibertyError(f'{path} does not give {", ".join(sorted(missing))}')
    return settings, arcs


def output_resistance(path):
    """Wire resistance of each output port's net, the sum of its SPEF resistors."""
    names = {}
    resistance = {}
    net = ports = None
    section = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == '*R_UNIT' and fields[1:] != ['1', 'OHM']:
                raise LibertyError(f'{path} gives resistance in {" ".join(fields[1:])}, not 1 OHM')
            if fields[0] in ('*NAME_MAP', '*PORTS', '*D_NET', '*CONN', '*CAP', '*RES', '*END'):
                section = fields[0]
                if section == '*D_NET':
                    net, ports, total = fields[1], [], 0.0
                elif section == '*END' and net is not None:
                    for port in ports:
                        resistance[port] = total
                    net = None
                continue
            if section == '*NAME_MAP' and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == '*CONN' and net is not None and fields[0] == '*P' and fields[2] == 'O':
                ports.append(names.get(fields[1], fields[1]).replace('\\', ''))
            elif section == '*RES' and net is not None and len(fields) == 4:
                total += float(fields[3])
    if not resistance:
        raise LibertyError(f'{path} has no output port nets')
    return resistance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('model')
    parser.add_argument('reference')
    parser.add_argument('--cell', default='porrima_svs')
    parser.add_argument('--check-tolerance', type=float, required=True, help='ns, setup and hold')
    parser.add_argument('--delay-tolerance', type=float, required=True,
                        help='ns, clock to output, to which the output net resistance times the load is added')
    parser.add_argument('--spef', required=True, help='SPEF of the corner, for the output net resistance')
    options = parser.parse_args()

    try:
        with open(options.model) as stream:
            library = parse(stream.read())
        model, capacitance, directions, clock_tree = model_arcs(library, options.cell)
        settings, reference = reference_arcs(options.reference)
        resistance = output_resistance(options.spef)
    except (OSError, LibertyError, ValueError, IndexError) as error:
        print(f'FAIL cannot read: {error}')
        return 1

    if settings['spef'] != options.spef:
        print(f'FAIL the flat run read {settings["spef"]}, not {options.spef}')
        return 1
    load = float(settings['load'])
    failures = 0
    compared = {'check': 0, 'delay': 0}
    untimed = 0
    worst = {'check': (0.0, ''), 'delay': (0.0, '')}
    name = options.model.rsplit('/', 1)[-1]

    def report_failure(text):
        nonlocal failures
        failures += 1
        print(f'FAIL {text}')

    # Pins against the netlist ports, supplies aside
    ports = settings['ports']
    for pin in sorted(set(directions) - set(ports) - SUPPLIES):
        report_failure(f'{pin} is a model pin but no port of the netlist')
    for port in sorted(set(ports) - set(directions)):
        report_failure(f'{port} is a port of the netlist but no model pin')
    for pin in sorted(set(directions) & set(ports)):
        if directions[pin] != ports[pin]:
            report_failure(f'{pin} is {directions[pin]} in the model and {ports[pin]} in the netlist')

    for key in sorted(set(model) - set(reference)):
        kind, port, clock, transition = key
        report_failure(f'{port} {kind} {transition} against {clock} is in the model, but no path in the netlist')
    for key in sorted(set(reference) - set(model)):
        kind, port, clock, transition = key
        report_failure(f'{port} {kind} {transition} against {clock} has a path in the netlist, but no arc in the model')

    for key in sorted(set(model) & set(reference)):
        kind, port, clock, transition = key
        index, values = model[key]
        if kind in CHECK_TYPES:
            if index is not None:
                report_failure(f'{port} {kind} {transition} against {clock} is a table, not a single value')
                continue
            expected, endpoint = reference[key]
            difference = values[0] - expected
            compared['check'] += 1
            if abs(difference) > abs(worst['check'][0]) or not worst['check'][1]:
                worst['check'] = (difference, f'{port} {kind} {transition}')
            if abs(difference) > options.check_tolerance:
                report_failure(f'{port} {kind} {transition} against {clock}: model {values[0]:.5f} ns, '
                               f'netlist {expected:.5f} ns at {endpoint}, difference {difference:+.5f} ns')
        elif kind in EDGE_TYPES:
            if index is None:
                report_failure(f'{port} {kind} {transition} against {clock} is a single value, not a table')
                continue
            # The table runs over the whole net load, which includes the
            # block's own output net given as the pin capacitance.
            net_load = load + capacitance[port]
            if not index[0] <= net_load <= index[-1]:
                report_failure(f'{port} {kind}: load {net_load:.5f} pF lies outside the table')
                continue
            value = lookup(index, values, net_load)
            if 'max' not in reference[key]:
                report_failure(f'{port} {kind} {transition} from {clock} has no late arrival in the netlist')
                continue
            late, startpoint = reference[key]['max']
            early = reference[key].get('min', (late, ''))[0]
            if port not in resistance:
                report_failure(f'{port} has no net in {options.spef}')
                continue
            # The lumped table misses the wire resistance in front of the
            # outside load, at most their product (Elmore).
            tolerance = options.delay_tolerance + resistance[port] * load * 1e-3
            difference = value - late
            compared['delay'] += 1
            untimed += startpoint == 'untimed'
            if abs(difference) > abs(worst['delay'][0]) or not worst['delay'][1]:
                worst['delay'] = (difference, f'{port} {kind} {transition}')
            if abs(difference) > tolerance:
                report_failure(f'{port} {kind} {transition} from {clock}: model {value:.5f} ns at {net_load:.5f} pF, '
                               f'netlist {late:.5f} ns (early {early:.5f}) from {startpoint}, '
                               f'difference {difference:+.5f} ns, tolerance {tolerance:.5f} ns')
        else:
            report_failure(f'{port} {kind} from {clock}: combinational arcs are not compared')

    print(f'{name}: {len(directions)} pins, {len(ports)} netlist ports')
    print(f'{name}: {compared["check"]} setup and hold values, worst difference '
          f'{worst["check"][0]:+.5f} ns ({worst["check"][1] or "none"}), tolerance {options.check_tolerance} ns')
    print(f'{name}: {compared["delay"]} clock-to-output values at {load} pF outside, worst difference '
          f'{worst["delay"][0]:+.5f} ns ({worst["delay"][1] or "none"}), tolerance {options.delay_tolerance} ns '
          f'plus wire resistance times load, {untimed} of them on ports that the SDC leaves untimed')
    print(f'{name}: flat run of {settings["netlist"]} with {settings["spef"]} and {settings["sdc"]}, '
          f'{settings["transition"]} ns input transition, derates {settings["derates"]}')
    print(f'{name}: {clock_tree} clock tree arcs not compared')
    if compared['check'] == 0 or compared['delay'] == 0:
        report_failure(f'{name} has nothing to compare')
    print(f'{name}: {"FAIL" if failures else "pass"}, {failures} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
