# Receipt check of the block LEF against the routed database
#
# Run with openroad -python, which provides the odb module.

import argparse
import re
import sys

# Port edges of the floorplan
EDGES = {
    'west': ['smp_data[*]', 'smp_valid', 'wr_inhibit'],
    'north': ['s_axis_tdata[*]', 's_axis_tvalid', 's_axis_tready', 's_axis_tlast',
              'm_axis_tdata[*]', 'm_axis_tvalid', 'm_axis_tready', 'm_axis_tlast'],
    'south': ['clk_a', 'clk_b', 'clk_fab', 'clk_scan', 'rst_core_n', 'rst_fab_n',
              'test_mode', 'scan_en', 'scan_in[*]', 'scan_out[*]'],
}
BUS_WIDTHS = {'smp_data': 48, 's_axis_tdata': 32, 'm_axis_tdata': 32, 'scan_in': 8, 'scan_out': 8}
SUPPLIES = {'VDD': 'POWER', 'VSS': 'GROUND'}
SIGNAL_LAYERS = {'met1', 'met2', 'met3', 'met4'}
SUPPLY_LAYERS = {'met5'}


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.foreign = None
        self.macro_class = None
        self.sites = []
        self.symmetry = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.gate_area = []
        self.diff_area = []
        self.shapes = []
        self.ports = []


def statements(path):
    """LEF statements as word lists, each with the line it starts on."""
    words = []
    start = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            for word in line.split('#', 1)[0].split():
                if start is None:
                    start = number
                if word != ';':
                    words.append(word[:-1] if word.endswith(';') else word)
                if word.endswith(';'):
                    yield start, words
                    words, start = [], None
            # Block lines carry no semicolon
            opener = words[:1] in (['MACRO'], ['PIN']) and len(words) == 2
            closer = words[:1] == ['END'] and len(words) <= 2
            single = words in (['PORT'], ['OBS'], ['UNITS'])
            if opener or closer or single:
                yield start, words
                words, start = [], None
    if words:
        raise LefError(f'line {start}: statement "{" ".join(words)}" is not closed')


def parse(path):
    macros = {}
    macro = pin = None
    section = None
    layer = None
    units = None
    for line, words in statements(path):
        keyword = words[0]
        if section == 'units':
            if words == ['END', 'UNITS']:
                section = None
            elif words[:2] == ['DATABASE', 'MICRONS'] and len(words) == 3:
                units = float(words[2])
            else:
                raise LefError(f'line {line}: cannot read "{" ".join(words)}" in UNITS')
        elif macro is None:
            if keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR'):
                pass
            elif words == ['UNITS']:
                section = 'units'
            elif keyword == 'MACRO' and len(words) == 2:
                macro = Macro(words[1])
                if macro.name in macros:
                    raise LefError(f'line {line}: macro {macro.name} is defined twice')
                macros[macro.name] = macro
            elif words == ['END', 'LIBRARY']:
                pass
            else:
                raise LefError(f'line {line}: cannot read "{" ".join(words)}"')
        elif section == 'obs':
            if words == ['END']:
                section = None
            elif keyword not in ('LAYER', 'RECT'):
                raise LefError(f'line {line}: cannot read "{" ".join(words)}" in OBS')
        elif pin is None:
            if keyword == 'CLASS':
                if words[1:] != ['BLOCK']:
                    raise LefError(f'line {line}: macro class is {" ".join(words[1:])}, not BLOCK')
                macro.macro_class = words[1:]
            elif keyword == 'FOREIGN':
                macro.foreign = words[1:]
            elif keyword == 'ORIGIN' and len(words) == 3:
                macro.origin = (float(words[1]), float(words[2]))
            elif keyword == 'SIZE' and len(words) == 4 and words[2] == 'BY':
                macro.size = (float(words[1]), float(words[3]))
            elif keyword == 'SITE':
                macro.sites.append(words[1:])
            elif keyword == 'SYMMETRY':
                macro.symmetry = words[1:]
            elif keyword == 'PROPERTY':
                pass
            elif keyword == 'PIN' and len(words) == 2:
                if words[1] in macro.pins:
                    raise LefError(f'line {line}: pin {words[1]} is defined twice')
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
            elif words == ['OBS']:
                section = 'obs'
            elif words == ['END', macro.name]:
                macro = None
            else:
                raise LefError(f'line {line}: cannot read "{" ".join(words)}" in macro {macro.name}')
        elif section == 'port':
            if words == ['END']:
                section = None
            elif keyword == 'LAYER' and len(words) == 2:
                layer = words[1]
            elif keyword == 'RECT' and len(words) == 5:
                if layer is None:
                    raise LefError(f'line {line}: RECT of pin {pin.name} has no layer')
                shape = (layer, tuple(float(word) for word in words[1:]))
                pin.shapes.append(shape)
                pin.ports[-1].append(shape)
            else:
                raise LefError(f'line {line}: cannot read "{" ".join(words)}" in a port of pin {pin.name}')
        else:
            if keyword == 'DIRECTION' and len(words) == 2:
                pin.direction = words[1]
            elif keyword == 'USE' and len(words) == 2:
                pin.use = words[1]
            elif keyword == 'ANTENNAGATEAREA' and len(words) in (2, 4):
                pin.gate_area.append(float(words[1]))
            elif keyword == 'ANTENNADIFFAREA' and len(words) in (2, 4):
                pin.diff_area.append(float(words[1]))
            elif keyword.startswith('ANTENNA') or keyword in ('SHAPE',):
                pass
            elif words == ['PORT']:
                section = 'port'
                layer = None
                pin.ports.append([])
            elif words == ['END', pin.name]:
                pin = None
            else:
                raise LefError(f'line {line}: cannot read "{" ".join(words)}" in pin {pin.name}')
    if macro is not None or section is not None:
        raise LefError('the file ends inside a macro')
    return macros, units


def matches(name, pattern):
    if pattern.endswith('[*]'):
        return re.fullmatch(re.escape(pattern[:-3]) + r'\[\d+\]', name) is not None
    return name == pattern


def expected_edge(name):
    for edge, patterns in EDGES.items():
        if any(matches(name, pattern) for pattern in patterns):
            return edge
    return None


def expected_ports():
    names = set()
    for patterns in EDGES.values():
        for pattern in patterns:
            bus = pattern[:-3] if pattern.endswith('[*]') else None
            if bus:
                names.update(f'{bus}[{bit}]' for bit in range(BUS_WIDTHS[bus]))
            else:
                names.add(pattern)
    return names | set(SUPPLIES)


def touched_edges(box, width, height):
    x0, y0, x1, y1 = box
    edges = []
    if x0 == 0:
        edges.append('west')
    if x1 == width:
        edges.append('east')
    if y0 == 0:
        edges.append('south')
    if y1 == height:
        edges.append('north')
    return edges


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def main():
    parser = argparse.ArgumentParser(description='Block LEF against the routed database')
    parser.add_argument('lef')
    parser.add_argument('odb')
    parser.add_argument('--outline', nargs=2, type=float, required=True, metavar=('WIDTH', 'HEIGHT'),
                        help='fixed outline in um')
    options = parser.parse_args()

    # odb exists only under openroad -python. It is imported here, so that
    # receipt_release.py can use the LEF parser from plain python3.
    import odb

    failures = []

    def fail(text):
        failures.append(text)
        print(f'FAIL {text}')

    try:
        macros, units = parse(options.lef)
    except (OSError, LefError, ValueError) as error:
        print(f'FAIL cannot read {options.lef}: {error}')
        return 1

    db = odb.dbDatabase.create()
    if odb.read_db(db, options.odb) is None or db.getChip() is None:
        print(f'FAIL cannot read {options.odb}')
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    design = block.getName()

    def to_dbu(value, what):
        scaled = value * dbu
        if abs(scaled - round(scaled)) > 1e-6:
            fail(f'{what} {value} um is off the {1 / dbu} um grid')
        return int(round(scaled))

    if design not in macros or len(macros) != 1:
        print(f'FAIL the LEF must define one macro {design}, not {sorted(macros)}')
        return 1
    macro = macros[design]
    if units is not None and units != dbu:
        fail(f'LEF database units {units:g} differ from the database, {dbu}')

    # Outline
    die = block.getDieArea()
    die_size = (die.xMax() - die.xMin(), die.yMax() - die.yMin())
    outline = tuple(to_dbu(value, 'outline') for value in options.outline)
    if macro.size is None:
        fail('the LEF has no SIZE')
    else:
        size = tuple(to_dbu(value, 'SIZE') for value in macro.size)
        if size != die_size:
            fail(f'SIZE {macro.size[0]} x {macro.size[1]} um differs from the die, '
                 f'{die_size[0] / dbu} x {die_size[1] / dbu} um')
        if size != outline:
            fail(f'SIZE {macro.size[0]} x {macro.size[1]} um differs from the fixed outline, '
                 f'{options.outline[0]} x {options.outline[1]} um')
    if (die.xMin(), die.yMin()) != (0, 0) or macro.origin != (0.0, 0.0):
        fail(f'die origin ({die.xMin()}, {die.yMin()}) or LEF ORIGIN {macro.origin} is not at 0 0')
    if macro.foreign is not None and macro.foreign[:1] != [design]:
        fail(f'FOREIGN names {macro.foreign[0]}, not {design}')
    width, height = die_size

    # Pin set
    terminals = {bterm.getName(): bterm for bterm in block.getBTerms()}
    for name in sorted(set(terminals) - set(macro.pins)):
        fail(f'{name} is a block terminal but has no LEF pin')
    for name in sorted(set(macro.pins) - set(terminals)):
        fail(f'{name} is a LEF pin but no block terminal')
    planned = expected_ports()
    for name in sorted(planned - set(terminals)):
        fail(f'{name} of the port list is missing from the database')
    for name in sorted(set(terminals) - planned):
        fail(f'{name} is not in the port list')

    # Each pin against its terminal
    counts = {'west': 0, 'north': 0, 'south': 0}
    compared = 0
    for name in sorted(set(terminals) & set(macro.pins)):
        bterm = terminals[name]
        pin = macro.pins[name]
        compared += 1
        boxes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes = {(layer, *(to_dbu(value, f'{name} RECT') for value in rect)) for layer, rect in pin.shapes}
        layers = {shape[0] for shape in shapes}

        if name in SUPPLIES:
            if pin.use != SUPPLIES[name] or bterm.getSigType() != SUPPLIES[name]:
                fail(f'{name} is USE {pin.use} in the LEF and {bterm.getSigType()} in the database, '
                     f'not {SUPPLIES[name]}')
            if not shapes:
                fail(f'{name} has no shapes in the LEF')
            if not layers <= SUPPLY_LAYERS:
                fail(f'{name} has shapes on {sorted(layers - SUPPLY_LAYERS)}, outside {sorted(SUPPLY_LAYERS)}')
            # A supply pin may be cut down to the strap ends, where the SoC
            # connects, so each end of every database shape must be in the LEF.
            for shape in sorted(shapes):
                if not any(shape[0] == box[0] and contains(box[1:], shape[1:]) for box in boxes):
                    fail(f'{name} LEF shape {shape[0]} {[v / dbu for v in shape[1:]]} lies outside its database pin')
            for box in sorted(boxes):
                for edge in touched_edges(box[1:], width, height):
                    if not any(shape[0] == box[0] and contains(box[1:], shape[1:]) and
                               edge in touched_edges(shape[1:], width, height) for shape in shapes):
                        fail(f'{name} database shape {box[0]} {[v / dbu for v in box[1:]]} has no LEF shape '
                             f'at the {edge} edge')
            continue

        if pin.use not in (None, 'SIGNAL') or bterm.getSigType() != 'SIGNAL':
            fail(f'{name} is USE {pin.use} in the LEF and {bterm.getSigType()} in the database, not SIGNAL')
        if pin.direction != bterm.getIoType():
            fail(f'{name} is {pin.direction} in the LEF and {bterm.getIoType()} in the database')
        # Shapes must equal the database boxes to the unit (1 nm)
        if shapes != boxes:
            lef_text = ', '.join(f'{s[0]} {[v / dbu for v in s[1:]]}' for s in sorted(shapes))
            db_text = ', '.join(f'{s[0]} {[v / dbu for v in s[1:]]}' for s in sorted(boxes))
            fail(f'{name} shapes differ: LEF {lef_text or "none"}, database {db_text or "none"}')
        if not layers or not layers <= SIGNAL_LAYERS:
            fail(f'{name} is on {sorted(layers)}, not within met1 to met4')

        edge = expected_edge(name)
        found = {edge_name for shape in shapes for edge_name in touched_edges(shape[1:], width, height)}
        if found != {edge}:
            fail(f'{name} lies on the {" and ".join(sorted(found)) or "no"} edge, not on the {edge} edge')
        else:
            counts[edge] += 1

        if pin.direction == 'INPUT' and not any(area > 0 for area in pin.gate_area):
            fail(f'{name} is an input without ANTENNAGATEAREA')
        if pin.direction == 'OUTPUT' and not any(area > 0 for area in pin.diff_area):
            fail(f'{name} is an output without ANTENNADIFFAREA')

    print(f'{options.lef}: {compared} pins compared with {options.odb}, '
          f'{counts["west"]} west, {counts["north"]} north, {counts["south"]} south, '
          f'SIZE {macro.size[0] if macro.size else "?"} x {macro.size[1] if macro.size else "?"} um')
    print(f'{options.lef}: {"FAIL" if failures else "pass"}, {len(failures)} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
