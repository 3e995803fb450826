# ============================================================================
# tile_views.py  Provisional abstract and Liberty stub of the tile
# ============================================================================

# The top is placed against these views until the tile flow writes the real
# ones. Timing figures are estimates for ports registered at the tile edge,
# with the tile's clock insertion balanced by the top's tree.

import argparse
import json
import math
import os
import subprocess
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.240
EDGE_BAND = 0.600

# Supply straps on M5, as the tile grid leaves them after its core margin
STRAP_WIDTH = 0.120
STRAP_SPACING = 0.072
STRAP_PITCH = 5.400
STRAP_OFFSET = 0.840

# Timing estimates in ns and pF by corner
TIMING = {
    "slow":    {"setup": 0.040, "hold": 0.005, "clk_to_out": 0.090, "drive": 0.60, "slew": 0.030},
    "typical": {"setup": 0.028, "hold": 0.008, "clk_to_out": 0.062, "drive": 0.42, "slew": 0.021},
    "fast":    {"setup": 0.020, "hold": 0.010, "clk_to_out": 0.045, "drive": 0.30, "slew": 0.015},
}
INPUT_CAP = 0.0008
CLOCK_CAP = 0.0020

NORTH_LANE = ("raw_data", "dly_data")
NORTH_CENTRE = ("clk", "rst_n", "raw_valid", "raw_last", "dly_valid", "dly_first", "dly_change")
SOUTH_LANE = ("out_data", "out_dec")
SOUTH_CENTRE = ("out_valid",)


def read_ports(verilog, module):
    script = f"read_verilog -lib -sv {verilog}; write_json -noscopeinfo /dev/stdout"
    text = subprocess.run(["yosys", "-q", "-p", script], check=True, capture_output=True, text=True).stdout
    design = json.loads(text[text.index("{"):])
    if module not in design["modules"]:
        sys.exit(f"tile_views: module {module} not found in {verilog}")
    ports = []
    for name, port in design["modules"][module]["ports"].items():
        width = len(port["bits"])
        direction = {"input": "INPUT", "output": "OUTPUT"}.get(port["direction"])
        if direction is None:
            sys.exit(f"tile_views: port {name} is {port['direction']}, which the abstract does not model")
        bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
        ports.append((name, direction, bits))
    return ports


def snap(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def strap_spans(width):
    spans = []
    x = STRAP_OFFSET
    while x + 2 * STRAP_WIDTH + STRAP_SPACING < width - 0.5:
        spans.append(("VDD", x, x + STRAP_WIDTH))
        spans.append(("VSS", x + STRAP_WIDTH + STRAP_SPACING, x + 2 * STRAP_WIDTH + STRAP_SPACING))
        x += STRAP_PITCH
    return spans


def free_tracks(low, high, spans):
    tracks = []
    x = M5_OFFSET + math.ceil((low - M5_OFFSET) / M5_PITCH) * M5_PITCH
    while x <= high:
        clear = all(x + PIN_WIDTH / 2 + STRAP_SPACING <= left or x - PIN_WIDTH / 2 - STRAP_SPACING >= right
                    for _, left, right in spans)
        if clear:
            tracks.append(round(x, 4))
        x += M5_PITCH
    return tracks


def spread(names, tracks):
    if len(names) > len(tracks):
        sys.exit(f"tile_views: {len(names)} pins for {len(tracks)} tracks")
    step = len(tracks) / len(names)
    return {name: tracks[int((index + 0.5) * step)] for index, name in enumerate(names)}


def lane_bits(ports, names, lane):
    bits = []
    for name, _, port_bits in ports:
        if name in names:
            per_lane = len(port_bits) // 8
            bits.extend(port_bits[lane * per_lane:(lane + 1) * per_lane])
    return bits


def place_pins(ports, width, height, spans):
    placed = {}
    lane_width = width / 8
    centre_low = width / 2 - 1.5
    centre_high = width / 2 + 1.5
    for edge, lane_names, centre in (("N", NORTH_LANE, NORTH_CENTRE), ("S", SOUTH_LANE, SOUTH_CENTRE)):
        for lane in range(8):
            low = lane * lane_width + 0.3
            high = (lane + 1) * lane_width - 0.3
            tracks = [x for x in free_tracks(low, high, spans) if x < centre_low or x > centre_high]
            bits = lane_bits(ports, lane_names, lane)
            for bit, x in spread(bits, tracks).items():
                placed[bit] = (edge, x)
        bits = [bit for name, _, port_bits in ports if name in centre for bit in port_bits]
        for bit, x in spread(bits, free_tracks(centre_low, centre_high, spans)).items():
            placed[bit] = (edge, x)
    west = [bit for name, _, bits in ports for bit in bits if bit not in placed]
    rows = [round(0.012 + M4_PITCH * k, 4) for k in range(int(2.0 / M4_PITCH), int((height - 2.0) / M4_PITCH))]
    for bit, y in spread(west, rows).items():
        placed[bit] = ("W", y)
    return placed


def pin_rect(edge, position, width, height):
    half = PIN_WIDTH / 2
    if edge == "N":
        return "M5", (position - half, height - PIN_DEPTH, position + half, height)
    if edge == "S":
        return "M5", (position - half, 0.0, position + half, PIN_DEPTH)
    return "M4", (0.0, position - half, PIN_DEPTH, position + half)


def write_lef(path, module, ports, width, height, placed, spans):
    lines = [
        "# Provisional abstract of the tile, written by flow/tucana_mic/tile_views.py",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        f"MACRO {module}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {module} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for _, direction, bits in ports:
        for bit in bits:
            layer, (x0, y0, x1, y1) = pin_rect(*placed[bit], width, height)
            use = "CLOCK" if bit == "clk" else "SIGNAL"
            lines += [f"  PIN {bit}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                      f"      LAYER {layer} ;", f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;",
                      "    END", f"  END {bit}"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;"]
        lines += [f"        RECT {left:.3f} 0.000 {right:.3f} {height:.3f} ;"
                  for strap, left, right in spans if strap == net]
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M4 ;", f"      RECT {EDGE_BAND:.3f} 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 {EDGE_BAND:.3f} {width:.3f} {height - EDGE_BAND:.3f} ;"]
    lines += ["  END", f"END {module}", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_lib(path, module, ports, corner, area):
    figures = TIMING[corner]
    drive = figures["drive"]
    delay_low = figures["clk_to_out"]
    delay_high = delay_low + drive * 0.050
    slew_low = figures["slew"]
    slew_high = slew_low + 2 * drive * 0.050
    out = [
        f"/* Provisional {corner} timing view of the tile, written by flow/tucana_mic/tile_views.py */",
        f"library ({module}_{corner}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ns";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        "  capacitive_load_unit (1, pf);",
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  slew_lower_threshold_pct_rise : 10; slew_upper_threshold_pct_rise : 90;",
        "  slew_lower_threshold_pct_fall : 10; slew_upper_threshold_pct_fall : 90;",
        "  input_threshold_pct_rise : 50; input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50; output_threshold_pct_fall : 50;",
        "  default_max_transition : 0.320;",
        "  lu_table_template (delay_load) { variable_1 : total_output_net_capacitance; index_1 (\"0.001, 0.050\"); }",
        "  lu_table_template (check_slew) { variable_1 : related_pin_transition; "
        "variable_2 : constrained_pin_transition; index_1 (\"0.010, 0.200\"); index_2 (\"0.010, 0.200\"); }",
        f"  cell ({module}) {{",
        f"    area : {area:.3f};",
        "    dont_touch : true;",
        "    dont_use : true;",
        "    interface_timing : true;",
    ]

    def table(kind, template, values):
        return [f"        {kind} ({template}) {{", f"          values ({values});", "        }"]

    def check(kind, value):
        text = f'"{value:.4f}, {value:.4f}", "{value:.4f}, {value:.4f}"'
        return (["      timing () {", "        related_pin : \"clk\";", f"        timing_type : {kind};"]
                + table("rise_constraint", "check_slew", text) + table("fall_constraint", "check_slew", text)
                + ["      }"])

    for width in sorted({len(bits) for _, _, bits in ports if len(bits) > 1}):
        out.insert(-6, f"  type (bus_{width}) {{ base_type : array; data_type : bit; bit_width : {width}; "
                       f"bit_from : {width - 1}; bit_to : 0; downto : true; }}")
    for name, direction, bits in ports:
        if len(bits) == 1:
            out += [f"    pin ({name}) {{"]
        else:
            out += [f"    bus ({name}) {{", f"      bus_type : bus_{len(bits)};"]
        out += [f"      direction : {direction.lower()};"]
        if name == "clk":
            out += ["      clock : true;", f"      capacitance : {CLOCK_CAP};"]
        elif direction == "INPUT":
            out += [f"      capacitance : {INPUT_CAP};"]
            out += check("setup_rising", figures["setup"]) + check("hold_rising", figures["hold"])
        else:
            out += ["      max_capacitance : 0.050;", "      timing () {", "        related_pin : \"clk\";",
                    "        timing_type : rising_edge;"]
            delay = f'"{delay_low:.4f}, {delay_high:.4f}"'
            slew = f'"{slew_low:.4f}, {slew_high:.4f}"'
            out += table("cell_rise", "delay_load", delay) + table("cell_fall", "delay_load", delay)
            out += table("rise_transition", "delay_load", slew) + table("fall_transition", "delay_load", slew)
            out += ["      }"]
        out += ["    }"]
    out += ["  }", "}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--module", default="mic_tile")
    parser.add_argument("--width", type=float, default=47.0)
    parser.add_argument("--height", type=float, default=106.0)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib-slow", required=True)
    parser.add_argument("--lib-typical", required=True)
    parser.add_argument("--lib-fast", required=True)
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.lib_slow, arguments.lib_typical, arguments.lib_fast):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    width = snap(arguments.width, SITE_WIDTH)
    height = snap(arguments.height, ROW_HEIGHT)
    ports = read_ports(arguments.verilog, arguments.module)
    spans = strap_spans(width)
    placed = place_pins(ports, width, height, spans)
    write_lef(arguments.lef, arguments.module, ports, width, height, placed, spans)
    write_lib(arguments.lib_slow, arguments.module, ports, "slow", width * height)
    write_lib(arguments.lib_typical, arguments.module, ports, "typical", width * height)
    write_lib(arguments.lib_fast, arguments.module, ports, "fast", width * height)
    print(f"tile_views: {arguments.module} {width:.3f} x {height:.3f} um, "
          f"{sum(len(bits) for _, _, bits in ports)} signal pins")


if __name__ == "__main__":
    main()
