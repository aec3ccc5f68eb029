#!/usr/bin/env python3
# ============================================================================
# unit_area.py : cells, registers and area of each unit
# ============================================================================

import argparse
import re
import sys
from collections import Counter


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*area\s*:\s*([\d.]+)', line)
                if found and cell is not None and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def unit_of(name, depth):
    parts = name.lstrip('\\').split('.')
    if len(parts) == 1:
        return '(own)'
    return '.'.join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--depth', type=int, default=1)
    parser.add_argument('--registers', default=r'dfrb|sdfrb|sdfbb|dllr|dlhr|dlhq')
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    register = re.compile(args.registers)
    cells, registers, area = Counter(), Counter(), Counter()
    unknown = set()
    instance = re.compile(r'\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(')

    with open(args.netlist) as netlist:
        for line in netlist:
            found = instance.match(line)
            if not found:
                continue
            master, name = found.groups()
            if master.startswith('RM_IHPSG13_'):
                continue
            if master not in areas:
                unknown.add(master)
                continue
            unit = unit_of(name, args.depth)
            cells[unit] += 1
            area[unit] += areas[master]
            if register.search(master):
                registers[unit] += 1

    if unknown:
        sys.exit(f'unit_area: no area for {", ".join(sorted(unknown))}')
    if not cells:
        sys.exit(f'unit_area: no cells read from {args.netlist}')

    print(f'{"unit":40s} {"cells":>8s} {"registers":>10s} {"area_um2":>12s}')
    for unit in sorted(cells):
        print(f'{unit:40s} {cells[unit]:8d} {registers[unit]:10d} {area[unit]:12.0f}')
    print(f'{"total":40s} {sum(cells.values()):8d} {sum(registers.values()):10d} '
          f'{sum(area.values()):12.0f}')


if __name__ == '__main__':
    main()
