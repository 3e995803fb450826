#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py  Four-state reset simulation of the top RTL
# ============================================================================
"""
  reset_xcheck.py --out DIR [--design design.json] [--replace FILE ...] [--bench-dir tb]

A --replace file stands in for the listed RTL file of the same name.
--bench-dir names the folder of the bench and its models, as in a patched
copy of the project."""

import argparse
import json
import os
import subprocess
import sys
import time

BENCH = ["reset_xcheck_tb.v", "ICGx1_ASAP7_75t_R.v", "fakeram7_64x256.v"]


def stop(message):
    print(f"FAIL {message}")
    print("RESET XCHECK FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--replace", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--cpus", default="", help="CPU list for taskset")
    parser.add_argument("--bench-dir", default="tb", help="folder of the bench and its models")
    arguments = parser.parse_args()
    bench = [os.path.join(arguments.bench_dir, name) for name in BENCH]

    # Sources
    if not os.path.isfile(arguments.design):
        stop(f"missing file {arguments.design}")
    with open(arguments.design) as handle:
        design = json.load(handle)
    if design.get("top") != "tucana_mic":
        stop(f"{arguments.design} names top {design.get('top')}, the bench instantiates tucana_mic")
    replacements = {os.path.basename(path): path for path in arguments.replace}
    sources = []
    for path in design["files"]:
        sources.append(replacements.pop(os.path.basename(path), path))
    if replacements:
        stop(f"no listed file to replace by {', '.join(replacements.values())}")
    for path in bench + sources:
        if not os.path.isfile(path):
            stop(f"missing file {path}")
    for path in arguments.replace:
        print(f"Replaced by {path}")

    # Compile and run
    os.makedirs(arguments.out, exist_ok=True)
    image = os.path.join(arguments.out, "reset_xcheck.vvp")
    log = os.path.join(arguments.out, "simulate.log")
    for path in (image, log):
        if os.path.exists(path):
            os.remove(path)
    prefix = ["taskset", "-c", arguments.cpus] if arguments.cpus else []
    command = prefix + ["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", image] + bench + sources
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(arguments.out, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    print(f"Compiled in {time.time() - started:.0f} s (exit {result.returncode})")
    if result.returncode != 0 or not os.path.isfile(image):
        stop(f"compile failed, see {arguments.out}/compile.log")

    started = time.time()
    with open(log, "w") as handle:
        code = subprocess.call(prefix + ["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT)
    print(f"Simulated in {time.time() - started:.0f} s (exit {code})")
    if code != 0:
        stop(f"simulation failed, see {log}")

    # Verdict of the bench, and clock gates with an unknown enable once
    # the first checked span has begun
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    checking, gates_before, gates_after, verdict = False, set(), [], None
    for line in lines:
        if line.startswith("XCHECK FROM"):
            checking = True
        if line.startswith("ICG UNKNOWN ENABLE"):
            if checking:
                gates_after.append(line)
            else:
                gates_before.add(line.split()[-1])
        if line.startswith("XCHECK"):
            print(line)
        if line in ("XCHECK OUTPUTS PASS", "XCHECK OUTPUTS FAIL"):
            verdict = line
    print(f"{len(gates_before)} clock gates saw an unknown enable before the first release")
    for line in gates_after[:20]:
        print(f"FAIL {line}")
    if verdict is None:
        stop(f"the bench gave no verdict, see {log}")
    if verdict.endswith("FAIL") or gates_after:
        print("RESET XCHECK FAIL")
        sys.exit(1)
    print("RESET XCHECK PASS")


if __name__ == "__main__":
    main()
