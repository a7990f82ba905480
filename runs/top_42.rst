Top run 42: run 40's placement with the station spread read after a legalization and the global route's repair with a 50 ps margin
====================================================================================================================================

Run 42 takes run 40's placement (the databases up to ``5_stitch.odb``,
copied; the stamps matched) through the tree, its repair, the hold sessions
and the route at commit be93222, in its own checkout and build folder. Against
run 40 it has:

- the station spread reads its heaps after a legalization (commit be93222),
  so that the heads and first buffers that stood over a bank when the heaps
  were read are spread too;
- the global route's setup repair aims 50 ps above zero (commit 108201c,
  run 41).

Tree
----

.. code-block:: text

   cts: 74 leaves split, 98 buffers added for groups of registers more than 20 um from the rest
   cts: 58 taps and branch heads spread along 5 stations             (run 40: 50)
   cts: SS flat clk registers 472.8 to 631.9 ps, skew 159.1 ps       (run 40: 151.2 ps)
   cts: FF flat clk registers 286.7 to 411.0 ps, skew 124.3 ps       (run 40: 124.3 ps)

At pin channel 2's station the tree's ten BUFx16f and the trunk's BUFx24
now stand in one column 2.16 um apart, from y 164.56 to 186.16 um. In run
40's tree four of them (``clock_branch_middle_gates``, ``_1``,
``clkbuf_0_u_ingress/_06645_`` and ``_06647_``) stood in abutting rows at
x 252.99 um, 3.3 um west of the column; sign-off's drop on VSS peaked at the
third (2.08%, run 40).

Repair and hold
---------------

.. code-block:: text

   cts: repaired: SS setup -73.2 ps, tns -5026.8 ps             (run 40: -96.1 ps, -7838.6 ps)
   hold, clk's paths at SS and FF: 1,611 buffers; lite_clk's at SS: 18; at FF: 10
   hold: after: SS setup -73.8 ps, tns -5244.2 ps                (run 40: -96.1 ps, -9364.2 ps)

Global route
------------

.. code-block:: text

   route: global route: SS setup -132.9 ps, tns -4287.9 ps       (run 40: -168.1 ps, -13323.6 ps)
   repair: 154 buffers inserted, 970 resized
   route: repaired at global route: SS setup -17.5 ps, tns -37.8 ps   (run 40: -26.5 ps, -196.4 ps)
   no gcell over capacity

Detailed route
--------------

From the global route (``RESUME=1``) at 10 threads, 1 h 27 min; **60
violations after pass 11**:

=====  ==========  ==========
pass   run 40      run 42
=====  ==========  ==========
0      43,423      42,222
1      14,447      13,708
2      12,548      11,794
3      3,253       3,097
4      1,869       1,731
5      1,191       1,079
6      697         822
7      506         674
8      386         479
9      218         198
10     45          154
11     35          60
=====  ==========  ==========

All 60 are in the north strip where the gap between the north lanes meets it
(x 210 to 230 um; M2 25, M3 19, M4 13, one each on M1, V2 and V3), run 40's
spot. The window x 208 to 232, y 218 to 230 um holds 578 ingress cells and
about 150 of the repair's long-wire buffers, 121 of its 288 um2. The layout
is in ``runs/top_42_route.png`` and the markers in
``runs/top_42_violations.png``.

Sign-off's checks on the route
------------------------------

``signoff run signoff/rec_top.toml --only parasitics,corners,slack,clocks,electrical,power,ir
-D final=7_route --out build/signoff/rec_top_spef``, before any ECO:

.. code-block:: text

   drop/VDD pass 1.5183 %, 9.57 mV at clock_trunk_2 (256.284, 175.23)
   drop/VSS pass 1.5762 %, 9.93 mV at clock_trunk_2 (256.284, 175.5)
   pending/* fail: nothing fails under the pending row rec_top:ir: remove the row
   setup/func/SS fail -0.1761 ns, g_pair[0].u_history/select_half[1] to u_xbar/hist_rsp_data[388];
     278 of 20626 endpoints miss, by 13.73 ns in all          (run 40: -185.2 ps, 377, 13.96 ns)
   setup/func/TT +67.9 ps, setup/func/FF +125.2 ps (pass)
   hold/func/SS fail -0.023668 ns (81 endpoints); hold/shift/FF fail -0.028841 ns (85),
     s_axis_tkeep[1] to u_ingress/port_keep[1]
   port_skew/func/SS/clk fail 0.059414 ns (at most 0.04715), u_egress/order[448] at 0.52, mean 0.5794;
     1 of 664 port registers over; port_skew/func/TT/clk fail 0.047681 ns (the same register)
   slew/func/SS fail 299 pins over (run 40: 325); capacitance pass
   port_buffers fail 80 ports (no ECO ran)
   figures: power_mw=64.766 clock_slew_ps=45.4

- The drop passes on both nets with the split leaves, for the first time since
  run 37. The worst nodes are now at the trunk's own buffer at pin channel 2's
  station, 1.52% and 1.58%.
- Setup at SS still misses on the gather chain (236 of the 278 endpoints).
  The crossbar's requests into the pairs, 65 endpoints in run 40, are down
  to 3.
- One port register, ``u_egress/order[448]``, arrives 59.4 ps before the
  port registers' mean at SS, over the 47.15 ps limit; run 40's tree met it.
- Hold misses on 81 endpoints by up to 28.8 ps: input ports into the
  ingress's port registers at FF, and the lanes' floor rows into the ingress.

Not done
--------

No ECO, GDS, layout checks or full sign-off has run on this route.
