#!/usr/bin/env python3
"""Read back the block's abstract"""

import argparse
import re
import sys
from pathlib import Path


def read_lef(path):
    """Return the macro's size, pins with direction, use and shapes, and obstructions"""
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.split('#')[0].strip()
            if not line:
                continue
            words = line.rstrip(';').split()
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'SIZE' and macro:
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN' and macro:
                pin = {'direction': None, 'use': None, 'shapes': []}
                pins[words[1]] = pin
            elif words[0] == 'OBS':
                in_obs = True
                pin = None
            elif words[0] == 'DIRECTION' and pin is not None:
                pin['direction'] = words[1]
            elif words[0] == 'USE' and pin is not None:
                pin['use'] = words[1]
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                box = tuple(float(word) for word in words[-4:])
                if in_obs:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin['shapes'].append((layer, box))
                else:
                    raise ValueError(f'{path}:{number}: shape outside a pin or an obstruction')
            elif words[0] == 'END' and len(words) == 1 and in_obs:
                in_obs = False
    if macro is None or size is None:
        raise ValueError(f'{path}: no macro with a size')
    return macro, size, pins, obstructions


def on_edge(box, size):
    """Name the die edge that a shape touches, or None"""
    x0, y0, x1, y1 = box
    width, height = size
    edges = [('south', y0 == 0), ('north', abs(y1 - height) < 1e-3), ('west', x0 == 0),
             ('east', abs(x1 - width) < 1e-3)]
    return next((edge for edge, touches in edges if touches), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lef', type=Path)
    parser.add_argument('--ports', required=True, type=Path, help='port list written from the database')
    parser.add_argument('--supply-layer', default='TopMetal1')
    parser.add_argument('--taps', type=int, default=4, help='supply pins per rail on each of north and south')
    parser.add_argument('--obstruction-layers', nargs='+',
                        default=['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1'])
    parser.add_argument('--free-layer', default='TopMetal2')
    args = parser.parse_args()

    for path in (args.lef, args.ports):
        if not path.is_file():
            print(f'check_lef: FAIL, missing {path}')
            return 1
    faults = []
    try:
        macro, size, pins, obstructions = read_lef(args.lef)
        ports = {}
        die = None
        for line in args.ports.read_text().splitlines():
            words = line.split()
            if words[0] == 'die':
                die = tuple(float(word) for word in words[1:])
            elif words[0] == 'port' and len(words) == 4:
                ports[words[1]] = (words[2], words[3])
            else:
                raise ValueError(f'{args.ports}: unparsed line: {line}')
    except (ValueError, IndexError) as error:
        print(f'check_lef: FAIL, {error}')
        return 1
    print(f'check_lef: macro {macro}, {size[0]} x {size[1]} um, {len(pins)} pins')

    # Outline and pins against the database
    if die is None or (die[2] - die[0], die[3] - die[1]) != size:
        faults.append(f'size {size} differs from the die {die}')
    for name in sorted(set(ports) - set(pins)):
        faults.append(f'port {name} has no pin')
    for name in sorted(set(pins) - set(ports)):
        faults.append(f'pin {name} is no port of the block')

    signal_layers = {}
    for name, pin in sorted(pins.items()):
        if not pin['shapes']:
            faults.append(f'pin {name} has no shape')
            continue
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        for layer, box in pin['shapes']:
            signal_layers[layer] = signal_layers.get(layer, 0) + 1
            if on_edge(box, size) is None:
                faults.append(f'pin {name} on {layer} at {box} is not on an edge')

    # Supply taps on north and south
    supplies = {name: pin for name, pin in pins.items() if pin['use'] in ('POWER', 'GROUND')}
    if sorted(supplies) != ['VDD', 'VSS']:
        faults.append(f'supply pins {sorted(supplies)}, expected VDD and VSS')
    for name, pin in sorted(supplies.items()):
        counts = {}
        for layer, box in pin['shapes']:
            if layer != args.supply_layer:
                faults.append(f'{name} has a shape on {layer}')
            edge = on_edge(box, size)
            counts[edge] = counts.get(edge, 0) + 1
        if counts != {'north': args.taps, 'south': args.taps}:
            faults.append(f'{name} taps by edge {counts}, expected {args.taps} on north and south')
        print(f'check_lef: {name} {pin["use"].lower()}, {len(pin["shapes"])} shapes on '
              f'{sorted({layer for layer, box in pin["shapes"]})}, by edge {counts}')

    # Obstructions cover the used layers and leave the chip grid's layer free
    if sorted(obstructions) != sorted(args.obstruction_layers):
        faults.append(f'obstructions on {sorted(obstructions)}, expected {sorted(args.obstruction_layers)}')
    used = set(obstructions) | set(signal_layers) | {layer for pin in pins.values() for layer, box in pin['shapes']}
    if args.free_layer in used:
        faults.append(f'{args.free_layer} is used by the abstract')

    print(f'check_lef: signal pin shapes by layer {dict(sorted(signal_layers.items()))}')
    print(f'check_lef: obstructions on {" ".join(sorted(obstructions))}, {args.free_layer} free: '
          f'{args.free_layer not in used}')
    for fault in faults:
        print(f'check_lef: {fault}')
    print(f'check_lef: {"FAIL" if faults else "PASS"}, {len(faults)} faults')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
