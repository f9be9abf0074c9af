#!/usr/bin/env python3
"""Group the endpoints that flow/unit_slack.tcl wrote by unit, and print one table row per unit: the
endpoints, their summed slack (the total negative slack where all fail), the worst slack, and the
worst path with its logic depth and its share of cell and wire delay. Usage: unit_slack.py TSV [TITLE]"""
import re
import sys


def unit_of(endpoint, startpoint):
    """The unit that a path belongs to, by the names of its ends."""
    def is_port(pin):
        return '/' not in pin
    if is_port(startpoint) or is_port(endpoint):
        return 'port paths'
    if 'u_macro' in endpoint:
        return 'SRAM inputs'
    if 'u_macro' in startpoint:
        return 'SRAM outputs'
    for side in (endpoint, startpoint):
        if side.startswith(('u_cdc.', 'u_ring.', 'u_ring_rst_sync', 'u_core_rst_sync')):
            return 'ring crossings and ring'
    top = endpoint.split('.')[0].split('/')[0]
    band = {'h': 'harmonic', 'f': 'fundamental'}
    match = re.match(r'u_([hf])_(fir|acorr|retune|lib)$', top)
    if match:
        which, kind = match.groups()
        if kind == 'fir':
            name = re.sub(r'\$.*', '', endpoint)
            if '.u_slice.' in name:
                register = re.sub(r'\[\d+\]', '', name.split('.u_slice.')[1])
                return f'{band[which]} filter, slice {register}'
            if '.u_tree.' in name:
                register = re.sub(r'\[\d+\]', '', name.split('.u_tree.')[1])
                return f'{band[which]} filter, adder tree {register}'
            register = re.sub(r'\[\d+\]', '', name.split('.', 1)[1])
            return f'{band[which]} filter, {register}'
        if kind == 'retune':
            if '.u_cordic.' in endpoint:
                return f'{band[which]} CORDIC'
            return f'{band[which]} retune'
        if kind == 'acorr':
            return f'{band[which]} autocorrelator'
        return f'{band[which]} library'
    names = {'u_cordic': 'CORDIC (shared by both bands)', 'u_line_buffer': 'line buffer', 'u_combine': 'combine', 'u_output': 'output', 'u_input': 'input',
             'u_regs': 'registers'}
    return names.get(top, top)


def main():
    rows = {}
    header = None
    with open(sys.argv[1]) as source:
        for line in source:
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                sys.exit(f'unit_slack.py: unreadable line: {line.strip()}')
            row = dict(zip(header, fields))
            unit = unit_of(row['endpoint'], row['startpoint'])
            entry = rows.setdefault(unit, {'count': 0, 'tns': 0.0, 'worst': None})
            slack = float(row['slack_ns'])
            entry['count'] += 1
            entry['tns'] += slack
            if entry['worst'] is None or slack < float(entry['worst']['slack_ns']):
                entry['worst'] = row
    if header is None:
        sys.exit('unit_slack.py: no header read')
    title = sys.argv[2] if len(sys.argv) > 2 else sys.argv[1]
    total = sum(entry['count'] for entry in rows.values())
    print(f'{title}: {total} endpoints, total slack {sum(e["tns"] for e in rows.values()):.1f} ns in all')
    print(f'{"unit":44} {"ends":>5} {"sum ns":>8} {"WNS ns":>7} {"depth":>5} {"bufs":>4} {"cell":>5} {"wire":>5}  worst path')
    for unit, entry in sorted(rows.items(), key=lambda item: float(item[1]['worst']['slack_ns'])):
        worst = entry['worst']
        cell, wire = float(worst['cell_ns']), float(worst['wire_ns'])
        share = cell + wire
        start = re.sub(r'\$_[A-Z0-9_]+', '', worst['startpoint'])
        end = re.sub(r'\$_[A-Z0-9_]+', '', worst['endpoint'])
        print(f'{unit:44} {entry["count"]:5d} {entry["tns"]:8.1f} {float(worst["slack_ns"]):7.3f} {worst["depth"]:>5} '
              f'{worst["buffers"]:>4} {100 * cell / share:4.0f}% {100 * wire / share:4.0f}%  {start} -> {end}')


if __name__ == '__main__':
    main()
