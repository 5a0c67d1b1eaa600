#!/usr/bin/env python3
"""Strict antenna check"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

METALS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
VIAS = ['Via1', 'Via2', 'Via3', 'Via4', 'TopVia1', 'TopVia2']
PLAIN_RULES = ['Ant.a', 'Ant.c', 'Ant.g', 'Ant.h', 'Ant.i']
GEOMETRY_KINDS = {'polygon', 'box', 'edge', 'edge-pair', 'path', 'text'}
VALUE = re.compile(r'^(?:\[#?(?P<tag>[^\]]+)\]\s+)?(?P<kind>[a-z][a-z-]*):\s*(?P<text>.*)$', re.S)
NUMBER = r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?'


class CheckError(Exception):
    pass


def say(text):
    print(f'antenna_strict: {text}', flush=True)


def default_deck():
    root = Path(os.environ.get('PDK_ROOT', '/opt/pdk'))
    return root / 'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc'


def ratio_property(rule):
    """Property that holds a marker's cumulative ratio, as the deck names it"""
    prefix, _, layer = rule.partition('_')
    short = {'Metal1': 'm1', 'Metal2': 'm2', 'Metal3': 'm3', 'Metal4': 'm4', 'Metal5': 'm5',
             'TopMetal1': 'tm1', 'TopMetal2': 'tm2', 'Via1': 'v1', 'Via2': 'v2', 'Via3': 'v3',
             'Via4': 'v4', 'TopVia1': 'tv1', 'TopVia2': 'tv2'}
    if prefix in ('Ant.b', 'Ant.e') and layer in METALS:
        return 'm1_ratio' if layer == 'Metal1' else f'sum_m1_{short[layer]}'
    if prefix in ('Ant.d', 'Ant.f') and layer in VIAS:
        return 'sum_v1' if layer == 'Via1' else f'sum_v1_{short[layer]}'
    return None


def expected_rules():
    rules = list(PLAIN_RULES)
    rules += [f'{prefix}_{layer}' for prefix in ('Ant.b', 'Ant.e') for layer in METALS]
    rules += [f'{prefix}_{layer}' for prefix in ('Ant.d', 'Ant.f') for layer in VIAS]
    return rules


# Deck generation

def strict_deck(kit_deck, out_path):
    if not kit_deck.is_file():
        raise CheckError(f'no kit antenna deck {kit_deck}')
    text = kit_deck.read_text()

    # Each edit must match exactly once. A changed kit deck stops the check
    # here, because a missed edit would leave the plain deck's diode rule in
    # force and pass nets that the strict rule flags.
    edits = [
        ('diode flag held at 0', re.escape('area(d) > 0.16 ? 1 : 0'), '0'),
        ('diode joined to the per-layer evaluation', re.escape('{ var =>'), '{ "d" => diode, var =>'),
        ('layer ratio zeroed by a diode on the net', re.escape('area(#{var})'), 'area(d) > 0.16 ? 0 : area(#{var})'),
        ('rule values read from the kit folder', r'(?m)^ *script_dir = .*$', f"script_dir = '{kit_deck.parent}'"),
    ]
    for label, pattern, replacement in edits:
        matches = len(re.findall(pattern, text))
        if matches != 1:
            raise CheckError(f'edit "{label}" matched {matches} times in {kit_deck}, expected exactly 1')
        text = re.sub(pattern, lambda _: replacement, text)
    if '$threads' not in text:
        raise CheckError(f'{kit_deck} takes no threads variable, so the thread count cannot be pinned')
    out_path.write_text(text)
    say(f'deck: {out_path} from {kit_deck}, {len(edits)} edits applied once each')


# Report parsing

def read_categories(element, parent, found):
    for category in element.findall('category'):
        name = (category.findtext('name') or '').strip()
        if not name:
            raise CheckError('a category of the report has no name')
        full = f'{parent}.{name}' if parent else name
        found[full] = (category.findtext('description') or '').strip()
        nested = category.find('categories')
        if nested is not None:
            read_categories(nested, full, found)


def rule_limit(description):
    match = re.search(rf'(?:=|:)\s*({NUMBER})\s*\.?\s*$', description)
    return float(match.group(1)) if match else None


def location(kind, text):
    numbers = [float(value) for value in re.findall(NUMBER, text)]
    if kind == 'text':
        match = re.search(rf'\(\s*({NUMBER})\s*,\s*({NUMBER})\s*\)', text)
        numbers = [float(match.group(1)), float(match.group(2))] if match else []
    if len(numbers) < 2 or len(numbers) % 2:
        return None
    xs = numbers[0::2]
    ys = numbers[1::2]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def read_report(path, top):
    if not path.is_file():
        raise CheckError(f'no report {path}')
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f'cannot parse {path}: {error}')
    if root.tag != 'report-database':
        raise CheckError(f'{path} is no report database (root {root.tag})')
    report_top = (root.findtext('top-cell') or '').strip()
    if top and report_top != top:
        raise CheckError(f'{path} is a report on cell {report_top or "(none)"}, not {top}')

    categories_element = root.find('categories')
    items_element = root.find('items')
    if categories_element is None or items_element is None:
        raise CheckError(f'{path} has no categories or no items section')
    categories = {}
    read_categories(categories_element, '', categories)
    missing = [rule for rule in expected_rules() if rule not in categories]
    if missing:
        more = f' and {len(missing) - 4} more' if len(missing) > 4 else ''
        raise CheckError(f'{path} lacks rule {", ".join(missing[:4])}{more}, so the deck did not finish')

    markers = []
    for number, item in enumerate(items_element.findall('item'), 1):
        rule = (item.findtext('category') or '').strip().strip("'")
        if rule not in categories:
            raise CheckError(f'item {number} of {path} names no known category ({rule or "none"})')
        multiplicity_text = (item.findtext('multiplicity') or '1').strip()
        if not multiplicity_text.isdigit():
            raise CheckError(f'item {number} of {path} has multiplicity {multiplicity_text!r}')
        values_element = item.find('values')
        if values_element is None:
            raise CheckError(f'item {number} of {path} has no values')

        place = None
        properties = {}
        for value in values_element.findall('value'):
            match = VALUE.match((value.text or '').strip())
            if not match:
                raise CheckError(f'item {number} of {path}: cannot read value {value.text!r}')
            kind = match.group('kind')
            tag = match.group('tag')
            if kind in GEOMETRY_KINDS and tag is None:
                place = location(kind, match.group('text'))
                if place is None:
                    raise CheckError(f'item {number} of {path}: cannot read the place of {value.text!r}')
            elif kind == 'float' and tag:
                try:
                    properties[tag] = float(match.group('text'))
                except ValueError:
                    raise CheckError(f'item {number} of {path}: cannot read value {value.text!r}')
            elif tag is None:
                raise CheckError(f'item {number} of {path}: value of unknown kind {value.text!r}')
            else:
                properties[tag] = match.group('text').strip()
        if place is None:
            raise CheckError(f'item {number} of {path} has no marker shape')

        key = ratio_property(rule)
        ratio = properties.get(key) if key else None
        markers.append({
            'rule': rule,
            'cell': (item.findtext('cell') or '').strip(),
            'count': int(multiplicity_text),
            'place': place,
            'ratio': ratio if isinstance(ratio, float) else None,
        })
    return categories, markers


# Judgement and summary

def judge(categories, markers):
    failing = []
    for marker in markers:
        limit = rule_limit(categories[marker['rule']])
        if marker['ratio'] is None:
            marker['reason'] = 'ratio not readable'
        else:
            marker['reason'] = f'above the limit of {limit:g}' if limit is not None else 'rule without a limit'
        failing.append(marker)
    return failing


def marker_line(marker):
    ratio = 'unknown' if marker['ratio'] is None else f'{marker["ratio"]:.1f}'
    x, y = marker['place']
    count = f' x{marker["count"]}' if marker['count'] != 1 else ''
    return (f'{marker["rule"]:16} ratio {ratio:>9}  at ({x:.3f}, {y:.3f}) in {marker["cell"]}{count}, '
            f'{marker["reason"]}')


def summary_lines(categories, markers, failing, facts):
    lines = [f'{name}: {value}' for name, value in facts]
    lines.append(f'rules evaluated: {len(categories)}')
    lines.append('')
    lines.append(f'{"rule":16} {"limit":>8} {"markers":>8} {"largest ratio":>14}')
    for rule in categories:
        found = [marker for marker in markers if marker['rule'] == rule]
        if not found:
            continue
        ratios = [marker['ratio'] for marker in found if marker['ratio'] is not None]
        limit = rule_limit(categories[rule])
        largest = f'{max(ratios):.1f}' if ratios else '-'
        lines.append(f'{rule:16} {"-" if limit is None else f"{limit:g}":>8} '
                     f'{sum(marker["count"] for marker in found):8d} {largest:>14}')
    total = sum(marker['count'] for marker in markers)
    lines.append(f'{"all":16} {"":8} {total:8d}')
    if failing:
        lines.append('')
        lines.append('failing markers:')
        lines += [marker_line(marker) for marker in failing]
    return lines


def verdict(markers, failing):
    ratios = [(marker['ratio'], marker['rule']) for marker in markers if marker['ratio'] is not None]
    largest = ''
    if ratios:
        ratio, rule = max(ratios, key=lambda entry: entry[0])
        largest = f', largest ratio {ratio:.1f} ({rule})'
    total = sum(marker['count'] for marker in markers)
    if failing:
        count = sum(marker['count'] for marker in failing)
        return f'antenna: FAIL {count} of {total} markers fail{largest}'
    return f'antenna: PASS {total} markers{largest}'


# Klayout run

def run_deck(args, deck, report, log):
    command = ['klayout', '-b', '-r', str(deck), '-rd', f'input={args.gds.resolve()}',
               '-rd', f'report={report.resolve()}', '-rd', f'threads={args.threads}', '-rd', 'run_mode=deep']
    if args.top:
        command += ['-rd', f'topcell={args.top}']
    say(f'running the deck on {args.gds}, threads {args.threads}, log {log}')
    started = time.time()
    with open(log, 'w') as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f'the deck ran longer than {args.timeout:g} s and was stopped')
        except OSError as error:
            raise CheckError(f'cannot start klayout: {error}')
    seconds = time.time() - started
    text = log.read_text(errors='replace')
    if status != 0:
        for line in text.splitlines()[-5:]:
            say(f'  {line}')
        raise CheckError(f'klayout exited with {status}, see {log}')

    # Klayout exits with 0 when the report cannot be written, so its log is read as well
    errors = [line for line in text.splitlines() if line.startswith('ERROR')]
    if errors:
        raise CheckError(f'{len(errors)} errors in {log}, the first: {errors[0][:200]}')

    # The deck echoes the thread count it took
    used = re.findall(r'will use (\d+) thread', text)
    if used != [str(args.threads)]:
        raise CheckError(f'the deck did not confirm {args.threads} threads in {log} (found {used})')
    say(f'deck finished in {seconds:.1f} s')
    return seconds


def klayout_version():
    try:
        return subprocess.run(['klayout', '-v'], capture_output=True, text=True, timeout=60).stdout.strip()
    except (OSError, subprocess.TimeoutExpired):
        return 'unknown'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds', type=Path)
    parser.add_argument('--top', help='top cell, else the file\'s own')
    parser.add_argument('--out', type=Path, required=True, help='folder for the deck, log, report and summary')
    parser.add_argument('--deck', type=Path, default=default_deck(), help='kit antenna deck')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--timeout', type=float, default=4 * 3600, help='seconds')
    parser.add_argument('--parse-only', action='store_true', help='judge the report already in --out')
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    deck = args.out / 'strict_antenna.drc'
    report = args.out / 'antenna.lyrdb'
    log = args.out / 'antenna.log'
    summary = args.out / 'summary.txt'
    summary.unlink(missing_ok=True)

    try:
        facts = [('layout', args.gds), ('top cell', args.top or '(from the file)')]
        if args.parse_only:
            say(f'judging the report {report} without a run')
            facts.append(('run time', 'no run, report judged alone'))
        else:
            if not args.gds.is_file():
                raise CheckError(f'no GDS {args.gds}')
            strict_deck(args.deck, deck)
            report.unlink(missing_ok=True)
            seconds = run_deck(args, deck, report, log)
            facts += [('deck', f'{deck}, from {args.deck}'), ('tool', klayout_version()),
                      ('threads', args.threads), ('run time', f'{seconds:.1f} s')]

        categories, markers = read_report(report, args.top)
        say(f'report: {report}, {len(categories)} rules, {len(markers)} items')
        failing = judge(categories, markers)
    except CheckError as error:
        say(str(error))
        line = f'antenna: FAIL {error}'
        summary.write_text(line + '\n')
        print(line)
        return 1

    lines = summary_lines(categories, markers, failing, facts)
    lines.append('')
    lines.append(verdict(markers, failing))
    summary.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines[len(facts):]))
    return 1 if failing else 0


if __name__ == '__main__':
    sys.exit(main())
