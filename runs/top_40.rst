Top run 40: the egress FIFO placed in the west row end, hold repaired with both corners loaded, the per-layer RC fit and the hop adjustment
==========================================================================================================================================

Run 40 places the top again (from ``2_scan.odb``, copied from run 38's
build folder) and takes it through the tree, its repair, the hold sessions,
the global route and the detailed route, in its own checkout and build
folder. Placement ran at commit 1319a22, the later stages at commit eb2451b
(the placement's inputs are unchanged between the two). Against run 38 it
has:

- a third global placement pass that places the egress beat FIFO, its read
  and write selects and the output registers inside the west row end
  (``flow/top/place.tcl``, commit 1319a22);
- hold repaired for clk's paths with SS and FF loaded together, then for
  ``lite_clk``'s paths at SS and at FF alone (``TOP_HOLD_SESSIONS``,
  ``HOLD_PATHS``, commit eb2451b);
- run 39's changes: the per-layer RC fit for the global route's estimates,
  the station spread to 6 um, and half of M5 and M7 counted as taken beside
  pin channel 0 (commit 7b9e13e, ``runs/top_39.rst``).

Placement
---------

.. code-block:: text

   place: 7138 egress FIFO cells for the west row end (1.1, 121.2) to (54.0, 229.2)
   place: global_placement of 7138 egress FIFO cells, 718 of them east of the row end, with 24656 cells held
   place: 7138 egress FIFO cells, 0 east of the west row end
   place: worst slack max -99.27       (run 37's placement: -99.78)
   place: tns max -2474.62             (run 37's placement: -2488.02)

The track budget on the global route (``flow/top/track_budget.py``): the
south strip at the west row end uses 19.7% of what is left, all layers
together (run 38: 40.9%), and at the boundary of pairs 0 and 1, 68.6%
(run 38: 75.7%). 23 cut and layer figures are over the aims, as in run 38.

Tree, repair and hold
---------------------

.. code-block:: text

   cts: 74 leaves split, 98 buffers added for groups of registers more than 20 um from the rest
   cts: 50 taps and branch heads spread along 5 stations
   cts: SS flat clk registers 482.4 to 633.6 ps, skew 151.2 ps     (run 38: 184.4 ps)
   cts: FF flat clk registers 291.9 to 416.1 ps, skew 124.3 ps     (run 38: 123.7 ps)
   cts: repaired: SS setup -96.1 ps, tns -7838.6 ps
   hold: repairing clk paths at SS and FF:  1,464 hold buffers; SS setup -96.1 ps, tns -9453.3 ps
   hold: repairing lite paths at SS:          17 hold buffers (SS hold -101.9 ps before)
   hold: repairing lite paths at FF:          11 hold buffers

The hold sessions inserted 1,492 buffers, against 3,757 in run 39 (FF
alone, then SS alone), and left the worst SS setup where it was.

Global route
------------

.. code-block:: text

   route: global route: SS setup -168.1 ps, hold -119.2 ps
   route: repaired at global route: SS setup -26.5 ps, tns -196.4 ps
   no gcell over capacity

Detailed route
--------------

1 h 36 min at 10 threads; **35 violations after pass 11**, the fewest of
any top route with 12 um pin channels (run 38: 86):

=====  ==========  ==========
pass   run 38      run 40
=====  ==========  ==========
0      44,505      43,423
1      16,107      14,447
2      14,050      12,548
3      5,199       3,253
4      3,528       1,869
5      2,590       1,191
6      2,076       697
7      1,790       506
8      1,535       386
9      736         218
10     281         45
11     86          35
=====  ==========  ==========

Markers in the windows of run 38's residue, pass by pass:

=====  ==============================  =====================================
pass   beside pin channel 0, on M6     egress spot, south strip x 135-175
       (run 38 / run 40)               (run 38 / run 40)
=====  ==============================  =====================================
1      172 / 25                        2,742 / 1,476
2      101 / 4                         2,956 / 1,408
3      79 / 1                          2,114 / 589
6      71 / 0                          1,392 / 153
9      68 / 0                          556 / 22
11     55 / 0                          30 / 2
=====  ==============================  =====================================

By region (``flow/top/markers.py``): 33 in the north strip at x 210 to
230 um, where the gap between the north lanes meets the strip (M2 17, M3 7,
M4 6, V3 2, M1 1), and 2 at the egress spot (M4). Nothing is left beside pin
channel 0 or at its station. The layout is in ``runs/top_40_route.png`` and
the markers in ``runs/top_40_violations.png``.

Sign-off's checks on the route
------------------------------

``signoff run signoff/rec_top.toml --only parasitics,corners,slack,clocks,electrical,power,ir
-D final=7_route --out build/signoff/rec_top_spef``, before any ECO:

.. code-block:: text

   setup/func/SS fail -0.18515 ns, g_pair[0].u_history/select_half[1] to u_xbar/hist_rsp_data[458];
     377 of 20626 endpoints miss, by 13.96 ns in all        (run 38: -159.8 ps, 520, 18.1 ns)
   setup/func/TT +72.0 ps, setup/func/FF +129.6 ps (pass)
   output_setup/func/SS fail -0.024467 ns (1 endpoint, u_ingress/p1_data[110] to scan_out[18])
   hold/func/SS fail -0.025545 ns, g_pair[0] bank rd_out[105] to u_xbar/hist_rsp_data[52]; 36 endpoints
   hold/func/FF fail -0.005219 ns (6); hold/shift/FF fail -0.005918 ns (14)
   slew/func/SS fail 325 pins over; worst u_egress/u_merge_east/_249_/A2 0.4772 ns (run 38: 523 pins, 0.5048 ns)
   capacitance: pass
   port_buffers fail 80 ports (no ECO ran)
   clocks: 13 of 13 items pass; clock pin slew 42.6 ps, port register skew 43.0 ps at SS
   drop/VDD pass 1.5598 %; drop/VSS fail 2.0786 % at clkbuf_0_u_ingress/_06645_ (252.99, 176.58)
   figures: power_mw=64.352

Failing setup endpoints at SS by class (``sta.tsv``):

=====================================================  ==================  ==================
class                                                  run 38              run 40
=====================================================  ==================  ==================
gather chain into ``u_xbar/hist_rsp_data``             293, -150.3 ps      192, -185.2 ps
``u_xbar/request_row`` into the pairs                  7                   65, -76.4 ps
egress read select into ``m_axis_tdata``               34, -159.8 ps       none
CRC's ``data_part`` from the ingress                   (not among the 25)  32, -41.6 ps
egress credit loop (``credit_seq`` to ``next_beats``)  7, -94.1 ps         7, -132.5 ps
=====================================================  ==================  ==================

- The FIFO's pass removed the egress read select's misses.
- The worst path is the gather chain, from pair 0's read select through four
  AO221 hops (152, 152, 152 and 127 ps, each driving 19 to 34 fF over 80 um)
  into lane 3's response register.
- The path's clocks, with sign-off's 5% derates, are 147 ps apart: the
  launch at 659.8 ps at SS on a register branch, the capture at 513.5 ps
  on the crossbar's gated branch ``lanes_1_3_gates_1``.
- The first hop's net, ``pair_data[970]``, is 147.2 um long for an 80 um
  span, with 45.7 um on M5 and 40.8 um on M3 and M4, and 33.2 fF.
- The global route's estimate after its repair read -26.5 ps at SS; sign-off
  reads -185.2 ps, a gap as large as run 38's (-21.1 against -159.8 ps)
  despite the per-layer fit.
- The drop on VSS still peaks at the stack of four BUFx16f at pin channel
  2's station. Commit be93222 takes them into the spread (run 42).

The global route's estimate against sign-off
---------------------------------------------

A separate session read run 40's globally routed database (``7_grt.odb``,
the routed netlist), routed it globally again with the flow's layers but
without the route stage's region adjustments and its trunk rule, estimated
the parasitics from that route with ``flow/top/rc.tcl`` loaded, and then
read sign-off's SPEF of the detailed route:

.. code-block:: text

   gap: global route estimate: SS setup -83.1 ps, tns -2630.1 ps
   gap: sign-off SPEF:         SS setup -185.2 ps, tns -13949.0 ps

On the path to ``u_xbar/hist_rsp_data[458]``:

=====================================  ======================  ======================
                                       global route estimate   sign-off's extraction
=====================================  ======================  ======================
launch clock at the register           639.0 ps                659.8 ps
capture clock at the register          555.8 ps                513.5 ps
hop pair 0 (``pair_data[970]``)        18.2 fF, 106.7 ps       33.7 fF, 152.4 ps
hop pair 1                             20.2 fF, 91.3 ps        23.2 fF, 152.3 ps
hop pair 2                             19.3 fF, 125.2 ps       25.0 fF, 151.5 ps
hop pair 3 (into the crossbar)         16.1 fF, 110.9 ps       19.4 fF, 127.1 ps
=====================================  ======================  ======================

Two parts make up the gap on this path:

- The clocks: the capture clock arrives 42.3 ps earlier in the extraction
  and the launch 20.8 ps later, so the clock takes 63.1 ps of the gap.
- The data: the four hops take 584 ps against 434 ps. The detailed route of
  the first hop is 147.2 um long for an 80 um span (45.7 um on M5 and 40.8 um
  on M3 and M4, 26 V4 cuts), and each hop's capacitance is 15 to 85% above
  the estimate.

The per-layer fit is per micron of the detailed route's wire. It cannot
account for the detailed route's extra length and cuts against the global
route.

Over the whole netlist the estimate agrees with the extraction on average.
``flow/top/rc_scale.tcl`` wrote the global route's estimate of every signal
net's wire capacitance (run 40's ``7_grt.odb``, routed globally again as
above), and ``rc_fit.py scale`` compared it with sign-off's SPEF, net by net
(``make top-rc-scale``):

==========================================  ======  ==========  ======  ======
nets of 5 fF or more                        count   sum ratio   median  90th
==========================================  ======  ==========  ======  ======
all signal nets                             9,939   1.004       1.024   1.216
the gather chain's hops (``pair_data``)     1,974   1.079       1.120   1.266
the crossbar (``u_xbar``)                   222     1.096       1.088   1.278
the egress (``u_egress``)                   2,874   1.010       1.016   1.196
==========================================  ======  ==========  ======  ======

The worst path's first hop is at 1.67. The worst paths run through the
tail of the distribution, so a scale on every layer would not close their
gap, and none is applied. What is left is to repair with a margin (run 41)
and to make the hops faster than the estimate needs.

A session on the detailed route's database, routed globally again on top of
its wires, gave no usable figure: the nets that had wires got no global
route and were estimated at their pins' capacitance alone (setup +411 ps on
the path).

Sign-off's layout checks on the route
-------------------------------------

GDS from the route's DEF with the lanes' GDS merged in (``make
TOP_FINAL=7_route build/rec_top/rec_top.gds``), then ``signoff run
signoff/rec_top.toml --only routing,antenna,drc,lvs,grid,macros,placement -D
final=7_route --out build/signoff/rec_top_layout``:

.. code-block:: text

   PASS  placement    4 of 4 items
   PASS  grid         7 of 7 items
   PASS  macros       11 of 11 items
   OPEN  lvs          6 of 7 items: 7 shorts, all at x 215 to 222 um, y 222 to 226 um (the north cluster)
   OPEN  routing      4 of 14 items: the route's 35 violations
   OPEN  drc          3 of 4 items: M4.AUX.3 ("M4 may not bend"), 12 markers at (215.8, 223.8 to 225.5);
                      the deck ran on 303 of the die's 1512 windows
   N/A   antenna      the kit has no antenna rules

Every layout miss is in the north cluster.

Not done
--------

No ECO or full sign-off has run on this route.
