#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind.

Reads the sign-off run's power/instances.tsv (each instance's internal, switching and
leakage power on the workload), the routed netlist for connectivity, the limits file for
the macro power that the sign-off configuration adds to each macro instance, and the run's
report.json, whose total the breakdown must match. Writes reStructuredText tables.

Kinds: macro power added by the configuration; macro Liberty internal and switching power
(clock pins above all); clock network (tree buffers and clock gates); sequential (flops and
latches); combinational (everything else); leakage (every cell and macro).

Units are the top-level instances (u_*). A cell without a unit in its name (synthesis and
repair cells) takes the unit that most of its named neighbours have, found through the
netlist; clock network cells form a unit of their own.
"""
import argparse
import collections
import json
import re
import sys
import tomllib

CLOCK_NAME = re.compile(r'^(clkbuf|clkload|macro_clkbuf|core_clk_root|apb_clk_root)')
SEQUENTIAL = re.compile(r'^(SDF|DFF|DLL|DHL)')
UNIT = re.compile(r'^(u_[A-Za-z0-9_]+)')
INSTANCE = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(')
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f"{path} has an unknown header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} holds a value that is not a number")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_netlist(path):
    """Instance to the nets on its pins, by pin name."""
    pins = {}
    text = open(path).read()
    for statement in text.split(';'):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        name = match.group(2).lstrip('\\').strip()
        pins[name] = {pin: net.strip().lstrip('\\').strip() for pin, net in PIN.findall(statement)}
    if not pins:
        fail(f"{path} holds no instance")
    return pins


def units_of(names, netlist, clock):
    unit = {}
    for name in names:
        if name in clock:
            unit[name] = '(clock tree)'
        elif match := UNIT.match(name):
            unit[name] = match.group(1)
    members = collections.defaultdict(list)
    for name, pins in netlist.items():
        for net in pins.values():
            if net and not net.startswith("1'b"):
                members[net].append(name)
    # Each round gives a cell the unit most of its neighbours with a unit have
    for _ in range(30):
        found = {}
        for name in names:
            if name in unit or name not in netlist:
                continue
            votes = collections.Counter()
            for net in netlist[name].values():
                if len(members.get(net, ())) > 64:
                    continue
                for other in members.get(net, ()):
                    if other != name and other in unit and unit[other] != '(clock tree)':
                        votes[unit[other]] += 1
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
    for name in names:
        unit.setdefault(name, '(top)')
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--instances', required=True, help="the run's power/instances.tsv")
    parser.add_argument('--netlist', required=True, help='the routed netlist of the same layout')
    parser.add_argument('--limits', required=True, help='the limits file with [power] macro_mw')
    parser.add_argument('--report', required=True, help="the run's report.json, whose power_mw must match")
    parser.add_argument('--label', default='', help='run name for the table titles')
    args = parser.parse_args()

    rows = read_instances(args.instances)
    netlist = read_netlist(args.netlist)
    macro_mw = tomllib.load(open(args.limits, 'rb')).get('power', {}).get('macro_mw')
    if not macro_mw:
        fail(f"{args.limits} has no [power] macro_mw")
    figures = json.load(open(args.report)).get('figures', {})
    if 'power_mw' not in figures:
        fail(f"{args.report} has no power_mw figure")

    clock = {name for name, row in rows.items()
             if CLOCK_NAME.match(name) or row[0].startswith('ICG')}
    active = [name for name, row in rows.items() if row[4] > 0 or row[0] in macro_mw]
    unit = units_of(active, netlist, clock)

    kinds = ['macro, added', 'macro, Liberty', 'clock network', 'sequential', 'combinational', 'leakage']
    table = collections.defaultdict(lambda: collections.Counter())
    counts = collections.Counter()
    for name in active:
        master, internal, switching, leakage, total = rows[name]
        where = unit[name]
        dynamic = (internal + switching) * 1e3
        if master in macro_mw:
            table[where]['macro, added'] += macro_mw[master]
            table[where]['macro, Liberty'] += dynamic
        elif name in clock:
            table[where]['clock network'] += dynamic
        elif SEQUENTIAL.match(master):
            table[where]['sequential'] += dynamic
        else:
            table[where]['combinational'] += dynamic
        table[where]['leakage'] += leakage * 1e3
        counts[where] += 1
    macro_instances = sum(1 for row in rows.values() if row[0] in macro_mw)
    if macro_instances == 0:
        fail("no macro instance in the table")

    total = sum(sum(kind.values()) for kind in table.values())
    signed_off = float(figures['power_mw'])
    if abs(total - signed_off) > 0.005 * signed_off:
        fail(f"the breakdown sums to {total:.2f} mW, the run's power_mw is {signed_off:.2f} mW")

    order = sorted(table, key=lambda name: (name.startswith('('), -sum(table[name].values())))
    width = [14, 6] + [14] * len(kinds) + [7]
    heads = ['Unit', 'Cells'] + [kind.replace(', ', ' ') for kind in kinds] + ['Total']

    def rule():
        return '  '.join('=' * w for w in width)

    def line(fields):
        return '  '.join(str(field).ljust(w) for field, w in zip(fields, width)).rstrip()

    title = f"Power by unit and kind, mW, {args.label}" if args.label else "Power by unit and kind, mW"
    print(title)
    print('-' * len(title))
    print()
    print(f"Generated by flow/power_breakdown.py from {args.instances}; the run's power_mw is "
          f"{signed_off:.2f} mW and the breakdown sums to {total:.2f} mW.")
    print()
    print(rule())
    print(line(heads))
    print(rule())
    sums = collections.Counter()
    for name in order:
        values = [table[name][kind] for kind in kinds]
        sums.update(table[name])
        print(line([name, counts[name]] + [f"{value:.2f}" for value in values] + [f"{sum(values):.2f}"]))
    print(line(['all', sum(counts.values())] + [f"{sums[kind]:.2f}" for kind in kinds] + [f"{total:.2f}"]))
    print(rule())
    print()
    print("Cells are the instances with some power on the workload (fill, taps and tie cells have "
          "none). 'macro, added' is the configuration's "
          + ", ".join(f"{value} mW for each {name}" for name, value in sorted(macro_mw.items()))
          + f" ({macro_instances} macros); 'macro, Liberty' is the macros' own internal and switching "
          "power from their typical-only views, mostly clock-pin energy, an estimate.")
    register_gating(rows, netlist, unit)
    macro_table(rows, macro_mw)


def register_gating(rows, netlist, unit):
    """Flops behind a clock gate and flops on the free-running tree, by unit: count and mW."""
    driver = {}
    for name, pins in netlist.items():
        for pin, net in pins.items():
            if pin in ('Y', 'GCLK', 'Q', 'QN'):
                driver[net] = name
    table = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, pins in netlist.items():
        if name not in rows or not SEQUENTIAL.match(rows[name][0]) or 'CLK' not in pins:
            continue
        source = driver.get(pins['CLK'])
        for _ in range(40):
            if source is None or source not in rows or rows[source][0].startswith('ICG'):
                break
            source = driver.get(netlist[source].get('A'))
        gated = source is not None and source in rows and rows[source][0].startswith('ICG')
        power = (rows[name][1] + rows[name][2]) * 1e3
        entry = table[unit.get(name, '(top)')]
        entry[0 if gated else 2] += 1
        entry[1 if gated else 3] += power
    print()
    print("Registers behind a clock gate and on the free-running tree (internal and switching, mW)")
    print()
    width = [14, 10, 10, 10, 10]
    print('  '.join('=' * w for w in width))
    print('  '.join(h.ljust(w) for h, w in zip(['Unit', 'Gated', 'mW', 'Free', 'mW'], width)).rstrip())
    print('  '.join('=' * w for w in width))
    total = [0, 0.0, 0, 0.0]
    for name in sorted(table, key=lambda n: -table[n][3]):
        entry = table[name]
        total = [a + b for a, b in zip(total, entry)]
        print('  '.join(str(f).ljust(w) for f, w in zip(
            [name, entry[0], f"{entry[1]:.2f}", entry[2], f"{entry[3]:.2f}"], width)).rstrip())
    print('  '.join(str(f).ljust(w) for f, w in zip(
        ['all', total[0], f"{total[1]:.2f}", total[2], f"{total[3]:.2f}"], width)).rstrip())
    print('  '.join('=' * w for w in width))


def macro_table(rows, macro_mw):
    """Each macro's own Liberty power and the power the configuration adds, mW."""
    print()
    print("Macros: own Liberty power (internal, switching, leakage) and the configuration's addition, mW")
    print()
    width = [30, 20, 9, 9, 9, 9]
    print('  '.join('=' * w for w in width))
    print('  '.join(h.ljust(w) for h, w in zip(['Instance', 'Macro', 'Internal', 'Switch', 'Leakage', 'Added'],
                                               width)).rstrip())
    print('  '.join('=' * w for w in width))
    for name in sorted(name for name, row in rows.items() if row[0] in macro_mw):
        master, internal, switching, leakage, _ = rows[name]
        print('  '.join(str(f).ljust(w) for f, w in zip(
            [name, master, f"{internal * 1e3:.2f}", f"{switching * 1e3:.2f}", f"{leakage * 1e3:.2f}",
             f"{macro_mw[master]:.1f}"], width)).rstrip())
    print('  '.join('=' * w for w in width))


if __name__ == '__main__':
    main()
