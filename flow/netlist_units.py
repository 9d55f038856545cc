#!/usr/bin/env python3
"""Count cells and registers of a flat netlist by top-level unit."""
import argparse
import collections
import re

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(')
REGISTER = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF)')
SKIP = {'module', 'input', 'output', 'wire', 'assign', 'endmodule', 'inout', 'reg'}


def unit_of(name):
    name = name.lstrip('\\')
    match = re.match(r'(u_\w+)', name)
    return match.group(1) if match else '(top)'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    args = parser.parse_args()
    cells = collections.Counter()
    registers = collections.Counter()
    macros = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in SKIP:
                continue
            master, name = match.groups()
            unit = unit_of(name)
            if master.startswith('fake'):
                macros[unit] += 1
                continue
            if 'ASAP7' not in master:
                continue
            cells[unit] += 1
            if REGISTER.match(master):
                registers[unit] += 1
    print(f'{"unit":<14} {"cells":>8} {"registers":>10} {"macros":>7}')
    for unit in sorted(cells):
        print(f'{unit:<14} {cells[unit]:>8} {registers[unit]:>10} {macros[unit]:>7}')
    print(f'{"total":<14} {sum(cells.values()):>8} {sum(registers.values()):>10} {sum(macros.values()):>7}')


if __name__ == '__main__':
    main()
