#!/usr/bin/env python3
import argparse
import re
import sys


def output_arcs(path):
    text = open(path).read()
    arcs = {}
    for pin in re.finditer(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        start = pin.end()
        depth = 1
        end = start
        while depth and end < len(text):
            if text[end] == '{':
                depth += 1
            elif text[end] == '}':
                depth -= 1
            end += 1
        body = text[start:end]
        if not re.search(r'direction\s*:\s*output\s*;', body):
            continue
        for count, timing in enumerate(re.finditer(r'timing\s*\(\s*\)\s*\{(.*?related_pin.*?)(?=timing\s*\(\s*\)|\Z)', body, re.S)):
            group = timing.group(1)
            kind = re.search(r'timing_type\s*:\s*(\w+)', group)
            if not kind or kind.group(1) not in ('rising_edge', 'falling_edge'):
                continue
            related = re.search(r'related_pin\s*:\s*"?([^";\s]+)', group).group(1)
            for table in ('cell_rise', 'cell_fall'):
                found = re.search(table + r'\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)\s*;', group, re.S)
                if found:
                    values = [float(v) for v in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', found.group(1))]
                    arcs[(pin.group(1), related, kind.group(1), count, table)] = values
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slow', required=True)
    parser.add_argument('--fast', required=True)
    parser.add_argument('--label', default='')
    args = parser.parse_args()

    slow = output_arcs(args.slow)
    fast = output_arcs(args.fast)
    problems = []
    if not slow:
        problems.append(f'no clock-to-output arc in {args.slow}')
    if set(slow) != set(fast):
        problems.append(f'the views have different arcs ({len(slow)} slow, {len(fast)} fast)')
    # A fast view written with the slow corner also loaded carries the slow delays, which hides hold misses at
    # the next level. The corners' tables have their own slew and load indices, so the smallest delay of each
    # table, at its smallest slew and load, is compared.
    ratios = []
    for key in sorted(set(slow) & set(fast)):
        if not slow[key] or not fast[key]:
            problems.append(f'{key[0]} from {key[1]}: empty table')
            continue
        slow_value = min(slow[key])
        fast_value = min(fast[key])
        if fast_value >= slow_value:
            problems.append(f'{key[0]} from {key[1]} {key[4]}: fast {fast_value} is not below slow {slow_value}')
            continue
        ratios.append(fast_value / slow_value)

    for problem in problems[:10]:
        print(f'liberty_corners: {args.label} {problem}')
    if problems:
        print(f'liberty_corners: {args.label} FAIL, {len(problems)} problems')
        return 1
    print(f'liberty_corners: {args.label} {len(slow)} clock-to-output tables, fast at {min(ratios):.2f} to '
          f'{max(ratios):.2f} of slow, PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
