#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# antenna_margin.py : gate pins near an antenna limit in a check_antennas report
# ---------------------------------------------------------------------------
# Usage: antenna_margin.py REPORT MARGIN
# Reads the report of check_antennas -verbose and prints, once for each gate
# pin, its net, instance and pin, tab-separated, where some ratio lies above
# (100 - MARGIN) percent of its required ratio. Stops with an error on a
# report without nets or with a ratio line it cannot pair.
import re
import sys

report, margin = sys.argv[1], float(sys.argv[2])
net = pin = None
value = None
nets = 0
near = {}
with open(report) as lines:
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith('Net:'):
            net, pin, value = text[4:].strip(), None, None
            nets += 1
        elif text.startswith('Pin:'):
            pin = text[4:].strip().split(' (')[0].strip()
        elif text.startswith('Layer:') or not text:
            continue
        elif re.match(r'(Partial|Cumulative) (side )?area ratio:\s+[\d.]+$', text):
            if value is not None or net is None or pin is None:
                sys.exit(f'antenna_margin.py: {report}:{number}: ratio without its required ratio or pin')
            value = float(text.split(':')[1])
        elif re.match(r'Required ratio:\s+[\d.]+ \(', text):
            if value is None:
                sys.exit(f'antenna_margin.py: {report}:{number}: required ratio without a ratio')
            required = float(text.split(':')[1].split('(')[0])
            if required > 0 and value > required * (1 - margin / 100):
                near.setdefault((net, pin), None)
            value = None
        elif re.match(r'(Found|Number|Total|Antenna|Violat|Checking|Note|\[|-)', text):
            continue
        else:
            sys.exit(f'antenna_margin.py: {report}:{number}: line not understood: {text}')
if not nets:
    sys.exit(f'antenna_margin.py: {report} holds no net')
for net, pin in near:
    instance, _, term = pin.rpartition('/')
    print(f'{net}\t{instance}\t{term}')
