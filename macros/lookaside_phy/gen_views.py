#!/usr/bin/env python3
# ============================================================================
# gen_views.py: abstract and timing views of lookaside_phy
# ============================================================================

import pathlib

HERE = pathlib.Path(__file__).resolve().parent
CELL = "lookaside_phy"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# (name, direction, width, clock); width 0 is a scalar pin
KEY_DATA = [("key_data", "input", 304, "clk")]
KEY_CONTROL = [
    ("clk",        "input",  0, None),
    ("rst_n",      "input",  0, "clk"),
    ("key_valid",  "input",  0, "clk"),
    ("key_source", "input",  2, "clk"),
]
RESULT = [
    ("key_credit",    "output", 0,  "clk"),
    ("result_valid",  "output", 0,  "clk"),
    ("result_source", "output", 2,  "clk"),
    ("result_data",   "output", 80, "clk"),
]
REGISTER = [
    ("pclk",       "input",  0,  None),
    ("presetn",    "input",  0,  "pclk"),
    ("reg_sel",    "input",  0,  "pclk"),
    ("reg_enable", "input",  0,  "pclk"),
    ("reg_write",  "input",  0,  "pclk"),
    ("reg_ready",  "output", 0,  "pclk"),
    ("reg_error",  "output", 0,  "pclk"),
    ("reg_addr",   "input",  10, "pclk"),
    ("reg_wdata",  "input",  32, "pclk"),
    ("reg_rdata",  "output", 32, "pclk"),
]
PORTS = KEY_CONTROL + KEY_DATA + RESULT + REGISTER


def bits(group):
    names = []
    for name, _, width, _ in group:
        if width == 0:
            names.append(name)
        else:
            names += [f"{name}[{i}]" for i in range(width)]
    return names


def direction_of(bit):
    base = bit.split("[")[0]
    return next(p[1] for p in PORTS if p[0] == base)


# ----------------------------------------------------------------------------
# Geometry, in nm (1 database unit)
# ----------------------------------------------------------------------------

WIDTH = 30000
HEIGHT = 60000

# Track offsets are the platform's make_tracks values. The top must place the
# macro on a multiple of 0.192 um in x and y to keep every pin on its track.
M4_PITCH, M4_OFFSET, M4_WIDTH = 48, 12, 24
M5_PITCH, M5_OFFSET, M5_WIDTH = 48, 12, 24
M6_PITCH, M6_OFFSET = 64, 16

PIN_LENGTH = 192
PIN_STRIDE = 2

SUPPLY_WIDTH = 544
SUPPLY_LENGTH = 1000
SUPPLY_STRIPES = 36

# A stripe is 0.544 um, the widest of the M6 width table, so their count
# sets the current that each carries. Adjacent stripes of one net form a
# bundle, which the top lands with one via stack.
SUPPLY_BUNDLE = 3

# The obstruction is wide metal, so the router keeps the wide-metal spacing
# (0.072 um on M4 to M6) from it to any pin. At the 0.096 um pin pitch the
# cut-outs of one pin row merge into a single band along the edge.
PIN_CLEARANCE = 72

ROUTING_LAYERS = [f"M{n}" for n in range(1, 10)]
TOP_EDGE_MARGIN = 1000


def north_pins():
    # Clock and key controls sit mid-edge, between the halves of the key
    names = bits(KEY_DATA)[:152] + bits(KEY_CONTROL) + bits(KEY_DATA)[152:]
    tracks = (WIDTH - M5_OFFSET) // M5_PITCH + 1
    first = (tracks - 1 - PIN_STRIDE * (len(names) - 1)) // 2
    pins = []
    for i, name in enumerate(names):
        x = M5_OFFSET + (first + PIN_STRIDE * i) * M5_PITCH
        pins.append((name, "M5", (x - M5_WIDTH // 2, HEIGHT - PIN_LENGTH,
                                  x + M5_WIDTH // 2, HEIGHT)))
    return pins


def side_pins(names, west):
    top_track = (HEIGHT - TOP_EDGE_MARGIN - M4_OFFSET) // M4_PITCH
    pins = []
    for i, name in enumerate(names):
        y = M4_OFFSET + (top_track - PIN_STRIDE * i) * M4_PITCH
        x0, x1 = (0, PIN_LENGTH) if west else (WIDTH - PIN_LENGTH, WIDTH)
        pins.append((name, "M4", (x0, y - M4_WIDTH // 2,
                                  x1, y + M4_WIDTH // 2)))
    return pins


def supply_stripes():
    stripes = []
    spacing = HEIGHT // SUPPLY_STRIPES
    for i in range(SUPPLY_STRIPES):
        target = spacing // 2 + i * spacing
        y = M6_OFFSET + round((target - M6_OFFSET) / M6_PITCH) * M6_PITCH
        net = "VDD" if (i // SUPPLY_BUNDLE) % 2 == 0 else "VSS"
        for x0, x1 in ((0, SUPPLY_LENGTH), (WIDTH - SUPPLY_LENGTH, WIDTH)):
            stripes.append((net, "M6", (x0, y - SUPPLY_WIDTH // 2,
                                        x1, y + SUPPLY_WIDTH // 2)))
    return stripes


def clearance(shape):
    x0, y0, x1, y1 = shape[2]
    c = PIN_CLEARANCE
    return (max(x0 - c, 0), max(y0 - c, 0),
            min(x1 + c, WIDTH), min(y1 + c, HEIGHT))


def subtract(holes):
    """Cover the macro less the holes with rectangles, merged slab by slab."""
    ys = sorted({0, HEIGHT} | {h[1] for h in holes} | {h[3] for h in holes})
    rects = []
    open_runs = {}
    for y0, y1 in zip(ys, ys[1:]):
        cuts = sorted((h[0], h[2]) for h in holes if h[1] < y1 and h[3] > y0)
        runs = []
        x = 0
        for c0, c1 in cuts:
            if c0 > x:
                runs.append((x, c0))
            x = max(x, c1)
        if x < WIDTH:
            runs.append((x, WIDTH))
        next_open = {}
        for run in runs:
            next_open[run] = open_runs.pop(run, y0)
        for (x0, x1), start in open_runs.items():
            rects.append((x0, start, x1, y0))
        open_runs = next_open
    for (x0, x1), start in open_runs.items():
        rects.append((x0, start, x1, HEIGHT))
    return sorted(rects, key=lambda r: (r[1], r[0]))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def um(value):
    return f"{value / 1000:.3f}"


def rect(box):
    return "RECT " + " ".join(um(v) for v in box) + " ;"


def banner(comment, name, description, end=""):
    rule = comment + " " + "=" * 76 + end
    return [rule, f"{comment} {name}: {description}{end}", rule,
            f"{comment} Generated by gen_views.py. Do not edit.{end}", ""]


def write_lef():
    signals = (north_pins() + side_pins(bits(RESULT), west=True)
               + side_pins(bits(REGISTER), west=False))
    supplies = supply_stripes()
    lines = banner("#", f"{CELL}.lef", "abstract of the lookaside PHY macro")
    lines += [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {CELL}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {CELL} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {um(WIDTH)} BY {um(HEIGHT)} ;",
        "  SYMMETRY X Y ;",
    ]

    for name, layer, box in signals:
        use = "CLOCK" if name in ("clk", "pclk") else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction_of(name).upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        {rect(box)}",
            "    END",
            f"  END {name}",
        ]

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;",
                  "    PORT", "      LAYER M6 ;"]
        lines += [f"        {rect(box)}" for n, _, box in supplies if n == net]
        lines += ["    END", f"  END {net}"]

    # Bumps sit above the macro, so every routing layer is blocked except
    # the pin shapes and a spacing clearance around them.
    shapes = signals + supplies
    lines.append("  OBS")
    for layer in ROUTING_LAYERS:
        holes = [clearance(s) for s in shapes if s[1] == layer]
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect(box)}" for box in subtract(holes)]
    lines += ["  END", f"END {CELL}", "", "END LIBRARY", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Nominal conditions of the kit's standard-cell Liberty at each corner
CORNERS = {
    "ss": ("PVT_0P63V_100C", 0.63, 100),
    "tt": ("PVT_0P7V_25C",   0.70, 25),
    "ff": ("PVT_0P77V_0C",   0.77, 0),
}

# Figures of the SerDes team, in ps and fF, equal at every corner
SETUP_PS = 50
HOLD_PS = 20
CLOCK_TO_OUTPUT_PS = 160
INSERTION_PS = 140
INPUT_CAP_FF = 2.0
CLOCK_CAP_FF = 4.0
MAX_LOAD_FF = 32.0
LOAD_INDEX_FF = "1, 4, 8, 16, 32"
OUTPUT_SLEW_PS = "10, 12, 15, 21, 33"


def scalar(kind, value):
    return [f"      {kind} (scalar) {{", f'        values ("{value}") ;', "      }"]


def constraint(kind, clock, value):
    lines = ["    timing () {", f'      related_pin : "{clock}" ;',
             f"      timing_type : {kind} ;"]
    lines += scalar("rise_constraint", value) + scalar("fall_constraint", value)
    return lines + ["    }"]


def output_arc(clock):
    lines = ["    timing () {", f'      related_pin : "{clock}" ;',
             "      timing_type : rising_edge ;",
             "      timing_sense : non_unate ;"]
    delay = ", ".join([str(CLOCK_TO_OUTPUT_PS)] * 5)
    for kind, values in (("cell_rise", delay), ("cell_fall", delay),
                         ("rise_transition", OUTPUT_SLEW_PS),
                         ("fall_transition", OUTPUT_SLEW_PS)):
        lines += [f"      {kind} (output_load) {{",
                  f'        index_1 ("{LOAD_INDEX_FF}") ;',
                  f'        values ("{values}") ;', "      }"]
    return lines + ["    }"]


def clock_tree(kind):
    lines = ["    timing () {", f"      timing_type : {kind} ;",
             "      timing_sense : positive_unate ;"]
    lines += scalar("cell_rise", INSERTION_PS) + scalar("cell_fall", INSERTION_PS)
    return lines + ["    }"]


def pin_group(name, direction, width, clock):
    kind = "bus" if width else "pin"
    lines = ["", f"  {kind} ({name}) {{"]
    if width:
        lines.append(f"    bus_type : bus{width} ;")
    lines += [f"    direction : {direction} ;",
              '    related_power_pin : "VDD" ;',
              '    related_ground_pin : "VSS" ;']
    if clock is None:
        lines += ["    clock : true ;", f"    capacitance : {CLOCK_CAP_FF} ;"]
        lines += clock_tree("min_clock_tree_path")
        lines += clock_tree("max_clock_tree_path")
    elif direction == "input":
        lines.append(f"    capacitance : {INPUT_CAP_FF} ;")
        lines += constraint("setup_rising", clock, SETUP_PS)
        lines += constraint("hold_rising", clock, HOLD_PS)
    else:
        lines.append(f"    max_capacitance : {MAX_LOAD_FF} ;")
        lines += output_arc(clock)
    return lines + ["  }"]


def write_liberty(corner):
    condition, volts, celsius = CORNERS[corner]
    lines = banner("/*", f"{CELL}_{corner}.lib",
                   f"timing view of lookaside_phy, {corner.upper()} corner", " */")
    lines += [
        f"library ({CELL}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  leakage_power_unit : "1pW" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        "  capacitive_load_unit (1, ff) ;",
        "",
        "  nom_process : 1 ;",
        f"  nom_temperature : {celsius} ;",
        f"  nom_voltage : {volts} ;",
        f"  voltage_map (VDD, {volts}) ;",
        "  voltage_map (VSS, 0) ;",
        f"  operating_conditions ({condition}) {{",
        "    process : 1 ;",
        f"    temperature : {celsius} ;",
        f"    voltage : {volts} ;",
        "  }",
        f"  default_operating_conditions : {condition} ;",
        "",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  slew_derate_from_library : 1 ;",
        "  default_max_transition : 320 ;",
        "  default_cell_leakage_power : 0 ;",
        "  default_fanout_load : 1 ;",
        "",
        "  lu_table_template (output_load) {",
        "    variable_1 : total_output_net_capacitance ;",
        f'    index_1 ("{LOAD_INDEX_FF}") ;',
        "  }",
    ]
    for width in sorted({p[2] for p in PORTS if p[2]}):
        lines += [
            f"  type (bus{width}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width} ;",
            f"    bit_from : {width - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    cell = [
        f"cell ({CELL}) {{",
        f"  area : {WIDTH * HEIGHT / 1e6:g} ;",
        "  interface_timing : true ;",
        "",
        "  /* Leakage and internal power are left at zero on purpose. Sign-off",
        "     adds the macro's 45 mW as a fixed figure, so a power figure here",
        "     would count it twice. */",
        "  cell_leakage_power : 0 ;",
        "",
        "  pg_pin (VDD) {",
        "    voltage_name : VDD ;",
        "    pg_type : primary_power ;",
        "  }",
        "  pg_pin (VSS) {",
        "    voltage_name : VSS ;",
        "    pg_type : primary_ground ;",
        "  }",
    ]
    for port in PORTS:
        cell += pin_group(*port)
    cell.append("}")
    lines += [""] + [f"  {line}" if line else line for line in cell]
    lines += ["}", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

def main():
    views = {f"{CELL}.lef": write_lef()}
    for corner in CORNERS:
        views[f"{CELL}_{corner}.lib"] = write_liberty(corner)
    for name, text in views.items():
        (HERE / name).write_text(text)
        print(f"wrote {name}")


if __name__ == "__main__":
    main()
