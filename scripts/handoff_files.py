# ============================================================================
# handoff_files.py  Reads a level's hand-off GDS back, matches it with sign-off
# ============================================================================
#
# python3 scripts/handoff_files.py --top NAME --gds NAME.gds --lef NAME.lef
#   [--empty CELL ...] --report SIGNOFF/report.json [--input KEY=FILE ...]
#
# The GDS must have one top cell, the level, whose extent is the abstract's
# size, and no cell without shapes other than those named by --empty. The
# sign-off report must give PASS, and each FILE must have the SHA-256 that
# the report lists for the input KEY: the hand-off then holds the layout
# and views that sign-off read. Prints PASS or FAIL lines and exits 1 on
# any failure.

import argparse
import hashlib
import json
import re
import sys

import klayout.db as db


def lef_size(path, top):
    text = open(path).read()
    macro = re.search(r"^MACRO %s\n(.*?)^END %s\n" % (re.escape(top), re.escape(top)), text, re.S | re.M)
    if not macro:
        raise ValueError("%s has no macro %s" % (path, top))
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    if not size:
        raise ValueError("%s gives no size for %s" % (path, top))
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser(description="Reads a level's hand-off GDS back")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--input", nargs="*", default=[])
    args = parser.parse_args()

    failed = 0
    passed = 0

    def report(ok, item, text):
        nonlocal failed, passed
        print("%s %s: %s" % ("PASS" if ok else "FAIL", item, text))
        if ok:
            passed += 1
        else:
            failed += 1

    try:
        layout = db.Layout()
        layout.read(args.gds)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [args.top]:
            report(False, "gds", "top cells %s, not %s alone" % (tops, args.top))
        else:
            cell = layout.top_cell()
            box = cell.dbbox()
            width, height = lef_size(args.lef, args.top)
            origin = abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6
            same = abs(box.width() - width) < 1e-6 and abs(box.height() - height) < 1e-6
            report(origin and same, "gds", "%s, %d cells, extent %.3f by %.3f um from (%.3f, %.3f),"
                   " abstract %.3f by %.3f" % (args.top, layout.cells(), box.width(), box.height(),
                                               box.left, box.bottom, width, height))
            empty = sorted(one.name for one in layout.each_cell() if one.is_empty())
            unexpected = [name for name in empty if name not in args.empty]
            report(not unexpected, "gds_cells",
                   "cells without shapes: %s" % (", ".join(empty) if empty else "none")
                   + (", not allowed: %s" % ", ".join(unexpected) if unexpected else ""))
    except Exception as error:  # any failure to read is a failure of the check
        report(False, "gds", "%s: %s" % (type(error).__name__, error))

    try:
        report_data = json.load(open(args.report))
        verdict = report_data["verdict"]
        report(verdict == "PASS", "signoff", "%s gives %s for %s" % (args.report, verdict, report_data["top"]))
        inputs = report_data["inputs"]
        for pair in args.input:
            key, path = pair.split("=", 1)
            digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
            if key not in inputs:
                report(False, "signed", "%s is no input of the sign-off run" % key)
            else:
                report(inputs[key] == digest, "signed", "%s %s the sign-off run's %s"
                       % (path, "is" if inputs[key] == digest else "is not", key))
    except Exception as error:
        report(False, "signoff", "%s: %s" % (type(error).__name__, error))

    print("Hand-off check %s files: %d passed, %d failed" % (args.top, passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
