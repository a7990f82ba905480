Bigeye-REC integration notes
============================

Bigeye-REC is handed over as one hard block, ``rec_top``, 417.024 x
350.460 um, with its four lanes (``rec_lane``, 190.512 x 119.070 um each)
placed inside it. The block routes signals on M1 to M7 and takes power from
M9 bumps, so M8 and M9 over the block belong to its grid. This page gives
what you need to place it in the chip, to clock and reset it, to connect its
neighbours and to read its views. The figures of the routed databases come
from run top_15 of the top and the lane's final database (``8_eco2.odb``),
which still carry the full-row history interface (``hist_rsp_data`` of 256
bits).

Views
-----

``make views`` collects the views of both levels from the final databases
into ``build/views/rec_top/`` and ``build/views/rec_lane/``, and
``make views-check`` reads them back. The lane's abstract and Liberty are written
there again from the lane's final database by the lane flow's own rules,
each corner in a session of its own that also writes the SPEF it timed with.
The other views are copied from the stages that write them. The lane's views
describe the lane as the top places it, and you need them only to time or
verify the top with its lanes as blocks. ``make views`` refuses a top GDS
that is older than the lane's, because the top's GDS rule does not follow
the lane's file.

=======================================  ==================================================================
file                                     content
=======================================  ==================================================================
``rec_top.gds``                          the routed top with the lane's GDS merged in, placed four times
``rec_lane.gds``                         the routed lane
``rec_top.lef``, ``rec_lane.lef``        abstracts: outline, pins, and obstructions on every layer used
``LEVEL_SS.lib``, ``LEVEL_TT.lib``,      timing models at SS (0.63 V, 100 C), TT and FF, one corner a file,
``LEVEL_FF.lib``                         written without a port driver
``LEVEL.v``                              gate-level netlist with the supply connections, for LVS and timing
``LEVEL_SS.spef``, ``LEVEL_TT.spef``,    extracted parasitics, one file per corner
``LEVEL_FF.spef``
``LEVEL.func.sdc``, ``LEVEL.shift.sdc``  constraints of the functional and the scan shift mode
=======================================  ==================================================================

Read the views as follows.

* The SRAMs have no layout in the kit, so they stay empty cells in both GDS
  files, with the kit's names (``fakeram7_256x256``, ``fakeram7_64x256``,
  ``fakeram_256x64``). Merge the kit's SRAM views in their place.
* Each Liberty file is written in an OpenROAD session of its own, because a
  model written with several corners loaded gets the slow corner's delays.
  Load the corner that you time. The SRAMs have a typical view only, so every
  timing figure that passes through one is an estimate.
* The kit has one set of extraction rules, so the three SPEF files of a level
  hold the same extraction. Read the lane's SPEF under each lane instance
  (``read_spef -path u_lane0``).
* The lane's Liberty files in ``build/views/rec_lane`` are timed with the
  lane's wires. Those that the top's flow and top sign-off run 02 read
  (``build/rec_lane``) were written before the lane flow read its extraction
  back, without the wires, and 4,586 to 4,624 of their entries differ.
* The SDC files count the port budgets from the mean clock arrival at the
  level's registers. They take that arrival from the sign-off command's
  ``/opt/signoff/sdc.tcl``, so read them in OpenROAD or OpenSTA with the
  layout or the netlist and its parasitics loaded, and set
  ``::clock_tree_built`` to 1 first. The lane's files hold their shared part
  in place of the ``source`` line of the repository's constraints. Set
  ``::rec_timing_view`` to 1 to leave out the lane's port driver, as its
  Liberty does.
* The top's SS and FF Liberty of run top_15 were written with the lane's
  views of its first ECO (``8_eco.odb``), with which the top was routed, and
  the TT file with the final lane's.

``make views-check`` links the top's netlist on the lane's abstract and
Liberty in a fresh OpenROAD session, with the top's parasitics and
functional constraints, and reports timing at SS and FF
(``scripts/check_views.tcl``). It then opens both GDS files in KLayout and
counts their cells and layers (``scripts/check_gds.py``). Each fails on a
missing, empty or unreadable view, on a lane view that defines no
``rec_lane`` or lacks a pin of the abstract, on parasitics that do not fit
the netlist, and on a GDS file whose top cell, lane cell or any cell other
than an SRAM is missing or empty. On the views of run top_15 and
``8_eco2.odb`` it gives:

===========================  ==========================================  ====================
check                        result                                      reference
===========================  ==========================================  ====================
timing on the lane's         SS setup -344.0 ps and hold -72.8 ps,
views in ``build/views``     FF setup -88.1 ps and hold -72.4 ps,
                             39 drivers without parasitics
timing on the lane's         SS setup -366.3 ps and hold -72.8 ps,       top sign-off run 02
views in ``build/rec_lane``  FF setup -135.5 ps and hold -110.0 ps       gives SS setup
                                                                         -366.3 ps and FF
                                                                         hold -110.0 ps
``rec_top.gds``              417.024 x 350.460 um, 242 cells, 47 layers
                             drawn, ``rec_lane`` placed 4 times
``rec_lane.gds``             190.512 x 119.070 um, 208 cells, 35 layers
                             drawn
===========================  ==========================================  ====================

Pins
----

The block's pins, as the top's floorplan script places them. Positions are
in um from the block's southwest corner, along the edge.

=============================================  ======  ============  =====================================
pins, in order along the edge                  edge    layer         position
=============================================  ======  ============  =====================================
``m_axis_tdata``, ``tkeep``, ``tuser``,        west    M4            y 125.436 to 174.108, 0.144 um
``tlast``, ``tready``, ``tvalid``                                    pitch, below the bank row's middle
``s_axis_tvalid``, ``tready``, ``tlast``,      west    M4            y 176.268 to 220.332, 0.144 um
``tuser``, ``tkeep``, ``tdata``                                      pitch, above the bank row's middle
``s_axil_aresetn``, ``lite_phase``, every      south   M5 and M3     x 203.100 to 210.825, in the 12 um
``s_axil`` port                                        alternating   channel between the south lanes
``test_mode``, ``scan_en``, ``scan_in``,       south   M5 and M3     x 210.876 to 213.849
``scan_out``                                           alternating
``rst_n``, ``clk``                             north   M5            x 409.596 and 411.036, over the
                                                                     east column
``VDD``, ``VSS``                               face    M9            28 bumps each, two strap pins under
                                                                     each, see Power and IR
=============================================  ======  ============  =====================================

The packet fabric connects on the west edge and the AXI4-Lite master on the
south edge. The clock spine must reach ``clk`` at the northeast corner, where
the block's clock root is.

Every lane port is on one edge of the lane, on M5, in three groups of the
lane plan. In the top the north lanes are placed R0 and the south lanes MX,
so that this edge faces the bank row.

====================================================  ============================  ==========================
pins                                                  position from the lane's      lane edge (R0)
                                                      west edge, R0
====================================================  ============================  ==========================
ingress: ``in_*``, ``in_free_*``                      x 1.068 to 63.420             south, first third
history, clock, reset, configuration and scan:        x 63.564 to 126.924           south, middle third
``hist_*``, ``cfg_*``, ``rst_n``, ``clk``,
``test_mode``, ``scan_*``
drain and status: ``out_*``, ``lane_busy``,           x 127.068 to 189.324          south, last third
``evt_*``
``VDD``, ``VSS``                                      22 shapes each                M6 straps
====================================================  ============================  ==========================

Clock latency
-------------

The port budgets count from the mean clock arrival at the block's own port
registers, and the neighbours clock their port registers at the same
instant. The agreed figure is 545 ps after the ``clk`` pin at SS on both
``clk`` and ``lite_clk``, which is the 595 ps insertion limit less half of
the 100 ps skew limit. The routed top does not meet it yet.

======  ======  ===============================  =============================
corner  agreed  ``clk`` at the stream, scan and  ``lite_clk`` at the AXI4-Lite
                ``lite_phase`` registers         registers
======  ======  ===============================  =============================
SS      545 ps  682.9 ps, 664 registers          713.1 ps, 77 registers
TT      none    553.8 ps                         575.3 ps
FF      none    487.3 ps                         503.9 ps
======  ======  ===============================  =============================

The measured figures are the mean arrivals that top sign-off run 02 reports
on run top_15's route, whose detailed route did not converge (87,241
violations). At SS they lie 138 ps and 168 ps after the agreed figure, and
the latest ``clk`` port register lies 89.5 ps from the mean against the
47.15 ps that sign-off allows. Do not build the neighbours' clocks to the
measured figures, because they change when the top's clock trunk is
rebuilt. No FF figure has been agreed yet.

The lane's own port registers sit at 317.1 ps after the lane's ``clk`` pin
at SS and 192.4 ps at FF (lane sign-off run 03), all within 27.5 ps of
that mean. The lane's Liberty carries that latency, so a tool that times the
top on the lane's views sees it.

Port budgets
------------

Each budget is an input or output delay from the mean clock arrival at the
port registers. The minimum is 0 ps on every port.

=========================================  ============  ========  =========  =========
ports                                      clock         ``func``  ``shift``  direction
=========================================  ============  ========  =========  =========
``s_axis_tdata``, ``tkeep``, ``tuser``,    ``clk``       425 ps    425 ps     in
``tlast``, ``tvalid``, ``m_axis_tready``
``s_axis_tready``, every other ``m_axis``  ``clk``       425 ps    425 ps     out
port, ``lite_phase``
``s_axil`` inputs                          ``lite_clk``  940 ps    940 ps     in
``s_axil`` outputs                         ``lite_clk``  940 ps    940 ps     out
``scan_in``                                ``clk``       425 ps    2,500 ps   in
``scan_out``                               ``clk``       425 ps    2,500 ps   out
``rst_n``, ``s_axil_aresetn``              none          943 ps    943 ps     in
=========================================  ============  ========  =========  =========

The two resets are asynchronous, so their figure is the most that the wire to
the first synchronizer stage may take, counted without clock latency, and
they have no hold check. ``clk`` is 943 ps in ``func`` and 10 ns in
``shift``, and ``lite_clk`` does not exist in ``shift``, where ``clk``
reaches every register. The uncertainty is 28 ps for setup and 8 ps for
hold, with 5% derates on cells and wires and 10% on the SRAMs.

Inside the block, the lane's ports are budgeted against the top's registers
in the strips beside them, with 110 ps of input delay (20 ps minimum) and
70 ps of output delay (0 ps minimum) from the mean arrival at the lane's
registers.

AXI4-Lite timing
----------------

``lite_clk`` is made inside the block by dividing ``clk`` by two, so the
master must run its AXI4-Lite port on a clock divided the same way and in
phase. ``lite_phase`` is a ``clk`` output, timed with the stream budget, that
is high in the ``clk`` cycle that ends on a rising edge of ``lite_clk``.
Sample it on ``clk`` and make your divided clock rise on the edges that end
those cycles. ``lite_clk`` then has a period of 1,886 ps, and each side of an
AXI4-Lite path has 940 ps of it, counted from the mean ``lite_clk`` arrival
at the registers of that side.

The divider stops during a core reset and restarts in the first cycle after
it, with ``lite_phase`` first high in the second cycle out of reset, so the
master must align again after every core reset. The ``s_axil`` ready and
valid outputs are also forced low by the AXI4-Lite reset flag, a ``clk``
register that changes only at ``lite_clk`` edges, so its path to the pins
has a whole ``lite_clk`` cycle as well. An assertion in ``rec_clocks``
checks that rule in every simulation.

Resets
------

``rst_n`` and ``s_axil_aresetn`` are asynchronous and low active, and each
enters a two-flop synchronizer on ``clk``. Hold each low for at least 16
``clk`` cycles with ``clk`` running. ``rst_n`` also resets the AXI4-Lite
side, so you need ``s_axil_aresetn`` only to reset the register interface
without stopping traffic.

===================  ========  ==================================================================
reset                minimum   derivation
===================  ========  ==================================================================
``rst_n``            16        synchronizer 2, reset register 1, lane clock gate enable 1, first
                               lane clock edge 1, the longest loop between the levels that must
                               drain (the history read) 6, so 11 cycles, and 5 of margin
``s_axil_aresetn``   16        synchronizer 2, reset register 1 and at most 2 to the next
                               ``lite_clk`` edge, so 5 cycles, held to the length of ``rst_n``
===================  ========  ==================================================================

After ``rst_n`` rises:

1. The core domain leaves reset three ``clk`` cycles later and the lanes
   one cycle after that. The divider restarts in the first cycle out of
   reset.
2. The AXI4-Lite reset ends at the fourth ``lite_clk`` edge after the later
   of the divider's restart and the registered release of
   ``s_axil_aresetn``, which is the 10th or 11th ``clk`` edge after the later
   of the two pins rises, and the 11th when ``rst_n`` rises last or both rise
   together. The interface accepts accesses from then on.
3. Each lane clears its index banks in 256 cycles. The ingress waits 272
   cycles and then until every lane reports idle, and only then raises
   ``s_axis_tready`` and sets ``STATUS.ready``, about 280 cycles after the
   release.
4. The first packet on ``m_axis`` carries the clear flag in ``tuser``, and
   the far end clears its mirror before it decodes that packet.

A core reset cuts off any packet on either stream. The fabric must start a
new packet after ``s_axis_tready`` rises, and the far end must discard a
packet that never received its last beat. An AXI4-Lite access that waits for
its response when either reset asserts is not answered, and the master must
repeat it after the reset. Reset the master's AXI4-Lite port with the
block's AXI4-Lite reset to avoid a hung access.

Power and IR
------------

VDD and VSS bumps sit on M9 in a 50 um checkerboard that starts at
(25, 25) um from the block's southwest corner, with VDD where the column and
row indices add up to an even number and 16 um pads, 8 x 7 sites in all. Each
bump feeds the two M9 straps of its net under its pad. The block's static
IR analysis takes the bumps as ideal supplies. The specification's 3% at
1.25 times full-load power is shared out as 1.9% at the top and 0.5% in the
lanes at full-load power, 2.4% in all, because the drops of the two levels
add. Drop above the bumps, in the package and the chip grid, is outside that
figure.

Power. ``make power-loads`` times the power of every cell at SS from the
netlists that ``make power-final`` simulated, the activity of its ``idle``,
``one_lane`` and ``workload`` runs, and the views' parasitics. The SRAM
column comes from the kit's typical-only SRAM views and is an estimate, and
so is every total that includes it. The figures are in mW.

========  ===========  ========  =========  =======  ========  ======  ==========  ==========
load      level        internal  switching  leakage  standard  clock   SRAM        total
                                                     cells             (estimate)  (estimate)
========  ===========  ========  =========  =======  ========  ======  ==========  ==========
idle      each lane    0.002     0.003      0.456    0.461     0.119   0.773       1.234
idle      top          6.747     1.993      1.920    10.660    8.394   1.031       11.691
idle      block        6.755     2.005      3.744    12.503    8.872   4.125       16.628
one lane  lane 0       6.469     4.112      0.346    10.926    3.324   5.852       16.778
one lane  other lanes  0.039     0.025      0.456    0.520     0.119   0.773       1.293
one lane  top          8.942     4.702      1.688    15.331    9.248   2.207       17.538
one lane  block        15.527    8.888      3.400    27.816    12.929  10.379      38.195
full      lane 0       6.022     3.711      0.354    10.086    3.103   4.998       15.084
full      lane 1       6.005     3.692      0.356    10.053    3.095   4.970       15.022
full      lane 2       6.127     3.780      0.354    10.260    3.139   5.069       15.329
full      lane 3       5.570     3.389      0.356    9.315     2.949   4.500       13.815
full      top          14.235    11.678     1.589    27.502    11.159  5.997       33.499
full      block        37.958    26.249     3.009    67.216    23.444  25.534      92.750
========  ===========  ========  =========  =======  ========  ======  ==========  ==========

The clock column is the part of the standard-cell power drawn by the clock
network's buffers and gates. Against full-load standard-cell power, idle is
18.6% against the 15% limit and one lane 41.4% against 40%, so both miss.
Both misses lie in the top. Its idle standard-cell power is 38.8% of its own
full-load figure, 8.394 mW of it in its clock network,
while an idle lane draws 4.6% of its own. No SRAM enable is asserted in an
idle cycle or in an idle lane (``make power-final``).

Static drop. The same target runs the project's own drop check
(``scripts/check_ir.tcl``) on each level at each load, with the SRAMs at
1.5 mW for a ``fakeram7_64x256`` or ``fakeram_256x64`` and 4 mW for a
``fakeram7_256x256`` at full rate, scaled to the access rate of the run.
The access rates at full load are 21.5% on every history bank, and in the
busiest lane 35.1% on a staging or output SRAM and 39.0% on an index SRAM.
The lane is fed ideally where the top's M7 straps cross its M6 pins, the top
at its bumps with each lane as one node. The flat figure adds the top's drop
at a lane's node to the lane's own drop under the same feed. Each level's
standard cells are brought to the load's power by a uniform toggle rate.

The check runs every clock at full rate through open gates and keeps an
SRAM's own Liberty power where it is higher than the figure given. At full
rate the clocks alone draw 22.0 mW in a lane and 30.2 mW in the top, more
than either level draws at full load, so the check carries 37.7 mW for a lane
and 200.9 mW for the top with its lanes at every load (203.0 mW at 1.25
times full load), against 12.5 mW and 82.7 mW at full load. Its figures are
therefore the same at every load and are upper bounds. Because static drop
scales with the current, the table also gives each figure scaled by the
load's share of the power that the check carried. Those scaled figures are
estimates, because they assume that the load's current is spread like the
check's.

===========  ====  ==============  ==============  ==============  ==========================
load         rail  lane (0.5%)     top (1.9%)      flat (2.4%)     power carried by the
                   check / scaled  check / scaled  check / scaled  check and of the load (mW)
===========  ====  ==============  ==============  ==============  ==========================
idle         VDD   0.74 / 0.01     3.83 / 0.24     4.02 / 0.21     lane 37.7 and 0.5
idle         VSS   0.70 / 0.01     3.93 / 0.25     3.39 / 0.18     top 200.9 and 12.5
one lane     VDD   0.74 / 0.27     3.83 / 0.61     4.02 / 0.79     lane 37.7 and 13.6
one lane     VSS   0.70 / 0.25     3.93 / 0.63     3.39 / 0.68     top 200.9 and 32.1
full         VDD   0.74 / 0.25     3.83 / 1.58     4.02 / 1.60     lane 37.7 and 12.5
full         VSS   0.70 / 0.23     3.93 / 1.62     3.39 / 1.34     top 200.9 and 82.7
1.25 x full  VDD   0.74 / 0.31     3.86 / 1.97     4.02 / 1.98     lane 37.7 and 15.6
1.25 x full  VSS   0.70 / 0.29     3.96 / 2.02     3.39 / 1.66     top 203.0 and 103.3
===========  ====  ==============  ==============  ==============  ==========================

Drops are in percent of 0.63 V. At 1.25 times full load the limits are
0.625% in the lane, 2.375% at the top and 3% flat. Every figure of the check
misses its share at every load. The scaled estimates meet every share,
within 0.4% at the top at 1.25 times full load. The top's worst drop is at
the history bank ``g_pair[3].u_history/g_bank[0]``, and the lane's at the
clock buffers of its index unit. Every figure rests on the typical-only SRAM
views and is an estimate. The run and the databases are recorded in
``runs/power_ir_loads.rst``. Those drop runs took the power without wire
capacitance, because the check then handed its extraction to the timer
without reading it back as SPEF.

The lane's own full-load check (``make build/impl/ir/rec_lane.txt``) takes
its activity from the workload run instead of a uniform rate. It reads the
workload SAIF of ``make power-final`` under ``u_lane0``, the copy whose power
sign-off reports, so you must run ``make power-final`` first. You can name
another file or copy with ``IMPL_LANE_SAIF`` and ``IMPL_LANE_SCOPE``. The
check stops on a file that is missing, empty, unreadable or without toggles,
on a scope that matches no pin, and when more than 1% of the lane's pins get
no activity from the file. On lane_15 it carries 19.10 mW (standard cells
10.10 mW, SRAMs 9.00 mW) and reads 0.530% on VDD and 0.500% on VSS against
0.5%, with the workload simulated inside the synthesized top
(``runs/lane_ir_workload.rst``).

Scan
----

Twenty chains run from ``scan_in[19:0]`` to ``scan_out[19:0]``: bits
``4i+3:4i`` are lane ``i``'s four chains and bits 19:16 the top's four. Shift
with ``test_mode`` and ``scan_en`` high at up to 100 MHz. Every clock gate is
open in that mode and ``lite_clk`` follows ``clk``. ``scan_en`` blocks every
SRAM access, and the SRAMs have no built-in test. Hold ``test_mode`` and
``scan_en`` low in functional operation.

The shift constraints (``rec_top.shift.sdc``) hold ``scan_en`` high by case
analysis but leave ``test_mode`` free. Read them that way in a chip-level
OpenSTA run too, and set no case analysis on ``test_mode`` in shift, because
OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1.
Every flop behind a gate, each lane flop among them, would then go untimed.

What is not signed off
----------------------

The lane is signed off (SIGNOFF PASS, lane sign-off run 06). The top is not,
and the block must not be taken as signed off. The items below stand in
``signoff/pending`` with their figures. The figures are those of run top_45's
route before any ECO.

* The detailed route ends with 35 violations. DRC, LVS and the routing check
  have not run on this route.
* Timing misses setup by 109.5 ps at SS on the history's gather chain, hold
  by 36.0 ps in func and by 42.2 ps in shift, and slew on 65 pins. 81 ports
  meet logic without a buffer.
* Flat timing with the lane netlists misses hold by 47.0 ps at SS on the
  scan paths from the lanes into the ingress.
* The own clock check, last run on run top_42's route, reads 735.0 ps of
  insertion at SS against 595 ps and 205.4 ps of skew against 100 ps.
* The lane's shift constraints hold ``test_mode`` at 1, so their shift
  timing reaches no lane flop behind a clock gate. The top's flat check
  covers the scan paths between the lanes and the top.

Open items
----------

This list is kept up to date during integration. Remove an item when it is
settled and say where.

* The FF figures of the clock arrival at the port registers, and the
  tolerance to which the fabric and the AXI4-Lite master match the stated
  arrival, are to be agreed.
* The views, power and drop figures on this page are those of run top_15
  and the lane's ``8_eco2.odb``. They are to be taken again from the
  databases with the half-row history interface.
