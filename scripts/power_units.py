# ============================================================================
# power_units.py  Sign-off power of one level by unit and group
# ============================================================================
#
# power_units.py --signoff build/signoff/LEVEL --out FOLDER
#
# Reads the sign-off run's power/instances.tsv (each instance's power at TT
# on the workload), power/clocks.log (its register and clock groups),
# power/power.tcl (the Liberty it read), layout/final.v (the netlist) and
# report.json (the figures), and splits the clock, register and
# combinational power of the level over its units.
#
# - A register belongs to a unit by its name (UNITS below).
# - A clock gate belongs to the units of the registers that its clock
#   reaches, and a tree buffer that drives register clock pins (a leaf) to
#   the units of those registers, split by their count. Every other tree
#   buffer is the unit "tree".
# - A combinational cell belongs to the units of the registers, clock gates
#   and SRAMs that its fan-out cone reaches through combinational cells. A
#   cone that reaches only ports or tile copies takes the units of the
#   registers in its fan-in cone instead. A cell with two or more units is
#   "shared"; one with none is "unreached".
# - Tap, decap and fill cells, which the netlist leaves out, are "physical".
# - Macros are listed apart, with the power that the sign-off run gave them.
#
# Writes FOLDER/power_units_LEVEL.tsv, FOLDER/cell_units_LEVEL.tsv (each
# instance's group and unit) and prints the tables. Exits non-zero on an
# unknown register name, an unread file or line, or a sum that misses the
# sign-off figures by more than 0.1%.

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader  # noqa: E402

# Units by register name, first match wins
UNITS = {
    'tucana_mic': [
        ('ingress', r'u_ingress\.'),
        ('delay buffer', r'u_delay\.'),
        ('reduce', r'u_reduce\.'),
        ('estimator', r'u_kalman\.'),
        ('broadcast', r'u_broadcast\.'),
        ('egress', r'u_egress\.'),
        ('APB and configuration', r'u_apb\.|u_config\.'),
        ('reset', r'u_reset\.'),
        ('scan', r'tile_scan_in_q\[|scan_retime_(in_)?flop_'),
    ],
    'mic_tile': [
        ('slicer', r'g_lane\[\d\]\.(dly_sample_q|preliminary_q)\[|backend_threshold_q\[|dly_valid_q|dly_change_q'),
        ('window', r'u_window\.|g_lane\[\d\]\.raw_sample_q\[|raw_valid_q|raw_last_q|frontend_(threshold|level|enable)_q'),
        ('interpolation', r'u_interpolate\.|est_(value|level|valid)_q|tile_index_q\[|dly_first_q'),
        ('subtract and re-slice', r'g_lane\[\d\]\.(interp_sample_q|subtract_q|reslice_q|reslice_decision_q|out_sample_q|out_decision_q)\[|'
                                  r'reslice_threshold_q\[|backend_enable_q|(interp_valid|interp_change|subtract_valid|reslice_valid|out_valid)_q'),
        ('reset', r'rst_n_q'),
    ],
}
# Macros: the SRAMs belong to the delay buffer as endpoints of cones
SRAM_CELL = r'fakeram'
SRAM_UNIT = 'delay buffer'
TILE_CELL = 'mic_tile'
PHYSICAL_CELL = r'(DECAP|FILLER|TAPCELL)'


class Failure(Exception):
    pass


def unit_of_register(level, name):
    for unit, pattern in UNITS[level]:
        if re.match(pattern, name):
            return unit
    raise Failure('register %s matches no unit of %s' % (name, level))


def read_groups(path):
    sequential, clock = set(), set()
    message = False
    with open(path) as handle:
        for line in handle:
            # A tool message may go on over indented lines
            if message and line.startswith('  '):
                continue
            message = line.startswith(('[WARNING ', '[INFO '))
            if line.startswith('GROUP sequential '):
                sequential.add(line[len('GROUP sequential '):].rstrip('\n'))
            elif line.startswith('GROUP clock '):
                clock.add(line[len('GROUP clock '):].rstrip('\n'))
            elif line.startswith(('CLOCK ', 'SCRIPT FINISHED', '[WARNING ', '[INFO ')):
                continue
            elif line.strip():
                raise Failure('%s: unknown line "%s"' % (path, line.strip()[:80]))
    if not sequential or not clock:
        raise Failure('%s: no GROUP lines' % path)
    return sequential, clock


def read_power(path):
    rows = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter='\t')
        header = next(reader, None)
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise Failure('%s: unexpected header %s' % (path, header))
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise Failure('%s:%d: %d fields' % (path, number, len(row)))
            try:
                rows[row[0]] = (row[1], float(row[5]), float(row[4]))
            except ValueError:
                raise Failure('%s:%d: unparsed power "%s"' % (path, number, '\t'.join(row)[:80]))
    if not rows:
        raise Failure('%s: no instances' % path)
    return rows


class Level:
    """The netlist of one level with each instance's kind and unit set."""

    def __init__(self, signoff):
        self.signoff = signoff
        self.level = os.path.basename(os.path.normpath(signoff))
        if self.level not in UNITS:
            raise Failure('no unit table for level %s' % self.level)
        netlist_path = os.path.join(signoff, 'layout', 'final.v')
        wanted = netlist_reader.cells_of(netlist_path)
        self.cells = netlist_reader.read_liberty(
            netlist_reader.liberty_paths(os.path.join(signoff, 'power', 'power.tcl')), wanted)
        self.netlist = netlist_reader.read_netlist(netlist_path, self.cells)
        self.sequential, self.clock = read_groups(os.path.join(signoff, 'power', 'clocks.log'))
        for name in self.sequential | self.clock:
            if name not in self.netlist.instances:
                raise Failure('%s of clocks.log is not in the netlist' % name)
        self.kind = {}
        self.units = {}       # instance -> {unit: share}
        self.classify()

    # ------------------------------------------------------------------
    def cell(self, name):
        return self.netlist.instances[name][0]

    def output_nets(self, name):
        cell, pins = self.netlist.instances[name]
        directions = self.cells[cell]['pins']
        return [net for pin, nets in pins.items() if directions.get(pin) == 'output' for net in nets if net]

    def input_nets(self, name):
        cell, pins = self.netlist.instances[name]
        directions = self.cells[cell]['pins']
        return [(pin, net) for pin, nets in pins.items() if directions.get(pin) == 'input' for net in nets if net]

    def is_clock_pin(self, name, pin):
        return pin in self.cells[self.cell(name)]['clocks']

    # ------------------------------------------------------------------
    def classify(self):
        level = self.level
        for name, (cell, _) in self.netlist.instances.items():
            if cell == TILE_CELL:
                self.kind[name] = 'tile'
            elif re.match(SRAM_CELL, cell):
                self.kind[name] = 'sram'
                self.units[name] = {SRAM_UNIT: 1.0}
            elif name in self.sequential:
                self.kind[name] = 'register'
                self.units[name] = {unit_of_register(level, name): 1.0}
            elif name in self.clock:
                self.kind[name] = 'gate' if self.cells[cell]['gate'] else 'tree'
            else:
                self.kind[name] = 'logic'
        # Registers reached by each clock cell's clock, through tree cells
        self.clock_sinks = {}
        for name in self.clock:
            self.clock_sinks[name] = self.sinks(name)
        self.leaf = {}
        for name in self.clock:
            direct = self.direct_sinks(name)
            if self.kind[name] == 'gate':
                counted = self.clock_sinks[name]
            elif direct:
                counted = direct
                self.leaf[name] = True
            else:
                counted = []
            self.units[name] = self.shares(counted) if counted else {'tree': 1.0}
        self.cones()

    def direct_sinks(self, name):
        found = []
        for net in self.output_nets(name):
            for load, pin in self.netlist.loads.get(net, []):
                if load and self.kind[load] in ('register', 'sram') and self.is_clock_pin(load, pin):
                    found.append(load)
        return found

    def sinks(self, name):
        found, stack, seen = [], [name], {name}
        while stack:
            current = stack.pop()
            for net in self.output_nets(current):
                for load, pin in self.netlist.loads.get(net, []):
                    if not load or load in seen:
                        continue
                    seen.add(load)
                    if self.kind[load] in ('register', 'sram') and self.is_clock_pin(load, pin):
                        found.append(load)
                    elif load in self.clock:
                        stack.append(load)
        return found

    def shares(self, registers):
        counts = {}
        for register in registers:
            for unit in self.units[register]:
                counts[unit] = counts.get(unit, 0) + 1
        total = float(sum(counts.values()))
        return {unit: count / total for unit, count in counts.items()}

    # ------------------------------------------------------------------
    def cones(self):
        forward, backward = {}, {}
        logic = [name for name, kind in self.kind.items() if kind == 'logic']

        def reach_forward(start):
            # Iterative post-order over combinational loads
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if name in forward and not done:
                    continue
                if done:
                    found = set()
                    for net in self.output_nets(name):
                        for load, pin in self.netlist.loads.get(net, []):
                            if not load or self.kind[load] == 'tile':
                                continue
                            if self.kind[load] == 'logic':
                                found |= forward.get(load) or set()
                            else:
                                found |= set(self.units[load])
                    forward[name] = found
                    continue
                forward[name] = None
                stack.append((name, True))
                for net in self.output_nets(name):
                    for load, pin in self.netlist.loads.get(net, []):
                        if load and self.kind[load] == 'logic' and load not in forward:
                            stack.append((load, False))

        def reach_backward(start):
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if name in backward and not done:
                    continue
                if done:
                    found = set()
                    for pin, net in self.input_nets(name):
                        driver = self.netlist.driver.get(net, ('', ''))[0]
                        if not driver or self.kind[driver] in ('tile', 'gate', 'tree'):
                            continue
                        if self.kind[driver] == 'logic':
                            found |= backward.get(driver) or set()
                        else:
                            found |= set(self.units[driver])
                    backward[name] = found
                    continue
                backward[name] = None
                stack.append((name, True))
                for pin, net in self.input_nets(name):
                    driver = self.netlist.driver.get(net, ('', ''))[0]
                    if driver and self.kind[driver] == 'logic' and driver not in backward:
                        stack.append((driver, False))

        self.fallback = 0
        for name in logic:
            reach_forward(name)
            units = forward[name]
            if not units:
                reach_backward(name)
                units = backward[name]
                if units:
                    self.fallback += 1
            if not units:
                self.units[name] = {'unreached': 1.0}
            elif len(units) > 1:
                self.units[name] = {'shared': 1.0}
            else:
                self.units[name] = {next(iter(units)): 1.0}


KINDS = ['register', 'clock gate', 'tree buffer', 'tie cell', 'hold cell', 'port buffer', 'repair buffer', 'logic']


def cell_kind(level, name, cell):
    """Kind of a netlist cell, as scripts/cell_kinds.py lists it."""
    if name in level.sequential:
        return 'register'
    if level.cells[cell]['gate']:
        return 'clock gate'
    if name in level.clock:
        return 'tree buffer'
    if re.match(r'TIE(HI|LO)', cell):
        return 'tie cell'
    if re.match(r'hold\d+$', name):
        return 'hold cell'
    if re.match(r'(input|output)\d+$|scan_output_buffer', name):
        return 'port buffer'
    if re.match(r'(place|wire|load_slew|rebuffer|max_length|split)\d+$|tile_pin_buffer_', name):
        return 'repair buffer'
    return 'logic'


def group_of(level, name):
    if name in level.clock:
        return 'clock'
    if name in level.sequential:
        return 'register'
    return 'combinational'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--signoff', required=True, help='sign-off run folder of one level')
    parser.add_argument('--out', required=True, help='folder for the tables')
    parser.add_argument('--run', default='', help='run name for the table titles')
    args = parser.parse_args()
    try:
        for required in ('power/instances.tsv', 'power/clocks.log', 'power/power.tcl', 'layout/final.v', 'report.json'):
            if not os.path.isfile(os.path.join(args.signoff, required)):
                raise Failure('no %s in %s' % (required, args.signoff))
        level = Level(args.signoff)
        power = read_power(os.path.join(args.signoff, 'power', 'instances.tsv'))
        with open(os.path.join(args.signoff, 'report.json')) as handle:
            figures = json.load(handle)['figures']
        for key in ('clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw', 'leakage_power_mw'):
            if key not in figures:
                raise Failure('report.json has no figure %s' % key)
    except (Failure, netlist_reader.ReadError, OSError, ValueError, KeyError) as error:
        print('power_units: %s' % error)
        print('FAIL power_units')
        return 1

    names = [unit for unit, _ in UNITS[level.level]]
    names.insert(names.index('reset'), 'tree')
    names += ['shared', 'unreached', 'physical']
    table = {unit: {'clock': 0.0, 'register': 0.0, 'combinational': 0.0, 'leakage': 0.0,
                    'registers': 0, 'cells': 0} for unit in names}
    logic_kinds = {unit: {} for unit in names}
    macros = []
    missing = [name for name in level.netlist.instances if name not in power]
    if missing:
        print('power_units: %d netlist instances have no power row, first %s' % (len(missing), missing[0]))
        print('FAIL power_units')
        return 1
    os.makedirs(args.out, exist_ok=True)
    detail = open(os.path.join(args.out, 'cell_units_%s.tsv' % level.level), 'w')
    detail.write('instance\tcell\tgroup\tunit\ttotal_w\n')
    for name, (cell, total, leakage) in power.items():
        if name not in level.netlist.instances:
            if not re.match(PHYSICAL_CELL, cell):
                print('power_units: %s (%s) is in instances.tsv but not in the netlist' % (name, cell))
                print('FAIL power_units')
                return 1
            table['physical']['combinational'] += total
            table['physical']['leakage'] += leakage
            table['physical']['cells'] += 1
            continue
        kind = level.kind[name]
        if kind in ('sram', 'tile'):
            macros.append((name, cell, total))
            detail.write('%s\t%s\tmacro\t%s\t%.6g\n' % (name, cell, kind, total))
            continue
        group = group_of(level, name)
        units = level.units[name]
        if group == 'combinational':
            kind = cell_kind(level, name, cell)
            for unit, share in units.items():
                logic_kinds[unit][kind] = logic_kinds[unit].get(kind, 0.0) + total * share
        for unit, share in units.items():
            row = table[unit]
            row[group] += total * share
            row['leakage'] += leakage * share
            if kind == 'register':
                row['registers'] += 1
            else:
                row['cells'] += share
        detail.write('%s\t%s\t%s\t%s\t%.6g\n' % (name, cell, group, ','.join(
            '%s=%.3f' % item for item in sorted(units.items())), total))
    detail.close()

    # Sums against the sign-off figures
    sums = {group: sum(row[group] for row in table.values()) * 1e3 for group in ('clock', 'register', 'combinational')}
    signoff = {'clock': figures['clock_power_mw'], 'register': figures['sequential_power_mw'],
               'combinational': figures['combinational_power_mw']}
    sram_mw = sum(total for name, cell, total in macros if re.match(SRAM_CELL, cell)) * 1e3
    failed = False
    for group in sums:
        if abs(sums[group] - signoff[group]) > 1e-3 * max(signoff[group], 1e-9):
            print('power_units: %s sums to %.4f mW against %.4f mW signed off' % (group, sums[group], signoff[group]))
            failed = True

    with open(os.path.join(args.out, 'power_units_%s.tsv' % level.level), 'w') as handle:
        handle.write('unit\tclock_mw\tregister_mw\tcombinational_mw\ttotal_mw\tleakage_mw\tregisters\tcells\n')
        for unit in names:
            row = table[unit]
            handle.write('%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%d\t%.1f\n' % (
                unit, row['clock'] * 1e3, row['register'] * 1e3, row['combinational'] * 1e3,
                (row['clock'] + row['register'] + row['combinational']) * 1e3, row['leakage'] * 1e3,
                row['registers'], row['cells']))
        for name, cell, total in sorted(macros):
            handle.write('macro %s (%s)\t\t\t\t%.4f\t\t\t\n' % (name, cell, total * 1e3))

    # Printed tables, reStructuredText
    title = '%s %s' % (args.run, level.level) if args.run else level.level
    print('Power by unit of %s at TT on the workload, mW' % title)
    rule = '=' * 24 + '  ' + '  '.join(['=' * 8] * 6)
    print(rule)
    print('%-24s  %8s  %8s  %8s  %8s  %8s  %8s' % ('Unit', 'Clock', 'Register', 'Logic', 'Total', 'Regs', 'Cells'))
    print(rule)
    for unit in names:
        row = table[unit]
        print('%-24s  %8.3f  %8.3f  %8.3f  %8.3f  %8d  %8.0f' % (
            unit, row['clock'] * 1e3, row['register'] * 1e3, row['combinational'] * 1e3,
            (row['clock'] + row['register'] + row['combinational']) * 1e3, row['registers'], row['cells']))
    print('%-24s  %8.3f  %8.3f  %8.3f  %8.3f' % ('Sum', sums['clock'], sums['register'], sums['combinational'],
                                              sum(sums.values())))
    print('%-24s  %8.3f  %8.3f  %8.3f  %8.3f' % ('Signed off', signoff['clock'], signoff['register'],
                                              signoff['combinational'], sum(signoff.values())))
    print('%-24s  %8.4f  %8.4f  %8.4f  %8.4f' % ('Residual', sums['clock'] - signoff['clock'],
                                              sums['register'] - signoff['register'],
                                              sums['combinational'] - signoff['combinational'],
                                              sum(sums.values()) - sum(signoff.values())))
    print(rule)
    if macros:
        print('Macros: %s; SRAMs %.3f mW here, sign-off macro figure %.3f mW' % (
            ', '.join('%s %.3f' % (name, total * 1e3) for name, cell, total in sorted(macros)), sram_mw,
            figures['macro_power_mw']))
    kinds = ['logic', 'repair buffer', 'port buffer', 'hold cell', 'tie cell']
    print('Logic power by unit and cell kind, mW')
    print('%-24s  %s' % ('Unit', '  '.join('%13s' % kind for kind in kinds)))
    for unit in names:
        if logic_kinds[unit]:
            print('%-24s  %s' % (unit, '  '.join('%13.3f' % (logic_kinds[unit].get(kind, 0.0) * 1e3) for kind in kinds)))
    clock_cells = [name for name in level.clock]
    leaves = sum(1 for name in clock_cells if level.leaf.get(name))
    mixed = sum(1 for name in clock_cells if len(level.units[name]) > 1)
    gates = sum(1 for name in clock_cells if level.kind[name] == 'gate')
    logic = [name for name, kind in level.kind.items() if kind == 'logic']
    print('Clock cells %d: %d gates, %d leaf buffers, %d split over units, %d tree' % (
        len(clock_cells), gates, leaves, mixed, sum(1 for name in clock_cells if 'tree' in level.units[name])))
    sinks = sum(len(level.direct_sinks(name)) for name in clock_cells if level.leaf.get(name))
    print('Leaf buffers drive %d register and SRAM clock pins, %.1f each; clock power mW: gates %.3f, leaf buffers %.3f, '
          'other tree cells %.3f' % (sinks, sinks / float(max(leaves, 1)),
                                     sum(power[name][1] for name in clock_cells if level.kind[name] == 'gate') * 1e3,
                                     sum(power[name][1] for name in clock_cells if level.leaf.get(name)) * 1e3,
                                     sum(power[name][1] for name in clock_cells
                                         if level.kind[name] != 'gate' and not level.leaf.get(name)) * 1e3))
    print('Logic cells %d: %d shared, %d unreached, %d placed by their fan-in cone' % (
        len(logic), sum(1 for name in logic if 'shared' in level.units[name]),
        sum(1 for name in logic if 'unreached' in level.units[name]), level.fallback))
    if failed:
        print('FAIL power_units')
        return 1
    print('PASS power_units')
    return 0


if __name__ == '__main__':
    sys.exit(main())
