#!/usr/bin/env python3
# ============================================================================
# spare_checks_test.py  Good and bad inputs for the spare coverage check
# ============================================================================
"""
  spare_checks_test.py [--db ODB] [--map TSV] [--reach UM] [--out DIR]

Runs scripts/spare_coverage.tcl on a level's database after its tree stage
and its spare map as written, then on changed copies of them: the map with
one group taken out, so that the group's flops count as the level's own and
their region loses its spares; a database copy that lacks a group the map
names; a map cell moved; an unparsed line; a role that its name does not
carry; a name held twice; a map without cells; a missing database. The good input must pass and each bad one must
fail with its own message. Exits 1 if any case does otherwise, or if an
input is missing."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OPENROAD = ["openroad", "-exit", "-no_init", "-no_splash"]

# Group taken out of the map, and the group deleted from the database copy
REMOVED_GROUP = "spare_00"
DELETED_GROUP = "spare_03"

DELETE_SCRIPT = """read_db {source}
set block [ord::get_db_block]
set group {{}}
foreach inst [$block getInsts] {{
  if {{[string match {group}_* [$inst getName]]}} {{
    lappend group $inst
  }}
}}
foreach inst $group {{
  foreach iterm [$inst getITerms] {{
    if {{[$iterm getNet] ne "NULL"}} {{
      [$iterm getNet] setDoNotTouch 0
    }}
  }}
}}
foreach inst $group {{
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}}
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
        sys.exit(f"spare_checks_test: {path} has no header line")
    return comments, rest[0], rest[1:]


def write_map(path, comments, header, rows):
    with open(path, "w") as handle:
        handle.write("\n".join(comments + [header] + rows) + "\n")


def moved(row):
    fields = row.split("\t")
    fields[4] = f"{float(fields[4]) + 0.216:.3f}"
    return "\t".join(fields)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--db", default=os.path.join(ROOT, "build", "mic_tile", "6_cts.odb"))
    parser.add_argument("--map", default=os.path.join(ROOT, "build", "mic_tile", "5_spares_map.tsv"))
    parser.add_argument("--reach", default="25")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "tests", "spare_checks"))
    arguments = parser.parse_args()
    for path in (arguments.db, arguments.map):
        if not os.path.isfile(path):
            print(f"FAIL spare_checks_test: no input '{path}'")
            sys.exit(1)
    os.makedirs(arguments.out, exist_ok=True)
    for name in ("PLATFORM_DIR", "ASAP7_USE_VT"):
        if not os.environ.get(name):
            print(f"FAIL spare_checks_test: {name} is not set")
            sys.exit(1)
    failures = []

    def judge(name, code, output, must_pass, texts):
        passed = code == 0
        missing = [text for text in texts if text not in output]
        if passed != must_pass or missing:
            failures.append(name)
            print(f"FAIL {name}: exit {code}, expected {'0' if must_pass else 'non-zero'} and {texts}")
        else:
            print(f"PASS {name}: exit {code}, {texts}")

    def coverage(name, database, spare_map):
        environment = dict(os.environ, CHECK_DB=database, CHECK_SPARE_MAP=spare_map,
                           CHECK_SPARE_REACH=arguments.reach)
        return run(OPENROAD + ["scripts/spare_coverage.tcl"], os.path.join(arguments.out, f"{name}.log"),
                   environment)

    comments, header, rows = split_map(arguments.map)
    groups = sorted({row.split("\t")[0] for row in rows})
    for group in (REMOVED_GROUP, DELETED_GROUP):
        if group not in groups:
            print(f"FAIL spare_checks_test: {arguments.map} has no group {group}")
            sys.exit(1)

    # Good input
    code, output = coverage("good", arguments.db, arguments.map)
    judge("good", code, output, True, ["PASS spare_coverage", f"{len(rows)} spare cells in {len(groups)} groups"])

    # Map cases
    map_cases = [
        ("group_removed", [row for row in rows if not row.startswith(REMOVED_GROUP + "\t")],
         ["FAIL spare_coverage", "from a spare flop"]),
        ("cell_moved", [moved(rows[0])] + rows[1:],
         ["FAIL spare_coverage", f"map cell {rows[0].split(chr(9))[1]} is"]),
        ("unparsed", rows[:3] + [rows[3].replace("\t", " ", 1)] + rows[4:],
         ["FAIL spare_coverage", "unparsed line"]),
        ("role_mismatch", [rows[0].replace("\tflop\t", "\tnand2\t")] + rows[1:],
         ["FAIL spare_coverage", "unparsed line"]),
        ("named_twice", rows + [rows[5]],
         ["FAIL spare_coverage", f"{rows[5].split(chr(9))[1]} named twice"]),
        ("empty", [], ["FAIL spare_coverage", "holds no spare cell"]),
    ]
    for name, changed, texts in map_cases:
        spare_map = os.path.join(arguments.out, f"{name}.tsv")
        write_map(spare_map, comments, header, changed)
        code, output = coverage(name, arguments.db, spare_map)
        judge(name, code, output, False, texts)

    # Database cases
    deleted = os.path.join(arguments.out, "group_deleted.odb")
    script = os.path.join(arguments.out, "group_deleted.tcl")
    with open(script, "w") as handle:
        handle.write(DELETE_SCRIPT.format(source=arguments.db, group=DELETED_GROUP, target=deleted))
    code, output = run(OPENROAD + [script], os.path.join(arguments.out, "group_deleted_write.log"), os.environ)
    if code != 0 or not os.path.isfile(deleted):
        failures.append("group_deleted")
        print(f"FAIL group_deleted: the database copy without {DELETED_GROUP} was not written")
    else:
        code, output = coverage("group_deleted", deleted, arguments.map)
        judge("group_deleted", code, output, False,
              ["FAIL spare_coverage", f"map cell {DELETED_GROUP}_flop_0 is not in the database"])
        os.remove(deleted)
    code, output = coverage("no_database", os.path.join(arguments.out, "missing.odb"), arguments.map)
    judge("no_database", code, output, False, ["FAIL spare_coverage", "no file"])

    print(f"Spare check tests: {len(failures)} failed" + (f": {', '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
