#!/usr/bin/env python3
"""Write a placeholder abstract (LEF and Liberty) of sgu_partition for the top's floorplan.

The ports come from a Verilog module header. Signal pins go on M5 tracks along the bottom edge, in
the right half, as the partition's own pin script places them; supply pins are M6 straps at the
pitch of the partition grid. Timing is a registered pin on either side of the boundary. Every figure
here is an estimate, used only until the partition's own abstract exists.
"""

import argparse
import re
import sys

M5_PITCH = 0.048
M5_OFFSET = 0.012
M5_WIDTH = 0.024
PIN_LENGTH = 0.3
PIN_TRACKS = 3            # tracks between pins
CORNER_KEEPOUT = 2.0      # um kept free at the right corner

M6_STRAP_WIDTH = 0.288
M6_STRAP_SPACING = 0.096
M6_STRAP_PITCH = 5.4
M6_STRAP_OFFSET = 0.513

# registered pins (ps, fF)
INPUT_SETUP = 40.0
INPUT_HOLD = 10.0
INPUT_CAP = 1.0
CLOCK_CAP = 2.0
OUTPUT_LOADS = (5.0, 20.0, 80.0)
CLOCK_TO_OUTPUT = (110.0, 125.0, 170.0)
OUTPUT_SLEW = (15.0, 35.0, 100.0)


def read_ports(path, module):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not match:
        sys.exit(f"module {module} not found in {path}")
    ports = []
    msb, lsb = None, None
    declaration = re.compile(r"^(?:(input|output)\s+)?(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)$")
    for statement in match.group(1).split(";"):
        direction = None
        for chunk in re.split(r"[,()]", statement):
            found = declaration.match(" ".join(chunk.split()))
            if not found:
                direction = None
                continue
            if found.group(1):
                direction, msb, lsb = found.group(1), found.group(2), found.group(3)
            if direction:
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                ports.append((found.group(4), direction, width))
    if not ports:
        sys.exit(f"no ports found for {module}")
    return ports


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, direction
        else:
            for index in range(width):
                yield f"{name}[{index}]", direction


def snap_up(value, pitch, offset):
    steps = -(-(value - offset) // pitch)
    return round(offset + steps * pitch, 3)


def write_lef(path, module, ports, width, height):
    pins = list(bits(ports))
    spacing = PIN_TRACKS * M5_PITCH
    first = snap_up(width / 2 + CORNER_KEEPOUT, M5_PITCH, M5_OFFSET)
    last = first + (len(pins) - 1) * spacing
    if last > width - CORNER_KEEPOUT:
        sys.exit(f"{len(pins)} pins do not fit in the right half of a {width} um edge")
    # pack toward the right corner, which faces the die centre in R0
    shift = int((width - CORNER_KEEPOUT - last) // M5_PITCH) * M5_PITCH
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {module}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  FOREIGN {module} 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    for index, (name, direction) in enumerate(pins):
        x = first + shift + index * spacing
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;",
                  "    PORT", "      LAYER M5 ;",
                  f"        RECT {x - M5_WIDTH / 2:.3f} 0.000 {x + M5_WIDTH / 2:.3f} {PIN_LENGTH:.3f} ;",
                  "    END", f"  END {name}"]
    straps = {"VDD": [], "VSS": []}
    y = M6_STRAP_OFFSET
    while y + 2 * M6_STRAP_WIDTH + M6_STRAP_SPACING < height:
        straps["VDD"].append(y)
        straps["VSS"].append(y + M6_STRAP_WIDTH + M6_STRAP_SPACING)
        y += M6_STRAP_PITCH
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        lines += [f"        RECT 0.000 {y0:.3f} {width:.3f} {y0 + M6_STRAP_WIDTH:.3f} ;" for y0 in straps[net]]
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 {PIN_LENGTH + 0.3:.3f} {width:.3f} {height:.3f} ;"]
    edges = sorted(straps["VDD"] + straps["VSS"])
    lines += ["    LAYER M6 ;"]
    bottom = 0.0
    for y0 in edges:
        if y0 - M6_STRAP_SPACING > bottom:
            lines += [f"      RECT 0.000 {bottom:.3f} {width:.3f} {y0 - M6_STRAP_SPACING:.3f} ;"]
        bottom = y0 + M6_STRAP_WIDTH + M6_STRAP_SPACING
    lines += [f"      RECT 0.000 {bottom:.3f} {width:.3f} {height:.3f} ;"]
    lines += ["  END", f"END {module}", "", "END LIBRARY", ""]
    open(path, "w").write("\n".join(lines))
    return len(pins)


def table(values):
    return '"' + ", ".join(f"{v:.1f}" for v in values) + '"'


def write_lib(path, module, ports, width, height):
    lines = [f"library ({module}) {{",
             "  delay_model : table_lookup ;",
             '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;',
             '  pulling_resistance_unit : "1kohm" ;', '  leakage_power_unit : "1nW" ;',
             "  capacitive_load_unit (1, ff) ;",
             "  nom_process : 1.0 ;", "  nom_voltage : 0.63 ;", "  nom_temperature : 100.0 ;",
             "  operating_conditions (SS) { process : 1.0 ; voltage : 0.63 ; temperature : 100.0 ; }",
             "  default_operating_conditions : SS ;",
             "  input_threshold_pct_rise : 50.0 ;", "  input_threshold_pct_fall : 50.0 ;",
             "  output_threshold_pct_rise : 50.0 ;", "  output_threshold_pct_fall : 50.0 ;",
             "  slew_lower_threshold_pct_rise : 10.0 ;", "  slew_upper_threshold_pct_rise : 90.0 ;",
             "  slew_lower_threshold_pct_fall : 10.0 ;", "  slew_upper_threshold_pct_fall : 90.0 ;",
             "  slew_derate_from_library : 1.0 ;",
             "  default_max_transition : 320.0 ;",
             "  lu_table_template (load_table) { variable_1 : total_output_net_capacitance ;",
             f"    index_1 ({table(OUTPUT_LOADS)}) ; }}"]
    for width_bits in sorted({w for _, _, w in ports if w > 1}):
        lines += [f"  type (bus{width_bits}) {{ base_type : array ; data_type : bit ; bit_width : {width_bits} ;"
                  f" bit_from : {width_bits - 1} ; bit_to : 0 ; downto : true ; }}"]
    lines += [f"  cell ({module}) {{", f"    area : {width * height:.3f} ;", "    interface_timing : true ;",
              "    dont_use : true ;", "    dont_touch : true ;",
              '    pg_pin (VDD) { pg_type : primary_power ; voltage_name : "VDD" ; }',
              '    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : "VSS" ; }']
    for name, direction, width_bits in ports:
        group = f'bus ({name}) {{ bus_type : bus{width_bits} ;' if width_bits > 1 else f"pin ({name}) {{"
        body = [f"      direction : {direction} ;", '      related_power_pin : "VDD" ;',
                '      related_ground_pin : "VSS" ;']
        if name == "clk":
            body += ["      clock : true ;", f"      capacitance : {CLOCK_CAP} ;"]
        elif direction == "input":
            body += [f"      capacitance : {INPUT_CAP} ;",
                     "      timing () { related_pin : \"clk\" ; timing_type : setup_rising ;",
                     f"        rise_constraint (scalar) {{ values (\"{INPUT_SETUP}\") ; }}",
                     f"        fall_constraint (scalar) {{ values (\"{INPUT_SETUP}\") ; }} }}",
                     "      timing () { related_pin : \"clk\" ; timing_type : hold_rising ;",
                     f"        rise_constraint (scalar) {{ values (\"{INPUT_HOLD}\") ; }}",
                     f"        fall_constraint (scalar) {{ values (\"{INPUT_HOLD}\") ; }} }}"]
        else:
            body += [f"      max_capacitance : {OUTPUT_LOADS[-1]} ;",
                     "      timing () { related_pin : \"clk\" ; timing_type : rising_edge ;",
                     f"        cell_rise (load_table) {{ values ({table(CLOCK_TO_OUTPUT)}) ; }}",
                     f"        cell_fall (load_table) {{ values ({table(CLOCK_TO_OUTPUT)}) ; }}",
                     f"        rise_transition (load_table) {{ values ({table(OUTPUT_SLEW)}) ; }}",
                     f"        fall_transition (load_table) {{ values ({table(OUTPUT_SLEW)}) ; }} }}"]
        lines += [f"    {group}"] + body + ["    }"]
    lines += ["  }", "}", ""]
    open(path, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--verilog", required=True, help="file that declares the partition's ports")
    parser.add_argument("--module", default="sgu_partition")
    parser.add_argument("--width", type=float, default=140.0)
    parser.add_argument("--height", type=float, default=85.0)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    args = parser.parse_args()
    ports = read_ports(args.verilog, args.module)
    count = write_lef(args.lef, args.module, ports, args.width, args.height)
    write_lib(args.lib, args.module, ports, args.width, args.height)
    print(f"{args.module}: {len(ports)} ports, {count} pins, {args.width} x {args.height} um")


if __name__ == "__main__":
    main()
