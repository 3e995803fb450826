#!/usr/bin/env python3
# ============================================================================
# spare_access_test.py  Good and bad inputs for the spare pin access check
# ============================================================================
"""
  spare_access_test.py --db ODB --map TSV [--out DIR]

Runs scripts/spare_access.tcl on a level's final database and its spare map
as written, then on bad inputs: a database copy where a routed wire of a new
signal net runs on every M2 track over one spare output pin; a copy where a
special wire covers the same pin; a map that names a cell the database
lacks; an unparsed map line; a map without cells; a missing database. The
good input must pass, and each bad one must fail with its own message.
Exits 1 if any case does otherwise, or if an input is missing."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OPENROAD = ["openroad", "-exit", "-no_init", "-no_splash"]

# The pin blocked in the database copies, in the first group of the map
BLOCKED_ROLE_PIN = ("nand2_0", "Y")

# Wires on M2 over every M2 track that crosses the pin, 50 nm past its
# shapes on both sides, as a signal net's routing or as a special wire
BLOCK_SCRIPT = """read_db {source}
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M2]
set inst [$block findInst {instance}]
if {{$inst eq "NULL"}} {{
  puts "no instance {instance}"
  exit 1
}}
set box [[$inst findITerm {pin}] getBBox]
set x0 [expr {{[$box xMin] - 50}}]
set x1 [expr {{[$box xMax] + 50}}]
set ys {{}}
foreach y [[$block findTrackGrid $layer] getGridY] {{
  if {{$y >= [$box yMin] && $y <= [$box yMax]}} {{
    lappend ys $y
  }}
}}
if {{![llength $ys]}} {{
  puts "no M2 track over {instance}/{pin}"
  exit 1
}}
set net [odb::dbNet_create $block access_test_blocker]
if {{"{kind}" eq "wire"}} {{
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach y $ys {{
    $encoder newPath $layer ROUTED
    $encoder addPoint $x0 $y
    $encoder addPoint $x1 $y
  }}
  $encoder end
}} else {{
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  set half [expr {{[$layer getWidth] / 2}}]
  foreach y $ys {{
    odb::dbSBox_create $swire $layer $x0 [expr {{$y - $half}}] $x1 [expr {{$y + $half}}] STRIPE
  }}
}}
puts "blocked {instance}/{pin} on [llength $ys] M2 tracks"
write_db {target}
"""


def run(command, log, environment):
    with open(log, "w") as handle:
        code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
    with open(log) as handle:
        return code, handle.read()


def split_map(path):
    """Comment lines, header line and cell rows of a spare map."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    rest = [line for line in lines if not line.startswith("#")]
    if not rest or not rest[0].startswith("group\t"):
        sys.exit(f"spare_access_test: {path} has no header line")
    return comments, rest[0], rest[1:]


def write_map(path, comments, header, rows):
    with open(path, "w") as handle:
        handle.write("\n".join(comments + [header] + rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--db", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "tests", "spare_access"))
    arguments = parser.parse_args()
    for path in (arguments.db, arguments.map):
        if not os.path.isfile(path):
            print(f"FAIL spare_access_test: no input '{path}'")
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

    def access(name, database, spare_map):
        environment = dict(os.environ, CHECK_DB=database, CHECK_SPARE_MAP=spare_map,
                           CHECK_SPARE_ACCESS_REPORT=os.path.join(arguments.out, f"{name}_access.tsv"))
        return run(OPENROAD + ["scripts/spare_access.tcl"], os.path.join(arguments.out, f"{name}.log"),
                   environment)

    comments, header, rows = split_map(arguments.map)
    group = rows[0].split("\t")[0]
    instance = f"{group}_{BLOCKED_ROLE_PIN[0]}"
    if not any(row.split("\t")[1] == instance for row in rows):
        print(f"FAIL spare_access_test: {arguments.map} has no {instance}")
        sys.exit(1)
    pin = f"{instance}/{BLOCKED_ROLE_PIN[1]}"

    # Good input
    code, output = access("good", arguments.db, arguments.map)
    judge("good", code, output, True, ["PASS spare_access", f"{len(rows)} spare cells", "0 blocked"])

    # Database copies with the pin blocked
    for kind in ("wire", "special"):
        name = f"blocked_{kind}"
        copy = os.path.join(arguments.out, f"{name}.odb")
        script = os.path.join(arguments.out, f"{name}.tcl")
        with open(script, "w") as handle:
            handle.write(BLOCK_SCRIPT.format(source=arguments.db, target=copy, instance=instance,
                                             pin=BLOCKED_ROLE_PIN[1], kind=kind))
        code, output = run(OPENROAD + [script], os.path.join(arguments.out, f"{name}_write.log"), os.environ)
        if code != 0 or not os.path.isfile(copy):
            failures.append(name)
            print(f"FAIL {name}: the database copy with {pin} blocked was not written")
            continue
        code, output = access(name, copy, arguments.map)
        judge(name, code, output, False,
              ["FAIL spare_access", f"{pin} (no net) has no free access point", "M2 of access_test_blocker"])
        os.remove(copy)

    # Map cases
    missing_cell = rows[0].split("\t")
    missing_cell[0] = "spare_99"
    missing_cell[1] = "spare_99_" + missing_cell[1].split("_", 2)[2]
    map_cases = [
        ("cell_missing", rows + ["\t".join(missing_cell)],
         ["FAIL spare_access", f"map cell {missing_cell[1]} is not in the database"]),
        ("unparsed", rows[:3] + [rows[3].replace("\t", " ", 1)] + rows[4:],
         ["FAIL spare_access", "fields, not 7"]),
        ("empty", [], ["FAIL spare_access", "no cell"]),
    ]
    for name, changed, texts in map_cases:
        spare_map = os.path.join(arguments.out, f"{name}.tsv")
        write_map(spare_map, comments, header, changed)
        code, output = access(name, arguments.db, spare_map)
        judge(name, code, output, False, texts)

    code, output = access("no_database", os.path.join(arguments.out, "missing.odb"), arguments.map)
    judge("no_database", code, output, False, ["FAIL spare_access", "no file"])

    print(f"Spare access tests: {len(failures)} failed" + (f": {', '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
