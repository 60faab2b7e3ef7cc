#!/usr/bin/env python3
"""Sort the failing endpoints of a timing report by class, and split the
worst path of each class into its clock, cell and wire parts.

Input: the JSON that grade_paths.tcl writes (OpenSTA's report_checks
-format json, one path an endpoint). Output: a table of the classes with
their count of failing endpoints and worst slack, and for each class the
worst path's launch and capture clock latency, clock-to-output and logic
cell delay, wire delay and levels of logic. A file that holds no report
fails, and so does a path whose parts don't add up to its arrival.
"""
import argparse
import json
import re
import sys

MEMORIES = ('fakeram_', 'fakeregfile_')

# Units of the tile by the instance names of their registers, and of the top.
UNITS = [
    ('pattern decoders', r'u_decoder\b'),
    ('bank rotation', r'u_bank_map\b'),
    ('chase front', r'u_front\b'),
    ('chase select', r'u_select\b'),
    ('symbol delay', r'u_delay\b'),
    ('tile control', r'u_ctrl\b'),
    ('counters', r'u_counters\b'),
    ('stream skids', r'u_(in|out)_skid\b'),
    ('collector', r'u_collector\b'),
    ('spine fan-out', r'u_distributor\b'),
    ('top registers', r'u_top_regs\b|u_regs\b'),
    ('ring', r'u_ring_(node|host)\b'),
]


def load(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find('{"checks"')
    if start < 0:
        sys.exit(f'grade_paths: no report in {path}')
    return json.loads(text[start:])['checks']


def local(pin):
    """The pin's name inside its tile copy, and the copy (or '')."""
    match = re.match(r'(u_tile\d+)/(.*)', pin)
    return (match.group(2), match.group(1)) if match else (pin, '')


def unit_of(pin):
    name, _ = local(pin)
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return ''


def classify(check, memory_pins):
    start, end = check['startpoint'], check['endpoint']
    if check['type'] == 'path_delay' or re.search(r'u_sync[^/]*\.meta', end):
        return 'crossings'
    if start in memory_pins:
        return 'memory output'
    if end in memory_pins:
        return 'memory input'
    if '/' not in start or '/' not in end:
        return 'ports'
    if re.match(r'u_tile\d+/', end) and not re.match(r'u_tile\d+/', start):
        return 'spine fan-out'
    if re.match(r'u_tile\d+/', start) and not re.match(r'u_tile\d+/', end):
        return unit_of(end) or 'tile outputs'
    return unit_of(end) or unit_of(start) or 'other'


def parts(check):
    """Clock, cell and wire parts of a path, in ps."""
    source_clock = check.get('source_clock_path', [])
    target_clock = check.get('target_clock_path', [])
    points = check['source_path']
    launch = source_clock[-1]['arrival'] - source_clock[0]['arrival'] if source_clock else 0.0
    capture = target_clock[-1]['arrival'] - target_clock[0]['arrival'] if target_clock else 0.0
    start_arrival = source_clock[-1]['arrival'] if source_clock else 0.0
    if check['type'] == 'path_delay':
        # a bound (set_max_delay -ignore_clock_latency): the arrival counts
        # from the launching register's clock pin and the required time from
        # the bound alone, so neither clock's latency enters
        launch = capture = float('nan')
    cells = wires = 0.0
    levels = 0
    previous = start_arrival
    for index, point in enumerate(points):
        step = point['arrival'] - previous
        previous = point['arrival']
        if index == 0 and not source_clock:
            # a port: its input delay
            cells += step
        elif 'capacitance' in point:
            cells += step
            levels += 1
        else:
            wires += step
    arrival = points[-1]['arrival']
    if abs(start_arrival + cells + wires - arrival) > 1e-13:
        sys.exit(f"grade_paths: parts of {check['endpoint']} don't add up")
    return {
        'launch': launch * 1e12, 'capture': capture * 1e12, 'cells': cells * 1e12,
        'wires': wires * 1e12, 'levels': levels, 'margin': check.get('margin', 0.0) * 1e12,
        'slack': check['slack'] * 1e12, 'arrival': arrival * 1e12,
        'required': check['required_time'] * 1e12,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reports', nargs='+', help='JSON reports, each labelled as LABEL=FILE')
    parser.add_argument('--rst', help='write the tables as reStructuredText here')
    args = parser.parse_args()

    out = []
    for item in args.reports:
        label, _, path = item.partition('=')
        checks = load(path)
        memory_pins = set()
        for check in checks:
            for key in ('source_path', 'target_clock_path'):
                for point in check.get(key, []):
                    if point.get('cell', '').startswith(MEMORIES):
                        memory_pins.add(point['pin'])
        classes = {}
        for check in checks:
            classes.setdefault(classify(check, memory_pins), []).append(check)
        out.append(f'{label}: {len(checks)} failing endpoints')
        out.append(f"{'class':16} {'ends':>5} {'slack':>7} {'launch':>7} {'capture':>7} {'cells':>7} "
                   f"{'wires':>6} {'lvls':>4} {'setup':>6}  worst path")
        rows = []
        for name, members in classes.items():
            worst = min(members, key=lambda check: check['slack'])
            figures = parts(worst)
            rows.append((figures['slack'], name, len(members), figures, worst))
        for slack, name, count, figures, worst in sorted(rows, key=lambda row: row[0]):
            out.append(f"{name:16} {count:5d} {slack:7.1f} {figures['launch']:7.1f} {figures['capture']:7.1f} "
                       f"{figures['cells']:7.1f} {figures['wires']:6.1f} {figures['levels']:4d} "
                       f"{figures['margin']:6.1f}  {worst['startpoint']} -> {worst['endpoint']}")
        out.append('')
    text = '\n'.join(out)
    print(text)
    if args.rst:
        with open(args.rst, 'w') as handle:
            handle.write('::\n\n' + '\n'.join('   ' + line if line else '' for line in out) + '\n')


if __name__ == '__main__':
    main()
