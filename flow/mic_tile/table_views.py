#!/usr/bin/env python3
# ============================================================================
# table_views.py  Joins the tile's table view of one corner
# ============================================================================
"""
  table_views.py --folder DIR --clock-transitions "T..." --data-transitions "T..."
                 --loads "C..." --output-arrivals max|min --out FILE

Reads what views.tcl wrote into DIR: model_K.lib, the tool's view at
clock transition K, calibration.tsv, checks.tsv and outputs.tsv. Writes
FILE, the view of model_0.lib with

  - each clock to output arc a table over clock transition and load, of
    the late (max) or the early (min) arrivals and transitions of
    outputs.tsv;
  - the clock pin's tree arcs a table over clock transition;
  - each setup and hold value of an input a table over clock and data
    transition, from checks.tsv, derated.

The tool builds an output's arcs from its driver's own tables and leaves
out the tile's wire from the driver to the pin, so its arcs and the late
arrivals differ where that wire is long. The median difference of the late
arrivals to the tool's arcs must be within 0.05 ps, as a check of the
timing that wrote them; the largest is reported.

Exits 1 where the models differ in anything but their numbers, where a
calibration value differs from model_0.lib's by more than 0.01 ps, where
the late arrivals' median difference is larger, where outputs.tsv lacks a
point that a table needs, where
checks.tsv lacks a grid point or a value that model_0.lib has, or has a
value that model_0.lib lacks, or on a line that does not parse."""

import argparse
import re
import sys

TOLERANCE = 0.01
MEDIAN_TOLERANCE = 0.05
OUTPUT_TABLES = {"cell_rise": ("arrival", "rise"), "cell_fall": ("arrival", "fall"),
                 "rise_transition": ("transition", "rise"), "fall_transition": ("transition", "fall")}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


class Failure(Exception):
    pass


def numbers(text):
    """The numbers inside the quotes of an index or values line."""
    return [float(value) for quoted in re.findall(r'"([^"]*)"', text) for value in NUMBER.findall(quoted)]


def row(values):
    return ", ".join("%.5f" % value for value in values)


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().split("\n")
    except OSError as error:
        raise Failure("%s: %s" % (path, error.strerror))


def masked(lines):
    return [NUMBER.sub("#", line) for line in lines]


# ----------------------------------------------------------------------------
# Model structure
# ----------------------------------------------------------------------------
def tables(lines):
    """Every table group of the cell: (pin, timing_type, table, first line,
    last line), where first is the group's opening line."""
    found = []
    pin = None
    timing_type = None
    for index, line in enumerate(lines):
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
        if match:
            pin = match.group(1)
            timing_type = None
            continue
        if text == "timing() {":
            timing_type = None
            continue
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r"(\w+)\((\w+)\)\s*\{$", text)
        if match and pin is not None and timing_type is not None:
            end = index
            while lines[end].strip() != "}":
                end += 1
            found.append((pin, timing_type, match.group(1), match.group(2), index, end))
    return found


def group_values(lines, first, last):
    """index_1 and values of a table group as lists of numbers."""
    index_1 = []
    values = []
    for line in lines[first + 1:last]:
        text = line.strip()
        if text.startswith("index_1"):
            index_1 = numbers(text)
        elif text.startswith("values"):
            values = numbers(text)
        else:
            raise Failure("line %d does not parse: %s" % (first + 1, text))
    if not values:
        raise Failure("table at line %d has no values" % (first + 1))
    return index_1, values


def read_checks(path, clock_transitions, data_transitions):
    """{(input, clock, data): [setup_rise, setup_fall, hold_rise, hold_fall]}
    with None where no register checks the input."""
    checks = {}
    lines = read_lines(path)
    if not lines or lines[0].split("\t")[0] != "input":
        raise Failure("%s: no header" % path)
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise Failure("%s line %d does not parse" % (path, number))
        try:
            key = (fields[0], float(fields[1]), float(fields[2]))
            checks[key] = [float(value) if value else None for value in fields[3:]]
        except ValueError:
            raise Failure("%s line %d does not parse" % (path, number))
    for name in {key[0] for key in checks}:
        for clock in clock_transitions:
            for data in data_transitions:
                if (name, clock, data) not in checks:
                    raise Failure("%s: no point %s at %g and %g ps" % (path, name, clock, data))
    return checks


def read_outputs(path):
    """{(output, clock, load, analysis, edge): (arrival, transition)}"""
    outputs = {}
    lines = read_lines(path)
    if not lines or lines[0].split("\t")[0] != "output":
        raise Failure("%s: no header" % path)
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[3] not in ("min", "max") or fields[4] not in ("rise", "fall"):
            raise Failure("%s line %d does not parse" % (path, number))
        try:
            outputs[(fields[0], float(fields[1]), float(fields[2]), fields[3], fields[4])] = (
                float(fields[5]), float(fields[6]))
        except ValueError:
            raise Failure("%s line %d does not parse" % (path, number))
    return outputs


def grid_load(loads, value):
    for load in loads:
        if abs(load - value) < 1e-3:
            return load
    raise Failure("load %g of a table is not on the grid" % value)


def read_calibration(path):
    calibration = {}
    for number, line in enumerate(read_lines(path), start=1):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise Failure("%s line %d does not parse" % (path, number))
        try:
            calibration[fields[0]] = [float(value) if value else None for value in fields[1:]]
        except ValueError:
            raise Failure("%s line %d does not parse" % (path, number))
    return calibration


# ----------------------------------------------------------------------------
# Join
# ----------------------------------------------------------------------------
def join(folder, clock_transitions, data_transitions, loads, analysis):
    models = [read_lines("%s/model_%d.lib" % (folder, index)) for index in range(len(clock_transitions))]
    base = models[0]
    shape = masked(base)
    for index, model in enumerate(models[1:], start=1):
        if masked(model) != shape:
            raise Failure("model_%d.lib differs from model_0.lib in more than its numbers" % index)
    checks = read_checks("%s/checks.tsv" % folder, clock_transitions, data_transitions)
    calibration = read_calibration("%s/calibration.tsv" % folder)
    outputs = read_outputs("%s/outputs.tsv" % folder)
    differences = []

    replacements = {}
    templates = {}
    seen = set()
    for pin, timing_type, table, template, first, last in tables(base):
        indent = base[first][:len(base[first]) - len(base[first].lstrip())]
        if timing_type in CHECK_TYPES:
            if template != "scalar" or table not in ("rise_constraint", "fall_constraint"):
                raise Failure("%s %s %s is not a scalar check" % (pin, timing_type, table))
            column = (0 if CHECK_TYPES[timing_type] == "setup" else 2) + (0 if table == "rise_constraint" else 1)
            _, values = group_values(base, first, last)
            if pin not in calibration or calibration[pin][column] is None:
                raise Failure("%s %s %s: no calibration value" % (pin, timing_type, table))
            if abs(calibration[pin][column] - values[0]) > TOLERANCE:
                raise Failure("%s %s %s: calibration %.5f against the tool's %.5f" % (
                    pin, timing_type, table, calibration[pin][column], values[0]))
            rows = []
            for clock in clock_transitions:
                points = [checks[(pin, clock, data)][column] if (pin, clock, data) in checks else None
                          for data in data_transitions]
                if None in points:
                    raise Failure("%s %s %s: checks.tsv lacks a value" % (pin, timing_type, table))
                rows.append(row(points))
            seen.add((pin, column))
            replacements[first] = (last, [
                "%s%s(check_template) {" % (indent, table),
                '%s  index_1("%s");' % (indent, row(clock_transitions)),
                '%s  index_2("%s");' % (indent, row(data_transitions)),
                "%s  values(%s);" % (indent, ", ".join('"%s"' % text for text in rows)),
                "%s}" % indent])
        elif timing_type == "rising_edge":
            if table not in OUTPUT_TABLES:
                raise Failure("%s %s %s not handled" % (pin, timing_type, table))
            quantity, edge = OUTPUT_TABLES[table]
            column = 0 if quantity == "arrival" else 1
            index_1, _ = group_values(base, first, last)
            rows = []
            for clock, model in zip(clock_transitions, models):
                tool = group_values(model, first, last)[1]
                if len(tool) != len(index_1):
                    raise Failure("%s %s at line %d: %d values for %d loads" % (pin, table, first + 1, len(tool), len(index_1)))
                points = []
                for load, value in zip(index_1, tool):
                    for side in ("max", analysis):
                        if (pin, clock, grid_load(loads, load), side, edge) not in outputs:
                            raise Failure("%s %s: outputs.tsv lacks the %s %g ps and %g fF" % (
                                pin, table, side, clock, load))
                    late = outputs[(pin, clock, grid_load(loads, load), "max", edge)][column]
                    differences.append((late - value, pin, table, clock, load))
                    points.append(outputs[(pin, clock, grid_load(loads, load), analysis, edge)][column])
                rows.append(row(points))
            table_loads = tuple(index_1)
            if table_loads not in templates:
                templates[table_loads] = "clock_load_template_%d" % (len(templates) + 1)
            name = templates[table_loads]
            replacements[first] = (last, [
                "%s%s(%s) {" % (indent, table, name),
                '%s  index_1("%s");' % (indent, row(clock_transitions)),
                '%s  index_2("%s");' % (indent, row(index_1)),
                "%s  values(%s);" % (indent, ", ".join('"%s"' % text for text in rows)),
                "%s}" % indent])
        elif timing_type in TREE_TYPES:
            if template != "scalar":
                raise Failure("%s %s %s is not scalar" % (pin, timing_type, table))
            points = [group_values(model, first, last)[1][0] for model in models]
            replacements[first] = (last, [
                "%s%s(tree_template) {" % (indent, table),
                '%s  index_1("%s");' % (indent, row(clock_transitions)),
                '%s  values("%s");' % (indent, row(points)),
                "%s}" % indent])
        else:
            raise Failure("%s: timing type %s not handled" % (pin, timing_type))

    if differences:
        differences.sort(key=lambda entry: abs(entry[0]))
        median = abs(differences[len(differences) // 2][0])
        if median > MEDIAN_TOLERANCE:
            raise Failure("late arrivals differ from the tool's arcs by %.5f ps at the median" % median)
        worst = differences[-1]
    else:
        median, worst = 0.0, None

    for (pin, _, _), values in checks.items():
        for column, value in enumerate(values):
            if value is not None and (pin, column) not in seen:
                raise Failure("%s: checks.tsv has a value that the tool's view lacks (column %d)" % (pin, column))

    out = []
    index = 0
    template_done = False
    while index < len(base):
        line = base[index]
        if index in replacements:
            last, text = replacements[index]
            out.extend(text)
            index = last + 1
            continue
        if not template_done and line.strip().startswith("lu_table_template("):
            out.extend(template_lines(clock_transitions, data_transitions))
            for table_loads, name in templates.items():
                out.extend([
                    "  lu_table_template(%s) {" % name,
                    "    variable_1 : input_net_transition;",
                    "    variable_2 : total_output_net_capacitance;",
                    '    index_1("%s");' % row(clock_transitions),
                    '    index_2("%s");' % row(table_loads),
                    "  }"])
            template_done = True
        out.append(line)
        index += 1
    if not template_done:
        raise Failure("model_0.lib has no table template")
    return out, len(replacements), median, worst


def template_lines(clock_transitions, data_transitions):
    return [
        "  lu_table_template(check_template) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        '    index_1("%s");' % row(clock_transitions),
        '    index_2("%s");' % row(data_transitions),
        "  }",
        "  lu_table_template(tree_template) {",
        "    variable_1 : input_net_transition;",
        '    index_1("%s");' % row(clock_transitions),
        "  }"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--clock-transitions", required=True, type=lambda text: [float(v) for v in text.split()])
    parser.add_argument("--data-transitions", required=True, type=lambda text: [float(v) for v in text.split()])
    parser.add_argument("--loads", required=True, type=lambda text: [float(v) for v in text.split()])
    parser.add_argument("--output-arrivals", required=True, choices=("max", "min"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.clock_transitions) < 2 or len(args.data_transitions) < 2:
        print("table views: each grid needs two transitions at least")
        return 1
    try:
        lines, count, median, worst = join(args.folder, args.clock_transitions, args.data_transitions,
                                           args.loads, args.output_arrivals)
    except Failure as failure:
        print("table views: %s" % failure)
        return 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print("table views: %d tables written to %s, clock to output arcs of the %s arrivals"
          % (count, args.out, "late" if args.output_arrivals == "max" else "early"))
    if worst is not None:
        print("table views: late arrivals against the tool's arcs, median %.3f ps, largest %+.3f ps"
              " (%s %s at %g ps and %g fF)" % (median, *worst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
