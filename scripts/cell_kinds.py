# ============================================================================
# cell_kinds.py  Cells, area and power of one level by kind and stage
# ============================================================================
#
# cell_kinds.py --signoff build/signoff/LEVEL --stages FOLDER --out FOLDER
#
# Every instance of the sign-off run's final netlist gets a kind and the
# flow stage that added it. The stage is the first stage database whose
# instance list (scripts/instance_list.tcl, FOLDER/LEVEL.STAGE.tsv) holds
# its name. Kinds, first match wins:
#   register       in the sign-off run's register group (power/clocks.log)
#   clock gate     an integrated clock gate cell
#   tree buffer    in the clock group, not a gate
#   tie cell       TIEHI or TIELO
#   hold cell      named hold*, as timing repair names its hold buffers
#   port buffer    named input*, output* or scan_output_buffer*
#   repair buffer  named place*, wire*, load_slew*, rebuffer*, max_length*,
#                  split* or tile_pin_buffer*
#   logic          every other cell
# Each hold cell also gets a source, read on the final netlist: through
# buffers back to its driver and forward to its end pins. It is a scan path
# when every end pin is a scan input (SI), a scan_out port or a tile's
# scan_in pin, or when the driver is scan_in or scan_en; else it goes by the
# driver: an input port by name, a tile copy's output, a register's output,
# an SRAM or a logic cell.
#
# Area is Liberty's, power the sign-off run's power/instances.tsv (TT, the
# workload). Writes FOLDER/cell_kinds_LEVEL.tsv and prints the tables. Exits
# non-zero on a missing or unfinished stage list, an unread line, or counts
# that miss the sign-off figures placed_cells and cell_area_um2.

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader  # noqa: E402
import power_units  # noqa: E402

STAGES = {
    'tucana_mic': ['1_synth', '2_floorplan', '3_pdn', '4_scan', '5_1_global', '5_place', '6_cts',
                   '7_1_global_route', '7_route', '7_eco', '6_final'],
    'mic_tile': ['1_synth', '2_floorplan', '3_pdn', '4_scan', '5_1_global', '5_place', '6_cts',
                 '7_route', '7_eco', '6_final'],
}
STAGE_NAMES = {
    '1_synth': 'synthesis', '2_floorplan': 'floorplan', '3_pdn': 'power grid', '4_scan': 'scan',
    '5_1_global': 'global placement', '5_place': 'placement', '6_cts': 'tree',
    '7_1_global_route': 'global route', '7_route': 'routing', '7_eco': 'ECO', '6_final': 'finish',
}
KINDS = power_units.KINDS
BUFFER_CELL = r'(BUF|HB|INV)'


class Failure(Exception):
    pass


def read_list(path):
    names = {}
    ended = None
    if not os.path.isfile(path):
        raise Failure('no instance list %s' % path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if ended is not None:
                raise Failure('%s:%d: line after END' % (path, number))
            fields = line.rstrip('\n').split('\t')
            if len(fields) == 1 and fields[0].startswith('END '):
                ended = int(fields[0][4:])
                continue
            if len(fields) != 2:
                raise Failure('%s:%d: unparsed line "%s"' % (path, number, line.strip()[:60]))
            # The database escapes brackets in names; the netlist reader does not
            names[fields[0].replace('\\', '')] = fields[1]
    if ended is None or ended != len(names):
        raise Failure('%s: no END line or a wrong count' % path)
    return names


def is_buffer(level, name):
    return (name and level.kind.get(name) == 'logic'
            and re.match(BUFFER_CELL, level.cell(name)) is not None)


def hold_source(level, name):
    # Back to the driver through buffers
    current = name
    seen = set()
    while True:
        inputs = level.input_nets(current)
        if len(inputs) != 1:
            raise Failure('hold cell chain through %s has %d inputs' % (current, len(inputs)))
        driver, pin = level.netlist.driver.get(inputs[0][1], (None, None))
        if driver is None:
            raise Failure('net %s has no driver' % inputs[0][1])
        if driver == '':
            source = ('port', pin)
            break
        if is_buffer(level, driver) and driver not in seen:
            seen.add(driver)
            current = driver
            continue
        source = (level.kind[driver], driver)
        break
    # Forward to the end pins through buffers
    ends = []
    stack, seen = [name], {name}
    while stack:
        current = stack.pop()
        for net in level.output_nets(current):
            for load, pin in level.netlist.loads.get(net, []):
                if load == '':
                    ends.append(('port', pin))
                elif is_buffer(level, load):
                    if load not in seen:
                        seen.add(load)
                        stack.append(load)
                else:
                    ends.append((level.kind[load], pin))
    scan = ends and all((kind == 'port' and pin.startswith('scan_out'))
                        or (kind in ('register', 'sram') and pin == 'SI')
                        or (kind == 'tile' and pin.startswith('scan_in')) for kind, pin in ends)
    port = re.sub(r'\[\d+\]$', '', source[1]) if source[0] == 'port' else ''
    if scan or port in ('scan_in', 'scan_en'):
        return 'scan paths'
    if port:
        return '%s inputs' % port
    if source[0] == 'tile':
        return 'tile outputs'
    if source[0] == 'register':
        return 'register outputs'
    if source[0] == 'sram':
        return 'SRAM outputs'
    return 'logic outputs'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--signoff', required=True, help='sign-off run folder of one level')
    parser.add_argument('--stages', required=True, help='folder of the stage instance lists')
    parser.add_argument('--out', required=True, help='folder for the tables')
    parser.add_argument('--run', default='', help='run name for the table titles')
    args = parser.parse_args()
    try:
        level = power_units.Level(args.signoff)
        power = power_units.read_power(os.path.join(args.signoff, 'power', 'instances.tsv'))
        with open(os.path.join(args.signoff, 'report.json')) as handle:
            figures = json.load(handle)['figures']
        stages = STAGES[level.level]
        lists = [(stage, read_list(os.path.join(args.stages, '%s.%s.tsv' % (level.level, stage)))) for stage in stages]
        rows = {}
        sources = {}
        repairs = {}
        for name, (cell, _) in level.netlist.instances.items():
            if level.kind[name] in ('tile', 'sram'):
                continue
            kind = power_units.cell_kind(level, name, cell)
            added = next((stage for stage, names in lists if name in names), None)
            if added is None:
                raise Failure('%s is in no stage list' % name)
            area = level.cells[cell]['area']
            if area is None:
                raise Failure('cell %s has no Liberty area' % cell)
            if name not in power:
                raise Failure('%s has no power row' % name)
            entry = rows.setdefault((kind, added), [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += area
            entry[2] += power[name][1]
            if kind == 'repair buffer':
                prefix = re.match(r'[a-z_]*[a-z]', name).group(0)
                entry = repairs.setdefault((prefix, added), [0, 0.0, 0.0])
                entry[0] += 1
                entry[1] += area
                entry[2] += power[name][1]
            if kind == 'hold cell':
                source = hold_source(level, name)
                entry = sources.setdefault((source, added), [0, 0.0, 0.0])
                entry[0] += 1
                entry[1] += area
                entry[2] += power[name][1]
        for key in ('placed_cells', 'cell_area_um2'):
            if key not in figures:
                raise Failure('report.json has no figure %s' % key)
    except (Failure, power_units.Failure, netlist_reader.ReadError, OSError, ValueError, KeyError) as error:
        print('cell_kinds: %s' % error)
        print('FAIL cell_kinds')
        return 1

    os.makedirs(args.out, exist_ok=True)
    title = '%s %s' % (args.run, level.level) if args.run else level.level
    with open(os.path.join(args.out, 'cell_kinds_%s.tsv' % level.level), 'w') as handle:
        handle.write('table\tkind\tstage\tcells\tarea_um2\tpower_mw\n')
        for (kind, stage), (count, area, watts) in sorted(rows.items()):
            handle.write('kind\t%s\t%s\t%d\t%.3f\t%.4f\n' % (kind, STAGE_NAMES[stage], count, area, watts * 1e3))
        for (source, stage), (count, area, watts) in sorted(sources.items()):
            handle.write('hold\t%s\t%s\t%d\t%.3f\t%.4f\n' % (source, STAGE_NAMES[stage], count, area, watts * 1e3))
        for (prefix, stage), (count, area, watts) in sorted(repairs.items()):
            handle.write('repair\t%s\t%s\t%d\t%.3f\t%.4f\n' % (prefix, STAGE_NAMES[stage], count, area, watts * 1e3))

    rule = '=' * 20 + '  ' + '=' * 16 + '  ' + '  '.join(['=' * 9] * 3)
    print('Cells of %s by kind and the stage that added them' % title)
    print(rule)
    print('%-20s  %-16s  %9s  %9s  %9s' % ('Kind', 'Stage', 'Cells', 'Area um2', 'Power mW'))
    print(rule)
    total = [0, 0.0, 0.0]
    for kind in KINDS:
        for stage in stages:
            if (kind, stage) in rows:
                count, area, watts = rows[(kind, stage)]
                print('%-20s  %-16s  %9d  %9.1f  %9.3f' % (kind, STAGE_NAMES[stage], count, area, watts * 1e3))
                total[0] += count
                total[1] += area
                total[2] += watts
    print('%-20s  %-16s  %9d  %9.1f  %9.3f' % ('All', '', total[0], total[1], total[2] * 1e3))
    print(rule)
    print('Hold cells of %s by source and stage' % title)
    print(rule)
    for source in sorted({source for source, _ in sources}):
        for stage in stages:
            if (source, stage) in sources:
                count, area, watts = sources[(source, stage)]
                print('%-20s  %-16s  %9d  %9.1f  %9.3f' % (source, STAGE_NAMES[stage], count, area, watts * 1e3))
    print(rule)
    print('Repair buffers of %s by name and stage' % title)
    print(rule)
    for stage in stages:
        for prefix in sorted({prefix for prefix, _ in repairs}):
            if (prefix, stage) in repairs:
                count, area, watts = repairs[(prefix, stage)]
                print('%-20s  %-16s  %9d  %9.1f  %9.3f' % (prefix + '*', STAGE_NAMES[stage], count, area, watts * 1e3))
    print(rule)
    failed = False
    if total[0] != figures['placed_cells']:
        print('cell_kinds: %d cells against placed_cells %d' % (total[0], figures['placed_cells']))
        failed = True
    if abs(total[1] - figures['cell_area_um2']) > 1e-3 * figures['cell_area_um2']:
        print('cell_kinds: %.3f um2 against cell_area_um2 %.3f' % (total[1], figures['cell_area_um2']))
        failed = True
    if failed:
        print('FAIL cell_kinds')
        return 1
    print('PASS cell_kinds')
    return 0


if __name__ == '__main__':
    sys.exit(main())
