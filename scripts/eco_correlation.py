#!/usr/bin/env python3
"""Set the ECO's slack estimate against a later measure of the same endpoints.

Usage: eco_correlation.py ESTIMATE MEASURE [MEASURE ...] [--count N] [--limit NS] [--label TEXT]

ESTIMATE is an endpoint report that flow/eco.tcl writes (report_checks -format end). Each MEASURE
is either such a report (the next round's start, on extracted wires) or a sign-off timing table
(sta.tsv of one mode and corner); with several, an endpoint takes its worst slack over them. The
N worst setup and N worst hold endpoints of the estimate are compared.
"""
import argparse
import re
import sys

END_LINE = re.compile(r'^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$')
GROUP_LINE = re.compile(r'^(max_delay/setup|min_delay/hold) group (.+)$')


def fail(message):
    print(f'FAIL  eco correlation: {message}')
    sys.exit(1)


def endpoint_name(pin, cell):
    return pin


def read_report(path):
    slacks = {'max': {}, 'min': {}}
    side = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip('\n')
            if not line.strip():
                continue
            group = GROUP_LINE.match(line)
            if group:
                side = 'max' if group.group(1).startswith('max') else 'min'
                continue
            if line.startswith(('Endpoint', '---', ' ')) or line == 'No paths found.':
                continue
            match = END_LINE.match(line)
            if not match or side is None:
                fail(f'{path}:{number}: line not understood: {line}')
            pin, slack = match.group(1), float(match.group(5))
            table = slacks[side]
            table[pin] = min(slack, table.get(pin, slack))
    if not slacks['max'] or not slacks['min']:
        fail(f'{path}: no setup or no hold endpoints')
    return slacks


def read_signoff(path):
    slacks = {'max': {}, 'min': {}}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            fields = raw.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            if len(fields) != 7 or fields[1] not in ('max', 'min'):
                fail(f'{path}:{number}: slack line not understood')
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f'{path}:{number}: slack not a number')
            table = slacks[fields[1]]
            table[fields[5]] = min(slack, table.get(fields[5], slack))
    if not slacks['max'] and not slacks['min']:
        fail(f'{path}: no slack lines')
    return slacks


def read_any(path):
    return read_signoff(path) if path.endswith('.tsv') else read_report(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('estimate')
    parser.add_argument('measure', nargs='+')
    parser.add_argument('--count', type=int, default=100)
    parser.add_argument('--limit', type=float, default=0.050)
    parser.add_argument('--label', default='')
    args = parser.parse_args()

    estimate = read_report(args.estimate)
    measure = {'max': {}, 'min': {}}
    for path in args.measure:
        for side, table in read_any(path).items():
            for pin, slack in table.items():
                measure[side][pin] = min(slack, measure[side].get(pin, slack))

    failed = []
    label = f' {args.label}' if args.label else ''
    summary = []
    for side, name in (('max', 'setup'), ('min', 'hold')):
        worst = sorted(estimate[side].items(), key=lambda item: item[1])[:args.count]
        missing = [pin for pin, _ in worst if pin not in measure[side]]
        if missing:
            fail(f'{name}: {len(missing)} endpoints not in the measure, first {missing[0]}')
        differences = [(measure[side][pin] - slack, pin, slack) for pin, slack in worst]
        largest = max(differences, key=lambda item: abs(item[0]))
        mean = sum(item[0] for item in differences) / len(differences)
        within = sum(1 for item in differences if abs(item[0]) <= args.limit)
        measured_worst = min(measure[side][pin] for pin, _ in worst)
        if abs(largest[0]) > args.limit:
            failed.append(name)
        print(f'  {name}: {len(worst)} worst endpoints of the estimate; worst slack estimated '
              f'{worst[0][1]:+.3f} ns, measured {measured_worst:+.3f} ns; difference mean '
              f'{mean * 1000:+.0f} ps, largest {largest[0] * 1000:+.0f} ps at {largest[1]} '
              f'(estimated {largest[2]:+.3f} ns); {within} within {args.limit * 1000:.0f} ps')
        summary.append(f'{name} largest {largest[0] * 1000:+.0f} ps')
    verdict = 'FAIL' if failed else 'pass'
    print(f'{verdict}  eco correlation{label}: {", ".join(summary)} over the {args.count} worst '
          f'endpoints (limit {args.limit * 1000:.0f} ps)')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
