#!/usr/bin/env python3
"""Worst path of each OpenSTA path report given, with its largest stages.

Usage: worst_paths.py [--stages N] [--ns] LABEL=REPORT ...

Each REPORT is the text of report_checks (full format, with or without the fanout, cap and
slew columns); --ns reads its times in ns, as sign-off writes them, and prints ps. For each one the path of least slack
is printed as one row: the label, the slack, start and end point, and the N largest
increments of its data and clock paths, each with the instance and cell. A report that holds
no complete path, or a path whose slack cannot be read, stops the script with an error: an
excerpt is never written from a report that was not read in full.
"""
import re
import sys

POINT = re.compile(r'(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*(\S+)\s+\((\S+)\)\s*$')
SLACK = re.compile(r'^\s*(-?[0-9.]+)\s+slack\s+\((MET|VIOLATED)\)')


def paths(text):
    """Yield (start, end, slack, stages) for each path of a report."""
    block = None
    for line in text.splitlines():
        if line.startswith('Startpoint:'):
            if block is not None:
                raise ValueError('a path without a slack line before ' + line.strip())
            block = {'start': line.split(':', 1)[1].split('(')[0].strip(), 'stages': []}
        elif block is None:
            continue
        elif line.startswith('Endpoint:'):
            block['end'] = line.split(':', 1)[1].split('(')[0].strip()
        elif (m := POINT.search(line)) and '/' in m.group(3):
            block['stages'].append((float(m.group(1)), m.group(3), m.group(4)))
        elif (m := SLACK.match(line)):
            if 'end' not in block:
                raise ValueError('a path without an endpoint: ' + block['start'])
            yield block['start'], block['end'], float(m.group(1)), block['stages']
            block = None
    if block is not None:
        raise ValueError('the last path has no slack line: ' + block['start'])


def main(argv):
    count = 3
    scale = 1.0
    while argv and argv[0] in ('--stages', '--ns'):
        if argv[0] == '--ns':
            scale = 1000.0
            argv = argv[1:]
        elif len(argv) > 1:
            count = int(argv[1])
            argv = argv[2:]
        else:
            sys.exit(__doc__)
    if not argv:
        sys.exit(__doc__)
    for item in argv:
        label, _, path = item.partition('=')
        if not path:
            sys.exit(f'worst_paths: {item} is not LABEL=REPORT')
        with open(path) as handle:
            found = list(paths(handle.read()))
        if not found:
            sys.exit(f'worst_paths: no complete path in {path}')
        start, end, slack, stages = min(found, key=lambda entry: entry[2])
        largest = sorted(stages, key=lambda stage: -stage[0])[:count]
        text = ', '.join(f'{pin.rsplit("/", 1)[0]} ({cell}) {delay * scale:.1f} ps' for delay, pin, cell in largest)
        print(f'{label}\t{slack * scale:+.1f} ps\t{start} to {end}\t{text}')


if __name__ == '__main__':
    main(sys.argv[1:])
