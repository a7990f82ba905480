# Provisional rec_lane abstract

import argparse
import json
import math

parser = argparse.ArgumentParser()
parser.add_argument("--ports", required=True, help="yosys JSON of rec_lane")
parser.add_argument("--out", required=True, help="output folder")
parser.add_argument("--width", type=float, default=162.0)
parser.add_argument("--height", type=float, default=101.25)
args = parser.parse_args()

# read ports in declaration order
module = json.load(open(args.ports))["modules"]["rec_lane"]
ports = []
for name, port in module["ports"].items():
    width = len(port["bits"])
    for bit in range(width):
        pin = f"{name}[{bit}]" if width > 1 else name
        ports.append((name, pin, port["direction"], width, bit))

# group ports along the south edge
groups = {"ingress": [], "middle": [], "egress": []}
for entry in ports:
    name = entry[0]
    if name.startswith("in_"):
        groups["ingress"].append(entry)
    elif name.startswith("out_"):
        groups["egress"].append(entry)
    else:
        groups["middle"].append(entry)

track = 0.048
offset = 0.012
third = args.width / 3
positions = {}
for index, key in enumerate(("ingress", "middle", "egress")):
    members = groups[key]
    steps = max(1, math.floor(third / track / (len(members) + 1)))
    span = steps * track * (len(members) - 1)
    start = index * third + (third - span) / 2
    start = offset + round((start - offset) / track) * track
    for count, entry in enumerate(members):
        positions[entry[1]] = start + count * steps * track
    print(f"lane_abstract: {key} {len(members)} pins, pitch {steps * track:.3f} um")

# write LEF
pin_width = 0.024
pin_length = 0.5
strap_width = 0.544
strap_pitch = 10.8
straps = []
y = 2.7
while y + strap_width < args.height - 1.0:
    straps.append(("VDD", y))
    straps.append(("VSS", y + strap_pitch / 2))
    y += strap_pitch
straps = [s for s in straps if s[1] + strap_width < args.height - 1.0]

lef = []
lef.append("# Provisional rec_lane abstract, written by flow/top/lane_abstract.py")
lef.append("VERSION 5.8 ;")
lef.append('BUSBITCHARS "[]" ;')
lef.append('DIVIDERCHAR "/" ;')
lef.append("MACRO rec_lane")
lef.append("  CLASS BLOCK ;")
lef.append("  ORIGIN 0 0 ;")
lef.append("  FOREIGN rec_lane 0 0 ;")
lef.append(f"  SIZE {args.width:.3f} BY {args.height:.3f} ;")
lef.append("  SYMMETRY X Y ;")
for name, pin, direction, width, bit in ports:
    x = positions[pin]
    lef.append(f"  PIN {pin}")
    lef.append(f"    DIRECTION {direction.upper()} ;")
    lef.append("    USE CLOCK ;" if name == "clk" else "    USE SIGNAL ;")
    lef.append("    PORT")
    lef.append("      LAYER M5 ;")
    lef.append(f"        RECT {x - pin_width / 2:.3f} 0.000 {x + pin_width / 2:.3f} {pin_length:.3f} ;")
    lef.append("    END")
    lef.append(f"  END {pin}")
for net in ("VDD", "VSS"):
    lef.append(f"  PIN {net}")
    lef.append("    DIRECTION INOUT ;")
    lef.append(f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;")
    lef.append("    PORT")
    lef.append("      LAYER M6 ;")
    for strap_net, y in straps:
        if strap_net == net:
            lef.append(f"        RECT 0.000 {y:.3f} {args.width:.3f} {y + strap_width:.3f} ;")
    lef.append("    END")
    lef.append(f"  END {net}")

# block M1 to M6, leaving the pin band on M5 and the straps on M6
lef.append("  OBS")
for layer in ("M1", "M2", "M3", "M4"):
    lef.append(f"    LAYER {layer} ;")
    lef.append(f"      RECT 0.000 0.000 {args.width:.3f} {args.height:.3f} ;")
lef.append("    LAYER M5 ;")
lef.append(f"      RECT 0.000 {pin_length + 0.1:.3f} {args.width:.3f} {args.height:.3f} ;")
lef.append("    LAYER M6 ;")
edges = [0.0]
for strap_net, y in sorted(straps, key=lambda s: s[1]):
    edges += [y - 0.05, y + strap_width + 0.05]
edges.append(args.height)
for low, high in zip(edges[0::2], edges[1::2]):
    if high > low:
        lef.append(f"      RECT 0.000 {low:.3f} {args.width:.3f} {high:.3f} ;")
lef.append("  END")
lef.append("END rec_lane")
lef.append("END LIBRARY")
with open(f"{args.out}/rec_lane.lef", "w") as handle:
    handle.write("\n".join(lef) + "\n")

# write Liberty at each corner (ps and fF)
corners = {
    # lane tree, clock to output, setup and hold at the port flops, drive
    "SS": {"tree": 180.0, "clock_to_q": 80.0, "setup": 55.0, "hold": 10.0, "ps_per_ff": 1.6, "voltage": 0.63, "temp": 100},
    "TT": {"tree": 120.0, "clock_to_q": 50.0, "setup": 35.0, "hold": 8.0, "ps_per_ff": 1.1, "voltage": 0.70, "temp": 25},
    "FF": {"tree": 90.0, "clock_to_q": 35.0, "setup": 25.0, "hold": 6.0, "ps_per_ff": 0.8, "voltage": 0.77, "temp": 0},
}
loads = [0.72, 2.88, 11.52, 46.08, 184.32]
for corner, figures in corners.items():
    tree = figures["tree"]
    text = []
    text.append("/* Provisional rec_lane view, written by flow/top/lane_abstract.py */")
    text.append(f"library (rec_lane_{corner}) {{")
    text.append("  delay_model : table_lookup ;")
    text.append('  time_unit : "1ps" ;')
    text.append('  voltage_unit : "1V" ;')
    text.append('  current_unit : "1mA" ;')
    text.append('  leakage_power_unit : "1nW" ;')
    text.append('  pulling_resistance_unit : "1kohm" ;')
    text.append("  capacitive_load_unit (1, ff) ;")
    text.append(f"  nom_voltage : {figures['voltage']} ;")
    text.append(f"  nom_temperature : {figures['temp']} ;")
    text.append("  nom_process : 1 ;")
    text.append("  slew_lower_threshold_pct_rise : 10 ;")
    text.append("  slew_upper_threshold_pct_rise : 90 ;")
    text.append("  slew_lower_threshold_pct_fall : 10 ;")
    text.append("  slew_upper_threshold_pct_fall : 90 ;")
    text.append("  input_threshold_pct_rise : 50 ;")
    text.append("  input_threshold_pct_fall : 50 ;")
    text.append("  output_threshold_pct_rise : 50 ;")
    text.append("  output_threshold_pct_fall : 50 ;")
    text.append("  lu_table_template (load) {")
    text.append("    variable_1 : total_output_net_capacitance ;")
    text.append(f"    index_1 (\"{', '.join(str(value) for value in loads)}\") ;")
    text.append("  }")
    for width in sorted({len(p["bits"]) for p in module["ports"].values()} - {1}):
        text.append(f"  type (bits_{width}) {{")
        text.append("    base_type : array ;")
        text.append("    data_type : bit ;")
        text.append(f"    bit_width : {width} ;")
        text.append(f"    bit_from : {width - 1} ;")
        text.append("    bit_to : 0 ;")
        text.append("    downto : true ;")
        text.append("  }")
    text.append("  cell (rec_lane) {")
    text.append(f"    area : {args.width * args.height:.3f} ;")
    text.append("    dont_use : true ;")
    text.append("    dont_touch : true ;")
    text.append("    interface_timing : true ;")
    text.append("    pin (VDD) { direction : inout ; pg_type : primary_power ; }")
    text.append("    pin (VSS) { direction : inout ; pg_type : primary_ground ; }")
    for name, port in module["ports"].items():
        direction = port["direction"]
        width = len(port["bits"])
        if width > 1:
            text.append(f"    bus ({name}) {{")
            text.append(f"      bus_type : bits_{width} ;")
        else:
            text.append(f"    pin ({name}) {{")
        text.append(f"      direction : {direction} ;")
        if name == "clk":
            text.append("      clock : true ;")
            text.append("      capacitance : 2.0 ;")
            for kind in ("max_clock_tree_path", "min_clock_tree_path"):
                text.append("      timing () {")
                text.append(f"        timing_type : {kind} ;")
                text.append("        timing_sense : positive_unate ;")
                text.append(f"        cell_rise (scalar) {{ values (\"{tree:.1f}\") ; }}")
                text.append(f"        cell_fall (scalar) {{ values (\"{tree:.1f}\") ; }}")
                text.append("      }")
        elif direction == "input":
            text.append("      capacitance : 1.0 ;")
            for kind, value in (("setup_rising", figures["setup"] - tree), ("hold_rising", figures["hold"] + tree)):
                text.append("      timing () {")
                text.append("        related_pin : \"clk\" ;")
                text.append(f"        timing_type : {kind} ;")
                text.append(f"        rise_constraint (scalar) {{ values (\"{value:.1f}\") ; }}")
                text.append(f"        fall_constraint (scalar) {{ values (\"{value:.1f}\") ; }}")
                text.append("      }")
        else:
            base = tree + figures["clock_to_q"]
            delays = ", ".join(f"{base + figures['ps_per_ff'] * load:.1f}" for load in loads)
            slews = ", ".join(f"{8.0 + 2.2 * figures['ps_per_ff'] * load:.1f}" for load in loads)
            text.append("      max_capacitance : 184.32 ;")
            text.append("      timing () {")
            text.append("        related_pin : \"clk\" ;")
            text.append("        timing_type : rising_edge ;")
            text.append("        timing_sense : non_unate ;")
            text.append(f"        cell_rise (load) {{ values (\"{delays}\") ; }}")
            text.append(f"        cell_fall (load) {{ values (\"{delays}\") ; }}")
            text.append(f"        rise_transition (load) {{ values (\"{slews}\") ; }}")
            text.append(f"        fall_transition (load) {{ values (\"{slews}\") ; }}")
            text.append("      }")
        text.append("    }")
    text.append("  }")
    text.append("}")
    with open(f"{args.out}/rec_lane_{corner}.lib", "w") as handle:
        handle.write("\n".join(text) + "\n")

print(f"lane_abstract: {len(ports)} pins, {len(straps)} M6 straps, views in {args.out}")
