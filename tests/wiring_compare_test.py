#!/usr/bin/env python3
# ============================================================================
# wiring_compare_test.py  Good and bad inputs for the wiring comparison
# ============================================================================
"""
  wiring_compare_test.py --db ODB [--trial ODB --touched FILE] [--out DIR]

Runs scripts/wiring_compare.tcl on a routed database against itself, and,
if given, on a trial database against it with the trial's touched nets.
Both must pass. Then it compares the database with copies in which one
untouched net's wiring is changed: its wire destroyed; its wire rebuilt one
M2 pitch north; a router patch added to its wire, which leaves the shapes
that the path reader gives as they were; one box of a supply net's special
wire removed; a new net with a wire. Each must fail and name that net. The
destroyed copy passes again when its net is listed as touched. A touched
net that neither database holds, and a missing database, must fail too.
Exits 1 if any case does otherwise, or if an input is missing."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OPENROAD = ["openroad", "-exit", "-no_init", "-no_splash"]

# The changed net: the first routed signal net, by name, whose name needs
# no escape
CHANGE_SCRIPT = """read_db @SOURCE@
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set chosen ""
foreach name [lsort [lmap net [$block getNets] {$net getName}]] {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getWire] eq "NULL" || ![regexp {^[A-Za-z0-9_]+$} $name]} continue
  set chosen $net
  break
}
if {"@KIND@" eq "special"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] && [llength [$net getSWires]]} {
      set chosen $net
      break
    }
  }
}
if {$chosen eq ""} {
  puts "no net to change"
  exit 1
}
set net $chosen
switch @KIND@ {
  destroyed {
    odb::dbWire_destroy [$net getWire]
  }
  moved {
    set shift [[$tech findLayer M2] getPitch]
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
  patch {
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set path [odb::dbWirePath]
    $iterator getNextPath $path
    set point [$path cget -point]
    set patch_net [odb::dbNet_create $block wiring_test_patch]
    set wire [odb::dbWire_create $patch_net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M2] ROUTED
    $encoder addPoint [$point x] [$point y]
    $encoder addRect -23 -9 0 9
    $encoder end
    [$net getWire] append $wire
    odb::dbNet_destroy $patch_net
  }
  special {
    odb::dbSBox_destroy [lindex [[lindex [$net getSWires] 0] getWires] 0]
  }
  added {
    set net [odb::dbNet_create $block wiring_test_added]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer M2] ROUTED
    $encoder addPoint 1000 1008
    $encoder addPoint 2000 1008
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
    parser.add_argument("--trial")
    parser.add_argument("--touched")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "tests", "wiring_compare"))
    arguments = parser.parse_args()
    inputs = [arguments.db] + ([arguments.trial, arguments.touched] if arguments.trial or arguments.touched else [])
    for path in inputs:
        if not path or not os.path.isfile(path):
            print(f"FAIL wiring_compare_test: no input '{path}'")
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

    def compare(name, start, changed, touched_nets):
        touched = os.path.join(arguments.out, f"{name}_touched.txt")
        if isinstance(touched_nets, str):
            touched = touched_nets
        else:
            with open(touched, "w") as handle:
                handle.write("# touched nets of the case\n" + "".join(f"{net}\n" for net in touched_nets))
        environment = dict(os.environ, CHECK_START_DB=start, CHECK_DB=changed, CHECK_TOUCHED_NETS=touched,
                           CHECK_WIRING_REPORT=os.path.join(arguments.out, f"{name}_wiring.tsv"))
        return run(OPENROAD + ["scripts/wiring_compare.tcl"], os.path.join(arguments.out, f"{name}.log"),
                   environment)

    # Good inputs
    code, output = compare("same", arguments.db, arguments.db, [])
    judge("same", code, output, True, ["PASS wiring_compare", "nets differing 0,"])
    if arguments.trial:
        code, output = compare("trial", arguments.db, arguments.trial, arguments.touched)
        judge("trial", code, output, True, ["PASS wiring_compare", "untouched 0"])

    # Database copies with one net's wiring changed
    for kind in ("destroyed", "moved", "patch", "special", "added"):
        copy = os.path.join(arguments.out, f"{kind}.odb")
        script = os.path.join(arguments.out, f"{kind}.tcl")
        with open(script, "w") as handle:
            handle.write(CHANGE_SCRIPT.replace("@SOURCE@", arguments.db).replace("@TARGET@", copy)
                         .replace("@KIND@", kind))
        code, output = run(OPENROAD + [script], os.path.join(arguments.out, f"{kind}_write.log"), os.environ)
        changed = re.search(r"^changed net (\S+)$", output, re.MULTILINE)
        if code != 0 or not changed or not os.path.isfile(copy):
            failures.append(kind)
            print(f"FAIL {kind}: the database copy was not written")
            continue
        net = changed.group(1)
        code, output = compare(kind, arguments.db, copy, [])
        judge(kind, code, output, False,
              ["FAIL wiring_compare", f"untouched net {net} differs",
               "nets differing 1, touched 0 of 0, untouched 1"])
        if kind == "destroyed":
            code, output = compare("destroyed_touched", arguments.db, copy, [net])
            judge("destroyed_touched", code, output, True,
                  ["PASS wiring_compare", f"touched net {net} differs", "nets differing 1, touched 1 of 1, untouched 0"])
        os.remove(copy)

    # Inputs that can't be judged
    code, output = compare("unknown_touched", arguments.db, arguments.db, ["wiring_test_unknown"])
    judge("unknown_touched", code, output, False,
          ["FAIL wiring_compare", "touched nets in neither database: wiring_test_unknown"])
    code, output = compare("no_database", os.path.join(arguments.out, "missing.odb"), arguments.db, [])
    judge("no_database", code, output, False, ["FAIL wiring_compare", "no file"])

    print(f"Wiring compare tests: {len(failures)} failed" + (f": {', '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
