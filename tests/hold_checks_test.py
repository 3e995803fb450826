#!/usr/bin/env python3
# ============================================================================
# hold_checks_test.py  Good and bad inputs for the ECO's own checks
# ============================================================================
"""
  hold_checks_test.py [--out DIR]

Runs scripts/lef_dropin.py and the chain lengths of scripts/scan_shift.py
on small written inputs. Each good input must pass and each bad one must
fail with its own message. Exits 1 if any case does otherwise."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PYTHON = sys.executable

# ============================================================================
# Abstracts
# ============================================================================
LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tucana_mic
  FOREIGN tucana_mic 0 0 ;
  CLASS BLOCK ;
  SIZE 594 BY 118.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  296.016 118.3 296.04 118.8 ;
    END
  END clk
  PIN fec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.1 0.5 60.124 ;
    END
  END fec_valid
  OBS
    LAYER M1 ;
     RECT  0 0 594 118.8 ;
    LAYER M2 ;
     RECT  0 0 594 118.8 ;
  END
END tucana_mic
END LIBRARY
"""

# Name, change, whether it must pass, text that the output must hold
LEF_CASES = [
    ("same", lambda text: text, True, "drop-in: 8 passed, 0 failed"),
    ("reformatted", lambda text: text.replace("118.8 ;", "118.800 ;").replace("  RECT  ", "  RECT "), True,
     "0 failed"),
    ("pin_moved", lambda text: text.replace("296.016 118.3 296.04", "296.088 118.3 296.112"), False,
     "FAIL pins: 1 of 2 pins identical in direction, use, layer and shapes; first differing: clk"),
    ("pin_layer", lambda text: text.replace("LAYER M4 ;\n        RECT  0 60.1", "LAYER M3 ;\n        RECT  0 60.1"), False,
     "first differing: fec_valid"),
    ("pin_direction", lambda text: text.replace("DIRECTION OUTPUT", "DIRECTION INOUT"), False,
     "first differing: fec_valid (DIRECTION INOUT"),
    ("pin_missing", lambda text: text[:text.index("  PIN fec_valid")] + text[text.index("  OBS"):], False,
     "FAIL pins_missing: 1 released pins missing: fec_valid"),
    ("pin_added", lambda text: text.replace("  OBS", "  PIN hold\n    DIRECTION INPUT ;\n    PORT\n      LAYER M4 ;\n"
                                             "        RECT  0 1 0.5 1.024 ;\n    END\n  END hold\n  OBS"), False,
     "FAIL pins_added: 1 pins added: hold"),
    ("size", lambda text: text.replace("SIZE 594 BY 118.8", "SIZE 594 BY 119.016"), False,
     "FAIL size: 594.0 BY 119.016 against 594.0 BY 118.8"),
    ("obstruction", lambda text: text.replace("LAYER M2 ;\n     RECT  0 0 594 118.8", "LAYER M2 ;\n     RECT  0 0 590 118.8"),
     False, "FAIL obstructions"),
    ("unread", lambda text: text.replace("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  PROPERTY area 1 ;"), False,
     "unread statement in macro tucana_mic: PROPERTY"),
    ("no_macro", lambda text: text.replace("tucana_mic", "other_macro"), False, "FAIL read"),
]

# ============================================================================
# Chains
# ============================================================================
# Two chains: 0 on clk through a and b, 1 on pclk through c, then d added
NETLIST = """module chip (clk, pclk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input pclk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a_q;
  wire b_q;
  wire c_q;
  wire d_q;
  SDFHx1_ASAP7_75t_L a (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(a_q));
  SDFHx1_ASAP7_75t_L b (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(a_q), .QN(b_q));
  SDFHx1_ASAP7_75t_L c (.CLK(pclk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(c_q));
  CHAIN_END
endmodule
"""
RELEASED_END = "assign scan_out[0] = b_q;\n  assign scan_out[1] = c_q;"
ADDED_END = ("SDFHx1_ASAP7_75t_L d (.CLK(pclk), .D(rst_n), .SE(scan_en), .SI(c_q), .QN(d_q));\n"
             "  assign scan_out[0] = b_q;\n  assign scan_out[1] = d_q;")
OTHER_CHAIN_END = ("SDFHx1_ASAP7_75t_L d (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(b_q), .QN(d_q));\n"
                   "  assign scan_out[0] = d_q;\n  assign scan_out[1] = c_q;")
MIXED_CLOCK_END = ("SDFHx1_ASAP7_75t_L d (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c_q), .QN(d_q));\n"
                   "  assign scan_out[0] = b_q;\n  assign scan_out[1] = d_q;")

# Name, netlist end, added patterns, whether it must pass, text that the output must hold
SCAN_CASES = [
    ("released", RELEASED_END, [], True, "SCAN TRACE PASS"),
    ("added", ADDED_END, ["d"], True, "Chain  1: 1 + 1 = 2 flops, added d"),
    ("added_unlisted", ADDED_END, [], False, "chain 1 holds 2 flops, expected 1 and 0 added"),
    ("listed_missing", RELEASED_END, ["d"], False, "added flop d is in 0 chains (none)"),
    ("listed_twice", ADDED_END, ["d", "?"], False, "added flop ? is in 4 chains"),
    ("other_chain", OTHER_CHAIN_END, ["d"], True, "Chain  0: 2 + 1 = 3 flops, added d"),
    ("mixed_clock", MIXED_CLOCK_END, ["d"], False, "chain 1 is clocked by clk,pclk, the reference by pclk"),
]


def run(command, log):
    with open(log, "w") as handle:
        code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    with open(log) as handle:
        return code, handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "tests", "hold_checks"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    failures = []

    def judge(name, code, output, must_pass, text):
        passed = code == 0
        if passed != must_pass or text not in output:
            failures.append(name)
            print(f"FAIL {name}: exit {code}, expected {'0' if must_pass else 'non-zero'} and '{text}'")
        else:
            print(f"PASS {name}: exit {code}, '{text}'")

    # Abstracts
    released = os.path.join(arguments.out, "released.lef")
    with open(released, "w") as handle:
        handle.write(LEF)
    for name, change, must_pass, text in LEF_CASES:
        new = os.path.join(arguments.out, f"{name}.lef")
        with open(new, "w") as handle:
            handle.write(change(LEF))
        code, output = run([PYTHON, "scripts/lef_dropin.py", "--top", "tucana_mic", "--released", released,
                            "--new", new], os.path.join(arguments.out, f"lef_{name}.log"))
        judge(f"lef_dropin {name}", code, output, must_pass, text)

    # Chains: the released netlist's table, then each case against it
    common = ["--top", "chip", "--clock", "clk", "--clock", "pclk", "--reset-low", "rst_n", "--trace-only"]
    netlist = os.path.join(arguments.out, "released.v")
    with open(netlist, "w") as handle:
        handle.write(NETLIST.replace("CHAIN_END", RELEASED_END))
    table = os.path.join(arguments.out, "released_chains.tsv")
    code, output = run([PYTHON, "scripts/scan_shift.py"] + common +
                       ["--netlist", netlist, "--lengths", table, "--out", os.path.join(arguments.out, "scan_released")],
                       os.path.join(arguments.out, "scan_table.log"))
    judge("scan_shift table", code, output, True, "Chain table written")
    for name, end, added, must_pass, text in SCAN_CASES:
        netlist = os.path.join(arguments.out, f"{name}.v")
        with open(netlist, "w") as handle:
            handle.write(NETLIST.replace("CHAIN_END", end))
        command = [PYTHON, "scripts/scan_shift.py"] + common + ["--netlist", netlist, "--reference", table,
                                                                "--out", os.path.join(arguments.out, f"scan_{name}")]
        for pattern in added:
            command += ["--added", pattern]
        code, output = run(command, os.path.join(arguments.out, f"scan_{name}.log"))
        judge(f"scan_shift {name}", code, output, must_pass, text)

    print(f"Own check tests: {len(failures)} failed" + (f": {', '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
