Top runs 43 and 44: the trunk estimated at the layers' default resistance, slew repaired at the global route
==========================================================================================================

Both runs at commits cd4e13b and 8603c07 (run 43's keep-out), detailed route at 7 threads
(``TOP_ROUTE_THREADS=7``), in their own checkouts and build folders:

- run 44: run 40's placement (run 42's ``5_stitch.odb`` copied), the tree with
  ``TRUNK_RESISTANCE_SCALE`` 1.0, the global route's slew and capacitance repair with a
  20% margin;
- run 43: the same, placed anew with the soft keep-out in the north strip at the gap
  between lanes 2 and 3 (x 196.5 to 234.5 um).

Tree and global route
---------------------

.. code-block:: text

   run 44: tree SS flat clk 459.5 to 646.1 ps (skew 186.6 ps, the new estimate); branch means 530 to 556 ps
   run 44: global route SS setup -90.6 ps (run 42: -132.9), after the slew repair -84.2 ps
           (786 buffers in 407 nets), after the setup repair -42.7 ps, tns -120.7 ps (run 42: -17.5, -37.8)
   run 43: placement -103.7 ps; global route -159.5 ps, after its repair -107.6 ps, tns -4662.3 ps

Detailed route (violations after passes 0 to 11)
------------------------------------------------

.. code-block:: text

   run 44: 44424 15360 13950 4669 2758 1906 1494 1313 997 399 129 74
           71 in the north strip at x 180 to 225 um (40 at x 215 to 220, y 220), 3 in the south strip
   run 43: 43561 14449 12606 3566 2130 1585 1142 959 645 386 180 120
           106 at pin channel 1's station (x 170 to 180, y 165 to 180), 13 in the north strip
           just west of the keep-out (x 190 to 200), 1 in the south strip

The keep-out moved the ingress's row choice out of the north lanes' gap (14 ingress
cells left in the window against about 540), and the cluster with it, but run 43's
route gathered a new one at pin channel 1's station.

Sign-off's checks on the routes (before any ECO)
------------------------------------------------

``signoff run signoff/rec_top.toml --only parasitics,corners,slack,clocks,electrical,power,ir
-D final=7_route --out build/signoff/rec_top_spef -j 4``:

.. code-block:: text

   run 44: PASS power, parasitics, corners, ir; OPEN electrical 8 of 13, slack 25 of 33, clocks 10 of 13
     setup/func/SS -135.7 ps, select_half[1] to u_xbar/hist_rsp_data[399]; 232 endpoints, 9.457 ns in all
                                                             (run 42: -176.1 ps, 278, 13.73 ns)
     hold at most -20.3 ps (func and shift at FF, 68 and 73 endpoints); -4.6 ps at SS (17)
     slew/func/SS 52 pins over, worst 437.1 ps (run 42: 299 pins, 491.7 ps)
     port_buffers 80 ports (no ECO)
     port_skew/func/SS/clk 75.6 ps, u_egress/order[448] at 416.3 ps against a mean of 491.9 ps
     figures: power_mw=64.385
   run 43: setup/func/SS -114.1 ps (287 endpoints, 8.276 ns); hold -66.1 ps (scan_in[16] to
     u_regs/s_axil_rdata[1]/SI); slew 61 pins; port register skew met (the pending row
     rec_top:clocks then fails as stale); power_mw=64.381

- Estimating the trunk at the layers' resistance took the gather chain's miss from
  -176.1 to -135.7 ps on the same placement (run 44), and the slew repair took the slew
  misses from 299 to 52 pins.
- The port register u_egress/order[448] arrives 75.6 ps before the port registers' mean
  in run 44 (59.4 ps in run 42); not traced.
- The ECO on run 44's route was started after its sign-off and had not ended when this
  record was written; the same ECO on run 42's route left the trunk open
  (``runs/top_42_eco.rst``).
