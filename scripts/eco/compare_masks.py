#!/usr/bin/env python3
"""Mask comparison of two layouts"""

import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb

METAL_MASKS = [
    'Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2',
    'Via1', 'Via2', 'Via3', 'Via4', 'TopVia1', 'TopVia2',
]
ORIENTATIONS = ['r0', 'r90', 'r180', 'r270', 'm0', 'm45', 'm90', 'm135']
PRINTED_INSTANCES = 20

# Set before the worker pool forks, so that every worker shares the layouts
LAYOUTS = []
TOP = ''
STORE = None


class CompareError(Exception):
    pass


def say(text):
    print(f'compare_masks: {text}', flush=True)


def plural(count, word):
    return f'{count} {word}' + ('' if count == 1 else 's')


def default_layer_table():
    candidates = []
    if os.environ.get('FLOW_HOME'):
        candidates.append(Path(os.environ['FLOW_HOME']) / 'platforms/ihp-sg13g2/sg13g2.lyp')
    if os.environ.get('PDK_ROOT'):
        candidates.append(Path(os.environ['PDK_ROOT']) / 'ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp')
    for path in candidates:
        if path.is_file():
            return path
    return candidates[0] if candidates else Path('sg13g2.lyp')


def read_layer_table(path):
    if not path.is_file():
        raise CompareError(f'no layer properties file {path}')
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CompareError(f'cannot parse {path}: {error}')

    names = {}
    for entry in root.iter('properties'):
        name = (entry.findtext('name') or '').strip()
        source = re.match(r'\s*(\d+)/(\d+)', entry.findtext('source') or '')
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise CompareError(f'no layer names in {path}')

    # Take each layer number's mask name from its named datatypes
    numbers = {}
    for (layer, _), name in names.items():
        numbers.setdefault(layer, name.split('.')[0])
    missing = [mask for mask in METAL_MASKS if mask not in numbers.values()]
    if missing:
        raise CompareError(f'{path} does not name {", ".join(missing)}, so no layer can be classified')
    return names, numbers


def classify(spec, names, numbers):
    layer, datatype = spec
    mask = numbers.get(layer)
    if mask is None:
        return 'unknown', 'base'
    name = names.get(spec, f'{mask}.{datatype}')
    return name, 'metal' if mask in METAL_MASKS else 'base'


def read_layout(path, top_name, label):
    if not path.is_file():
        raise CompareError(f'{label} layout {path} does not exist')
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f'cannot read {label} layout {path}: {error}')
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f'{label} layout {path} has no cell {top_name}')
    say(f'{label}: {path}, {path.stat().st_size / 1e6:.1f} MB, {layout.cells()} cells, '
        f'{len(layout.layer_indexes())} layers')
    return layout


def trans_key(trans):
    return (trans.s_trans().rot, round(trans.mag, 9), trans.disp.x, trans.disp.y)


def placements(layout, cell):
    """Child instances of a cell, arrays expanded, keyed by master, orientation and position"""
    found = {}
    for instance in cell.each_inst():
        master = instance.cell.name
        name = instance.property(1) if instance.has_prop_id() else None
        for trans in instance.cell_inst.each_cplx_trans():
            key = (master,) + trans_key(trans)
            entry = found.setdefault(key, [trans, []])
            entry[1].append(name)
    return found


def describe(key, names, dbu):
    master, rotation, mag, x, y = key
    orientation = ORIENTATIONS[rotation] + ('' if mag == 1 else f' *{mag:g}')
    label = ' '.join(name for name in names if name) or 'unnamed'
    return f'{master} {label} at ({x * dbu:.3f}, {y * dbu:.3f}) {orientation}'


def master_classes(layout, names, numbers):
    """Metal for a master whose tree draws on metal masks only, else base"""
    classes = {}
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    for cell in layout.each_cell():
        used = [classify((info.layer, info.datatype), names, numbers)[1]
                for index, info in layers if not cell.bbox(index).empty()]
        classes[cell.name] = 'metal' if used and set(used) == {'metal'} else 'base'
    return classes


def compare_instances(old, new, old_found, new_found, names, numbers):
    say(f'{TOP}: {sum(len(entry[1]) for entry in old_found.values())} instances in old, '
        f'{sum(len(entry[1]) for entry in new_found.values())} in new')
    old_classes = master_classes(old, names, numbers)
    new_classes = master_classes(new, names, numbers)

    # Pair the surplus placements of each side
    removed = []
    added = []
    for key in set(old_found) | set(new_found):
        old_names = old_found.get(key, [None, []])[1]
        new_names = new_found.get(key, [None, []])[1]
        surplus = len(old_names) - len(new_names)
        if surplus > 0:
            removed.append((key, old_names[-surplus:]))
        elif surplus < 0:
            added.append((key, new_names[surplus:]))

    base_lines = []
    metal_count = 0
    for side, entries, classes in (('old', removed, old_classes), ('new', added, new_classes)):
        for key, instance_names in sorted(entries):
            if classes[key[0]] == 'metal':
                metal_count += len(instance_names)
            else:
                base_lines.append((key, side, instance_names))

    # Pair a removed and an added placement of one name, or of a master seen once on each side
    moved = []
    old_lines = [line for line in base_lines if line[1] == 'old']
    new_lines = [line for line in base_lines if line[1] == 'new']
    for old_line in list(old_lines):
        master = old_line[0][0]
        partners = [line for line in new_lines if line[0][0] == master and any(old_line[2]) and line[2] == old_line[2]]
        if not partners:
            old_alike = [line for line in old_lines if line[0][0] == master]
            new_alike = [line for line in new_lines if line[0][0] == master]
            if len(old_alike) == len(new_alike) == 1:
                partners = new_alike
        if len(partners) != 1:
            continue
        new_line = partners[0]
        dx = (new_line[0][3] - old_line[0][3]) * old.dbu
        dy = (new_line[0][4] - old_line[0][4]) * old.dbu
        moved.append(f'moved {describe(old_line[0], old_line[2], old.dbu)} '
                     f'to ({new_line[0][3] * new.dbu:.3f}, {new_line[0][4] * new.dbu:.3f}) '
                     f'{ORIENTATIONS[new_line[0][1]]}, by ({dx:.3f}, {dy:.3f}) um')
        old_lines.remove(old_line)
        new_lines.remove(new_line)
    lines = moved
    lines += [f'only in old: {describe(key, instance_names, old.dbu)}' for key, _, instance_names in old_lines]
    lines += [f'only in new: {describe(key, instance_names, new.dbu)}' for key, _, instance_names in new_lines]
    return len(lines), metal_count, lines


def own_texts(layout, cell):
    texts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            texts[(info.layer, info.datatype, text.string, text.x, text.y)] += 1
    return texts


def place_texts(texts, trans):
    placed = collections.Counter()
    for (layer, datatype, string, x, y), number in texts.items():
        point = trans * kdb.Point(x, y)
        placed[(layer, datatype, string, point.x, point.y)] += number
    return placed


def flat_texts(layout, cell, trans):
    texts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.begin_shapes_rec(index)
        shapes.shape_flags = kdb.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text
            point = trans * shapes.trans() * kdb.Point(text.x, text.y)
            texts[(info.layer, info.datatype, text.string, point.x, point.y)] += 1
            shapes.next()
    return texts


class TextComparison:
    """Flat text differences, walking both hierarchies and flattening only where they part"""

    def __init__(self, old, new, old_found, new_found):
        self.old = old
        self.new = new
        self.same = {}
        self.cache = {}
        for layout, found in ((old, old_found), (new, new_found)):
            top = layout.cell(TOP)
            self.cache[(id(layout), top.cell_index())] = (own_texts(layout, top), found)

    def contents(self, layout, cell):
        key = (id(layout), cell.cell_index())
        if key not in self.cache:
            self.cache[key] = (own_texts(layout, cell), placements(layout, cell))
        return self.cache[key]

    def same_texts(self, name):
        if name not in self.same:
            old_cell = self.old.cell(name)
            new_cell = self.new.cell(name)
            old_texts, old_found = self.contents(self.old, old_cell)
            new_texts, new_found = self.contents(self.new, new_cell)
            same = old_texts == new_texts and set(old_found) == set(new_found)
            same = same and all(len(old_found[key][1]) == len(new_found[key][1]) for key in old_found)
            self.same[name] = same and all(self.same_texts(key[0]) for key in old_found)
        return self.same[name]

    def difference(self, old_cell, new_cell, trans):
        old_texts, old_found = self.contents(self.old, old_cell)
        new_texts, new_found = self.contents(self.new, new_cell)
        removed = place_texts(old_texts - new_texts, trans)
        added = place_texts(new_texts - old_texts, trans)
        for key in set(old_found) | set(new_found):
            old_count = len(old_found.get(key, [None, []])[1])
            new_count = len(new_found.get(key, [None, []])[1])
            paired = min(old_count, new_count)
            if old_count == new_count and self.same_texts(key[0]):
                continue
            placed = trans * (old_found.get(key) or new_found.get(key))[0]
            if paired and not self.same_texts(key[0]):
                below_removed, below_added = self.difference(self.old.cell(key[0]), self.new.cell(key[0]), placed)
                for _ in range(paired):
                    removed += below_removed
                    added += below_added
            for _ in range(old_count - paired):
                removed += flat_texts(self.old, self.old.cell(key[0]), placed)
            for _ in range(new_count - paired):
                added += flat_texts(self.new, self.new.cell(key[0]), placed)
        return removed, added


def deep_regions(spec):
    regions = []
    for layout in LAYOUTS:
        index = layout.find_layer(kdb.LayerInfo(*spec))
        if index is None:
            regions.append(kdb.Region())
        else:
            regions.append(kdb.Region(layout.cell(TOP).begin_shapes_rec(index), STORE))
    return regions


def xor_layer(spec):
    global STORE

    # Copy every cell into the store with the first layer, because a store that adds cells as later layers
    # need them spends about 20 s on each such layer
    started = time.time()
    if STORE is None:
        STORE = kdb.DeepShapeStore()
        STORE.wants_all_cells = True
    regions = deep_regions(spec)
    difference = regions[0] ^ regions[1]
    area = difference.area()
    count = difference.count()
    box = difference.bbox()
    return spec, area, count, None if box.empty() else box, time.time() - started


def main():
    global LAYOUTS, TOP

    parser = argparse.ArgumentParser()
    parser.add_argument('old', type=Path, help='layout of the earlier release')
    parser.add_argument('new', type=Path, help='layout of the metal revision')
    parser.add_argument('top')
    parser.add_argument('--layers', type=Path, default=default_layer_table(), help='layer properties (.lyp)')
    parser.add_argument('--jobs', type=int, default=4, help='layers compared at once')
    args = parser.parse_args()
    started = time.time()
    TOP = args.top

    # Read the layer names and both layouts
    try:
        names, numbers = read_layer_table(args.layers)
        say(f'layer names: {args.layers}, {len(names)} entries')
        old = read_layout(args.old, args.top, 'old')
        new = read_layout(args.new, args.top, 'new')
        if abs(old.dbu - new.dbu) > 1e-12:
            raise CompareError(f'database units differ, {old.dbu} and {new.dbu} um')
    except CompareError as error:
        say(str(error))
        print(f'masks: FAIL {error}')
        return 1
    LAYOUTS = [old, new]

    # Compare the placements under the top cell
    old_found = placements(old, old.cell(TOP))
    new_found = placements(new, new.cell(TOP))
    instance_count, metal_instances, instance_lines = compare_instances(old, new, old_found, new_found, names, numbers)
    for line in instance_lines[:PRINTED_INSTANCES]:
        say(line)
    if len(instance_lines) > PRINTED_INSTANCES:
        say(f'... {len(instance_lines) - PRINTED_INSTANCES} more instance differences')
    say(f'instances: {plural(instance_count, "difference")} of base-layer masters, '
        f'{plural(metal_instances, "placement")} of metal-only masters (vias) left to the XOR')

    # Compare the texts, flattening only the parts of the trees that differ
    text_started = time.time()
    texts = TextComparison(old, new, old_found, new_found)
    removed, added = texts.difference(old.cell(TOP), new.cell(TOP), kdb.ICplxTrans())
    text_changes = collections.Counter()
    for layer, datatype, _, _, _ in list((removed - added).elements()) + list((added - removed).elements()):
        text_changes[(layer, datatype)] += 1
    say(f'texts: {sum(text_changes.values())} differ, {time.time() - text_started:.1f} s')

    # XOR every layer of either file, the largest first
    specs = set()
    for layout in LAYOUTS:
        specs |= {(info.layer, info.datatype) for info in layout.layer_infos()}
    top_shapes = {spec: 0 for spec in specs}
    for layout in LAYOUTS:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            top_shapes[(info.layer, info.datatype)] += layout.cell(TOP).shapes(index).size()
    order = sorted(specs, key=lambda spec: -top_shapes[spec])
    jobs = max(1, min(args.jobs, len(order)))
    say(f'XOR of {len(order)} layers in deep mode, {jobs} at once')
    xor_started = time.time()
    results = {}
    try:
        # Run the largest layer before the workers fork, so that they inherit the filled store. The first XOR
        # takes about 20 s whatever the layer, and each worker would repeat it.
        spec, area, count, box, seconds = xor_layer(order[0])
        results[spec] = (area, count, box)
        say(f'{spec[0]}/{spec[1]}: {count} polygons, {seconds:.1f} s')
        context = multiprocessing.get_context('fork')
        with concurrent.futures.ProcessPoolExecutor(jobs, mp_context=context) as pool:
            futures = [pool.submit(xor_layer, spec) for spec in order[1:]]
            for future in concurrent.futures.as_completed(futures):
                spec, area, count, box, seconds = future.result()
                results[spec] = (area, count, box)
                say(f'{spec[0]}/{spec[1]}: {count} polygons, {seconds:.1f} s')
    except Exception as error:
        say(f'XOR stopped: {error!r}')
        print(f'masks: FAIL XOR did not finish: {error!r}')
        return 1
    missing = specs - set(results)
    if missing:
        print(f'masks: FAIL no XOR result for {sorted(missing)}')
        return 1

    # Tabulate the layers and collect the changed masks
    square = old.dbu * old.dbu
    print()
    print(f'{"layer":>8}  {"name":22} {"class":6} {"xor area um2":>14} {"polygons":>9} {"texts":>6}  place')
    base_changed = []
    metal_changed = []
    for spec in sorted(specs):
        name, kind = classify(spec, names, numbers)
        area, count, box = results[spec]
        changes = text_changes[spec]
        place = ''
        if box is not None:
            place = f'({box.left * old.dbu:.3f}, {box.bottom * old.dbu:.3f}; {box.right * old.dbu:.3f}, {box.top * old.dbu:.3f})'
        print(f'{spec[0]:>5}/{spec[1]:<2}  {name:22} {kind:6} {area * square:14.4f} {count:9d} {changes:6d}  {place}')
        if count or changes:
            label = f'{name} {spec[0]}/{spec[1]}'
            if kind == 'base':
                base_changed.append(label)
            else:
                mask = numbers[spec[0]]
                if mask not in metal_changed:
                    metal_changed.append(mask)
    print()
    metal_changed.sort(key=METAL_MASKS.index)
    print(f'changed masks: {", ".join(metal_changed) or "none"}')
    say(f'finished in {time.time() - started:.0f} s, the XOR in {time.time() - xor_started:.0f} s')

    metal_text = f'{len(metal_changed)} metal masks changed: {", ".join(metal_changed) or "none"}'
    faults = []
    if instance_count:
        faults.append(f'{plural(instance_count, "instance difference")} ({"; ".join(instance_lines[:2])})')
    if base_changed:
        faults.append(f'{plural(len(base_changed), "base layer")} changed: {", ".join(base_changed)}')
    if faults:
        print(f'masks: FAIL {", ".join(faults)}, {metal_text}')
        return 1
    print(f'masks: PASS base layers unchanged, {metal_text}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
