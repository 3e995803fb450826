#!/usr/bin/env python3
# ============================================================================
# hold_checks_test.py  Good and bad inputs for the ECO's own checks
# ============================================================================
"""
  hold_checks_test.py [--out DIR]

Runs scripts/lef_dropin.py, and the chain lengths and chain membership of
scripts/scan_shift.py with and without spare maps, on small written
inputs. Each good input must pass and each bad one must fail with its own
messages. Exits 1 if any case does otherwise."""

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


# ============================================================================
# Chain membership
# ============================================================================
# The released netlist with a scan flop of its own on no chain, or with a
# spare flop and its tie, which only a map that names the flop sets aside
UNCHAINED_END = RELEASED_END + "\n  SDFHx1_ASAP7_75t_L e (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(rst_n), .QN());"
BROKEN_END = ("SDFHx1_ASAP7_75t_L d (.CLK(pclk), .D(rst_n), .SE(scan_en), .SI(c_q), .QN());\n"
              "  assign scan_out[0] = b_q;\n  assign scan_out[1] = rst_n;")
SPARE_FLOP = "spare_00_flop_0"
SPARE_GROUP = """wire spare_00_logic_low;
  SDFHx1_ASAP7_75t_R spare_00_flop_0 (.CLK(spare_00_logic_low), .D(spare_00_logic_low), .SE(spare_00_logic_low),
    .SI(spare_00_logic_low));
  TIELOx1_ASAP7_75t_R spare_00_tie_low (.L(spare_00_logic_low));"""
SPARE_END = RELEASED_END + "\n  " + SPARE_GROUP
SPARE_MASTER_END = SPARE_END.replace("SDFHx1_ASAP7_75t_R spare_00_flop_0", "SDFHx2_ASAP7_75t_R spare_00_flop_0")
SPARE_CHAINED_END = """wire spare_00_logic_low;
  wire s_q;
  SDFHx1_ASAP7_75t_R spare_00_flop_0 (.CLK(pclk), .D(rst_n), .SE(scan_en), .SI(c_q), .QN(s_q));
  TIELOx1_ASAP7_75t_R spare_00_tie_low (.L(spare_00_logic_low));
  assign scan_out[0] = b_q;
  assign scan_out[1] = s_q;"""

# Spare maps, line by line: the group's two cells, and maps that lack the
# flop, name a cell that the netlist lacks, or that the reader must refuse
SPARE_HEADER = "group\tname\tmaster\trole\tx\ty\torient"
SPARE_ROWS = ["spare_00\tspare_00_flop_0\tSDFHx1_ASAP7_75t_R\tflop\t1.080\t0.000\tR0",
              "spare_00\tspare_00_tie_low\tTIELOx1_ASAP7_75t_R\ttie_low\t2.160\t0.000\tR0"]
SPARE_MISSING_ROW = "spare_01\tspare_01_flop_0\tSDFHx1_ASAP7_75t_R\tflop\t3.240\t0.000\tR0"
SPARE_MAPS = {
    "whole": [SPARE_HEADER] + SPARE_ROWS,
    "lacking": [SPARE_HEADER] + SPARE_ROWS[1:],
    "extra": [SPARE_HEADER] + SPARE_ROWS + [SPARE_MISSING_ROW],
    "empty": [SPARE_HEADER],
    "short_line": [SPARE_HEADER, SPARE_ROWS[0].rsplit("\t", 1)[0]] + SPARE_ROWS[1:],
    "twice": [SPARE_HEADER] + SPARE_ROWS + SPARE_ROWS[:1],
    "no_header": SPARE_ROWS,
}

# Name, netlist end, maps (None for none), whether it must pass, texts
# that the output must hold
MEMBER_CASES = [
    ("unchained", UNCHAINED_END, None, False, ["FAIL scan flop e is on no traced chain", "SCAN TRACE FAIL"]),
    ("broken_chain", BROKEN_END, None, False, ["FAIL chain 1 not traced: d.QN drives nothing",
                                               "FAIL scan flop c is on no traced chain",
                                               "FAIL scan flop d is on no traced chain"]),
    ("spare_no_map", SPARE_END, None, False,
     ["FAIL 2 cells of chip are named as spares (spare_00_flop_0 first) but --spare-map gives no map of chip",
      f"FAIL scan flop {SPARE_FLOP} is on no traced chain", "spares set aside: 0 (no spare map)"]),
    ("spare_mapped", SPARE_END, "whole", True, ["Membership: 4 scan flops, 3 on traced chains",
                                                "spares set aside: 1 (map ", "SCAN TRACE PASS"]),
    ("spare_lacking", SPARE_END, "lacking", False,
     [f"FAIL scan flop {SPARE_FLOP} is on no traced chain", "spares set aside: 0 (map "]),
    ("spare_missing_cell", SPARE_END, "extra", False,
     ["FAIL spare spare_01_flop_0 of the map", "is not in the netlist of chip", "spares set aside: 1 (map "]),
    ("spare_master", SPARE_MASTER_END, "whole", False,
     [f"FAIL spare {SPARE_FLOP} is SDFHx2_ASAP7_75t_R in the netlist of chip, SDFHx1_ASAP7_75t_R in the map",
      f"FAIL scan flop {SPARE_FLOP} is on no traced chain"]),
    ("spare_chained", SPARE_CHAINED_END, "whole", False, [f"FAIL spare flop {SPARE_FLOP} is on chain 1"]),
    ("map_empty", SPARE_END, "empty", False, ["FAIL spare map not read", "empty.tsv: no cell"]),
    ("map_short_line", SPARE_END, "short_line", False, ["FAIL spare map not read", "6 fields, not 7"]),
    ("map_twice", SPARE_END, "twice", False, [f"{SPARE_FLOP} is listed twice"]),
    ("map_no_header", SPARE_END, "no_header", False, ["FAIL spare map not read", "row before the header line"]),
    ("map_missing", SPARE_END, "missing", False, ["FAIL spare map not read", "missing.tsv: no such file"]),
    ("map_given_twice", SPARE_END, ["whole", "whole"], False, ["FAIL --spare-map gives two maps of chip"]),
]

# Two copies of a block, each with one chain flop and a spare group; the
# block's map applies in each copy, and only as the block's
BLOCK_NETLIST = """module blk (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire f_q;
  SDFHx1_ASAP7_75t_L f (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[0]), .QN(f_q));
  assign scan_out[0] = f_q;
  SPARE_GROUP
endmodule
""".replace("SPARE_GROUP", SPARE_GROUP)
BLOCK_TOP_NETLIST = """module chip (clk, pclk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input pclk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  blk u_block0 (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[0]), .scan_out(scan_out[0]));
  blk u_block1 (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[1]), .scan_out(scan_out[1]));
endmodule
"""

# Name, module of the map (None for the top), whether it must pass, texts
BLOCK_CASES = [
    ("block_mapped", "blk", True, ["spares set aside: 2 (map ", " in 2 copies of blk", "SCAN TRACE PASS"]),
    ("block_map_as_top", None, False, ["FAIL spare spare_00_flop_0 of the map",
                                       "FAIL 2 cells of blk are named as spares (spare_00_flop_0 first)",
                                       "FAIL scan flop u_block0/spare_00_flop_0 is on no traced chain",
                                       "FAIL scan flop u_block1/spare_00_flop_0 is on no traced chain"]),
    ("block_other_module", "other", False, ["is of other, which is no netlist module of chip"]),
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
        texts = [text] if isinstance(text, str) else text
        missing = [item for item in texts if item not in output]
        if (code == 0) != must_pass or missing:
            failures.append(name)
            print(f"FAIL {name}: exit {code}, expected {'0' if must_pass else 'non-zero'} and "
                  f"'{(missing or texts)[0]}'")
        else:
            print(f"PASS {name}: exit {code}, '{texts[-1]}'")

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

    # Chain membership, with and without spare maps
    maps = os.path.join(arguments.out, "spare_maps")
    os.makedirs(maps, exist_ok=True)
    for name, lines in SPARE_MAPS.items():
        with open(os.path.join(maps, f"{name}.tsv"), "w") as handle:
            handle.write("# Generated by tests/hold_checks_test.py; do not edit\n")
            handle.write("\n".join(lines) + "\n")
    for name, end, spare_map, must_pass, texts in MEMBER_CASES:
        netlist = os.path.join(arguments.out, f"{name}.v")
        with open(netlist, "w") as handle:
            handle.write(NETLIST.replace("CHAIN_END", end))
        command = [PYTHON, "scripts/scan_shift.py"] + common + ["--netlist", netlist,
                                                                "--out", os.path.join(arguments.out, f"scan_{name}")]
        for given in [spare_map] if isinstance(spare_map, str) else spare_map or []:
            command += ["--spare-map", os.path.join(maps, f"{given}.tsv")]
        code, output = run(command, os.path.join(arguments.out, f"scan_{name}.log"))
        judge(f"scan_shift {name}", code, output, must_pass, texts)

    # The mapped spare's netlist through the shift simulation
    netlist = os.path.join(arguments.out, "spare_mapped.v")
    command = [PYTHON, "scripts/scan_shift.py"] + [item for item in common if item != "--trace-only"] + [
        "--netlist", netlist, "--spare-map", os.path.join(maps, "whole.tsv"),
        "--out", os.path.join(arguments.out, "scan_spare_shift")]
    code, output = run(command, os.path.join(arguments.out, "scan_spare_shift.log"))
    judge("scan_shift spare_shift", code, output, True, ["spares set aside: 1 (map ", "SCAN SHIFT PASS"])

    # A block's map in each of its copies
    block = os.path.join(arguments.out, "block.v")
    block_top = os.path.join(arguments.out, "block_top.v")
    for path, text in ((block, BLOCK_NETLIST), (block_top, BLOCK_TOP_NETLIST)):
        with open(path, "w") as handle:
            handle.write(text)
    for name, module, must_pass, texts in BLOCK_CASES:
        spare_map = os.path.join(maps, "whole.tsv")
        command = [PYTHON, "scripts/scan_shift.py"] + common + [
            "--netlist", block_top, "--netlist", block, "--block", "blk",
            "--spare-map", f"{module}={spare_map}" if module else spare_map,
            "--out", os.path.join(arguments.out, f"scan_{name}")]
        code, output = run(command, os.path.join(arguments.out, f"scan_{name}.log"))
        judge(f"scan_shift {name}", code, output, must_pass, texts)

    print(f"Own check tests: {len(failures)} failed" + (f": {', '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
