#!/usr/bin/env python3
"""Power-virus properties from the activity of its window on the final netlist."""

import argparse
import os
import re
import sys

from saif_activity import field, parse, unescape

# Cycles in which a lane may be idle. The window opens at the port edge that
# completes the load, before the first row reaches the lanes, and closes at
# the edge that takes the next CU's first row, after the last row is read.
# Full passes follow each other with no idle cycle, so only these two ends
# may be idle, and each is allowed the requirement's lane latency of 13
# cycles. A gap between passes costs at least one cycle a pass.
END_CYCLES = 2 * 13

# The requirement's limit on the length of the virus run
RUN_LIMIT = 20000

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign'}
SUMMARY = re.compile(r'^SUMMARY test=(\S+) .*\bcycles=(\d+)\b')
SAMPLE_WIDTHS = (('input_a', 112), ('input_b', 112), ('input_source', 80))


def progress(message):
    print(f'virus_activity: {message}', flush=True)


def abort(message):
    print(f'virus_activity: FAIL, {message}')
    sys.exit(1)


def read_netlist(path):
    """Instance names of the netlist by register name, without the suffix that synthesis adds."""
    names = {}
    with open(path) as file:
        for line in file:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                name = unescape(match.group(2))
                names.setdefault(name.split('$', 1)[0], []).append(name)
    return names


def lane_nets(lanes):
    """Every (label, register or instance, pin) that the checks read, lane by lane."""
    # Read the level of a register at its D pin, which holds its next value.
    # Synthesis keeps the polarity of every register, so D is not inverted.
    nets = [('row_valid', 'u_sequencer.row_valid', 'D'), ('row_first', 'u_sequencer.row_first', 'D')]
    for lane in range(lanes):
        prefix = f'g_lane[{lane}]'
        gate = f'{prefix}.u_lane/u_clock_gate.u_icg'
        nets += [(f'active {lane}', f'u_sequencer.lane_active[{lane}]', 'D'),
                 (f'enable {lane}', gate, 'ENA'), (f'gated {lane}', gate, 'GCLK'), (f'clock {lane}', gate, 'CLK')]
        for register, width in SAMPLE_WIDTHS:
            nets += [(f'{register} {lane} {bit}', f'{prefix}.u_lane/{register}[{bit}]', 'QN') for bit in range(width)]
        for mask in (0, 1):
            macro = f'{prefix}.u_weight/u_mask_{mask}.u_macro'
            nets += [(f'ce {lane} {mask}', macro, 'ce_in'), (f'we {lane} {mask}', macro, 'we_in')]
    return nets


def read_window(saif_path, scope, from_ns, to_ns, instances):
    """Times high and toggle counts in the window of the wanted instances' pins, and of the dut's clock."""
    saif = parse(saif_path)
    timescale = field(saif, 'TIMESCALE')
    duration = field(saif, 'DURATION')
    if timescale is None or duration is None:
        abort(f'{saif_path}: no TIMESCALE or DURATION')
    match = re.fullmatch(r'(\d+)(fs|ps|ns|us)', ''.join(timescale[1:]))
    if not match:
        abort(f'{saif_path}: unknown TIMESCALE {timescale[1:]}')
    unit_ps = int(match.group(1)) * {'fs': 1e-3, 'ps': 1.0, 'ns': 1e3, 'us': 1e6}[match.group(2)]
    if abs(float(duration[1]) * unit_ps - to_ns * 1e3) > unit_ps + 1e-6:
        abort(f'{saif_path}: trace ends at {float(duration[1]) * unit_ps / 1e3:.3f} ns, not at the window end {to_ns:.3f} ns')

    node = saif
    for name in scope.split('/'):
        found = [item for item in node if isinstance(item, list) and len(item) > 1
                 and item[0] == 'INSTANCE' and item[1] == name]
        if len(found) != 1:
            abort(f'scope {name} of {scope} not found once in {saif_path}')
        node = found[0]

    def times(entries):
        values = {}
        for entry in entries:
            if isinstance(entry, list) and len(entry) == 2:
                values[entry[0]] = float(entry[1]) * unit_ps
        if 'T1' not in values or 'TC' not in values:
            abort(f'{saif_path}: a net without T1 or TC')
        return values['T1'], int(round(values['TC'] / unit_ps))

    pins = {}
    clock = None
    for item in node:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == 'NET':
            for net in item[1:]:
                if isinstance(net, list) and net and unescape(net[0]) == 'clk':
                    clock = times(net[1:])
        elif item[0] == 'INSTANCE' and len(item) > 1 and unescape(item[1]) in instances:
            nets = field(item, 'NET')
            for net in (nets[1:] if nets else []):
                if isinstance(net, list) and net:
                    pins[(unescape(item[1]), unescape(net[0]))] = times(net[1:])
    return clock, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('saif', help='SAIF file of the window, traced from its start')
    parser.add_argument('--netlist', required=True, help='the simulated netlist')
    parser.add_argument('--lanes', type=int, required=True, help='LANES of the design')
    parser.add_argument('--scope', required=True, help='instance path of the design, / between levels')
    parser.add_argument('--from-ns', type=float, required=True, help='start of the window')
    parser.add_argument('--to-ns', type=float, required=True, help='end of the window and of the trace')
    parser.add_argument('--period-ns', type=float, required=True, help='core clock period of the simulation')
    parser.add_argument('--run-log', help='log of the whole run, for its length')
    parser.add_argument('--name', default='virus', help='name of the window in the report')
    args = parser.parse_args()
    failures = []
    for path in (args.saif, args.netlist, args.run_log):
        if path is not None and not os.path.isfile(path):
            abort(f'{path} is missing')

    # Find every net in the netlist
    progress(f'{args.name}: reading {args.netlist}')
    netlist = read_netlist(args.netlist)
    nets = lane_nets(args.lanes)
    instances = {}
    for label, register, pin in nets:
        found = netlist.get(register, [])
        if len(found) != 1:
            failures.append(f'{register} is {"not in the netlist" if not found else "not unique in the netlist"}')
        else:
            instances[register] = found[0]
    if failures:
        for failure in failures[:20]:
            print(f'virus_activity: FAIL, {failure}')
        abort(f'{len(failures)} nets not found in {args.netlist}')
    progress(f'{args.name}: {len(nets)} nets on {len(instances)} instances of {args.lanes} lanes found')

    # Read their activity in the window
    progress(f'{args.name}: reading {args.saif}')
    clock, pins = read_window(args.saif, args.scope, args.from_ns, args.to_ns, set(instances.values()))
    missing = [f'{instances[register]}/{pin}' for _, register, pin in nets if (instances[register], pin) not in pins]
    if clock is None:
        missing.insert(0, 'clk')
    if missing:
        for name in missing[:20]:
            print(f'virus_activity: FAIL, {name} is not in the SAIF')
        abort(f'{len(missing)} nets not in {args.saif}')
    net = {label: pins[(instances[register], pin)] for label, register, pin in nets}

    # Time base
    window_ps = (args.to_ns - args.from_ns) * 1e3
    period_ps = args.period_ns * 1e3
    cycles = int(round(window_ps / period_ps))
    clock_cycles = clock[1] / 2
    progress(f'{args.name}: window {args.from_ns:.3f} to {args.to_ns:.3f} ns, {cycles} cycles of {period_ps:.0f} ps, '
             f'clk toggles {clock[1]}')
    if cycles <= 0 or abs(clock_cycles - cycles) > 1:
        abort(f'clk has {clock[1]} toggles, which does not fit {cycles} cycles of {period_ps:.0f} ps')

    # The trace books the time before the window as low, so a net that is
    # high when it opens counts one toggle more. The counts are taken as they
    # stand, which can err by that one toggle in a window.
    def toggles(label):
        return net[label][1]

    def cycles_high(label):
        return net[label][0] / period_ps

    # Rows and passes from the sequencer's row control
    rows = int(round(cycles_high('row_valid')))
    passes = (net['row_first'][1] + 1) // 2
    progress(f'{args.name}: {rows} rows in {passes} passes at the lanes')
    if passes == 0:
        abort('no pass starts in the window')
    pass_rows = rows // passes

    # Length of the run
    if cycles >= RUN_LIMIT:
        failures.append(f'length: the window alone takes {cycles} cycles, not under {RUN_LIMIT}')
    if args.run_log:
        length = None
        with open(args.run_log) as file:
            for line in file:
                match = SUMMARY.match(line)
                if match:
                    length = int(match.group(2))
        if length is None:
            failures.append(f'length: no SUMMARY line with the cycle count in {args.run_log}')
        else:
            progress(f'{args.name}: (length) run of {length} cycles, window {cycles} cycles, limit {RUN_LIMIT}')
            if length >= RUN_LIMIT:
                failures.append(f'length: the run takes {length} cycles, not under {RUN_LIMIT}')

    # (a) Every lane busy: it has a hypothesis, its clock gate is open and its
    # clock runs at the full rate, except for END_CYCLES at the window's ends
    busy_least = cycles - END_CYCLES
    if rows < busy_least:
        failures.append(f'(a) rows at the lanes in {rows} of {cycles} cycles, fewer than {busy_least}')
    for lane in range(args.lanes):
        active = cycles_high(f'active {lane}')
        enabled = cycles_high(f'enable {lane}')
        gated = toggles(f'gated {lane}')
        clocked = toggles(f'clock {lane}')
        progress(f'{args.name}: (a) lane {lane}: active {active:.0f}, clock gate open {enabled:.0f} of {cycles} '
                 f'cycles, gated clock {gated} toggles against {clocked} of the clock, least {busy_least} cycles')
        if active < busy_least:
            failures.append(f'(a) lane {lane} has a hypothesis in {active:.0f} cycles, fewer than {busy_least}')
        if enabled < busy_least:
            failures.append(f'(a) lane {lane} clock gate open {enabled:.0f} cycles, fewer than {busy_least}')
        if gated < 2 * busy_least:
            failures.append(f'(a) lane {lane} gated clock toggles {gated} times, fewer than twice in {busy_least} cycles')

    # (b) Full-swing samples flipping each row: every bit of every sample at
    # the lane's input registers changes with each row. The first row of a
    # pass follows the last row of the one before, so that change is not
    # counted, which leaves rows - passes changes a bit.
    flips_least = rows - passes
    for lane in range(args.lanes):
        counts = []
        for register, width in SAMPLE_WIDTHS:
            counts += [(toggles(f'{register} {lane} {bit}'), f'{register}[{bit}]') for bit in range(width)]
        short = [count for count in counts if count[0] < flips_least]
        least = min(counts)
        mean = sum(count for count, _ in counts) / len(counts)
        progress(f'{args.name}: (b) lane {lane}: {len(counts)} sample bits, toggles least {least[0]} ({least[1]}), '
                 f'mean {mean:.0f}, {mean / max(flips_least, 1):.3f} of the {flips_least} needed, {len(short)} short')
        if short:
            failures.append(f'(b) lane {lane}: {len(short)} of {len(counts)} sample bits toggle fewer than '
                            f'{flips_least} times, least {least[0]} at {least[1]}')

    # (c) Next masks written while the current ones are read. Every pass after
    # the window's first needs its mask written, R / 2 words for R rows, and
    # each macro serves as current and as next. A macro reads where it is
    # enabled without a write. A lane reads one word of its current mask a
    # row, so the reads of its two macros add up, and the writes that meet a
    # read are at least writes + reads - cycles. Only the ends of the window
    # may hold writes without a read.
    words_least = (passes - 1) * (pass_rows // 2)
    for lane in range(args.lanes):
        written = [cycles_high(f'we {lane} {mask}') for mask in (0, 1)]
        read = [cycles_high(f'ce {lane} {mask}') - written[mask] for mask in (0, 1)]
        overlap = sum(written) + sum(read) - cycles
        progress(f'{args.name}: (c) lane {lane}: mask 0 written {written[0]:.0f} words and read {read[0]:.0f} rows, '
                 f'mask 1 written {written[1]:.0f} and read {read[1]:.0f}, {sum(written):.0f} words written '
                 f'(least {words_least}), at least {max(overlap, 0):.0f} during reads (least {words_least - END_CYCLES})')
        if passes < 2:
            failures.append(f'(c) lane {lane}: one pass in the window, so no next mask is needed')
        for mask in (0, 1):
            if written[mask] < pass_rows // 2 or read[mask] < pass_rows:
                failures.append(f'(c) lane {lane} mask {mask}: {written[mask]:.0f} words written and {read[mask]:.0f} '
                                f'rows read, fewer than one mask ({pass_rows // 2}) or one pass ({pass_rows})')
        if sum(written) < words_least:
            failures.append(f'(c) lane {lane}: {sum(written):.0f} mask words written, fewer than {words_least}')
        if overlap < words_least - END_CYCLES:
            failures.append(f'(c) lane {lane}: at least {max(overlap, 0):.0f} mask writes during reads, '
                            f'fewer than {words_least - END_CYCLES}')

    for failure in failures:
        print(f'virus_activity: FAIL {args.name} {failure}')
    print(f'virus_activity: {args.name}: ' + ('FAIL' if failures else 'PASS'))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
