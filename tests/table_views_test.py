#!/usr/bin/env python3
# ============================================================================
# table_views_test.py  Good and bad inputs of the tile views' join
# ============================================================================
"""
  table_views_test.py --out DIR

Writes a small view of one input and one output in two models, as
views.tcl writes them, with its calibration and check values, and runs
flow/mic_tile/table_views.py on it and on changed copies. The good folder
must give the expected tables; every bad one must exit 1 with its reason.
Exits 1 if any case goes otherwise."""

import argparse
import os
import shutil
import subprocess
import sys

JOIN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "mic_tile", "table_views.py")
CLOCK = [20.0, 180.0]
DATA = [10.0, 600.0]
LOADS = [2.88, 5.76]

MODEL = """library (mic_tile_slow) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("2.88000,  5.76000");
  }
  cell ("mic_tile") {
    pin("out_data") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000");
          values("%(delay_a)s,%(delay_b)s");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("%(tree)s");
        }
      }
    }
    pin("in_data") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("%(hold_rise)s");
        }
        fall_constraint(scalar) {
          values("%(hold_fall)s");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("%(setup_rise)s");
        }
        fall_constraint(scalar) {
          values("%(setup_fall)s");
        }
      }
    }
  }
}
"""

NOMINAL = {"setup_rise": "-20.00000", "setup_fall": "-18.00000", "hold_rise": "50.00000", "hold_fall": "55.00000"}


def write_good(folder):
    os.makedirs(folder)
    for index, shift in enumerate([0.0, 20.0]):
        values = dict(NOMINAL, delay_a="%.5f" % (300 + shift), delay_b="%.5f" % (310 + shift),
                      tree="%.5f" % (200 + shift))
        with open(os.path.join(folder, "model_%d.lib" % index), "w") as stream:
            stream.write(MODEL % values)
    with open(os.path.join(folder, "calibration.tsv"), "w") as stream:
        stream.write("in_data\t-20.00000\t-18.00000\t50.00000\t55.00000\n")
    with open(os.path.join(folder, "outputs.tsv"), "w") as stream:
        stream.write("output\tclock_transition\tload\tanalysis\tedge\tarrival\ttransition\n")
        for clock, shift in zip(CLOCK, [0.0, 20.0]):
            for load, late in zip(LOADS, [300.0, 310.0]):
                for analysis, value in (("max", late + shift), ("min", late + shift - 9)):
                    stream.write("out_data\t%g\t%g\t%s\trise\t%.5f\t20.00000\n" % (clock, load, analysis, value))
    with open(os.path.join(folder, "checks.tsv"), "w") as stream:
        stream.write("input\tclock_transition\tdata_transition\tsetup_rise\tsetup_fall\thold_rise\thold_fall\n")
        for clock in CLOCK:
            for data in DATA:
                base = clock / 10 + data / 100
                stream.write("in_data\t%g\t%g\t%.5f\t%.5f\t%.5f\t%.5f\n" % (
                    clock, data, -10 + base, -8 + base, 60 - base, 65 - base))


def edit(path, old, new):
    with open(path) as stream:
        text = stream.read()
    if old not in text:
        raise SystemExit("table views test: '%s' not in %s" % (old, path))
    with open(path, "w") as stream:
        stream.write(text.replace(old, new, 1))


def run(folder, out, arrivals="min"):
    result = subprocess.run([sys.executable, JOIN, "--folder", folder,
                             "--clock-transitions", " ".join("%g" % v for v in CLOCK),
                             "--data-transitions", " ".join("%g" % v for v in DATA),
                             "--loads", " ".join("%g" % v for v in LOADS), "--output-arrivals", arrivals,
                             "--out", out],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    shutil.rmtree(args.out, ignore_errors=True)
    failures = 0

    # Good folder
    good = os.path.join(args.out, "good")
    write_good(good)
    common = ['values("-7.90000, -2.00000", "8.10000, 14.00000")',
              'values("200.00000, 220.00000")',
              "variable_1 : related_pin_transition;"]
    for arrivals, arc in (("max", 'values("300.00000, 310.00000", "320.00000, 330.00000")'),
                          ("min", 'values("291.00000, 301.00000", "311.00000, 321.00000")')):
        out = os.path.join(args.out, "good_%s.lib" % arrivals)
        code, message = run(good, out, arrivals)
        text = open(out).read() if code == 0 else ""
        missing = [line for line in common + [arc] if line not in text]
        if code != 0 or missing:
            print("FAIL good folder, %s arrivals: exit %d, %s, missing %s" % (arrivals, code, message, missing))
            failures += 1
        else:
            print("pass good folder, %s arrivals: %s" % (arrivals, message))

    # Bad folders: (name, file, old, new, reason the join must give)
    bad_cases = [
        ("calibration_off", "calibration.tsv", "-18.00000", "-17.98000", "calibration"),
        ("model_shape", "model_1.lib", 'timing_sense : positive_unate;', 'timing_sense : negative_unate;',
         "differs from model_0.lib"),
        ("missing_point", "checks.tsv", "in_data\t180\t600\t", "other\t180\t600\t", "no point"),
        ("extra_value", None, None, None, "the tool's view lacks"),
        ("no_value", "checks.tsv", "in_data\t20\t10\t-7.90000", "in_data\t20\t10\t", "lacks a value"),
        ("unparsed", "checks.tsv", "in_data\t20\t600\t", "in_data\t20\tsix\t", "does not parse"),
        ("unknown_arc", "model_0.lib", "timing_type : max_clock_tree_path;", "timing_type : combinational;",
         "not handled"),
        ("late_arrivals_off", None, None, None, "at the median"),
        ("no_early_arrival", "outputs.tsv", "out_data\t180\t5.76\tmin\t", "out_data\t180\t5.76\tnone\t",
         "does not parse"),
        ("load_off_grid", "model_0.lib", 'index_1("2.88000,  5.76000");\n          values', 'index_1("2.88000,  5.80000");\n          values',
         "not on the grid"),
    ]
    for name, file, old, new, reason in bad_cases:
        folder = os.path.join(args.out, name)
        write_good(folder)
        if file is not None:
            edit(os.path.join(folder, file), old, new)
        if name == "unknown_arc":
            edit(os.path.join(folder, "model_1.lib"), "timing_type : max_clock_tree_path;",
                 "timing_type : combinational;")
        if name == "late_arrivals_off":
            # Every late arrival 0.1 ps off the tool's arcs
            path = os.path.join(folder, "outputs.tsv")
            lines = open(path).read().split("\n")
            for index, line in enumerate(lines):
                fields = line.split("\t")
                if len(fields) == 7 and fields[3] == "max":
                    fields[5] = "%.5f" % (float(fields[5]) + 0.1)
                    lines[index] = "\t".join(fields)
            open(path, "w").write("\n".join(lines))
        if name == "extra_value":
            # An input that the checks time but the tool's view lacks
            with open(os.path.join(folder, "checks.tsv"), "a") as stream:
                for clock in CLOCK:
                    for data in DATA:
                        stream.write("spare_in\t%g\t%g\t1\t1\t1\t1\n" % (clock, data))
        code, message = run(folder, os.path.join(args.out, name + ".lib"))
        if code == 1 and reason in message:
            print("pass %s: failed as it must (%s)" % (name, message))
        else:
            print("FAIL %s: exit %d, %s" % (name, code, message))
            failures += 1

    print("table views test: %d of %d cases as expected" % (2 + len(bad_cases) - failures, 2 + len(bad_cases)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
