#!/usr/bin/env python3
"""Standard-cell power by unit and group"""

import argparse
import collections
import fnmatch
import gzip
import math
import re
import sys

from virus_ratio import report_power

# Table formats, by header
OWN_HEADER = ['instance', 'cell', 'group', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
SIGNOFF_HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
GROUPS = ['sequential', 'combinational', 'clock']
PARTS = ['internal', 'switching', 'leakage']

# Units by name prefix, in the order of the table
LANE = re.compile(r'g_lane\[(\d+)\][./]')
UNIT_PREFIXES = {
    'bank array and broadcast': ['u_buffers'],
    'control': ['u_sequencer', 'u_rank', 'u_regs', 'u_rst_sync_core', 'u_rst_sync_axi', 'u_axi_clock_mux'],
}
UNIT_PREFIX = re.compile(r'(%s)[./]' % '|'.join(name for names in UNIT_PREFIXES.values() for name in names))
SPARES = 'spares'
CLOCK_TREE = 'clock tree'
UNATTRIBUTED = 'unattributed'
PHYSICAL = 'taps and fill'

# Cells without logic, which the netlist written from the database leaves out
PHYSICAL_MASTERS = ['TAPCELL*', 'FILLER*', 'DECAP*']

# Names and masters of the layout's cells
CLOCK_BUFFER_NAMES = re.compile(r'clkbuf_|.*_root_delay_|clk_eco_delay_')
CLOCK_PASS_MASTERS = re.compile(r'BUF|INV|HB|CKINV')
SYNTHESIZED = re.compile(r'_\d+_')
DELAY_MASTERS = ['HB*']

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[().,;{}\[\]:=]|\S")
LIBERTY_GROUP = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
LIBERTY_CLOCK = re.compile(r'^\s*clock\s*:\s*"?true"?')


def fail(message):
    print(f'unit_power: FAIL, {message}')
    sys.exit(1)


def read_liberty(paths):
    """Return, for each cell, its output pins and its clock pins."""
    outputs = {}
    clocks = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        try:
            with opener(path, 'rt') as file:
                for line in file:
                    match = LIBERTY_GROUP.match(line)
                    if match:
                        if match.group(1) == 'cell':
                            cell, pin = match.group(2), None
                            outputs.setdefault(cell, set())
                        else:
                            pin = match.group(2)
                        continue
                    if cell is None or pin is None:
                        continue
                    match = LIBERTY_DIRECTION.match(line)
                    if match and match.group(1) in ('output', 'inout'):
                        outputs[cell].add(pin)
                    elif LIBERTY_CLOCK.match(line):
                        clocks[cell].add(pin)
        except OSError as error:
            fail(f'the library {path} cannot be read ({error})')
    if not outputs:
        fail('no cells in the libraries')
    return outputs, clocks


def net_names(tokens):
    """Net names of a connection expression, without constants."""
    names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token[0] == '\\':
            names.append(token[1:])
        elif token[0].isalpha() or token[0] == '_':
            if index + 3 < len(tokens) and tokens[index + 1] == '[' and tokens[index + 3] == ']':
                names.append(f'{token}[{tokens[index + 2]}]')
                index += 3
            else:
                names.append(token)
        elif token not in '{},' and not token[0].isdigit():
            raise ValueError(f'unexpected "{token}" in a connection')
        index += 1
    return names


def read_netlist(path):
    """Return the cells as name: (master, {pin: [nets]}), and the aliases of assign statements."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f'the netlist {path} cannot be read ({error})')
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', text, flags=re.S)
    tokens = TOKEN.findall(text)
    cells = {}
    aliases = []
    modules = 0
    index = 0
    while index < len(tokens):
        if tokens[index] == 'endmodule':
            index += 1
            continue
        try:
            end = tokens.index(';', index)
        except ValueError:
            fail(f'{path}: a statement has no end after "{" ".join(tokens[index:index + 5])}"')
        statement = tokens[index:end]
        index = end + 1
        try:
            entry = parse_statement(statement)
        except (IndexError, ValueError) as error:
            fail(f'{path}: cannot parse "{" ".join(statement[:8])}" ({error})')
        if entry is None:
            continue
        if entry[0] == 'module':
            modules += 1
            if modules > 1:
                fail(f'{path}: more than one module, the netlist must be flat')
        elif entry[0] == 'assign':
            aliases.append(entry[1])
        else:
            name, master, pins = entry
            if name in cells:
                fail(f'{path}: cell {name} appears twice')
            cells[name] = (master, pins)
    if not cells:
        fail(f'{path}: no cells')
    return cells, aliases


def parse_statement(statement):
    """A module, an assign as its net names, a cell as name, master and pins, or None."""
    keyword = statement[0]
    if keyword == 'module':
        return ('module',)
    if keyword in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1'):
        return None
    if keyword == 'assign':
        equal = statement.index('=')
        return ('assign', net_names(statement[1:equal]) + net_names(statement[equal + 1:]))
    if len(statement) < 4 or statement[2] != '(' or statement[-1] != ')':
        raise ValueError('not a cell')
    master, name = statement[0], statement[1].lstrip('\\')
    pins = {}
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ',':
            position += 1
            continue
        if body[position] != '.' or body[position + 2] != '(':
            raise ValueError('a connection by position or of an unknown form')
        pin = body[position + 1]
        depth = 0
        close = position + 2
        while True:
            if body[close] == '(':
                depth += 1
            elif body[close] == ')':
                depth -= 1
                if depth == 0:
                    break
            close += 1
        pins[pin] = net_names(body[position + 3:close])
        position = close + 1
    return name, master, pins


class Netlist:
    """Drivers and loads of every net, with the clock nets."""

    def __init__(self, cells, aliases, outputs, clock_pins):
        self.cells = cells
        self.parent = {}
        for names in aliases:
            for name in names[1:]:
                self.join(names[0], name)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.out_nets = collections.defaultdict(set)
        self.in_nets = collections.defaultdict(set)
        clock_loads = set()
        for name, (master, pins) in cells.items():
            if master not in outputs:
                fail(f'the master {master} of {name} is in no library')
            for pin, nets in pins.items():
                for net in nets:
                    net = self.find(net)
                    if pin in outputs[master]:
                        self.drivers[net].append(name)
                        self.out_nets[name].add(net)
                    else:
                        self.loads[net].append(name)
                        self.in_nets[name].add(net)
                        if pin in clock_pins.get(master, ()):
                            clock_loads.add(net)
        self.clock_nets = self.trace_clock_nets(clock_loads)

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def trace_clock_nets(self, clock_loads):
        """Nets that reach a clock pin through buffers and inverters alone."""
        clock_nets = set(clock_loads)
        work = list(clock_loads)
        while work:
            net = work.pop()
            for driver in self.drivers.get(net, ()):
                master = self.cells[driver][0]
                if not CLOCK_PASS_MASTERS.match(master):
                    continue
                for source in self.in_nets[driver]:
                    if source not in clock_nets:
                        clock_nets.add(source)
                        work.append(source)
        return clock_nets


def named_unit(name):
    """The unit that a cell's name gives, or None."""
    match = LANE.match(name)
    if match:
        return f'lane {match.group(1)}'
    match = UNIT_PREFIX.match(name)
    if match:
        for unit, prefixes in UNIT_PREFIXES.items():
            if match.group(1) in prefixes:
                return unit
    return None


def nearest_units(netlist, start, forward, lanes=True):
    """Units of the nearest named cells, forward through loads or back through drivers."""
    seen = {start}
    level = [start]
    while level:
        found = collections.Counter()
        following = []
        for cell in level:
            nets = netlist.out_nets[cell] if forward else netlist.in_nets[cell]
            for net in nets:
                if net in netlist.clock_nets:
                    continue
                for other in (netlist.loads if forward else netlist.drivers).get(net, ()):
                    if other in seen:
                        continue
                    seen.add(other)
                    unit = named_unit(other) or (SPARES if other.startswith('spare_') else None)
                    if unit is None:
                        following.append(other)
                    elif lanes or not unit.startswith('lane '):
                        found[unit] += 1
        if found:
            return found
        level = following
    return collections.Counter()


def unit_order(unit):
    order = ['lane', 'bank array and broadcast', 'control', SPARES, CLOCK_TREE, UNATTRIBUTED, PHYSICAL]
    for position, prefix in enumerate(order):
        if unit.startswith(prefix):
            return (position, unit)
    return (len(order), unit)


def most(found):
    """The unit of most cells, the first in the table on a tie."""
    best = max(found.values())
    return min((unit for unit, count in found.items() if count == best), key=unit_order)


def attribute(netlist, names):
    """Unit of each of the given cells, with the rules that gave them."""
    units = {}
    rules = collections.Counter()
    for name in names:
        unit = named_unit(name)
        if unit:
            units[name] = unit
            rules['name prefix'] += 1
            continue
        if netlist.out_nets[name] & netlist.clock_nets:
            units[name] = CLOCK_TREE
            rules['driving a clock net'] += 1
            continue
        if CLOCK_BUFFER_NAMES.match(name):
            units[name] = CLOCK_TREE
            rules['clock buffer name'] += 1
            continue
        if name.startswith('spare_'):
            units[name] = SPARES
            rules['spare name'] += 1
            continue

        # Synthesis names the cells of the modules flattened into the top
        # _N_, and the lanes keep their hierarchy, so such a cell is never a
        # lane's. It goes to the unit outside the lanes that it feeds or that
        # feeds it.
        if SYNTHESIZED.fullmatch(name):
            found = nearest_units(netlist, name, True, lanes=False)
            if found:
                units[name] = most(found)
                rules['loads outside the lanes, synthesized at the top'] += 1
                continue
            found = nearest_units(netlist, name, False, lanes=False)
            if found:
                units[name] = most(found)
                rules['drivers outside the lanes, synthesized at the top'] += 1
                continue

        # Other cells go to the unit of their loads. A tie between units,
        # such as a buffer of a net to every lane, goes to the driving unit.
        found = nearest_units(netlist, name, True)
        if found:
            best = max(found.values())
            if sum(count == best for count in found.values()) > 1:
                drivers = nearest_units(netlist, name, False)
                units[name] = most(drivers) if drivers else most(found)
                rules['drivers, loads shared equally'] += 1
            else:
                units[name] = most(found)
                rules['loads'] += 1
            continue
        found = nearest_units(netlist, name, False)
        if found:
            units[name] = most(found)
            rules['drivers'] += 1
            continue
        units[name] = UNATTRIBUTED
        rules['no named cell reached'] += 1
    return units, rules


def read_table(path):
    """Rows of a power table as (instance, cell, group or None, [internal, switching, leakage, total])."""
    rows = []
    try:
        with open(path) as file:
            header = file.readline().rstrip('\n').split('\t')
            if header == OWN_HEADER:
                kind = 'own check'
            elif header == SIGNOFF_HEADER:
                kind = 'sign-off'
            else:
                fail(f'{path}: unknown header "{" ".join(header)}"')
            for number, line in enumerate(file, 2):
                fields = line.rstrip('\n').split('\t')
                if len(fields) != len(header):
                    fail(f'{path} line {number}: {len(fields)} fields, not {len(header)}')
                group = None
                if kind == 'own check':
                    group = fields[2]
                    if group not in GROUPS:
                        fail(f'{path} line {number}: unknown group "{group}"')
                try:
                    values = [float(field) for field in fields[-4:]]
                except ValueError:
                    values = [math.nan]
                if not all(math.isfinite(value) for value in values):
                    fail(f'{path} line {number}: a power is not a number')
                if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                    fail(f'{path} line {number}: the parts do not add up to the total')
                rows.append((fields[0], fields[1], group, values))
    except OSError as error:
        fail(f'the table {path} cannot be read ({error})')
    if not rows:
        fail(f'{path}: no rows')
    return kind, rows


def report_total(path):
    """Standard-cell power in W and the groups' power of a report_power JSON file."""
    try:
        cells, groups = report_power(path)
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f'the power report {path} cannot be read ({error})')
    return cells, {name: groups[name.capitalize()] for name in GROUPS}


def milliwatts(value):
    return f'{value * 1e3:.3f}'


def format_text(title, columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    lines = [title]
    for row in [columns] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append('  '.join(cells).rstrip())
    return '\n'.join(lines)


def format_rst(columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(column).ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append('  '.join(cells).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('table', help='power table of every cell (the own check\'s or sign-off\'s)')
    parser.add_argument('--netlist', required=True, help='routed netlist written from the database')
    parser.add_argument('--liberty', nargs='+', required=True, help='libraries of every master, for pin directions')
    parser.add_argument('--report', help='report_power JSON of the same run (default: the table\'s stem with .json, '
                        'required for the own check\'s table)')
    parser.add_argument('--macros', default='fakeram_*', help='masters left out as macros')
    parser.add_argument('--name', default=None, help='name of the table in the output')
    parser.add_argument('--rst', help='also write the tables as reStructuredText to this file')
    parser.add_argument('--tolerance-mw', type=float, default=0.001, help='largest difference of the totals')
    args = parser.parse_args()
    name = args.name or args.table

    print(f'unit_power: reading {len(args.liberty)} libraries')
    outputs, clock_pins = read_liberty(args.liberty)
    print(f'unit_power: reading the netlist {args.netlist}')
    cells, aliases = read_netlist(args.netlist)
    kind, rows = read_table(args.table)
    print(f'unit_power: {len(rows)} rows in {"the own check" if kind == "own check" else kind}\'s format in {args.table}')

    # Standard cells of the netlist and of the table
    macros = {cell for cell, (master, _) in cells.items() if fnmatch.fnmatch(master, args.macros)}
    standard = {cell: entry for cell, entry in cells.items() if cell not in macros}
    table = {}
    physical = []
    for instance, master, group, values in rows:
        if instance not in cells:
            if any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_MASTERS):
                physical.append((instance, master, group, values))
                continue
            fail(f'{args.table}: {instance} ({master}) is not in the netlist')
        if cells[instance][0] != master:
            fail(f'{args.table}: {instance} is {master}, the netlist has {cells[instance][0]}')
        if instance in macros:
            continue
        if instance in table:
            fail(f'{args.table}: {instance} is listed twice')
        table[instance] = (master, group, values)
    missing = sorted(set(standard) - set(table))
    if missing:
        fail(f'{len(missing)} standard cells of the netlist have no row, first {", ".join(missing[:5])}')
    print(f'unit_power: {len(table)} standard cells, {len(macros)} macros left out, {len(physical)} taps and fill')

    # Attribute every cell
    netlist = Netlist(cells, aliases, outputs, clock_pins)
    units, rules = attribute(netlist, standard)
    print(f'unit_power: {len(netlist.clock_nets)} clock nets')
    for rule, count in rules.most_common():
        print(f'unit_power: {count} cells by {rule}')
    left = sorted(cell for cell, unit in units.items() if unit == UNATTRIBUTED)
    for cell in left[:10]:
        print(f'unit_power: unattributed {cell} ({cells[cell][0]})')

    # Sum by unit and group
    grouped = kind == 'own check'
    columns = GROUPS + ['total'] if grouped else PARTS + ['total']
    sums = collections.defaultdict(collections.Counter)
    entries = [(units[instance], group, values) for instance, (master, group, values) in table.items()]
    entries += [(PHYSICAL, group, values) for instance, master, group, values in physical]
    for unit, group, values in entries:
        for key in (unit, 'total') + (('lanes',) if unit.startswith('lane ') else ()):
            record = sums[key]
            if grouped:
                record[group] += values[3]
            else:
                for part, value in zip(PARTS, values):
                    record[part] += value
            record['total'] += values[3]
            record['cells'] += 1

    lanes = sorted((unit for unit in sums if unit.startswith('lane ')), key=unit_order)
    order = lanes + ['bank array and broadcast', 'control', SPARES, CLOCK_TREE, UNATTRIBUTED]
    if physical:
        order.append(PHYSICAL)
    unknown = set(sums) - set(order) - {'lanes', 'total'}
    if unknown:
        fail(f'cells went to units outside the table: {", ".join(sorted(unknown))}')
    unit_rows = []
    for unit in ['lanes'] + order + ['total']:
        record = sums[unit]
        label = 'all lanes' if unit == 'lanes' else unit
        unit_rows.append([label] + [milliwatts(record[column]) for column in columns] + [record['cells']])
    unit_columns = ['unit'] + [f'{column} (mW)' for column in columns] + ['cells']

    # Rebuffer and hold cells, alone and by master
    def kind_of(instance, master):
        leaf = instance.rsplit('/', 1)[-1]
        if leaf.startswith('rebuffer'):
            return 'rebuffer'
        if leaf.startswith('hold') or any(fnmatch.fnmatch(master, pattern) for pattern in DELAY_MASTERS):
            return 'hold'
        return None

    kinds = collections.defaultdict(collections.Counter)
    by_master = collections.defaultdict(collections.Counter)
    for instance, (master, group, values) in table.items():
        kind_name = kind_of(instance, master)
        for record in (by_master[master], kinds[kind_name]):
            record['power'] += values[3]
            record['count'] += 1
            if kind_name:
                record[f'{kind_name} power'] += values[3]
                record[f'{kind_name} count'] += 1
    kind_columns = ['cells', 'power (mW)', 'count']
    kind_rows = [[label, milliwatts(kinds[key]['power']), kinds[key]['count']]
                 for label, key in (('named rebuffer', 'rebuffer'), ('hold and delay', 'hold'))]
    master_columns = ['master', 'power (mW)', 'count', 'rebuffer (mW)', 'rebuffer count',
                      'hold and delay (mW)', 'hold and delay count']

    def master_rows(key):
        top = sorted(by_master.items(), key=lambda item: (-item[1][key], item[0]))[:10]
        return [[master, milliwatts(record['power']), record['count'],
                 milliwatts(record['rebuffer power']), record['rebuffer count'],
                 milliwatts(record['hold power']), record['hold count']] for master, record in top if record[key] > 0]

    for record in by_master.values():
        record['repair power'] = record['rebuffer power'] + record['hold power']
    tables = [
        (f'Standard-cell power of {name} by unit', unit_columns, unit_rows),
        ('Rebuffer and hold cells', kind_columns, kind_rows),
        ('Masters of most power', master_columns, master_rows('power')),
        ('Masters of most power in rebuffer and hold cells', master_columns, master_rows('repair power')),
    ]
    for title, table_columns, rows in tables:
        print(format_text(title, table_columns, rows))

    # Check the totals
    failures = []
    unit_total = sum(sums[unit]['total'] for unit in order)
    table_total = sum(values[3] for _, _, values in entries)
    if abs(unit_total - table_total) * 1e3 > args.tolerance_mw:
        failures.append(f'the units add up to {milliwatts(unit_total)} mW, the table to {milliwatts(table_total)} mW')
    report = args.report
    if report is None and grouped and args.table.endswith('.instances.tsv'):
        report = args.table[:-len('.instances.tsv')] + '.json'
    if grouped:
        if not report:
            fail('the own check\'s table needs its power report (--report)')
        reported, groups = report_total(report)
        print(f'unit_power: {report}: standard cells {milliwatts(reported)} mW')
        if abs(unit_total - reported) * 1e3 > args.tolerance_mw:
            failures.append(f'the units add up to {milliwatts(unit_total)} mW, the report gives {milliwatts(reported)} mW')
        for group in GROUPS:
            if abs(sums['total'][group] - groups[group]) * 1e3 > args.tolerance_mw:
                failures.append(f'the {group} cells add up to {milliwatts(sums["total"][group])} mW, '
                                f'the report gives {milliwatts(groups[group])} mW')
    elif report:
        fail('a sign-off table comes with no power report')
    print(f'unit_power: {name}: standard cells {milliwatts(unit_total)} mW in {sums["total"]["cells"]} cells, '
          f'unattributed {milliwatts(sums[UNATTRIBUTED]["total"])} mW in {sums[UNATTRIBUTED]["cells"]} cells')

    # Write the record's tables
    if args.rst and not failures:
        source = 'the own check' if grouped else 'sign-off'
        text = [f'Standard-cell power of {name}, from {source}\'s power of every cell, in mW without the SRAMs.', '']
        text += [format_rst(unit_columns, unit_rows), '']
        for title, table_columns, rows in tables[1:]:
            text += [f'{title}:', '', format_rst(table_columns, rows), '']
        try:
            with open(args.rst, 'w') as file:
                file.write('\n'.join(text))
        except OSError as error:
            fail(f'{args.rst} cannot be written ({error})')
        print(f'unit_power: wrote {args.rst}')

    for failure in failures:
        print(f'unit_power: {failure}')
    print('unit_power: ' + ('FAIL' if failures else 'PASS'))
    sys.exit(1 if failures else 0)

if __name__ == '__main__':
    main()
