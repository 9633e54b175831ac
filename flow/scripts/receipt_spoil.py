#!/usr/bin/env python3
"""Spoiled copies of the hand-off views, for the receipt checks to refuse."""

import argparse
import re
import sys


def pin_span(lines, pin):
    start = lines.index(f'  PIN {pin}\n')
    end = lines.index(f'  END {pin}\n', start)
    return start, end


def lef_edge(text, pin, edge):
    """Move every shape of one pin to the middle of another edge."""
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    lines = text.splitlines(keepends=True)
    start, end = pin_span(lines, pin)
    moved = 0
    for number in range(start, end):
        match = re.match(r'(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)', lines[number], re.S)
        if not match:
            continue
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        across, along = x1 - x0, y1 - y0
        if edge == 'north':
            box = (width / 2, height - along, width / 2 + across, height)
        elif edge == 'south':
            box = (width / 2, 0.0, width / 2 + across, along)
        elif edge == 'east':
            box = (width - across, height / 2, width, height / 2 + along)
        else:
            box = (0.0, height / 2, across, height / 2 + along)
        lines[number] = match.group(1) + ' '.join(f'{value:.3f}' for value in box) + match.group(6)
        moved += 1
    if moved == 0:
        raise SystemExit(f'pin {pin} has no RECT')
    return ''.join(lines)


def lef_move(text, pin, dx, dy):
    """Shift the first shape of one pin."""
    lines = text.splitlines(keepends=True)
    start, end = pin_span(lines, pin)
    for number in range(start, end):
        match = re.match(r'(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)', lines[number], re.S)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            box = (x0 + dx, y0 + dy, x1 + dx, y1 + dy)
            lines[number] = match.group(1) + ' '.join(f'{value:.3f}' for value in box) + match.group(6)
            return ''.join(lines)
    raise SystemExit(f'pin {pin} has no RECT')


def lef_drop(text, pin, keyword):
    """Remove one statement from a pin."""
    lines = text.splitlines(keepends=True)
    start, end = pin_span(lines, pin)
    kept = [line for line in lines[start:end] if line.split()[:1] != [keyword]]
    if len(kept) == end - start:
        raise SystemExit(f'pin {pin} has no {keyword}')
    return ''.join(lines[:start] + kept + lines[end:])


def lef_size(text, delta):
    """Widen the outline."""
    match = re.search(r'^(\s*SIZE\s+)(\S+)(\s+BY\s+\S+\s*;)', text, re.M)
    if not match:
        raise SystemExit('the LEF has no SIZE')
    width = float(match.group(2)) + delta
    return text[:match.start()] + f'{match.group(1)}{width:.3f}{match.group(3)}' + text[match.end():]


def lib_shift(text, pin, timing_type, table, delta):
    """Add delta to every value of one table of one arc of a pin."""
    start = text.index(f'pin("{pin}")')
    end = text.index('\n    pin(', start + 1) if '\n    pin(' in text[start + 1:] else len(text)
    block = text[start:end]
    arc = re.search(r'timing_type : ' + timing_type + r';.*?' + table + r'\(\w+\) \{.*?values\("([^"]*)"\)', block, re.S)
    if not arc:
        raise SystemExit(f'pin {pin} has no {timing_type} {table}')
    values = ','.join(f'{float(value) + delta:.5f}' for value in arc.group(1).split(','))
    block = block[:arc.start(1)] + values + block[arc.end(1):]
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('kind', choices=['lef-edge', 'lef-move', 'lef-drop', 'lef-size', 'lib-shift'])
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('settings', nargs='*')
    options = parser.parse_args()

    with open(options.source) as stream:
        text = stream.read()
    if options.kind == 'lef-edge':
        text = lef_edge(text, *options.settings)
    elif options.kind == 'lef-move':
        pin, dx, dy = options.settings
        text = lef_move(text, pin, float(dx), float(dy))
    elif options.kind == 'lef-drop':
        text = lef_drop(text, *options.settings)
    elif options.kind == 'lef-size':
        text = lef_size(text, float(options.settings[0]))
    else:
        pin, timing_type, table, delta = options.settings
        text = lib_shift(text, pin, timing_type, table, float(delta))
    with open(options.target, 'w') as stream:
        stream.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
