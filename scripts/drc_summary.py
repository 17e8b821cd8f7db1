#!/usr/bin/env python3
"""Summary of a detailed-route violation report (the router's -output_drc).

Counts the violations by type, layer, place (die edge or interior) and the
kinds of their sources, with one example of each, so that faults that the
router cannot move (fixed pins, power pads) stand out from the rest.

    scripts/drc_summary.py REPORT --die-width W --die-height H [--top N]

Any line that is not part of a violation record fails the script, and so
does a report with no violations section at all (an empty file).
"""
import argparse
import collections
import re
import sys

BBOX = re.compile(r'^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$')
SRCS = re.compile(r'^\s*srcs:(.*)$')
TYPE = re.compile(r'^violation type: (.+)$')
COMMENT = re.compile(r'^\s*(comment:.*|)$')


def place(x0, y0, x1, y1, width, height, edge):
    if x0 < edge:
        return 'west edge'
    if x1 > width - edge:
        return 'east edge'
    if y0 < edge:
        return 'south edge'
    if y1 > height - edge:
        return 'north edge'
    return 'interior'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('report')
    parser.add_argument('--die-width', type=float, required=True)
    parser.add_argument('--die-height', type=float, required=True)
    parser.add_argument('--edge', type=float, default=1.0, help='edge band in um')
    parser.add_argument('--top', type=int, default=30)
    args = parser.parse_args()

    counts = collections.Counter()
    example = {}
    current = None
    total = 0
    with open(args.report) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            match = TYPE.match(line)
            if match:
                current = {'type': match.group(1), 'srcs': ''}
                continue
            match = SRCS.match(line)
            if match and current is not None:
                current['srcs'] = match.group(1).strip()
                continue
            match = BBOX.match(line)
            if match and current is not None:
                x0, y0, x1, y1 = (float(match.group(i)) for i in range(1, 5))
                kinds = ' '.join(sorted({s.split(':')[0] for s in current['srcs'].split()}))
                key = (current['type'], match.group(5),
                       place(x0, y0, x1, y1, args.die_width, args.die_height, args.edge), kinds)
                counts[key] += 1
                example.setdefault(key, '(%.3f, %.3f) %s' % (x0, y0, current['srcs'][:80]))
                total += 1
                current = None
                continue
            if COMMENT.match(line) and current is not None:
                continue
            sys.exit('drc_summary: line %d not understood: %r' % (number, line))
    if total == 0:
        sys.exit('drc_summary: no violation records in %s' % args.report)
    print('%d violations in %s' % (total, args.report))
    for key, count in counts.most_common(args.top):
        print('%7d  %-22s %-4s %-11s %-10s %s' % ((count,) + key + (example[key],)))


if __name__ == '__main__':
    main()
