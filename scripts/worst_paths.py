# ============================================================================
# worst_paths.py  Worst setup and hold paths of one level over modes and corners
# ============================================================================
#
# worst_paths.py --signoff build/signoff/LEVEL --out FOLDER [--count 10]
#
# Reads timing/MODE/CORNER/sta.tsv of the sign-off run, which holds the
# worst path to every endpoint of that mode and corner ('slack' rows: side,
# check, port flag, slack in ns, end pin, start point) and the worst slack
# of each side ('worst' rows). A path is one pair of start and end; its
# slack is its worst over the modes and corners, which are named where that
# worst occurs. Setup takes the max side (setup, recovery, output setup),
# hold the min side (hold, removal, output hold).
#
# Writes FOLDER/worst_paths_LEVEL.tsv and prints the tables. Exits non-zero
# on a missing mode or corner, a row of an unknown kind, an unparsed slack
# row, or a 'worst' row that the slack rows do not repeat.

import argparse
import os
import sys

MODES = ['func', 'shift']
CORNERS = ['SS', 'TT', 'FF']
KNOWN = {'call', 'cell', 'cell_arc', 'clock', 'end', 'loaded', 'macro_pin', 'nearest', 'port', 'reference',
         'register', 'sdc', 'sink', 'slack', 'width', 'worst'}


class Failure(Exception):
    pass


def read_slacks(path):
    slacks = {'max': [], 'min': []}
    worst = {}
    if not os.path.isfile(path):
        raise Failure('no %s' % path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] not in KNOWN:
                raise Failure('%s:%d: row of unknown kind "%s"' % (path, number, fields[0][:40]))
            if fields[0] == 'slack':
                if len(fields) != 7 or fields[1] not in slacks:
                    raise Failure('%s:%d: unparsed slack row' % (path, number))
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise Failure('%s:%d: unparsed slack "%s"' % (path, number, fields[4]))
                slacks[fields[1]].append((slack, fields[2], fields[6], fields[5]))
            elif fields[0] == 'worst':
                if len(fields) != 3:
                    raise Failure('%s:%d: unparsed worst row' % (path, number))
                worst[fields[1]] = float(fields[2])
    for side in ('max', 'min'):
        if side not in worst:
            raise Failure('%s: no worst %s row' % (path, side))
        if not slacks[side]:
            raise Failure('%s: no %s slack rows' % (path, side))
        least = min(row[0] for row in slacks[side])
        if abs(least - worst[side]) > 1e-6:
            raise Failure('%s: worst %s %.6f but the rows give %.6f' % (path, side, worst[side], least))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--signoff', required=True, help='sign-off run folder of one level')
    parser.add_argument('--out', required=True, help='folder for the tables')
    parser.add_argument('--count', type=int, default=10)
    parser.add_argument('--run', default='', help='run name for the table titles')
    args = parser.parse_args()
    level = os.path.basename(os.path.normpath(args.signoff))
    paths = {'max': {}, 'min': {}}
    try:
        for mode in MODES:
            for corner in CORNERS:
                slacks = read_slacks(os.path.join(args.signoff, 'timing', mode, corner, 'sta.tsv'))
                for side in paths:
                    for slack, check, start, end in slacks[side]:
                        key = (start, end, check)
                        entry = paths[side].get(key)
                        if entry is None or slack < entry[0] - 1e-9:
                            paths[side][key] = [slack, ['%s %s' % (mode, corner)]]
                        elif abs(slack - entry[0]) <= 1e-9:
                            entry[1].append('%s %s' % (mode, corner))
    except (Failure, OSError) as error:
        print('worst_paths: %s' % error)
        print('FAIL worst_paths')
        return 1

    title = '%s %s' % (args.run, level) if args.run else level
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'worst_paths_%s.tsv' % level), 'w') as handle:
        handle.write('side\trank\tslack_ps\tcheck\tstart\tend\tmodes_corners\n')
        for side, word in (('max', 'setup'), ('min', 'hold')):
            ranked = sorted(paths[side].items(), key=lambda item: item[1][0])[:args.count]
            if len(ranked) < args.count:
                print('worst_paths: only %d %s paths' % (len(ranked), word))
                print('FAIL worst_paths')
                return 1
            print('The %d worst %s paths of %s over modes func and shift at SS, TT and FF' % (args.count, word, title))
            print('  %3s  %8s  %-12s  %-50s  %-50s  %s' % ('No', 'Slack ps', 'Check', 'Start', 'End', 'Mode and corner'))
            for rank, ((start, end, check), (slack, where)) in enumerate(ranked, 1):
                where = ', '.join(where)
                handle.write('%s\t%d\t%.2f\t%s\t%s\t%s\t%s\n' % (word, rank, slack * 1e3, check, start, end, where))
                print('  %3d  %8.2f  %-12s  %-50s  %-50s  %s' % (rank, slack * 1e3, check, start, end, where))
    print('PASS worst_paths')
    return 0


if __name__ == '__main__':
    sys.exit(main())
