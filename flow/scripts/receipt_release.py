#!/usr/bin/env python3
"""Hand-off views of a release against those of the release before it."""

import argparse
import os
import re
import sys
from collections import Counter

from receipt_lef import LefError, parse as parse_lef
from receipt_lib import LibertyError, lookup, numbers, parse as parse_liberty

TABLES = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint')
CAPACITANCES = ('capacitance', 'rise_capacitance', 'fall_capacitance')
INDICES = ('index_1', 'index_2', 'index_3')


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def microns(value):
    text = repr(value)
    return text[:-2] if text.endswith('.0') else text


# LEF

def read_lef(path, cell):
    macros, units = parse_lef(path)
    if list(macros) != [cell]:
        raise LefError(f'the LEF must define one macro {cell}, not {sorted(macros)}')
    return macros[cell], units


def compare_lef(old_path, new_path, cell, fail):
    name = os.path.basename(new_path)
    read = []
    for path in (old_path, new_path):
        try:
            read.append(read_lef(path, cell))
        except (OSError, LefError, ValueError) as error:
            fail(name, f'cannot read {path}: {error}')
    if len(read) != 2:
        return
    (old, old_units), (new, new_units) = read
    failures = 0

    def lef_fail(text):
        nonlocal failures
        failures += 1
        fail(name, text)

    # Both files are compared on the database grid that they state, so that
    # 0.8 and 0.800 are equal and one database unit is a difference.
    if old_units != new_units:
        lef_fail(f'DATABASE MICRONS is {old_units} in the old LEF and {new_units} in the new')
    units = new_units or old_units

    def grid(value):
        return round(value * units) / units if units else value

    def words(values):
        normal = []
        for value in values or []:
            try:
                normal.append(microns(grid(float(value))))
            except ValueError:
                normal.append(value)
        return ' '.join(normal) or 'none'

    def shape_text(shape):
        layer, rect = shape
        return f'{layer} {" ".join(microns(value) for value in rect)}'

    # Outline
    if old.size is None or new.size is None:
        lef_fail(f'SIZE is missing from the {"old" if old.size is None else "new"} LEF')
    else:
        old_size = tuple(grid(value) for value in old.size)
        new_size = tuple(grid(value) for value in new.size)
        if old_size != new_size:
            lef_fail(f'SIZE {microns(old_size[0])} x {microns(old_size[1])} um in the old LEF, '
                     f'{microns(new_size[0])} x {microns(new_size[1])} um in the new')
    for keyword, old_value, new_value in (
            ('ORIGIN', [str(value) for value in old.origin], [str(value) for value in new.origin]),
            ('CLASS', old.macro_class, new.macro_class),
            ('FOREIGN', old.foreign, new.foreign),
            ('SYMMETRY', old.symmetry, new.symmetry),
            ('SITE', [word for site in old.sites for word in site], [word for site in new.sites for word in site])):
        if words(old_value) != words(new_value):
            lef_fail(f'{keyword} is {words(old_value)} in the old LEF and {words(new_value)} in the new')

    # Pins
    for pin in sorted(set(old.pins) - set(new.pins), key=natural):
        lef_fail(f'pin {pin} is in the old LEF but not in the new')
    for pin in sorted(set(new.pins) - set(old.pins), key=natural):
        lef_fail(f'pin {pin} is in the new LEF but not in the old')
    common = sorted(set(old.pins) & set(new.pins), key=natural)
    supplies = 0
    for pin in common:
        before = old.pins[pin]
        after = new.pins[pin]
        supplies += after.use in ('POWER', 'GROUND')
        if before.direction != after.direction:
            lef_fail(f'{pin} is DIRECTION {before.direction} in the old LEF and {after.direction} in the new')
        if (before.use or 'SIGNAL') != (after.use or 'SIGNAL'):
            lef_fail(f'{pin} is USE {before.use or "SIGNAL"} in the old LEF and {after.use or "SIGNAL"} in the new')

        old_ports = [tuple(sorted((layer, tuple(grid(value) for value in rect)) for layer, rect in port))
                     for port in before.ports]
        new_ports = [tuple(sorted((layer, tuple(grid(value) for value in rect)) for layer, rect in port))
                     for port in after.ports]
        old_shapes = Counter(shape for port in old_ports for shape in port)
        new_shapes = Counter(shape for port in new_ports for shape in port)
        if old_shapes != new_shapes:
            removed = ', '.join(shape_text(shape) for shape in sorted((old_shapes - new_shapes).elements()))
            added = ', '.join(shape_text(shape) for shape in sorted((new_shapes - old_shapes).elements()))
            lef_fail(f'{pin} port shapes differ, old {removed or "none"}, new {added or "none"}')
        elif Counter(old_ports) != Counter(new_ports):
            lef_fail(f'{pin} has the same shapes, but in {len(old_ports)} PORT groups in the old LEF '
                     f'and {len(new_ports)} in the new')

    print(f'{name}: {len(common)} pins compared ({supplies} supply), SIZE '
          f'{" x ".join(microns(value) for value in new.size) if new.size else "?"} um, '
          f'obstructions and antenna areas not compared')
    print(f'{name}: {"FAIL" if failures else "pass"}, {failures} failures')


# Liberty

class Pin:
    def __init__(self, direction):
        self.direction = direction
        self.capacitance = {}
        self.arcs = {}


def values_of(group, key):
    return tuple(number for row in group.complex.get(key, []) for entry in row for number in numbers(entry))


def read_table(group, templates, where):
    values = values_of(group, 'values')
    if group.names == ['scalar']:
        if len(values) != 1:
            raise LibertyError(f'{where} {group.kind} is scalar with {len(values)} values')
        return (), values
    template = templates.get(group.names[0]) if group.names else None
    indices = []
    for key in INDICES:
        if key in group.complex:
            indices.append(values_of(group, key))
        elif template is not None and key in template.complex:
            indices.append(values_of(template, key))
    size = 1
    for index in indices:
        size *= len(index)
    if not indices or size != len(values):
        raise LibertyError(f'{where} {group.kind} has {len(values)} values for an index of {size} points')
    return tuple(indices), values


def read_model(path, cell):
    with open(path) as stream:
        library = parse_liberty(stream.read())
    if library.attributes.get('time_unit') != '1ns':
        raise LibertyError(f'time_unit is {library.attributes.get("time_unit")}, not 1ns')
    load_unit = library.complex.get('capacitive_load_unit', [[]])[-1]
    if [word.lower() for word in load_unit] != ['1', 'pf']:
        raise LibertyError(f'capacitive_load_unit is ({", ".join(load_unit)}), not (1, pf)')
    templates = {group.names[0]: group for group in library.groups
                 if group.kind == 'lu_table_template' and group.names}
    cells = [group for group in library.groups if group.kind == 'cell']
    if len(cells) != 1 or cells[0].names != [cell]:
        raise LibertyError(f'the library must hold one cell {cell}, not {[group.names for group in cells]}')

    groups = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            groups.append(group)
        elif group.kind == 'bus':
            for member in group.groups:
                if member.kind != 'pin':
                    raise LibertyError(f'bus {group.names[0]} holds a {member.kind} group')
                groups.append(member)
        elif group.kind != 'leakage_power':
            raise LibertyError(f'cell {cell} holds an unexpected {group.kind} group')

    pins = {}
    for group in groups:
        name = group.names[0]
        if name in pins:
            raise LibertyError(f'pin {name} is defined twice')
        pin = pins[name] = Pin(group.attributes.get('direction'))
        for attribute in CAPACITANCES:
            if attribute in group.attributes:
                pin.capacitance[attribute] = float(group.attributes[attribute])
        for arc in group.groups:
            if arc.kind == 'internal_power':
                continue
            if arc.kind != 'timing':
                raise LibertyError(f'pin {name} holds an unexpected {arc.kind} group')
            key = (arc.attributes.get('timing_type', 'combinational'), arc.attributes.get('related_pin', ''),
                   arc.attributes.get('timing_sense', ''), arc.attributes.get('when', ''))
            where = f'{name} {label(key)}'
            if key in pin.arcs:
                raise LibertyError(f'{where} is defined twice')
            tables = pin.arcs[key] = {}
            for table in arc.groups:
                if table.kind not in TABLES:
                    raise LibertyError(f'{where} holds an unexpected {table.kind} group')
                if table.kind in tables:
                    raise LibertyError(f'{where} has two {table.kind} tables')
                tables[table.kind] = read_table(table, templates, where)
            if not tables:
                raise LibertyError(f'{where} has no table')
    if not pins:
        raise LibertyError(f'cell {cell} has no pins')
    return pins


def label(key):
    kind, related, sense, when = key
    return ' '.join(word for word in (kind, related, sense, when and f'when {when}') if word)


def table_change(old, new):
    old_index, old_values = old
    new_index, new_values = new
    if old_index == new_index:
        return max((after - before for before, after in zip(old_values, new_values)), key=abs), False
    # A new output driver brings a new load index. Both tables are then read
    # at every index point of either within their common range, by the same
    # linear interpolation that an STA tool applies.
    if len(old_index) != len(new_index):
        raise LibertyError(f'the table has {len(old_index)} index dimensions in the old model '
                           f'and {len(new_index)} in the new')
    if len(new_index) != 1 or min(len(old_index[0]), len(new_index[0])) < 2:
        raise LibertyError('the index changed on a table that is not over one variable with two points or more')
    low = max(old_index[0][0], new_index[0][0])
    high = min(old_index[0][-1], new_index[0][-1])
    points = sorted(point for point in set(old_index[0]) | set(new_index[0]) if low <= point <= high)
    if not points:
        raise LibertyError('the old and new index ranges do not overlap')
    changes = [lookup(new_index[0], new_values, point) - lookup(old_index[0], old_values, point)
               for point in points]
    return max(changes, key=abs), True


def compare_model(name, old_path, new_path, cell, delay_tolerance, cap_tolerance, fail):
    read = []
    for path in (old_path, new_path):
        try:
            read.append(read_model(path, cell))
        except (OSError, LibertyError, ValueError, IndexError) as error:
            fail(name, f'cannot read {path}: {error}')
    if len(read) != 2:
        return
    old, new = read
    failures = 0

    def model_fail(text):
        nonlocal failures
        failures += 1
        fail(name, text)

    rows = []
    counts = Counter()
    worst = {'ns': (0.0, 'none'), 'pF': (0.0, 'none')}

    # A move beyond the tolerance fails the check, because the SoC must then
    # time the block again with the new model.
    def record(pin, what, change, unit, tolerance, note=''):
        counts[unit] += 1
        if abs(change) > abs(worst[unit][0]):
            worst[unit] = (change, f'{pin} {what}')
        over = round(abs(change), 9) > tolerance
        rows.append((pin, what, f'{change:+.5f} {unit}', ' '.join(word for word in (note, over and 'MOVED') if word)))
        if over:
            model_fail(f'{pin} {what} moved {change:+.5f} {unit}, more than {tolerance} {unit}')

    for pin in sorted(set(old) - set(new), key=natural):
        model_fail(f'pin {pin} is in the old model but not in the new')
    for pin in sorted(set(new) - set(old), key=natural):
        model_fail(f'pin {pin} is in the new model but not in the old')
    common = sorted(set(old) & set(new), key=natural)
    interpolated = 0
    for pin in common:
        before = old[pin]
        after = new[pin]
        if before.direction != after.direction:
            model_fail(f'{pin} is {before.direction} in the old model and {after.direction} in the new')

        for attribute in sorted(set(before.capacitance) | set(after.capacitance)):
            if attribute not in after.capacitance or attribute not in before.capacitance:
                side = 'old' if attribute in before.capacitance else 'new'
                model_fail(f'{pin} {attribute} is only in the {side} model')
                continue
            record(pin, attribute, after.capacitance[attribute] - before.capacitance[attribute], 'pF', cap_tolerance)

        for key in sorted(set(before.arcs) - set(after.arcs)):
            model_fail(f'{pin} {label(key)} is in the old model but not in the new')
            rows.append((pin, label(key), 'missing in the new', ''))
        for key in sorted(set(after.arcs) - set(before.arcs)):
            model_fail(f'{pin} {label(key)} is in the new model but not in the old')
            rows.append((pin, label(key), 'missing in the old', ''))
        for key in sorted(set(before.arcs) & set(after.arcs)):
            old_tables = before.arcs[key]
            new_tables = after.arcs[key]
            largest = None
            reindexed = []
            for table in TABLES:
                if table not in old_tables and table not in new_tables:
                    continue
                if table not in old_tables or table not in new_tables:
                    model_fail(f'{pin} {label(key)} {table} is only in the '
                               f'{"old" if table in old_tables else "new"} model')
                    continue
                try:
                    change, moved_index = table_change(old_tables[table], new_tables[table])
                except LibertyError as error:
                    model_fail(f'{pin} {label(key)} {table} cannot be compared: {error}')
                    continue
                if moved_index:
                    reindexed.append(table)
                if largest is None or abs(change) > abs(largest[0]):
                    largest = (change, table)
            if largest is None:
                continue
            interpolated += len(reindexed)
            note = ', '.join(([largest[1]] if largest[0] else []) + (['new index'] if reindexed else []))
            record(pin, label(key), largest[0], 'ns', delay_tolerance, note)

    # Table of every port
    print(f'{name}: largest change of each capacitance and arc, new minus old')
    port_width = max([len(row[0]) for row in rows] + [4])
    arc_width = max([len(row[1]) for row in rows] + [3])
    print(f'  {"port":<{port_width}}  {"arc":<{arc_width}}  {"change":>12}  table')
    for pin, what, change, note in rows:
        print(f'  {pin:<{port_width}}  {what:<{arc_width}}  {change:>12}  {note}'.rstrip())

    if not counts['ns']:
        model_fail('no arc was compared')
    print(f'{name}: {len(common)} pins, {counts["ns"]} arcs and {counts["pF"]} capacitances compared, '
          f'{interpolated} tables with a new index read at common points')
    print(f'{name}: largest arc change {worst["ns"][0]:+.5f} ns ({worst["ns"][1]}), tolerance {delay_tolerance} ns')
    print(f'{name}: largest capacitance change {worst["pF"][0]:+.5f} pF ({worst["pF"][1]}), '
          f'tolerance {cap_tolerance} pF')
    print(f'{name}: {"FAIL" if failures else "pass"}, {failures} failures')


def models(folder, cell):
    pattern = re.compile(re.escape(cell) + r'_\w+\.lib')
    return {name for name in os.listdir(folder) if pattern.fullmatch(name)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='views folder of the previous release')
    parser.add_argument('--new', required=True, help='views folder of this release')
    parser.add_argument('--cell', default='porrima_svs')
    parser.add_argument('--delay-tolerance', type=float, required=True,
                        help='ns, for delays, transitions and constraints')
    parser.add_argument('--cap-tolerance', type=float, required=True, help='pF, for pin capacitances')
    options = parser.parse_args()

    failures = 0

    def fail(name, text):
        nonlocal failures
        failures += 1
        print(f'FAIL {name}: {text}')

    found = {}
    for side, folder in (('old', options.old), ('new', options.new)):
        try:
            found[side] = models(folder, options.cell)
        except OSError as error:
            fail(folder, f'cannot read the {side} views: {error}')
            found[side] = set()
            continue
        if not found[side]:
            fail(folder, f'no {options.cell} Liberty models in the {side} views')

    lef = f'{options.cell}.lef'
    compare_lef(os.path.join(options.old, lef), os.path.join(options.new, lef), options.cell, fail)

    for name in sorted(found['old'] - found['new']):
        fail(name, 'the model is in the old views but not in the new')
    for name in sorted(found['new'] - found['old']):
        fail(name, 'the model is in the new views but not in the old')
    both = sorted(found['old'] & found['new'])
    for name in both:
        compare_model(name, os.path.join(options.old, name), os.path.join(options.new, name), options.cell,
                      options.delay_tolerance, options.cap_tolerance, fail)

    print(f'{options.new} against {options.old}: {len(both)} Liberty models in both folders')
    print(f'{options.new} against {options.old}: {"FAIL" if failures else "pass"}, {failures} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
