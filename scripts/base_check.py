#!/usr/bin/env python3
# ============================================================================
# base_check.py  Holds a build's final databases and GDS to the released ones
# ============================================================================
"""
  base_check.py --release FILE [--build BUILD]

A metal-only ECO draws its metal over the released base layers, so it must
start from the released final databases. For each level, the final
database (6_final.odb) and GDS (6_final.gds) under BUILD (default build)
must have the SHA-256 and size that the release record FILE lists for
them, a list written by scripts/stage_hashes.py. Prints a PASS or FAIL
line for each file and a summary, and exits 1 on any difference, on a file
missing from the build or from the record, and on a record that does not
read."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stage_hashes  # noqa: E402

BASE_FILES = ["results/asap7/%s/base/6_final.odb", "results/asap7/%s/base/6_final.gds"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--release", required=True, help="release record written by stage_hashes.py")
    parser.add_argument("--build", default="build", help="build folder of both levels")
    args = parser.parse_args()

    try:
        released = stage_hashes.read_rows(args.release)
    except (OSError, ValueError) as error:
        print("FAIL record: %s" % error)
        print("Base check: 0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    for level in stage_hashes.LEVELS:
        for pattern in BASE_FILES:
            name = "%s/%s" % (level, pattern % level)
            path = os.path.join(args.build, name)
            row = released.get((level, name))
            if row is None or row[3] == stage_hashes.MISSING:
                print("FAIL %s: the record %s gives no hash for it" % (name, args.release))
                failed += 1
                continue
            if not os.path.isfile(path):
                print("FAIL %s: missing from %s, released %s" % (name, args.build, row[3][:16]))
                failed += 1
                continue
            digest = stage_hashes.file_sha256(path)
            size = os.path.getsize(path)
            if digest == row[3] and str(size) == row[4]:
                print("PASS %s: %s, %d bytes, as released" % (name, digest[:16], size))
                passed += 1
            else:
                print("FAIL %s: %s, %d bytes, released %s, %s bytes"
                      % (name, digest[:16], size, row[3][:16], row[4]))
                failed += 1
    print("Base check: %d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed == 2 * len(stage_hashes.LEVELS) else 1


if __name__ == "__main__":
    sys.exit(main())
