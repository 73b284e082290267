#!/usr/bin/env python3
"""Worst setup paths of a report_checks -format full_clock_expanded -fields {input_pins} report,
split into clock arrivals and cell and wire delay, as a reStructuredText table."""
import argparse
import re
import sys
from collections import Counter

LINE = re.compile(r'^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)')


def parse(path):
    text = open(path).read()
    locations = {}
    for side, pin, rest in re.findall(r'^location (start|end) (\S+) (.*)$', text, re.M):
        locations[(side, pin.rsplit('/', 1)[0] if '/' in pin else pin)] = rest.strip()
    paths = []
    for chunk in re.split(r'\n(?=Startpoint: )', text):
        if not chunk.startswith('Startpoint:'):
            continue
        group = re.search(r'^Path Group: (\S+)', chunk, re.M)
        slack = re.search(r'^\s+(-?\d+\.\d+)\s+slack', chunk, re.M)
        if not group or not slack:
            raise SystemExit(f'{path}: a path without a group or a slack')
        start = re.search(r'^Startpoint: (\S+)', chunk, re.M).group(1)
        end = re.search(r'^Endpoint: (\S+)', chunk, re.M).group(1)
        arrival_part, required_part = chunk.split('data arrival time', 1)
        points = [m.groups() for m in map(LINE.match, arrival_part.splitlines()) if m]
        capture = [m.groups() for m in map(LINE.match, required_part.splitlines()) if m]
        if not points:
            raise SystemExit(f'{path}: path to {end} has no points')

        # The launch clock ends at the start register's clock pin, the first pin of the start instance.
        start_index = next((i for i, point in enumerate(points) if point[2].rsplit('/', 1)[0] == start), None)
        if start_index is None:
            start_index = next(i for i, point in enumerate(points) if point[2] == start)
            launch = 0.0
        else:
            launch = float(points[start_index][1])
        capture_clock = next((float(point[1]) for point in capture if point[2].rsplit('/', 1)[0] == end), None)
        period = float(capture[0][1]) if capture else 0.0
        cell = wire = 0.0
        cells = Counter()
        previous = points[start_index][2].rsplit('/', 1)[0]
        for increment, _, pin, master in points[start_index + 1:]:
            instance = pin.rsplit('/', 1)[0] if '/' in pin else pin
            if instance == previous:
                cell += float(increment)
                cells[master] += 1
            else:
                wire += float(increment)
            previous = instance
        paths.append(dict(group=group.group(1), slack=float(slack.group(1)), start=start, end=end,
                          launch=launch, capture=None if capture_clock is None else capture_clock - period,
                          cell=cell, wire=wire, cells=cells,
                          start_at=locations.get(('start', start), ''),
                          end_at=locations.get(('end', end), '')))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--group', default='clk')
    parser.add_argument('--count', type=int, default=20)
    args = parser.parse_args()
    paths = sorted((p for p in parse(args.report) if p['group'] == args.group), key=lambda p: p['slack'])
    if not paths:
        sys.exit(f'{args.report}: no path in group {args.group}')
    rows = []
    for p in paths[:args.count]:
        buffers = sum(n for master, n in p['cells'].items() if re.match(r'sg13g2_(buf|inv)_', master))
        capture = '' if p['capture'] is None else f"{p['capture']:.3f}"
        rows.append([f"{p['slack']:.3f}", p['start'], p['end'], f"{p['launch']:.3f}", capture,
                     f"{p['cell']:.3f}", f"{p['wire']:.3f}", str(sum(p['cells'].values())), str(buffers),
                     p['start_at'], p['end_at']])
    header = ['slack', 'start', 'end', 'launch clk', 'capture clk', 'cell', 'wire', 'cells', 'buf/inv',
              'start at', 'end at']
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = ' '.join('=' * w for w in widths)
    print(rule)
    print(' '.join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for r in rows:
        print(' '.join(c.ljust(w) for c, w in zip(r, widths)))
    print(rule)


if __name__ == '__main__':
    main()
