# ============================================================================
# clock_gating.py  Clock gates, their enables and ungated registers by unit
# ============================================================================
#
# clock_gating.py --signoff build/signoff/LEVEL --out FOLDER
#
# Reads the sign-off run's netlist, register and clock groups (as
# scripts/power_units.py does) and activity/activity.tcl, the pin activity
# of the workload that sign-off power used ({transitions per second, share
# of time high} a pin).
#
# - A register is behind a gate when a clock gate lies on its clock path.
# - A gate's enable activity is the share of time that its ENA pin is high,
#   and the share of clock cycles on which its GCLK pulses (GCLK's
#   transitions over CLK's). ENA changes on clock edges, so the two agree.
# - A register with no gate is clocked on every cycle. The valid flags of
#   the workload are read at the level's valid inputs and at the registers
#   named in VALID below; their share of time high is the share of cycles
#   with a valid word.
#
# Writes FOLDER/clock_gates_LEVEL.tsv and FOLDER/ungated_LEVEL.tsv and
# prints the tables. Exits non-zero on a missing file or section, an
# unparsed activity line, or a gate or valid pin without activity.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader  # noqa: E402
import power_units  # noqa: E402

# Pins that carry the valid flag of the words, by level
VALID = {
    'tucana_mic': ['eq_valid', 'u_ingress.word_valid$_SDFF_PN0_.D', 'u_delay.dly_valid$_SDFF_PN0_.D', 'fec_valid'],
    'mic_tile': ['raw_valid', 'dly_valid', 'out_valid'],
}
SETTING = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applier = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if line.startswith('foreach {objects setter}'):
                applier = True
                break
            match = SETTING.match(line)
            if not match:
                raise power_units.Failure('%s:%d: unparsed line "%s"' % (path, number, line[:80]))
            try:
                activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise power_units.Failure('%s:%d: unparsed activity "%s"' % (path, number, line[:80]))
    if not applier:
        raise power_units.Failure('%s: no closing foreach block' % path)
    if not activity:
        raise power_units.Failure('%s: no activity' % path)
    return activity


def pin_activity(activity, name):
    if name not in activity:
        raise power_units.Failure('no activity for pin %s' % name)
    return activity[name]


def ungated(level, registers, behind, power, activity, clock_density, units, groups):
    for name in registers:
        unit = next(iter(level.units[name]))
        entry = units.setdefault(unit, {'all': 0, 'gated': 0, 'ungated_mw': 0.0, 'gated_mw': 0.0})
        entry['all'] += 1
        if name in behind:
            entry['gated'] += 1
            entry['gated_mw'] += power[name][1] * 1e3
        else:
            entry['ungated_mw'] += power[name][1] * 1e3
            group = re.sub(r'\[\d+\]', '[]', name.split('$')[0])
            group = re.sub(r'_flop_\d+$', '_flop_*', group)
            entry = groups.setdefault((unit, group), [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += power[name][1] * 1e3
            # Data toggles a cycle at the D pin
            entry[2] += pin_activity(activity, name + '.D')[0] / (clock_density / 2.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--signoff', required=True, help='sign-off run folder of one level')
    parser.add_argument('--out', required=True, help='folder for the tables')
    parser.add_argument('--run', default='', help='run name for the table titles')
    args = parser.parse_args()
    try:
        level = power_units.Level(args.signoff)
        activity = read_activity(os.path.join(args.signoff, 'activity', 'activity.tcl'))
        power = power_units.read_power(os.path.join(args.signoff, 'power', 'instances.tsv'))
        registers = sorted(name for name, kind in level.kind.items() if kind == 'register')
        gates = sorted(name for name, kind in level.kind.items() if kind == 'gate')
        behind = {}
        gate_rows = []
        for gate in gates:
            sinks = [name for name in level.clock_sinks[gate] if level.kind[name] == 'register']
            for name in sinks:
                behind[name] = gate
            clock = pin_activity(activity, gate + '.CLK')
            enable = pin_activity(activity, gate + '.ENA')
            gated = pin_activity(activity, gate + '.GCLK')
            units = sorted({next(iter(level.units[name])) for name in sinks})
            gate_rows.append((gate, ','.join(units), len(sinks), enable[1], gated[0] / clock[0] if clock[0] else 0.0))
        valid = [(name, pin_activity(activity, name)) for name in VALID[level.level]]
        clock_density = pin_activity(activity, 'clk')[0]
    except (power_units.Failure, netlist_reader.ReadError, OSError, ValueError, KeyError) as error:
        print('clock_gating: %s' % error)
        print('FAIL clock_gating')
        return 1

    title = '%s %s' % (args.run, level.level) if args.run else level.level
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'clock_gates_%s.tsv' % level.level), 'w') as handle:
        handle.write('gate\tunits\tregisters\tenable_high\tclocked_cycles\n')
        for row in gate_rows:
            handle.write('%s\t%s\t%d\t%.6f\t%.6f\n' % row)

    # Ungated registers by unit and by name
    units = {}
    groups = {}
    try:
        ungated(level, registers, behind, power, activity, clock_density, units, groups)
    except power_units.Failure as error:
        print('clock_gating: %s' % error)
        print('FAIL clock_gating')
        return 1
    with open(os.path.join(args.out, 'ungated_%s.tsv' % level.level), 'w') as handle:
        handle.write('unit\tregisters\tungated_registers\tregister_power_mw\tdata_toggles_a_cycle\n')
        for (unit, group), (count, watts, toggles) in sorted(groups.items()):
            handle.write('%s\t%s\t%d\t%.4f\t%.4f\n' % (unit, group, count, watts, toggles / count))

    rule = '=' * 24 + '  ' + '  '.join(['=' * 9] * 5)
    total = len(registers)
    gated = len(behind)
    print('Clock gating of %s: %d of %d registers behind a gate (%.1f%%)' % (title, gated, total, 100.0 * gated / total))
    print('Valid flags on the workload (share of time high; transitions a second):')
    for name, (density, duty) in valid:
        print('  %-40s  %.4f  %.4g' % (name, duty, density))
    print('Clock %.4g transitions a second' % clock_density)
    print(rule)
    print('%-24s  %9s  %9s  %9s  %9s  %9s' % ('Unit', 'Registers', 'Gated', 'Ungated', 'Ungated mW', 'Gated mW'))
    print(rule)
    for unit in [unit for unit, _ in power_units.UNITS[level.level]]:
        if unit not in units:
            continue
        entry = units[unit]
        print('%-24s  %9d  %9d  %9d  %9.3f  %9.3f' % (unit, entry['all'], entry['gated'], entry['all'] - entry['gated'],
                                                   entry['ungated_mw'], entry['gated_mw']))
    print('%-24s  %9d  %9d  %9d  %9.3f  %9.3f' % ('All', total, gated, total - gated,
                                               sum(entry['ungated_mw'] for entry in units.values()),
                                               sum(entry['gated_mw'] for entry in units.values())))
    print(rule)
    rule = '=' * 48 + '  ' + '=' * 22 + '  ' + '  '.join(['=' * 9] * 3)
    print('Clock gates of %s and their enables on the workload' % title)
    print(rule)
    print('%-48s  %-22s  %9s  %9s  %9s' % ('Gate', 'Unit', 'Registers', 'ENA high', 'Clocked'))
    print(rule)
    for gate, unit, count, enable, clocked in gate_rows:
        print('%-48s  %-22s  %9d  %9.4f  %9.4f' % (gate, unit, count, enable, clocked))
    print(rule)
    print('Ungated registers of %s by name, with data toggles a cycle at D' % title)
    for (unit, group), (count, watts, toggles) in sorted(groups.items(), key=lambda item: -item[1][0]):
        print('  %-22s  %-56s  %5d  %7.3f mW  %6.3f' % (unit, group, count, watts, toggles / count))
    print('PASS clock_gating')
    return 0


if __name__ == '__main__':
    sys.exit(main())
