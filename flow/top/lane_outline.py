#!/usr/bin/env python3
import math
import re
import sys

SITE = 0.48
ROW = 3.78
WIDTH = math.ceil(1600 / SITE) * SITE
HEIGHT = math.ceil(1000 / ROW) * ROW
NORTH_SPAN = (WIDTH - 320, WIDTH - 20)
EAST_SPAN = (HEIGHT - 220, HEIGHT - 20)
STRAP_WIDTH = 2.2
STRAP_PITCH = 75.6
CORNERS = {"slow_1p08V_125C": (1.08, 125), "typ_1p20V_25C": (1.20, 25), "fast_1p32V_m40C": (1.32, -40)}

# PORT BUDGETS
# The Liberty view times each port by the share of the period that the lane
# SDC leaves inside the lane: 8.6806 - 0.2604 minus the outside budget.
INSIDE = {"rst_n": 5.42, "scan_in": 4.12, "scan_out": 4.12}
INSIDE_EXCHANGE = 2.52
UNTIMED = ("clk", "scan_en", "test_mode")


def ports(path):
    text = open(path).read()
    header = text[text.index("module mud_lane"):]
    header = header[:header.index(");")]
    found = []
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                found.append((f"{name}[{bit}]", direction))
        else:
            found.append((name, direction))
    if len(found) < 20:
        sys.exit(f"lane_outline: only {len(found)} ports read from {path}")
    return found


def spread(count, low, high):
    step = (high - low) / max(count - 1, 1)
    return [round((low + index * step) / 0.01) * 0.01 for index in range(count)]


def pin(lines, name, direction, layer, box):
    lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;",
              "    PORT", f"      LAYER {layer} ;",
              "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box), "    END", f"  END {name}"]


def liberty(path, corner, lane_ports):
    widths = {}
    directions = {}
    for name, direction in lane_ports:
        base = name.split("[")[0]
        widths[base] = widths.get(base, 0) + (1 if "[" in name else 0)
        directions[base] = direction
    lines = [f"library (mud_lane_{corner}) {{", "  delay_model : table_lookup ;",
             '  time_unit : "1ns" ;', '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;',
             '  pulling_resistance_unit : "1kohm" ;', '  leakage_power_unit : "1nW" ;',
             "  capacitive_load_unit (1, pf) ;", "  slew_upper_threshold_pct_rise : 80 ;",
             "  slew_lower_threshold_pct_rise : 20 ;", "  slew_upper_threshold_pct_fall : 80 ;",
             "  slew_lower_threshold_pct_fall : 20 ;", "  input_threshold_pct_rise : 50 ;",
             "  input_threshold_pct_fall : 50 ;", "  output_threshold_pct_rise : 50 ;",
             "  output_threshold_pct_fall : 50 ;", "  nom_process : 1.0 ;",
             f"  nom_voltage : {CORNERS[corner][0]} ;", f"  nom_temperature : {CORNERS[corner][1]} ;"]
    for width in sorted({width for width in widths.values() if width}):
        lines += [f"  type (bus_{width}) {{", "    base_type : array ;", "    data_type : bit ;",
                  f"    bit_width : {width} ;", f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                  "    downto : true ;", "  }"]
    lines += ["  cell (mud_lane) {", "    area : 0 ;", "    interface_timing : true ;",
              "    dont_use : true ;", "    dont_touch : true ;"]
    for base, direction in directions.items():
        width = widths[base]
        if width:
            lines += [f"    bus ({base}) {{", f"      bus_type : bus_{width} ;"]
        else:
            lines += [f"    pin ({base}) {{"]
        lines += [f"      direction : {direction} ;"]
        lines += ["      capacitance : 0.005 ;" if direction == "input" else "      max_capacitance : 0.5 ;"]
        if base == "clk":
            lines += ["      clock : true ;"]
        elif base not in UNTIMED:
            inside = INSIDE.get(base, INSIDE_EXCHANGE)
            if direction == "input":
                for kind, value in (("setup_rising", inside), ("hold_rising", 0.0)):
                    lines += ["      timing () {", '        related_pin : "clk" ;', f"        timing_type : {kind} ;",
                              f'        rise_constraint (scalar) {{ values ("{value}") ; }}',
                              f'        fall_constraint (scalar) {{ values ("{value}") ; }}', "      }"]
            else:
                lines += ["      timing () {", '        related_pin : "clk" ;', "        timing_type : rising_edge ;",
                          f'        cell_rise (scalar) {{ values ("{inside}") ; }}',
                          f'        cell_fall (scalar) {{ values ("{inside}") ; }}',
                          '        rise_transition (scalar) { values ("0.2") ; }',
                          '        fall_transition (scalar) { values ("0.2") ; }', "      }"]
        lines += ["    }"]
    lines += ["  }", "}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lane_outline.py RTL_FILE OUTPUT_DIR")
    lane_ports = ports(sys.argv[1])
    for corner in CORNERS:
        liberty(f"{sys.argv[2]}/mud_lane_{corner}.lib", corner, lane_ports)
    east = [port for port in lane_ports if port[0].startswith("dec_")]
    north = [port for port in lane_ports if not port[0].startswith("dec_")]

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO mud_lane", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;", "  SYMMETRY X Y ;"]

    # SIGNAL PINS
    for (name, direction), x in zip(north, spread(len(north), *NORTH_SPAN)):
        pin(lines, name, direction, "Metal4", (x - 0.1, HEIGHT - 0.4, x + 0.1, HEIGHT))
    for (name, direction), y in zip(east, spread(len(east), *EAST_SPAN)):
        pin(lines, name, direction, "Metal3", (WIDTH - 0.4, y - 0.1, WIDTH, y + 0.1))

    # SUPPLY STRAPS
    for net, use, offset in (("VDD", "POWER", 20.0), ("VSS", "GROUND", 20.0 + STRAP_PITCH / 2)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        x = offset
        while x + STRAP_WIDTH < WIDTH - 10:
            lines += ["      LAYER TopMetal1 ;",
                      f"        RECT {x:.3f} 5.000 {x + STRAP_WIDTH:.3f} {HEIGHT - 5:.3f} ;"]
            x += STRAP_PITCH
        lines += ["    END", f"  END {net}"]

    lines += ["  OBS"]
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.500 0.500 {WIDTH - 0.5:.3f} {HEIGHT - 0.5:.3f} ;"]
    lines += ["  END", "END mud_lane", "", "END LIBRARY", ""]
    with open(f"{sys.argv[2]}/mud_lane.lef", "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
