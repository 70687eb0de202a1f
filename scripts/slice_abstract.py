#!/usr/bin/env python3
"""Planned slice views"""

# Writes a planned LEF and planned Liberty views of mud_slice, so that the top can be floorplanned, placed and
# timed before the slice is routed. They follow the pin plan and the slice's power grid, and their arcs are the
# slice's share of the period, not measured figures.

import argparse
import pathlib

import slice_pins

# Slice power grid: M6 straps, VDD then VSS, as flow/mud_slice/pdn.tcl draws them
STRAP_WIDTH = 0.288
STRAP_SPACING = 0.096
STRAP_PITCH = 5.4
STRAP_OFFSET = 0.513

# Planned timing per corner, in ps. The arcs are taken from the slice's mean register clock, as if the top's tree
# already started the slice's clock pin earlier by the slice's insertion delay, which is the clock plan: the slice
# keeps 40% of the 909 ps period on each side. The fast view gives a minimum clock-to-output, so that hold on the
# slice's outputs is not hidden.
PERIOD = 909.0
INSIDE = 0.4 * PERIOD
# The slice keeps 30% of the period at its scan chain ports, against 40% at the others
SCAN_SHARE = 0.75
SCAN_PORTS = ("scan_in", "scan_out")
CORNERS = {
    "slow": {"setup": INSIDE, "hold": 10.0, "clock_to_output": INSIDE, "transition": 20.0},
    "typical": {"setup": 0.65 * INSIDE, "hold": 10.0, "clock_to_output": 0.65 * INSIDE, "transition": 13.0},
    "fast": {"setup": 0.45 * INSIDE, "hold": 10.0, "clock_to_output": 40.0, "transition": 9.0},
}
DRIVE_PS_PER_FF = 2.0


def straps():
    y = STRAP_OFFSET
    nets = ["VDD", "VSS"]
    shapes = {"VDD": [], "VSS": []}
    while True:
        for index, net in enumerate(nets):
            low = y + index * (STRAP_WIDTH + STRAP_SPACING)
            if low + STRAP_WIDTH > slice_pins.HEIGHT:
                return shapes
            shapes[net].append((low, low + STRAP_WIDTH))
        y += STRAP_PITCH


def write_lef(pins, path):
    width, height = slice_pins.WIDTH, slice_pins.HEIGHT
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO mud_slice",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN mud_slice 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    half = slice_pins.PIN_WIDTH / 2
    for name, direction, x in pins:
        use = "CLOCK" if name == slice_pins.CLOCK else "SIGNAL"
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {slice_pins.PIN_LAYER} ;",
                  f"        RECT {x - half:.3f} {height - slice_pins.PIN_DEPTH:.3f} {x + half:.3f} {height:.3f} ;",
                  "    END", f"  END {name}"]
    shapes = straps()
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        lines += [f"        RECT 0.000 {low:.3f} {width:.3f} {high:.3f} ;" for low, high in shapes[net]]
        lines += ["    END", f"  END {net}"]

    # Obstruct M1 to M4 whole, M5 below the pin band and M6 between the straps
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    band = height - slice_pins.PIN_DEPTH - 0.1
    lines += ["    LAYER M5 ;", f"      RECT 0.000 0.000 {width:.3f} {band:.3f} ;", "    LAYER M6 ;"]
    edges = sorted(edge for net in shapes.values() for edge in net)
    low = 0.0
    for strap_low, strap_high in edges:
        gap_low, gap_high = low, strap_low - STRAP_SPACING / 2
        if gap_high - gap_low > 0.05:
            lines.append(f"      RECT 0.000 {gap_low:.3f} {width:.3f} {gap_high:.3f} ;")
        low = strap_high + STRAP_SPACING / 2
    if height - low > 0.05:
        lines.append(f"      RECT 0.000 {low:.3f} {width:.3f} {height:.3f} ;")
    lines += ["  END", "END mud_slice", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def scalar(name, value):
    return [f"        {name} (scalar) {{ values (\"{value:.1f}\") ; }}"]


def table(name, base):
    loads = (1.0, 40.0)
    values = ", ".join(f"{base + DRIVE_PS_PER_FF * load:.1f}" for load in loads)
    return [f"        {name} (planned_drive) {{", '          index_1 ("10.0, 80.0") ;',
            f'          index_2 ("{loads[0]}, {loads[1]}") ;',
            f'          values ("{values}", "{values}") ;', "        }"]


def write_liberty(pins, corner, figures, path):
    setup = figures["setup"]
    hold = figures["hold"]
    clock_to_output = figures["clock_to_output"]
    transition = figures["transition"]
    groups = {}
    for name, direction, _ in pins:
        base = name.split("[")[0]
        groups.setdefault(base, [direction, 0])
        groups[base][1] += 1
    lines = [f"library (mud_slice_{corner}) {{",
             "  comment : \"planned view: arcs are the slice's budget, not measurements\" ;",
             "  delay_model : table_lookup ;", '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;',
             '  current_unit : "1mA" ;', '  leakage_power_unit : "1nW" ;', "  capacitive_load_unit (1, ff) ;",
             '  pulling_resistance_unit : "1kohm" ;',
             "  slew_lower_threshold_pct_rise : 10 ;", "  slew_upper_threshold_pct_rise : 90 ;",
             "  slew_lower_threshold_pct_fall : 10 ;", "  slew_upper_threshold_pct_fall : 90 ;",
             "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
             "  lu_table_template (planned_drive) {", "    variable_1 : input_net_transition ;",
             "    variable_2 : total_output_net_capacitance ;", '    index_1 ("10.0, 80.0") ;',
             '    index_2 ("1.0, 40.0") ;', "  }"]
    for base, (direction, count) in groups.items():
        if count > 1:
            lines += [f"  type ({base}_bus) {{", "    base_type : array ;", "    data_type : bit ;",
                      f"    bit_width : {count} ;", f"    bit_from : {count - 1} ;", "    bit_to : 0 ;",
                      "    downto : true ;", "  }"]
    lines += ["  cell (mud_slice) {", f"    area : {slice_pins.WIDTH * slice_pins.HEIGHT:.3f} ;",
              "    dont_use : true ;", "    dont_touch : true ;", "    interface_timing : true ;",
              '    pg_pin (VDD) { pg_type : primary_power ; voltage_name : "VDD" ; }',
              '    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : "VSS" ; }']
    for base, (direction, count) in groups.items():
        opener = f"bus ({base}) {{" if count > 1 else f"pin ({base}) {{"
        body = [f"      direction : {direction} ;"]
        if count > 1:
            body.append(f"      bus_type : {base}_bus ;")
        if base == slice_pins.CLOCK:
            body += ["      clock : true ;", "      capacitance : 2.0 ;"]
        elif direction == "input":
            body += ["      capacitance : 1.0 ;"]
            pin_setup = setup * SCAN_SHARE if base in SCAN_PORTS else setup
            for kind, value in (("setup_rising", pin_setup), ("hold_rising", hold)):
                body += ["      timing () {", f'        related_pin : "{slice_pins.CLOCK}" ;', f"        timing_type : {kind} ;"]
                body += scalar("rise_constraint", value) + scalar("fall_constraint", value) + ["      }"]
        else:
            body += ["      max_capacitance : 40.0 ;", "      timing () {", f'        related_pin : "{slice_pins.CLOCK}" ;',
                     "        timing_type : rising_edge ;", "        timing_sense : non_unate ;"]
            pin_delay = clock_to_output * SCAN_SHARE if base in SCAN_PORTS else clock_to_output
            body += table("cell_rise", pin_delay) + table("cell_fall", pin_delay)
            body += table("rise_transition", transition) + table("fall_transition", transition) + ["      }"]
        lines += [f"    {opener}"] + body + ["    }"]
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the slice's planned LEF and Liberty views.")
    parser.add_argument("--rtl", default="rtl/slice/mud_slice.sv")
    parser.add_argument("--out", default="build/planned-base")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    pins = slice_pins.plan(slice_pins.read_ports(args.rtl))
    write_lef(pins, out / "mud_slice.lef")
    print(f"slice_abstract: planned LEF with {len(pins)} pins in {out / 'mud_slice.lef'}")
    for corner, figures in CORNERS.items():
        write_liberty(pins, corner, figures, out / f"mud_slice_{corner}.lib")
        print(f"slice_abstract: planned {corner} Liberty in {out / f'mud_slice_{corner}.lib'}")
        # Write an insertion delay of zero, since these arcs already count from the slice's register clock: the
        # top's tree then gives the slice pins no lead on planned views, and the slice's own views bring the lead.
        (out / f"mud_slice_{corner}.insertion").write_text("0.0\n")


if __name__ == "__main__":
    main()
