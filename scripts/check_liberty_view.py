#!/usr/bin/env python3
"""Check a hand-off Liberty timing view written by write_timing_model.

Fails when
  * a timing() group of a pin names that same pin as its related_pin (a
    self-timed arc, which no timing tool can use),
  * a number in a values(...) or index_N(...) table is not finite or lies
    beyond +/- LIMIT ns (INF, NaN, or the remains of uninitialised memory),
  * a timing() group other than a clock tree path has no related_pin,
  * the file has no cell, no pin or no timing() group, or a line the reader
    does not understand inside a timing() group.

Usage: check_liberty_view.py [--limit NS] FILE...
Prints one line for each file and a closing verdict line.
"""
import argparse
import math
import re
import sys

GROUP = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*"?([^";]*)"?\s*;?\s*$')
TABLE = re.compile(r'^\s*(values|index_[123])\s*\(\s*(.*)\)\s*;?\s*$')


def numbers(text):
    """The numbers of a table line; raises ValueError on anything else."""
    found = []
    for row in re.findall(r'"([^"]*)"', text):
        for item in row.split(','):
            item = item.strip()
            if not item:
                continue
            found.append(float(item))   # float() reads INF and NAN too
    if not found:
        raise ValueError('empty table')
    return found


def check(path, limit):
    problems = []
    cells = pins = arcs = 0
    stack = []           # (group name, argument)
    related = None
    timing_type = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f'cannot read: {error}'], 0, 0, 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        match = GROUP.match(line)
        if match:
            name, argument = match.groups()
            stack.append((name, argument))
            if name == 'cell':
                cells += 1
            elif name == 'pin':
                pins += 1
            elif name == 'timing':
                arcs += 1
                related = None
                timing_type = None
            continue
        if stripped == '}':
            if not stack:
                problems.append(f'line {number}: unbalanced brace')
                continue
            name, _ = stack.pop()
            if (name == 'timing' and related is None
                    and timing_type not in ('min_clock_tree_path', 'max_clock_tree_path')):
                problems.append(f'line {number}: timing() group without related_pin')
            continue
        in_timing = any(name == 'timing' for name, _ in stack)
        table = TABLE.match(line)
        if table:
            try:
                for value in numbers(table.group(2)):
                    if not math.isfinite(value) or abs(value) > limit:
                        pin = next((a for n, a in reversed(stack) if n == 'pin'), '?')
                        problems.append(f'line {number}: pin {pin}: value {value:g} '
                                        f'outside +/-{limit:g}')
                        break
            except ValueError as error:
                problems.append(f'line {number}: unparsed table ({error}): {stripped}')
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute:
            if attribute.group(1) == 'timing_type' and stack and stack[-1][0] == 'timing':
                timing_type = attribute.group(2).strip()
            if attribute.group(1) == 'related_pin' and stack and stack[-1][0] == 'timing':
                related = attribute.group(2).strip()
                pin = next((a for n, a in reversed(stack) if n == 'pin'), None)
                if pin is not None and related == pin:
                    problems.append(f'line {number}: pin {pin}: timing arc related to itself')
            continue
        if in_timing and stripped:
            problems.append(f'line {number}: unparsed line in a timing group: {stripped}')
    if stack:
        problems.append('unbalanced braces at the end of the file')
    if cells == 0 or pins == 0 or arcs == 0:
        problems.append(f'{cells} cells, {pins} pins, {arcs} timing groups: not a timing view')
    return problems, cells, pins, arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--limit', type=float, default=1000.0,
                        help='largest magnitude of a table value, ns (default 1000)')
    parser.add_argument('files', nargs='+')
    args = parser.parse_args()
    failed = 0
    for path in args.files:
        problems, cells, pins, arcs = check(path, args.limit)
        if problems:
            failed += 1
            print(f'FAIL {path}: {len(problems)} problems ({pins} pins, {arcs} timing groups)')
            for problem in problems[:20]:
                print(f'  {problem}')
            if len(problems) > 20:
                print(f'  ... {len(problems) - 20} more')
        else:
            print(f'PASS {path}: {pins} pins, {arcs} timing groups')
    if failed:
        print(f'LIBERTY VIEW CHECK FAIL: {failed} of {len(args.files)} views')
        return 1
    print(f'LIBERTY VIEW CHECK PASS: {len(args.files)} views')
    return 0


if __name__ == '__main__':
    sys.exit(main())
