#!/usr/bin/env python3
"""Liberty model against the flat block"""

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r'^(\w+)\s*\(([^)]*)\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.+?)\s*;$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')
VALUES_OPEN = re.compile(r'^values\s*\((.*)$')
COMMENT = re.compile(r'^/\*.*\*/$')

SETUP_TYPES = {'setup_rising', 'setup_falling', 'recovery_rising', 'recovery_falling',
               'non_seq_setup_rising', 'non_seq_setup_falling'}
HOLD_TYPES = {'hold_rising', 'hold_falling', 'removal_rising', 'removal_falling',
              'non_seq_hold_rising', 'non_seq_hold_falling'}
CLOCKED_OUTPUT_TYPES = {'rising_edge', 'falling_edge'}
CLOCK_TYPES = {'max_clock_tree_path', 'min_clock_tree_path', 'min_pulse_width', 'minimum_period'}
COMBINATIONAL_TYPES = {'combinational', 'combinational_rise', 'combinational_fall'}


class ParseError(Exception):
    pass


def unquote(text):
    return text.strip().strip('"')


def parse_liberty(path):
    """Return the groups of a Liberty file as nested dicts, refusing any line it can't read"""
    root = {'kind': 'root', 'name': '', 'attributes': {}, 'children': []}
    stack = [root]
    values = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if values is not None:
                values['text'] += line
                if line.endswith(');'):
                    stack[-1]['attributes']['values'] = values['text'][:-2]
                    values = None
                elif not line.endswith('\\'):
                    raise ParseError(f'{path}:{number}: unparsed line in a table: {line}')
                continue
            if not line or COMMENT.match(line):
                continue
            match = VALUES_OPEN.match(line)
            if match:
                values = {'text': match.group(1).rstrip('\\')}
                if line.endswith(');'):
                    stack[-1]['attributes']['values'] = values['text'][:-2]
                    values = None
                elif not line.endswith('\\'):
                    raise ParseError(f'{path}:{number}: unparsed line: {line}')
                continue
            match = GROUP.match(line)
            if match:
                group = {'kind': match.group(1), 'name': unquote(match.group(2)),
                         'attributes': {}, 'children': [], 'line': number}
                stack[-1]['children'].append(group)
                stack.append(group)
                continue
            if line == '}':
                if len(stack) == 1:
                    raise ParseError(f'{path}:{number}: closing brace without a group')
                stack.pop()
                continue
            match = SIMPLE.match(line) or COMPLEX.match(line)
            if match:
                stack[-1]['attributes'][match.group(1)] = match.group(2)
                continue
            raise ParseError(f'{path}:{number}: unparsed line: {line}')
    if values is not None or len(stack) != 1:
        raise ParseError(f'{path}: file ends inside a group or a table')
    return root


def children(group, kind):
    return [child for child in group['children'] if child['kind'] == kind]


def read_model(path):
    """Return the cell's name, its ports with direction and range, and its arcs"""
    root = parse_liberty(path)
    libraries = children(root, 'library')
    if len(libraries) != 1:
        raise ParseError(f'{path}: expected one library group, found {len(libraries)}')
    library = libraries[0]
    types = {}
    for group in children(library, 'type'):
        types[group['name']] = (int(group['attributes']['bit_from']), int(group['attributes']['bit_to']))
    cells = children(library, 'cell')
    if len(cells) != 1:
        raise ParseError(f'{path}: expected one cell, found {len(cells)}')
    cell = cells[0]

    ports = {}
    arcs = []

    def add_pin(pin, bus=None):
        direction = pin['attributes'].get('direction')
        if direction not in ('input', 'output', 'inout'):
            raise ParseError(f'{path}:{pin["line"]}: pin {pin["name"]} without a direction')
        if bus is None:
            ports[pin['name']] = (direction, None)
        for timing in children(pin, 'timing'):
            attributes = timing['attributes']
            kind = attributes.get('timing_type')
            if kind is None or ('related_pin' not in attributes and kind not in CLOCK_TYPES):
                raise ParseError(f'{path}:{timing["line"]}: arc of {pin["name"]} without a type or a related pin')
            tables = {child['kind']: child['attributes'].get('values') for child in timing['children']}
            for table, text in tables.items():
                if text is None:
                    raise ParseError(f"{path}:{timing['line']}: table {table} without values")
            arcs.append({'pin': pin['name'], 'related': unquote(attributes.get('related_pin', pin['name'])),
                         'type': kind, 'early': 'sdf_cond' in attributes,
                         'tables': tables, 'line': timing['line']})

    for pin in children(cell, 'pin'):
        add_pin(pin)
    for bus in children(cell, 'bus'):
        bus_type = bus['attributes'].get('bus_type')
        if bus_type not in types:
            raise ParseError(f'{path}:{bus["line"]}: bus {bus["name"]} of unknown type {bus_type}')
        direction = bus['attributes'].get('direction')
        ports[bus['name']] = (direction, types[bus_type])
        for pin in children(bus, 'pin'):
            add_pin(pin, bus)
    for arc in arcs:
        known = {arc['type']} <= SETUP_TYPES | HOLD_TYPES | CLOCKED_OUTPUT_TYPES | CLOCK_TYPES | COMBINATIONAL_TYPES
        if not known:
            raise ParseError(f'{path}:{arc["line"]}: arc type {arc["type"]} not handled')
    return cell['name'], ports, arcs


def write_wrapper(model, out, top):
    name, ports, arcs = read_model(model)
    declarations = []
    connections = []
    for port in sorted(ports):
        direction, span = ports[port]
        width = f'[{span[0]}:{span[1]}] ' if span else ''
        declarations.append(f'  {direction} {width}{port};')
        connections.append(f'    .{port}({port})')
    text = [f'module {top} ({", ".join(sorted(ports))});']
    text += declarations
    text += [f'  {name} u_block (', ',\n'.join(connections), '  );', 'endmodule', '']
    Path(out).write_text('\n'.join(text))
    print(f'compare: wrapper {out} around {name}, {len(ports)} ports, {len(arcs)} arcs')


def read_slacks(path):
    """Return {(port, side): (slack, kind)}, with slack None where nothing is timed"""
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'port' and len(fields) == 8:
                slack = None if fields[4] == '-' else float(fields[4])
                slacks[(fields[1], fields[3])] = (slack, fields[5])
            else:
                raise ParseError(f'{path}:{number}: unparsed line: {line.rstrip()}')
    if not slacks:
        raise ParseError(f'{path}: no port rows')
    return slacks


def expected_sides(arcs):
    """Sides (max, min) that the model's arcs let a port be timed on"""
    sides = {}

    def add(port, side):
        sides.setdefault(port, set()).add(side)

    for arc in arcs:
        kind = arc['type']
        if kind in SETUP_TYPES:
            add(arc['pin'], 'max')
        elif kind in HOLD_TYPES:
            add(arc['pin'], 'min')
        elif kind in CLOCKED_OUTPUT_TYPES:
            add(arc['pin'], 'max')
            add(arc['pin'], 'min')
        elif kind in COMBINATIONAL_TYPES:
            for port in (arc['pin'], arc['related']):
                add(port, 'max')
                add(port, 'min')
    return sides


def compare(args):
    label = args.label
    for path in (args.model, args.flat, args.timed):
        if not Path(path).is_file():
            print(f'compare {label}: FAIL, missing file {path}')
            return 1
    try:
        name, ports, arcs = read_model(args.model)
        flat = read_slacks(args.flat)
        timed = read_slacks(args.timed)
    except (ParseError, ValueError, KeyError) as error:
        print(f'compare {label}: FAIL, {error}')
        return 1
    print(f'compare {label}: {len(arcs)} arcs of {name} in {args.model}')
    print(f'compare {label}: {len(flat)} port sides timed in the block, {len(timed)} through the model')

    faults = []
    unclocked = []
    sides = expected_sides(arcs)
    compared = 0
    worst = (0.0, None)
    for key in sorted(flat):
        port, side = key
        block, kind = flat[key]
        if key not in timed:
            faults.append(f'{port} {side}: not timed through the model')
            continue
        model = timed[key][0]
        has_arc = side in sides.get(port, set())
        if block is None and model is None:
            continue
        if block is not None and not has_arc:
            faults.append(f'{port} {side}: missing arc, the block has a path with {block:.3f} ns of slack')
            continue
        if block is None:
            faults.append(f'{port} {side}: the model times a path with {model:.3f} ns of slack that the block lacks')
            continue
        if model is None:
            faults.append(f'{port} {side}: the model has an arc but times no path, the block has {block:.3f} ns')
            continue
        if kind == 'unclocked':
            unclocked.append(f'{port} {side} {(model - block) * 1000:+.0f} ps')
            continue
        compared += 1
        difference = model - block
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > args.tolerance:
            faults.append(f'{port} {side}: {model:.3f} ns of slack through the model, {block:.3f} ns in the block')

    flat_ports = {port for port, side in flat}
    for port in sorted({arc['pin'] for arc in arcs if arc['type'] not in CLOCK_TYPES} - flat_ports):
        faults.append(f'{port}: arcs in the model for a port that the block does not time')

    if unclocked:
        print(f'compare {label}: {len(unclocked)} port sides bounded only by set_max_delay, arcs present, '
              f'not held to the tolerance: {", ".join(unclocked)}')
    for fault in faults:
        print(f'compare {label}: {fault}')
    if worst[1]:
        print(f'compare {label}: largest difference {worst[0] * 1000:+.1f} ps at {worst[1][0]} {worst[1][1]}, '
              f'tolerance {args.tolerance * 1000:.0f} ps')
    verdict = 'FAIL' if faults or not compared else 'PASS'
    print(f'compare {label}: {verdict}, {compared} port sides compared, {len(faults)} faults')
    return 0 if verdict == 'PASS' else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    wrapper = commands.add_parser('wrapper')
    wrapper.add_argument('model')
    wrapper.add_argument('--out', required=True)
    wrapper.add_argument('--top', default='porlock_model')
    check = commands.add_parser('compare')
    check.add_argument('model')
    check.add_argument('--flat', required=True)
    check.add_argument('--timed', required=True)
    check.add_argument('--label', required=True)
    check.add_argument('--tolerance', type=float, default=0.020)
    args = parser.parse_args()
    if args.command == 'wrapper':
        try:
            write_wrapper(args.model, args.out, args.top)
        except (ParseError, OSError) as error:
            print(f'compare: FAIL, {error}')
            return 1
        return 0
    return compare(args)


if __name__ == '__main__':
    sys.exit(main())
