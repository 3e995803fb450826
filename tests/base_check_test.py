#!/usr/bin/env python3
# ============================================================================
# base_check_test.py  Good and bad starts for the released base check
# ============================================================================
"""
  base_check_test.py [--out DIR] [--build BUILD]

Writes a build folder with every stage file of both levels, records it with
scripts/stage_hashes.py, and runs scripts/base_check.py on a copy that
matches, which must pass, and on copies with one byte changed, with
another database in place of a final one, with a file missing, and
against records that lack a file or do not read, each of which must fail
with its own message. stage_hashes.py compare must pass on two equal lists
and fail on the changed one. The other database is the tile's routed one.
With --build the files are copies of that build's stage files, and small
written files stand for those that it lacks; without it every file is a
small written one. Exits 1 if any case does otherwise."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PYTHON = sys.executable
LEVELS = ["mic_tile", "tucana_mic"]

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import stage_hashes  # noqa: E402


def final_file(level, extension):
    return "%s/results/asap7/%s/base/6_final.%s" % (level, level, extension)


def stage_files():
    return [stage_hashes.stage_file(level, pattern)
            for level in stage_hashes.LEVELS
            for stage, pattern, levels in stage_hashes.STAGES if level in levels]


def write_build(folder, source):
    """A build folder with every stage file of both levels, copied from the
    build SOURCE where it has the file, else written."""
    for name in stage_files():
        path = os.path.join(folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        if source and os.path.isfile(os.path.join(source, name)):
            shutil.copyfile(os.path.join(source, name), path)
        else:
            with open(path, "wb") as stream:
                stream.write(("%s\n" % name).encode() * 64)


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default="build/tests/base_check")
    parser.add_argument("--build", default="", help="build whose files to copy")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    released = os.path.join(out, "released")
    write_build(released, os.path.abspath(args.build) if args.build else "")
    record = os.path.join(out, "release.sha256")
    status, text = run([PYTHON, "scripts/stage_hashes.py", "list", released, "--out", record])
    if status != 0:
        print("FAIL record: stage_hashes.py list exited %d\n%s" % (status, text))
        print("base check: 0 passed, 1 failed")
        return 1

    def copy(name):
        folder = os.path.join(out, name)
        shutil.copytree(released, folder)
        return folder

    def one_byte(folder):
        path = os.path.join(folder, final_file("tucana_mic", "odb"))
        with open(path, "r+b") as stream:
            stream.seek(os.path.getsize(path) // 2)
            byte = stream.read(1)
            stream.seek(-1, 1)
            stream.write(bytes([byte[0] ^ 0x01]))

    def other_database(folder):
        shutil.copyfile(os.path.join(folder, "mic_tile/7_eco.odb"),
                        os.path.join(folder, final_file("mic_tile", "odb")))

    def gds_missing(folder):
        os.remove(os.path.join(folder, final_file("mic_tile", "gds")))

    def record_without(path):
        lines = open(record).read().splitlines(True)
        with open(path, "w") as stream:
            stream.writelines(line for line in lines if final_file("tucana_mic", "gds") not in line)

    def record_unread(path):
        lines = open(record).read().splitlines(True)
        with open(path, "w") as stream:
            for line in lines:
                if final_file("tucana_mic", "odb") + "\t" in line:
                    fields = line.split("\t")
                    fields[3] = fields[3][:-1]
                    line = "\t".join(fields)
                stream.write(line)

    # Name, change to the build copy, change to the record, must pass, text
    cases = [
        ("matching", None, None, True, "Base check: 4 passed, 0 failed"),
        ("one_byte", one_byte, None, False, "FAIL %s:" % final_file("tucana_mic", "odb")),
        ("other_database", other_database, None, False, "FAIL %s:" % final_file("mic_tile", "odb")),
        ("gds_missing", gds_missing, None, False, "FAIL %s: missing from" % final_file("mic_tile", "gds")),
        ("record_without", None, record_without, False,
         "FAIL %s: the record" % final_file("tucana_mic", "gds")),
        ("record_unread", None, record_unread, False, "is not a row"),
    ]
    passed = 0
    failed = 0
    for name, change, record_change, must_pass, expected in cases:
        folder = copy(name)
        if change:
            change(folder)
        case_record = record
        if record_change:
            case_record = os.path.join(out, "%s.sha256" % name)
            record_change(case_record)
        status, text = run([PYTHON, "scripts/base_check.py", "--release", case_record, "--build", folder])
        with open(os.path.join(out, "%s.log" % name), "w") as stream:
            stream.write(text)
        ok = (status == 0) == must_pass and expected in text
        print("%s base_check %s: exit %d, %s" % ("PASS" if ok else "FAIL", name, status,
                                                  "as expected" if ok else "expected '%s'" % expected))
        passed += ok
        failed += not ok

    # Side-by-side lists
    for name, folder, must_pass, expected in [
            ("compare_same", "matching", True, "%d of %d files the same" % (len(stage_files()), len(stage_files()))),
            ("compare_changed", "one_byte", False, "DIFF")]:
        listing = os.path.join(out, "%s.sha256" % name)
        status, text = run([PYTHON, "scripts/stage_hashes.py", "list", os.path.join(out, folder), "--out", listing])
        if status == 0:
            status, text = run([PYTHON, "scripts/stage_hashes.py", "compare", record, listing])
        with open(os.path.join(out, "%s.log" % name), "w") as stream:
            stream.write(text)
        ok = (status == 0) == must_pass and expected in text
        print("%s stage_hashes %s: exit %d, %s" % ("PASS" if ok else "FAIL", name, status,
                                                    "as expected" if ok else "expected '%s'" % expected))
        passed += ok
        failed += not ok

    print("base check: %d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
