#!/usr/bin/env python3
# ============================================================================
# added_cells.py : cells added by layout, by class
# ============================================================================
"""Compare a synthesized netlist with a final DEF and count the cells that
layout added, resized or removed, by the class that the instance name or
master gives. Usage: added_cells.py SYNTH.v FINAL.def"""

import collections
import re
import sys

PHYSICAL = ('FILLER', 'TAPCELL', 'DECAP')

# Name prefixes of inserted cells, first match wins
CLASSES = [
    ('hold', 'hold buffers'),
    ('rebuffer', 'setup buffers'),
    ('split', 'setup buffers'),
    ('load_slew', 'design-rule buffers'),
    ('max_', 'design-rule buffers'),
    ('wire', 'design-rule buffers'),
    ('clkbuf', 'clock tree'),
    ('clkload', 'clock tree'),
    ('input', 'port buffers'),
    ('output', 'port buffers'),
    ('port_buffer', 'port buffers'),
    ('port_tie', 'tie cells'),
    ('scan_enable', 'scan-enable tree'),
    ('scan_head_delay', 'delay cells'),
    ('remap', 'rebuilt logic'),
]


def plain(name):
    return name.replace('\\', '').strip()


def synth_cells(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(', text, re.M):
        master, name = match.group(1), match.group(2)
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout', 'endmodule'):
            continue
        cells[plain(name)] = master
    return cells


def def_cells(path):
    cells = {}
    text = open(path).read()
    if '\nCOMPONENTS' not in text or 'END COMPONENTS' not in text:
        sys.exit(f'added_cells: {path} has no COMPONENTS section')
    body = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)', body, re.M):
        if not match.group(2).startswith(PHYSICAL):
            cells[plain(match.group(1))] = match.group(2)
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before = synth_cells(sys.argv[1])
    after = def_cells(sys.argv[2])
    if not before or not after:
        sys.exit('added_cells: no cells read')
    counts = collections.Counter()
    for name, master in after.items():
        if name in before:
            counts['synthesized, kept' if before[name] == master else 'synthesized, resized'] += 1
            continue
        kind = 'other inserted'
        for prefix, label in CLASSES:
            if name.startswith(prefix):
                kind = label
                break
        if master.startswith('TIE'):
            kind = 'tie cells'
        if kind == 'hold buffers' and master.startswith('HB'):
            kind = 'hold delay cells'
        counts[kind] += 1
    counts['synthesized, removed'] = sum(1 for name in before if name not in after)
    print(f'{"class":<24} {"cells":>8}')
    for label, value in sorted(counts.items()):
        print(f'{label:<24} {value:>8}')
    print(f'{"synthesized":<24} {len(before):>8}')
    print(f'{"placed":<24} {len(after):>8}')


if __name__ == '__main__':
    main()
