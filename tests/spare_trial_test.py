#!/usr/bin/env python3
# ============================================================================
# spare_trial_test.py  Good and bad inputs for the spare trial's connection check
# ============================================================================
"""
  spare_trial_test.py --db ODB --touched FILE [--out DIR]

Runs the connection check of flow/common/spare_trial.tcl (TRIAL_STEP
connect), the route step's last check that each touched net's wire joins
all its pins, on a trial's database and its touched nets as written. Then
on copies in which one touched net's wiring is broken: the wire of the
touched net with the most pins destroyed; the wire of the first two-pin
touched net, by name, rebuilt 1 um north. Each must fail and name that
net. A touched net that the database lacks, and a missing database, must
fail too. Exits 1 if any case does otherwise, or if an input is missing."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OPENROAD = ["openroad", "-exit", "-no_init", "-no_splash"]

# The broken net is chosen among the touched nets with a wire
BREAK_SCRIPT = """read_db @SOURCE@
set block [ord::get_db_block]
set stream [open @TOUCHED@]
set names {}
foreach line [split [read $stream] \\n] {
  set name [string trim $line]
  if {$name eq "" || [string match "#*" $name]} continue
  lappend names $name
}
close $stream
set chosen ""
set most 0
foreach name [lsort $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {"@KIND@" eq "destroyed" && $pins > $most} {
    set chosen $net
    set most $pins
  } elseif {"@KIND@" eq "moved" && $pins == 2 && $chosen eq ""} {
    set chosen $net
  }
}
if {$chosen eq ""} {
  puts "no touched net to break"
  exit 1
}
set net $chosen
switch @KIND@ {
  destroyed {
    odb::dbWire_destroy [$net getWire]
  }
  moved {
    set shift [$block getDbUnitsPerMicron]
    set paths {}
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      set point [$path cget -point]
      set steps [list [list point [$point x] [$point y]]]
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set point [$path_shape cget -point]
        if {[$shape isVia]} {
          lappend steps [list via [$shape getTechVia] [$shape getVia]]
        } else {
          lappend steps [list point [$point x] [$point y]]
        }
      }
      lappend paths [list [$path cget -layer] $steps]
    }
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach entry $paths {
      lassign $entry layer steps
      $encoder newPath $layer ROUTED
      foreach step $steps {
        if {[lindex $step 0] eq "point"} {
          $encoder addPoint [lindex $step 1] [expr {[lindex $step 2] + $shift}]
        } elseif {[lindex $step 1] ne "NULL"} {
          $encoder addTechVia [lindex $step 1]
        } else {
          $encoder addVia [lindex $step 2]
        }
      }
    }
    $encoder end
  }
}
puts "changed net [$net getName]"
write_db @TARGET@
"""


def run(command, log, environment):
    with open(log, "w") as handle:
        code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
    with open(log) as handle:
        return code, handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--db", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "tests", "spare_trial"))
    arguments = parser.parse_args()
    for path in (arguments.db, arguments.touched):
        if not os.path.isfile(path):
            print(f"FAIL spare_trial_test: no input '{path}'")
            sys.exit(1)
    os.makedirs(arguments.out, exist_ok=True)
    failures = []

    def judge(name, code, output, must_pass, texts):
        passed = code == 0
        missing = [text for text in texts if text not in output]
        if passed != must_pass or missing:
            failures.append(name)
            print(f"FAIL {name}: exit {code}, expected {'0' if must_pass else 'non-zero'} and {texts}")
        else:
            print(f"PASS {name}: exit {code}, {texts}")

    def connect(name, database, touched):
        environment = dict(os.environ, TRIAL_STEP="connect", TRIAL_CONNECT_DB=database, TRIAL_TOUCHED=touched)
        return run(OPENROAD + ["flow/common/spare_trial.tcl"], os.path.join(arguments.out, f"{name}.log"),
                   environment)

    # Good input
    code, output = connect("connected", arguments.db, arguments.touched)
    judge("connected", code, output, True, ["PASS spare_trial connect", " 0 with a pin apart"])

    # Database copies with one touched net broken
    for kind in ("destroyed", "moved"):
        copy = os.path.join(arguments.out, f"{kind}.odb")
        script = os.path.join(arguments.out, f"{kind}.tcl")
        with open(script, "w") as handle:
            handle.write(BREAK_SCRIPT.replace("@SOURCE@", arguments.db).replace("@TOUCHED@", arguments.touched)
                         .replace("@TARGET@", copy).replace("@KIND@", kind))
        code, output = run(OPENROAD + [script], os.path.join(arguments.out, f"{kind}_write.log"), os.environ)
        changed = re.search(r"^changed net (\S+)$", output, re.MULTILINE)
        if code != 0 or not changed or not os.path.isfile(copy):
            failures.append(kind)
            print(f"FAIL {kind}: the database copy was not written")
            continue
        net = changed.group(1)
        code, output = connect(kind, copy, arguments.touched)
        judge(kind, code, output, False,
              ["FAIL spare_trial", f"net {net} leaves ", " 1 with a pin apart"])
        os.remove(copy)

    # Inputs that can't be judged
    unknown = os.path.join(arguments.out, "unknown_touched.txt")
    with open(unknown, "w") as handle:
        handle.write("# a touched net that the database lacks\nspare_trial_test_unknown\n")
    code, output = connect("unknown_touched", arguments.db, unknown)
    judge("unknown_touched", code, output, False, ["FAIL spare_trial", "no touched net spare_trial_test_unknown"])
    code, output = connect("no_database", os.path.join(arguments.out, "missing.odb"), arguments.touched)
    judge("no_database", code, output, False, ["FAIL spare_trial", "no file"])

    print(f"Spare trial tests: {len(failures)} failed" + (f": {', '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
