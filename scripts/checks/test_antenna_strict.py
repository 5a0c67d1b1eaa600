#!/usr/bin/env python3
"""Tests of the strict antenna check"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE / 'antenna_strict.py'
sys.path.insert(0, str(HERE))
import antenna_strict  # noqa: E402

TOP = 'antenna_case'


def say(text):
    print(f'test_antenna_strict: {text}', flush=True)


def run_check(gds, out, *options, threads=1):
    command = [sys.executable, str(CHECK), str(gds), '--top', TOP, '--out', str(out), '--threads', str(threads)]
    command += list(options)
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    lines = result.stdout.strip().splitlines()
    (out / 'check.txt').write_text(result.stdout + result.stderr)
    return result.returncode, lines[-1] if lines else '(no output)', time.time() - started


def damage_report(source, out, edit):
    out.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    damaged = edit(text)
    if damaged == text:
        raise SystemExit(f'test_antenna_strict: the damage to {source} changed nothing')
    (out / 'antenna.lyrdb').write_text(damaged)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cases', type=Path, help='folder of the test layouts and cases.txt')
    parser.add_argument('--threads', type=int, default=1)
    args = parser.parse_args()
    folder = args.cases
    ratios = {}
    for line in (folder / 'cases.txt').read_text().splitlines():
        name, ratio = line.split()
        ratios[name] = float(ratio)

    # Expected exit status and last line of each run
    outcomes = []

    def expect(name, status, pattern, result):
        got_status, line, seconds = result
        good = got_status == status and re.search(pattern, line) is not None
        outcomes.append(good)
        word = 'as expected' if good else f'UNEXPECTED (exit {got_status}, wanted {status} and /{pattern}/)'
        say(f'{name}: {line}, {seconds:.1f} s, {word}')

    def largest(name):
        return re.escape(f'largest ratio {ratios[name]:.1f} (Ant.b_Metal1)')

    # Run the deck on the test layouts
    expect('bare wire', 1, r'^antenna: FAIL 14 of 14 markers fail, ' + largest('bare'),
           run_check(folder / 'bare.gds', folder / 'bare', threads=args.threads))
    expect('diode on Metal1', 0, r'^antenna: PASS 0 markers',
           run_check(folder / 'diode_metal1.gds', folder / 'diode_metal1', threads=args.threads))
    expect('diode through Metal2 only', 1, r'^antenna: FAIL 14 of 14 markers fail, ' + largest('diode_metal2'),
           run_check(folder / 'diode_metal2.gds', folder / 'diode_metal2', threads=args.threads))
    expect('ratio 210', 1, r'^antenna: FAIL 14 of 14 markers fail, ' + largest('ratio_210'),
           run_check(folder / 'ratio_210.gds', folder / 'ratio_210', threads=args.threads))
    expect('ratio 230', 1, r'^antenna: FAIL 14 of 14 markers fail, ' + largest('ratio_230'),
           run_check(folder / 'ratio_230.gds', folder / 'ratio_230', threads=args.threads))

    # Show that the kit's own deck passes the diode that only Metal2 joins
    kit_out = folder / 'kit_deck'
    kit_out.mkdir(exist_ok=True)
    kit_report = kit_out / 'antenna.lyrdb'
    kit_report.unlink(missing_ok=True)
    started = time.time()
    with open(kit_out / 'antenna.log', 'w') as log:
        status = subprocess.run(['klayout', '-b', '-r', str(antenna_strict.default_deck()),
                                 '-rd', f'input={(folder / "diode_metal2.gds").resolve()}', '-rd', f'topcell={TOP}',
                                 '-rd', f'report={kit_report.resolve()}', '-rd', f'threads={args.threads}'],
                                stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
    if status != 0 or not kit_report.is_file():
        result = (1, f'kit deck: no report, exit {status}', time.time() - started)
    else:
        items = kit_report.read_text().count('<item>')
        result = (0, f'kit deck: {items} markers', time.time() - started)
    expect('kit deck, diode through Metal2 only', 0, r'^kit deck: 0 markers$', result)

    # Inputs that must stop the check
    expect('missing GDS', 1, r'^antenna: FAIL no GDS ',
           run_check(folder / 'absent.gds', folder / 'absent', threads=args.threads))
    expect('wrong top cell', 1, r'^antenna: FAIL klayout exited with 1',
           run_check(folder / 'bare.gds', folder / 'wrong_top', '--top', 'porlock', threads=args.threads))
    expect('time-out', 1, r'^antenna: FAIL the deck ran longer than 1 s',
           run_check(folder / 'bare.gds', folder / 'timeout', '--timeout', '1', threads=args.threads))

    changed_deck = folder / 'changed_deck' / 'antenna.drc'
    changed_deck.parent.mkdir(exist_ok=True)
    changed_deck.write_text(antenna_strict.default_deck().read_text().replace('area(d) > 0.16 ? 1 : 0', 'area(d) > 0.2 ? 1 : 0'))
    expect('changed kit deck', 1, r'^antenna: FAIL edit "diode flag held at 0" matched 0 times',
           run_check(folder / 'bare.gds', folder / 'changed_deck', '--deck', str(changed_deck), threads=args.threads))

    # Damaged reports, judged without a run
    report_210 = folder / 'ratio_210' / 'antenna.lyrdb'
    damage_report(report_210, folder / 'truncated', lambda text: text[:len(text) // 2])
    expect('truncated report', 1, r'^antenna: FAIL cannot parse ',
           run_check(folder / 'ratio_210.gds', folder / 'truncated', '--parse-only'))
    damage_report(report_210, folder / 'no_rule',
                  lambda text: re.sub(r'<category>\s*<name>Ant\.i</name>.*?</category>', '', text, flags=re.S))
    expect('report without rule Ant.i', 1, r'^antenna: FAIL .* lacks rule Ant\.i, ',
           run_check(folder / 'ratio_210.gds', folder / 'no_rule', '--parse-only'))
    damage_report(report_210, folder / 'bad_value', lambda text: text.replace('[#m1_ratio] float: ', '[#m1_ratio] float: x', 1))
    expect('report with an unreadable value', 1, r'^antenna: FAIL item 1 of .*cannot read value',
           run_check(folder / 'ratio_210.gds', folder / 'bad_value', '--parse-only'))
    shutil.rmtree(folder / 'no_report', ignore_errors=True)
    (folder / 'no_report').mkdir()
    expect('no report', 1, r'^antenna: FAIL no report ',
           run_check(folder / 'ratio_210.gds', folder / 'no_report', '--parse-only'))

    matched = sum(outcomes)
    verdict = 'PASS' if matched == len(outcomes) else 'FAIL'
    print(f'antenna-strict-test: {verdict} {matched} of {len(outcomes)} cases as expected')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
