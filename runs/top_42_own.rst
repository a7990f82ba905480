Top run 42: the project's own clock, gating and flat timing checks on the route
==============================================================================

The project's own checks, run on run 42's detailed route before any ECO
(``7_route.odb``, commit be93222), with the lane's final database of run
lane_15 (``8_eco2.odb``) for the four lanes:

.. code-block:: text

   make -k TOP_FINAL=7_route impl-clock-top impl-gating impl-flat-timing

Each check extracts both levels itself (``scripts/flat_timing_export.tcl``)
and reads the five parasitics files; 152 drivers have none (the check
reports them and goes on). These are the first figures of these checks on a
routed top with the half-row interface and the trunk tree.

Clock insertion, skew and slew (``scripts/check_clock.tcl``)
------------------------------------------------------------

.. code-block:: text

   check_clock: FAIL clk SS insertion 735.0 ps at u_ingress/queue_tail[3]$_DFF_P_/CLK, at most 595 ps
   check_clock: FAIL clk SS skew 205.4 ps over 46936 registers (earliest 529.6 ps at u_crc/saved[30]$_DFF_P_/CLK), at most 100 ps
   check_clock: PASS lite_clk SS insertion 630.5 ps, skew 75.0 ps over 77 registers
   check_clock: PASS clk FF insertion 478.2 ps at u_ingress/queue_tail[3]$_DFF_P_/CLK
   check_clock: FAIL clk FF skew 142.1 ps over 46936 registers, at most 100 ps
   check_clock: PASS lite_clk FF insertion 421.8 ps, skew 46.9 ps
   check_clock: PASS clk TT insertion 569.0 ps at u_ingress/queue_tail[3]$_DFF_P_/CLK
   check_clock: FAIL clk TT skew 163.0 ps over 46936 registers, at most 100 ps
   check_clock: PASS lite_clk TT insertion 495.1 ps, skew 56.5 ps
   check_clock: FAIL TT clock slew 238.5 ps at clkbuf_leaf_16_u_ingress/_06633_/A, worst of 59592 clock network pins, 260 over, at most 60 ps

- Insertion on ``clk`` misses at SS alone (735.0 ps against 595 ps), at the
  ingress's queue registers; skew on ``clk`` misses at every corner (205.4,
  142.1 and 163.0 ps against 100 ps). ``lite_clk`` passes everywhere.
- Clock slew at TT misses on 260 of 59,592 clock network pins, up to
  238.5 ps at an input of the builder's leaf buffers in the ingress. Sign-off's
  clock check, which reads the register clock pins, passes on the same route
  (45.4 ps, ``runs/top_42.rst``); the own check also reads the buffers' inputs.

Clock gating (``impl-gating``)
------------------------------

.. code-block:: text

   check_gating: PASS rec_lane: 93.31% of 9678 flops behind a clock gate, at least 90%
   check_gating: PASS rec_top own flops (build/rec_top/7_route.odb): 90.71% of 8301 flops, at least 90%
   check_gating: PASS whole design, rec_top and 4 copies of rec_lane: 92.86% of 47013 flops, at least 90%

Flat timing with the lane netlists (``scripts/flat_timing.tcl``)
---------------------------------------------------------------

.. code-block:: text

   flat_timing: FAIL func SS setup worst slack -176.1 ps (tns -15895.8 ps)
   flat_timing: FAIL func SS hold worst slack -65.2 ps
   flat_timing: PASS func FF setup worst slack 36.6 ps
   flat_timing: FAIL func FF hold worst slack -31.4 ps
   flat_timing: PASS shift SS setup 716.2 ps, hold 4.7 ps
   flat_timing: PASS shift FF setup 777.1 ps
   flat_timing: FAIL shift FF hold worst slack -22.8 ps

- The worst setup path is sign-off's (the gather chain from
  ``g_pair[0].u_history/select_half[1]`` to ``u_xbar/hist_rsp_data[388]``,
  -176.1 ps). The second is ``scan_in[8]`` into ``u_lane2/in_seq_q[1]``,
  -164.2 ps in func at SS, a path inside the lane that sign-off's view of
  the lane does not hold; it is not traced.
- The worst hold paths at SS run from ``u_lane1/hist_floor_row`` into
  ``u_ingress/candidate_row`` (-65.2 ps), where sign-off, on the lane's
  timing view, reads -23.7 ps for the same class; at FF from
  ``s_axis_tkeep[0]`` into ``u_ingress/port_keep[0]`` (-31.4 ps), sign-off's
  class too.

Not run
-------

The static IR, SLVT share and utilization checks, the power runs, the scan
flush and the four-state simulation were not run on this route.
