# rec_top floorplan

import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["TOP_BUILD"]
tech = Tech()
design = Design(tech)

# read views and netlist
design.evalTclString("source flow/top/views.tcl")
design.readVerilog(os.environ["TOP_NETLIST"])
design.link("rec_top")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def snap(value, grid):
    return round(value / grid) * grid


def index_of(inst):
    numbers = re.findall(r"\d+", inst.getName())
    return int(numbers[-1]) if numbers else -1


def bank_of(inst):
    """Bank number: two to a pin channel, the west channel first."""
    pair, bank = re.match(r"g_pair\\?\[(\d+)\\?\]\.u_history/g_bank\\?\[(\d+)\\?\]", inst.getName()).groups()
    return 2 * int(pair) + int(bank)


# find the lanes and the history banks
lanes = sorted((i for i in block.getInsts() if i.getMaster().getName() == "rec_lane"), key=index_of)
banks = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeram7_256x256"), key=bank_of)
if [index_of(i) for i in lanes] != [0, 1, 2, 3] or [bank_of(i) for i in banks] != list(range(8)):
    sys.exit("floorplan: expected lanes 0 to 3 and banks 0 to 7, found "
             f"{[i.getName() for i in lanes]} {[i.getName() for i in banks]}")
for inst in lanes + banks:
    print(f"floorplan: {inst.getName()} is {inst.getMaster().getName()}")

lane_w = lanes[0].getMaster().getWidth() / dbu
lane_h = lanes[0].getMaster().getHeight() / dbu
bank_w = banks[0].getMaster().getWidth() / dbu
bank_h = banks[0].getMaster().getHeight() / dbu

# derive the outline from the blocks
# Columns, the channel between lanes, the strips and the bank pin channels are
# 12 um wide. The bank backs stand 2 um apart, and what is left of the row's
# width goes to its two ends, next to the west and east columns.
row_h = 0.27
column = 12.0
channel = 12.0
strip = 12.0
# The pin channels are 12 um, the requirements' limit for a channel. Runs 24 to 26 widened
# them to 17 um, which breaks that limit; the causes of their congestion were the halves'
# order in the banks and the other logic that the placer put there (runs 25 and 26).
pin_channel = 12.0
back_gap = 2.0
edge = 8 * row_h
die_w = 2 * column + 2 * lane_w + channel
die_h = 2 * edge + 2 * lane_h + 2 * strip + bank_h
die_h = snap(die_h, row_h)
print(f"floorplan: die {die_w:.3f} x {die_h:.3f} um, lane {lane_w} x {lane_h}, bank {bank_w} x {bank_h}")

# Rows stop four rows short of the die edge, clear of the pins, so that every
# rail meets an M5 strap.
inset = 4 * row_h
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_w} {die_h}}} "
    f"-core_area {{{inset} {inset} {die_w - inset} {die_h - inset}}} -site asap7sc7p5t")
design.evalTclString("source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})"
          f" to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")


# place the lanes, port edges facing the bank row
# M5 pins land on the top's tracks when a lane's x is a multiple of 0.048 um.
west_x = snap(column, 0.048)
east_x = snap(column + lane_w + channel, 0.048)
south_y = edge
north_y = die_h - edge - lane_h
place(lanes[0], west_x, south_y, "MX")
place(lanes[1], east_x, south_y, "MX")
place(lanes[2], west_x, north_y, "R0")
place(lanes[3], east_x, north_y, "R0")

# place the bank row as four facing pairs
# M4 pins land on the top's tracks when a bank's y is a multiple of 0.048 um.
bank_y = snap(south_y + lane_h + strip, 0.048)
pair_w = 2 * bank_w + pin_channel
row_w = 4 * pair_w + 3 * back_gap
# The west row end is the wider one: it holds the ingress, CRC and egress order
# logic beside the stream pins. The outer pairs' pin channels, where the lanes'
# read data leave the row, stay inside the history pin spans of lanes 0 and 1.
west_end = 44.0
row_x = column + west_end
for pair in range(4):
    x = snap(row_x + pair * (pair_w + back_gap), 0.054)
    place(banks[2 * pair], x, bank_y, "MY")
    place(banks[2 * pair + 1], x + bank_w + pin_channel, bank_y, "R0")

row_y0 = bank_y
row_y1 = bank_y + bank_h
south_strip = (south_y + lane_h, row_y0)
north_strip = (row_y1, north_y)
east_end = die_w - column - banks[7].getBBox().xMax() / dbu
print(f"floorplan: bank row y {row_y0:.3f} to {row_y1:.3f}, strips {row_y0 - south_strip[0]:.3f} and "
      f"{north_strip[1] - row_y1:.3f} um, row ends {banks[0].getBBox().xMin() / dbu - column:.3f} and "
      f"{east_end:.3f} um, pin channels {pin_channel} um")
if east_end < 4.0:
    sys.exit(f"floorplan: the east row end is {east_end:.3f} um, less than the banks' halo and a tap")

# place pins
tech_db = design.getTech().getDB().getTech()


def put_pins(names, layer_names, edge_name, start, pitch):
    """Place pins in order along one edge from start, alternating layers."""
    for count, name in enumerate(names):
        term = block.findBTerm(name)
        layer = tech_db.findLayer(layer_names[count % len(layer_names)])
        width = layer.getWidth() / dbu
        position = start + (count // len(layer_names)) * pitch
        if len(layer_names) > 1 and count % len(layer_names):
            position += pitch / 2
        grid = tracks[layer.getName()]
        position = grid[1] + snap(position - grid[1], grid[0])
        depth = 0.3
        if edge_name == "west":
            box = (0, position - width / 2, depth, position + width / 2)
        elif edge_name == "south":
            box = (position - width / 2, 0, position + width / 2, depth)
        else:
            box = (position - width / 2, die_h - depth, position + width / 2, die_h)
        pin = odb.dbBPin_create(term)
        odb.dbBox_create(pin, layer, *[um(v) for v in box])
        pin.setPlacementStatus("FIRM")


# track pitch and offset across each pin's edge
tracks = {"M3": (0.036, 0.009), "M4": (0.048, 0.012), "M5": (0.048, 0.012)}


def port_bits(*prefixes):
    found = []
    for prefix in prefixes:
        bits = [t.getName() for t in block.getBTerms()
                if re.fullmatch(re.escape(prefix) + r"(\\?\[\d+\\?\])?", t.getName())]
        found += sorted(bits, key=lambda n: int(re.findall(r"\d+", n)[-1]) if "[" in n else 0)
    return found


# ingress and egress on the west edge, on either side of the bank row's middle
ingress = port_bits("s_axis_tvalid", "s_axis_tready", "s_axis_tlast", "s_axis_tuser", "s_axis_tkeep", "s_axis_tdata")
egress = port_bits("m_axis_tvalid", "m_axis_tready", "m_axis_tlast", "m_axis_tuser", "m_axis_tkeep", "m_axis_tdata")
stream_pitch = 0.144
middle = (row_y0 + row_y1) / 2
put_pins(ingress, ["M4"], "west", middle + 1.0, stream_pitch)
put_pins(list(reversed(egress)), ["M4"], "west", middle - 1.0 - len(egress) * stream_pitch, stream_pitch)

# AXI4-Lite and scan on the south edge, in the channel between the south lanes
lite = port_bits("s_axil_aresetn", "lite_phase", "s_axil_awvalid", "s_axil_awready", "s_axil_awaddr",
                 "s_axil_wvalid", "s_axil_wready", "s_axil_wstrb", "s_axil_wdata", "s_axil_bvalid",
                 "s_axil_bready", "s_axil_bresp", "s_axil_arvalid", "s_axil_arready", "s_axil_araddr",
                 "s_axil_rvalid", "s_axil_rready", "s_axil_rresp", "s_axil_rdata")
scan = port_bits("test_mode", "scan_en", "scan_in", "scan_out")
south_pins = lite + scan
channel_x0 = west_x + lane_w
south_pitch = 0.144
span = (len(south_pins) + 1) // 2 * south_pitch
put_pins(south_pins, ["M5", "M3"], "south", channel_x0 + (channel - span) / 2, south_pitch)

# clock and core reset at the northeast corner, over the east column
put_pins(["clk", "rst_n"], ["M5"], "north", die_w - column / 2, -1.44)

unplaced = [t.getName() for t in block.getBTerms() if not t.getBPins()]
if unplaced:
    sys.exit(f"floorplan: {len(unplaced)} pins left unplaced, such as {unplaced[:4]}")
print(f"floorplan: {len(ingress)} ingress and {len(egress)} egress pins west, "
      f"{len(south_pins)} south in {span:.2f} um, clk and rst_n north-east")


design.writeDb(f"{build}/1_floorplan.odb")
print(f"floorplan: wrote {build}/1_floorplan.odb")
