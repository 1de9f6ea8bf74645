#!/usr/bin/env python3
# Stand-in agg_lane abstract

import argparse
import pathlib

WIDTH = 96.012
HEIGHT = 66.150
PIN_LAYER = "M5"
PIN_WIDTH = 0.024
PIN_DEPTH = 0.240
PIN_PITCH = 0.192

# name, direction, width, clock
SOUTH_PINS = [
    ("phy_data", "input", 32, "rx_clk"),
    ("phy_lock", "input", 1, "rx_clk"),
    ("phy_rst_n", "input", 1, None),
    ("rx_clk", "input", 1, None),
    ("ref_clk", "input", 1, None),
]

NORTH_PINS = [
    ("core_clk", "input", 1, None),
    ("core_rst_n", "input", 1, "core_clk"),
    ("scan_clk", "input", 1, None),
    ("scan_mode", "input", 1, None),
    ("scan_en", "input", 1, "scan_clk"),
    ("scan_in", "input", 4, "scan_clk"),
    ("scan_out", "output", 4, "scan_clk"),
    ("rd_strobe", "input", 1, "core_clk"),
    ("ret_valid", "output", 1, "core_clk"),
    ("ret_kind", "output", 2, "core_clk"),
    ("ret_data", "output", 64, "core_clk"),
    ("ret_keep", "output", 2, "core_clk"),
    ("ret_flags", "output", 4, "core_clk"),
    ("ret_error", "output", 1, "core_clk"),
    ("ret_context", "output", 5, "core_clk"),
    ("ret_stream_id", "output", 8, "core_clk"),
    ("reg_req", "input", 1, "core_clk"),
    ("reg_write", "input", 1, "core_clk"),
    ("reg_addr", "input", 12, "core_clk"),
    ("reg_wdata", "input", 32, "core_clk"),
    ("reg_ack", "output", 1, "core_clk"),
    ("reg_rdata", "output", 32, "core_clk"),
]

CLOCKS = {"core_clk", "rx_clk", "ref_clk", "scan_clk"}

# Arcs as the partition's own view would give them: the inner tree
# (about 200 ps at SS) shifts the input checks down and the outputs up.
CORNERS = {
    "slow": {"setup": -120.0, "hold": 170.0, "clock_to_out": 280.0, "recovery": -100.0},
    "fast": {"setup": -60.0, "hold": 90.0, "clock_to_out": 130.0, "recovery": -50.0},
}


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def edge_pins(pins, start, y_low, y_high):
    placed = []
    x = start
    for name, direction, width, _ in pins:
        for bit in bits(name, width):
            placed.append((bit, direction, x, y_low, y_high))
            x += PIN_PITCH
    return placed, x


def write_lef(path):
    south, south_end = edge_pins(SOUTH_PINS, 12.0, 0.0, PIN_DEPTH)
    north_count = sum(p[2] for p in NORTH_PINS)
    north_start = WIDTH - 4.0 - north_count * PIN_PITCH
    north, _ = edge_pins(NORTH_PINS, north_start, HEIGHT - PIN_DEPTH, HEIGHT)
    assert south_end < WIDTH and north_start > 0

    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO agg_lane",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN agg_lane 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for bit, direction, x, y_low, y_high in south + north:
        use = "CLOCK" if bit in CLOCKS else "SIGNAL"
        lines += [
            f"  PIN {bit}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            f"        RECT {x - PIN_WIDTH / 2:.3f} {y_low:.3f} {x + PIN_WIDTH / 2:.3f} {y_high:.3f} ;",
            "    END",
            f"  END {bit}",
        ]

    # Supply pins as M6 straps, as the partition's grid leaves them
    for net, use, offset in (("VDD", "POWER", 2.7), ("VSS", "GROUND", 5.4)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = offset
        while y + 0.144 < HEIGHT - 1.0:
            lines.append(f"        RECT 1.000 {y - 0.144:.3f} {WIDTH - 1.0:.3f} {y + 0.144:.3f} ;")
            y += 5.4
        lines += ["    END", f"  END {net}"]

    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    for layer in ("M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.300 0.300 {WIDTH - 0.3:.3f} {HEIGHT - 0.3:.3f} ;"]
    lines += ["  END", "END agg_lane", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def scalar(value):
    return f'values ("{value:.1f}") ;'


def timing_group(kind, clock, value):
    if kind == "output":
        return [
            "      timing () {",
            f"        related_pin : \"{clock}\" ;",
            "        timing_type : rising_edge ;",
            f"        cell_rise (scalar) {{ {scalar(value['clock_to_out'])} }}",
            f"        cell_fall (scalar) {{ {scalar(value['clock_to_out'])} }}",
            f"        rise_transition (scalar) {{ {scalar(20.0)} }}",
            f"        fall_transition (scalar) {{ {scalar(20.0)} }}",
            "      }",
        ]
    groups = []
    for timing_type, key in (("setup_rising", "setup"), ("hold_rising", "hold")):
        groups += [
            "      timing () {",
            f"        related_pin : \"{clock}\" ;",
            f"        timing_type : {timing_type} ;",
            f"        rise_constraint (scalar) {{ {scalar(value[key])} }}",
            f"        fall_constraint (scalar) {{ {scalar(value[key])} }}",
            "      }",
        ]
    return groups


def write_liberty(path, corner):
    value = CORNERS[corner]
    voltage = {"slow": 0.63, "fast": 0.77}[corner]
    widths = sorted({p[2] for p in SOUTH_PINS + NORTH_PINS if p[2] > 1})
    lines = [
        f"library (agg_lane_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  leakage_power_unit : "1nW" ;',
        "  capacitive_load_unit (1, ff) ;",
        '  pulling_resistance_unit : "1kohm" ;',
        f"  nom_voltage : {voltage} ;",
        "  nom_process : 1.0 ;",
        "  nom_temperature : 25.0 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
    ]
    for width in widths:
        lines += [
            f"  type (bus_{width}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width} ;",
            f"    bit_from : {width - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    lines += ["  cell (agg_lane) {", f"    area : {WIDTH * HEIGHT:.3f} ;", "    is_macro_cell : true ;", "    dont_touch : true ;"]
    for name, direction, width, clock in SOUTH_PINS + NORTH_PINS:
        body = [f"      direction : {direction} ;"]
        if direction == "input":
            body.append("      capacitance : 1.0 ;")
        else:
            body.append("      max_capacitance : 60.0 ;")
        if name in CLOCKS:
            body.append("      clock : true ;")
        elif name == "phy_rst_n":
            for timing_type, key in (("recovery_rising", "recovery"), ("removal_rising", "hold")):
                body += [
                    "      timing () {",
                    '        related_pin : "rx_clk" ;',
                    f"        timing_type : {timing_type} ;",
                    f"        rise_constraint (scalar) {{ {scalar(value[key])} }}",
                    "      }",
                ]
        elif clock == "rx_clk":
            # The lane mux puts either lane clock on the capturing flops
            body += timing_group(direction, "rx_clk", value) + timing_group(direction, "ref_clk", value)
        elif clock:
            body += timing_group(direction, clock, value)
        if width == 1:
            lines += [f"    pin ({name}) {{", *body, "    }"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{width} ;", *body, "    }"]
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write a stand-in LEF and Liberty for agg_lane.")
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out / "agg_lane.lef")
    print(f"wrote {args.out / 'agg_lane.lef'}")
    # The partition flow writes a view for each mode and corner; these are alike
    for mode in ("hs", "ls", "shift"):
        for corner in CORNERS:
            path = args.out / f"agg_lane_{mode}_{corner}.lib"
            write_liberty(path, corner)
            print(f"wrote {path}")


if __name__ == "__main__":
    main()
