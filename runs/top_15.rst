Top run 15: first routed top, GDS and full sign-off run
=======================================================

Run 15 takes run 14's repaired global route (``build/rec_top/7_grt.odb``,
tree and hold buffers of run 14, full global route after repair) through
three detailed-route passes, fill, extraction, GDS and views, and runs the
sign-off command on the result in full. The route is not clean. The point of
the run is to know every miss of the top at once, as the first full pass
asks.

Where the detailed route fails
------------------------------

The three passes were run again on 10 threads with a violation report after
each pass (``detailed_route -drc_report_iter_step 1 -droute_end_iter 2``).
They repeat run 14's 12-thread passes exactly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 117385.
   [INFO DRT-0199]   Number of violations = 89471.
   [INFO DRT-0199]   Number of violations = 87241.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0  18020    768   3848     97   7846     88    539
   eolKeepOut           0  15474      0   6072      0  10212      0   1654

The report of the last pass holds 41,477 markers. Their places are drawn in
``runs/top_15_violations.png`` (made by ``flow/top/congestion.py`` from
``reports/7_route.drc.rpt``, counted in 4 um bins). Sorted by region of the
floorplan:

===========================================  ========  =====
region                                       markers   share
===========================================  ========  =====
south strip (between the south lanes and     22,404    54.0%
the bank row)
north strip                                  13,756    33.2%
bank row (pin channels, over the banks)      4,477     10.8%
channel between the lanes                    553       1.3%
west row end                                 206       0.5%
over the lanes                               81        0.2%
===========================================  ========  =====

Within the strips the markers lie 2 to 10 um from the lane edge, that is in
the strips' rows rather than at the lane pins, and most are M2 shorts and
end-of-line keep-outs, then M3 and M4. Along the strips they gather between
x = 160 and 290 um, the middle of the bank row. The west row end, which is
more densely placed (up to 86% of a 10 um bin), has almost none, so cell
density alone is not the cause: the strips are 12 um tall (8 um of rows
between the 2 um macro halos), and they carry the crossbar, the registers at
930 lane pins on each lane edge, and the east-west wires that do not go over
the banks.

The nets that the report names most, after VDD and VSS, are select nets of
the bank read multiplexers and of the egress: ``g_pair[2].u_history/net17243``
(a BUFx10 driving the A1 pins of 112 AO221 gates), ``u_egress/net15183`` (98
AO221 gates) and ``u_egress/net15800`` (141 AO22 gates). Those gates sit in
the strips, one for each data bit, so every bank's 256 read bits cross the
strip to reach them.

The global route did not show this. It ended with 890 gcells over capacity,
0.04% of the demand, with no capacity held back on any layer. The strips'
cell content at global route:

===========  ======  ========  ==========================================
region       cells   area      largest modules (um2)
===========  ======  ========  ==========================================
north strip  10,795  1,676 um2  u_ingress 456, u_crc 374, u_xbar 363, u_egress 208
south strip  9,108   1,424 um2  u_egress 537, u_xbar 223, u_history 320
===========  ======  ========  ==========================================

The whole top's movable cells take 5,943 um2 of 22,462 um2 of free core
(26%), against a placement density target of 0.55, so the placer packs the
strips much tighter than the core needs, and the east row end holds four
cells.

The route stage
---------------

The stage now stops after three passes (``TOP_ROUTE_ITERATIONS = 2``) and
goes on with the violations, so that fill, extraction, GDS, views and
sign-off run. It can start again from its saved detailed route
(``RESUME = droute``), which is how this run's passes, made in the
diagnostic session above, were taken on: the saved database of that session
became ``reports/7_route.droute.odb``. The full global route after repair is
now the stage's default (``TOP_GRT_AFTER_REPAIR = full``), and the stage runs
on 10 threads.

Extracted timing (``make top-report``)
--------------------------------------

.. code-block:: text

   final: func_SS setup -354.9 ps, tns -71835.4 ps, hold -72.8 ps
   final: func_SS clk registers 698.7 to 865.5 ps, mean 732.2 ps, 8700 pins
   final: func_SS lane registers up to 748.1 ps, flat skew 294.5 ps
   final: func_SS clock pin slew up to 341.8 ps at lane_clock_repeater_5/A
   final: func_FF setup -133.6 ps, tns -651.3 ps, hold -115.6 ps
   final: shift_SS setup 820.7 ps, tns 0.0 ps, hold -39.6 ps
   final: shift_FF setup 867.6 ps, tns 0.0 ps, hold -115.6 ps
   final: func_TT setup -196.2 ps, tns -2064.0 ps, hold -87.0 ps

These figures come from wires with 87,241 violations and do not say what a
clean route would give. The clock tree is worse than at the tree stage
(mean 732.2 ps at SS against 660.8 ps estimated), and the clock pin slew of
341.8 ps at a lane clock repeater points at a detoured clock net. The SPEF
written by the first session misses 72 nets of the resizer's clones
(``STA-1650 ... net clonenet_1_u_ingress/_06682_ not found``), whose wires
are then estimated.

Sign-off and own checks
-----------------------

The full sign-off run is recorded in ``runs/signoff_top_01.rst``: 18 checks
pass (among them design, equiv, crossings, placement, grid, power, bench,
coverage, macros, rtl, sdc, constrained and exceptions), and routing, LVS,
DRC, slack, electrical, clocks and IR fail on the unfinished route or, for
IR, on the grid over the banks. The project's own checks on the same
databases (the lane is ``8_eco.odb``):

=======================================  ===================================  ======
check                                    figure                               result
=======================================  ===================================  ======
scan flush, top with four lane netlists  every chain, no mismatch             pass
four-state after reset                   11 control outputs, none unknown     pass
                                         over 400 cycles
SLVT share, whole design                 17.9% of 247,402 cells               pass
flops behind a clock gate, whole design  93.28% of 49,509                     pass
utilization, top as placed               26.1% of the free core (plan 55%)    pass
clk insertion, counted flat, SS          876.8 ps (limit 595 ps)              fail
clk skew, counted flat, SS               178.1 ps (limit 100 ps)              fail
lite_clk insertion, SS                   767.9 ps (limit 714 ps)              fail
clock pin slew, TT                       338.3 ps at lane_clock_repeater_5/A  fail
flat timing, func SS setup               -660.1 ps                            fail
flat timing, shift FF hold               -40.6 ps                             fail
static IR of the top, bumps as sources   VDD 5.12%, VSS 5.26% (limit 1.9%)    fail
idle power, share of full load           25.4% (limit 15%)                    fail
one-lane power, share of full load       46.0% (limit 40%)                    fail
SRAM enables in idle cycles              none in any run                      pass
=======================================  ===================================  ======

The power runs used the routed top's netlist (``make power`` with
``POWER_TOP_NETLIST`` written from ``7_route.odb``) and the final lane's.
Against the synthesized top (idle 15.3%), the share rose because the top's
clock tree runs in idle: 7.753 mW of clock power in the idle run against
0.532 mW before the tree. A power report by instance on the idle run's
activity (``report_power -instances`` on every buffer, inverter and clock
gate, with the netlists and SAIF of ``make power-final``) names the cause:

==========================================  ======  =========
cells                                       count   idle power
==========================================  ======  =========
``clock_delay_buffer_*`` of the top's tree  1,864   5.253 mW
top clock leaves (``clkbuf_leaf_*``)        347     0.967 mW
other top tree buffers (``clkbuf_*``)       470     0.614 mW
clock buffers inside the four lanes         3,912   0.441 mW
==========================================  ======  =========

The tree stage balances the top's 172 register groups by putting delay
buffers in series ahead of the early groups, up to the latest group at
664 ps (``cts: groups end at 656.4 to 674.9 ps after 1817 delay buffers``).
Those chains sit above the clock gates and toggle in every cycle, so they
cost 5.3 mW in idle, and they are also why the top's mean insertion is near
its latest group rather than its earliest. A tree that reaches the west
column sooner would need far fewer of them.

Static IR, where the drop is
----------------------------

Sign-off's VDD voltages of the run (``ir/VDD.voltage.csv``), as the largest
drop in each 25 um square, north at the top (mV; a dot is a square with no
cell pin, most of them inside the lanes, whose own figure appears once at
their centre):

.. code-block:: text

     225   14   16   20   21   21   18   17   17   16   15   19   21   20   16   14   10    9
     200   17   25   31   29   32   30   30   28   27   27   30   30   30   24   25   10    9
     175   17   17    .   18    .    .   18    .    .   22   21    .    .   14    8    8    8
     150   14   15    .   15    .    .   18    .    .   20   17    .    .   14    8    8    9
     125   10   25   31   30   34   33   32   31   29   29   32   34   33   27   27   11   10
     100   10   15   20   20   21   20   19   19   18   16   21   21   21   17   16   12    9

The standard cells in the two strips drop most (29 to 34 mV, 4.6 to 5.4%),
the lanes 25 to 26 mV at their centres, and the history banks 39 to 46 mV at
the single point where the analysis lumps each macro. Cells near the east and
west edges drop 7 to 10 mV. The strips take their supply from their M1
rails through the M5 and M6 straps of the channels, and the grid above them
is shared with the lanes' feeds; which layer carries the drop was not
examined.

Gate-level runs and mutants after the fixes
-------------------------------------------

``signoff run signoff/rec_top.toml --only gatesim,mutants`` after the lane's
assertions were armed (commit 040bf56), on the same route:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 599 s
   PASS  mutants      2 of 2 items passed, 1155 s

The lane's own function checks (``make function-lane``: lock, design, bench
and mutants) pass after the change as well.

The mutant check passes its bars, but five mutants survive, and none has a
better test yet:

.. code-block:: text

   survivor 2 (all): rtl/lane_pack.sv:107: bit 35 of 'ref_entry[i]' inverted, in the logic of u_lane0.u_pack.g_ref[3].stay
   survivor 16 (all): rtl/rec_clocks.sv:70: u_clocks.core_sync_n stuck at 1 in '~core_sync_n', in the logic of u_clocks.core_wait
   survivor 30 (all): rtl/lane_pack.sv:243: u_lane3.u_pack.issue stuck at 0 in 'issue && lit_at_end', in the logic of u_lane3.u_pack.to_trailer
   survivor 103 (control): rtl/lane_pack.sv:230: '!lit_at_end' stuck at 1, in the logic of u_lane3.u_pack.lit_known
   survivor 105 (control): rtl/lane_verify.sv:226: u_lane1.u_verify.generation stuck at 1

What was not run
----------------

The top's hand-off Liberty views were written from the extracted route
(``make top-views``), but nothing reads them yet. The global route's
congestion map of this route is the one of run 14
(``runs/top_14_congestion.png``), because the global route is the same.
