Top run 14: placement, clock tree and hold on the routed lane's views
=====================================================================

Run 14 rebuilt the top from its floorplan on the views of the routed lane of
run lane_13b (copied to ``build/lane_views_13b`` and named with
``LANE_VIEWS=build/lane_views_13b``, so that the lane's later ECO does not
restart the top), at commit f39424f for the back end.

Why run 13's route did not converge
-----------------------------------

Run 13's hold session inserted 11,243 buffers. A session with the FF corner
alone on run 13's database after setup repair (``6_2_setup.odb``) sorted the
5,630 endpoints under 5 ps of hold:

=====================  =========  ==============
endpoint pin           endpoints  below -20 ps
=====================  =========  ==============
SI (shift input)       4,395      509
D                      1,218      1,020
ENA (clock gates)      17         17
=====================  =========  ==============

The SI misses came from the chain order: the chains were stitched by
placement before the tree, so 6,416 shift steps crossed between clock
leaves. The D misses were mostly lane outputs captured by top registers
(``u_egress/arrive``, ``u_ingress/candidate_row``, ``u_xbar/request_row``,
``u_regs/refs_seen``, worst -187.2 ps) and input-port registers
(``u_ingress/port_data``, ``in_data``). Run 13's tree had been balanced to
the lane view written after the lane's clock tree, whose latency at SS is
369.9 ps; the routed lane's view gives 243.3 ps, because the earlier view
estimated the clock wires at the platform's default resistance. The top's
registers were therefore held about 127 ps later than the lane's.

Changes
-------

- ``flow/top/restitch.py`` regroups each chain segment by clock leaf after
  the tree (first and last flop of each segment fixed). On run 14's tree,
  6,422 leaf crossings fell to 748, and the chains' wire grew from 19.2 mm
  to 36.3 mm. On run 13's tree, SI endpoints under 5 ps fell from 4,395 to
  461.
- Hold repair may use the HB delay cells (RVT).
- The tree now balances to the routed lane's latency.
- Placement gives every tie load its own tie cell (one TIELO had 1,045 loads
  in run 13).
- The clock nets' non-default rules are taken off before global routing.

Figures
-------

.. code-block:: text

   place: worst slack max -1.92
   congestion: 57 gcells over capacity, worst at 112% of capacity
   cts: lane registers at 674.9 ps at SS (clk pin 431.7 ps, lane latency 243.3 ps)
   cts: SS clk registers 622.5 to 681.0 ps, mean 660.8 ps, 8700 pins
   cts: FF clk registers 439.5 to 488.8 ps, mean 463.3 ps, 8700 pins
   cts: FF lane clk pins 314.5 295.1 304.2 293.2 ps, lane registers up to 461.5 ps
   cts: repaired: SS setup -1.4 ps, hold -106.5 ps
   hold: before: FF setup 146.5 ps, hold -80.9 ps
   [INFO RSZ-0032] Inserted 2433 hold buffers.
   hold: after: FF setup 146.6 ps, hold 4.4 ps

==================================  =============  =============
figure                              run 13         run 14
==================================  =============  =============
placed SS setup                     -3.8 ps        -1.92 ps
gcells over capacity at placement   3              57
clk insertion at SS, mean           748.5 ps       660.8 ps
hold buffers                        11,243         2,433
SS setup after tree repair          -50.6 ps       -1.4 ps
==================================  =============  =============

The insertion limit of 595 ps is still missed: before balancing, the top's
172 register groups reach from 391.2 to 664.0 ps at SS, the latest in the
west column, about 400 um from the north-east root, and the lanes' clock pins
were delayed to end with them. The 57 gcells over capacity at placement sit
over and around the middle bank pair, where the north and south channels
meet the middle strip.

Global routing with a quarter of the capacity held back
-------------------------------------------------------

The first route of run 14 (commit f39424f, layer adjustment 0.25 on M2 to
M7, as in the lane and in run 13) ran its 20 overflow rounds in 57 minutes
and ended far from a route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              908517        606392           66.75%            15 /  2 / 243212
   M3             1161418        798226           68.73%             3 / 17 / 227714
   Total          5943152       3159447           53.16%            47 / 39 / 721713
   route: global route: SS setup -2912.0 ps, hold -511.4 ps

The congestion map (``runs/top_14_grt_adjusted_congestion.png``) shows the
overflow over the lanes, where the router had pushed wires that found no room
in the channels, and the detours doubled the wire length (2.13 m against
1.24 m at placement). The stage was stopped. Two rounds of global routing on
the same database, one with the adjustment and one without, at the SS corner
alone:

=====================  ====================  ==================
adjustment on M2-M7    gcell overflow        demand, usage
=====================  ====================  ==================
0.25                   134,739               1.99 m, 33.4%
0                      5,674                 1.94 m, 23.3%
=====================  ====================  ==================

The top's logic sits in 12 um channels between hardened lanes, where a
quarter of the tracks held back leaves too few. The top's route stage now
holds back none (commit after f39424f). Run 13's route, which ran 79 rounds in
3 h 40 min, had the same setting, so its non-convergence is put down to the
adjustment rather than to its hold buffers alone.

Global routing with no capacity held back
-----------------------------------------

The route stage again from ``6_cts.odb`` (commit 04488cc) ended its global
route in 22 minutes with 881 gcells over capacity, mostly on M6 and M2:

.. code-block:: text

   M2             1261433        335391           26.59%             3 /  0 / 175
   M6             1438819        568854           39.54%             4 /  0 / 516
   Total          8330261       2070875           24.86%            15 /  4 / 881
   route: global route: SS setup -632.1 ps, hold -121.0 ps
   route: global route: FF setup -531.9 ps, hold -166.9 ps

The worst path before repair ended at ``u_xbar/hist_rsp_data[392]``, a bank
output on its way to the crossbar. Repair at global route took it to
-101.4 ps on 40 endpoints (worst at a history clock gate's enable), but the
incremental global route of the repaired nets then ran for over 75 minutes in
maze routing (seen with gdb in ``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::endIncremental``). A second session from the same database
with ``GRT_AFTER_REPAIR = full`` routed the whole design globally again after
repair (19 min 43 s, 890 gcells over capacity), and the first session was
stopped:

.. code-block:: text

   route: repaired at global route: SS setup -374.5 ps, hold -123.3 ps
   route: repaired at global route: FF setup -140.0 ps, hold -136.5 ps
   route: repaired at global route: setup tns -12195.9 ps

The new global route undid part of the repair, since the repaired paths took
other detours. Detailed routing was started from that database with
``RESUME = 1`` on 12 threads.

A session at SS alone on that database (estimated from the global route)
found 260 endpoints failing setup. The worst are long nets that the global
route detoured and that no repair buffered: ``u_regs/cfg_anchor_mask[1]``
runs from one INVx4 to all four lanes with 152.3 fF, a slew of 2.69 ns and
910 ps of wire (-374.5 ps at ``u_lane2``), and the lanes' ``scan_in`` and
the bank write data follow. The route stage repairs setup at global route
but not slew and capacitance (``repair_design``), which these nets need; that
is not yet in the stage.

Detailed routing, stopped
-------------------------

Detailed routing from the repaired global route (``RESUME = 1``, 12
threads) did not converge and was stopped after its third pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 117385.
   [INFO DRT-0267] cpu time = 02:57:14, elapsed time = 00:16:59
   [INFO DRT-0199]   Number of violations = 89471.
   [INFO DRT-0267] cpu time = 03:35:04, elapsed time = 00:20:41
   [INFO DRT-0199]   Number of violations = 87241.
   [INFO DRT-0267] cpu time = 02:45:32, elapsed time = 00:16:26

For comparison, the lane's full reroute went from 18,772 to 2,562 in its
first two passes. The global route's congestion map
(``runs/top_14_congestion.png``, 464 gcells over capacity in its report, 890
in the router's count) puts the overflow over and around the middle bank pair,
where the north and south channels meet the middle strip, and on one wire
drawn across the south-west lane next to the south channel. The detailed
router's violations were not written, since the pass was stopped before its
report; that they sit in the same place is a guess. The top therefore has no
routed database, GDS or sign-off run from this session. The next steps that
the figures point to are: slew and capacitance repair at global route for the
long nets, and room around the middle bank pair (a wider channel, or a soft
blockage that keeps logic out of the channel mouths), judged at global route
before another detailed route.

Slew and capacitance repair at global route, judged at global route
-------------------------------------------------------------------

A third session from ``6_cts.odb`` with ``ROUTE_REPAIR_DESIGN = 1``
(``repair_design`` on the global route's wires before setup repair),
``GRT_AFTER_REPAIR = full`` and ``ROUTE_STOP = grt`` on 8 threads, to judge
the change at global route:

.. code-block:: text

   [INFO RSZ-0034] Found 256 slew violations.
   [INFO RSZ-0038] Inserted 331 buffers in 248 nets.
   route: slew and capacitance repaired at global route: SS setup -630.6 ps, hold -121.0 ps
   route: slew and capacitance repaired at global route: setup tns -16025.3 ps
   route: repaired at global route: SS setup -372.6 ps, hold -157.6 ps
   route: repaired at global route: FF setup -180.8 ps, hold -185.1 ps
   route: repaired at global route: setup tns -10907.4 ps
   Total          8328920       2075532           24.92%            12 /  4 / 805

=============================  ===================  ===================
after the second global route  without the repair   with the repair
=============================  ===================  ===================
SS setup                       -374.5 ps            -372.6 ps
setup TNS                      -12,195.9 ps         -10,907.4 ps
gcells over capacity           890                  805
=============================  ===================  ===================

The repair cut the total negative slack before setup repair from -43.5 ns
to -16.0 ns, but after the second global route the worst slack is where it
was: the repaired nets take new detours. Both options stay off by default
(commit after this record); the worst paths were not read again, for lack of
time, so which nets still set -372.6 ps is not known. Routing needs room
around the middle bank pair more than repair.
