Top run 45: the AXI4-Lite reset mend and shift timing of the gated flops
========================================================================

Run 45 takes the top through its flow again from synthesis after two changes:

- ``rec_clocks`` takes the synchronized ``s_axil_aresetn`` at every edge of a
  core reset (commit 9847913), an RTL change in the top after the freeze;
- the shift constraints leave ``test_mode`` free (commit 21635e6), and budget it
  with the scan inputs (commit 7b56502).

The build folder was empty at the start (a new machine), so the top was built
from synthesis with ``make top-route TOP_ROUTE_THREADS=7`` at commit 21635e6, and
the lane was rebuilt from committed files beside it with ``make lane-route
lane-eco lane-gds lane-abstract lane-report``. The top reads the committed lane
views. The tree, repair and route stages read the shift constraints of commit
21635e6, in which ``test_mode`` was free but had no input delay. Commit 7b56502
only adds the scan inputs' budget on ``test_mode``, which reaches the 13 RTL clock
gates' SE pins and the gates that synthesis inferred, so the stages' stamps were
held (``make -o``) rather than run again.

Four-state reset with ``rst_n`` alone
-------------------------------------

``make fourstate-rtl`` runs the four-state reset simulation on the top's RTL, the
lanes included, elaborated by Yosys (``scripts/fourstate_rtl.tcl``), once with both
resets and once with ``rst_n`` alone and ``s_axil_aresetn`` high throughout.
Icarus reads neither the RTL's concurrent assertions nor its packed-array
parameters, hence the elaboration. Its multiplexers pass an unknown select on as
unknown where the RTL's ``if`` would take the else branch, so the run is the more
pessimistic of the two. On the RTL before the mend (commit 60b5af3):

.. code-block:: text

   both resets:   CHECKED 11 control outputs over 400 cycles, 0 unknown    FOURSTATE PASS
   rst_n alone:   UNKNOWN s_axil_bvalid = x at cycle 5 after the reset
                  UNKNOWN s_axil_rvalid = x at cycle 5 after the reset
                  CHECKED 11 control outputs over 400 cycles, 790 unknown  FOURSTATE FAIL

The cause was ``axil_take = divide | axil_reset | axil_wait[2]``: with
``s_axil_aresetn`` high, all three are 0 through a core reset, so an unknown
``axil_reset`` selected itself, and at the release it made ``lite_reset`` unknown
for good. With ``core_reset`` added to ``axil_take`` both runs pass with no unknown
output. The run holds every other input at 0, so it sends no traffic. The twelve
testbench runs pass on the mended RTL (``tb/run.sh``, 10.2 s).

Flat shift timing of the gated flops
------------------------------------

The flat check now asks, in shift, for a timed setup and hold path through every
lane copy's ``scan_in`` and ``scan_out`` pin. On the placed top (``5_stitch.odb``)
and the stitched lane, with placement parasitics and ideal clocks:

.. code-block:: text

   test_mode held at 1 (the constraints before commit 21635e6):
     flat_timing: 32 lane scan pins, 64 checks without a timed path
     flat_timing: FAIL 64 lane scan connections untimed in shift at SS
   test_mode free:
     flat_timing: 32 lane scan pins, 0 checks without a timed path

Flow
----

.. code-block:: text

   placement        SS setup -66.5 ps, tns -1611.5 ps (3_place reports)
   tree             SS flat clk 472.5 to 638.4 ps (skew 165.9 ps), FF 330.1 to 450.8 ps (120.8 ps)
   tree repair      SS setup -102.2 ps, tns -1909.2 ps
   global route     SS setup -92.4 ps; after the slew repair tns -5248.4 ps;
                    after the setup repair -87.2 ps, tns -1762.9 ps (run 44: -42.7, -120.7)
   detailed route   43484 15556 13432 4295 2277 1399 978 772 555 345 55 35 violations, passes 0 to 11

The route ends with 35 violations, against 74 in run 44 and 120 in run 43 (the
keep-out at the north lanes' gap, commit 8603c07, is in this run's flow too).
The markers were not sorted by region in this session. The route's picture is
``runs/top_45_route.png``. No ECO, GDS, DRC or LVS has run on this route.

Sign-off's checks on the route (before any ECO)
-----------------------------------------------

``signoff run signoff/rec_top.toml --only parasitics,corners,slack,clocks,electrical,power,ir
-D final=7_route --out build/signoff/rec_top_route -j 4`` at commit 80d59f0, so with
the shift constraints of commit 7b56502:

.. code-block:: text

   PASS  parasitics, corners
   OPEN  slack 25 of 33
     setup/func/SS   -109.5 ps, g_pair[0].u_history/select_half[1] to u_xbar/hist_rsp_data[386];
                     171 endpoints, 4.59 ns in all             (run 44: -135.7 ps, 232, 9.457 ns)
     output_setup    -49.9 ps, u_lane2/scan_out[3] to scan_out[11]; 8 endpoints
     hold/func       -36.0 ps at SS (bank_address into the next pair's bank_address SI), -11.6 ps at TT,
                     -23.2 ps at FF (select_half into u_ingress/candidate_row SI)
     hold/shift      -39.9 ps at SS, -42.2 ps at TT, -39.0 ps at FF; 28, 47 and 52 endpoints,
                     the worst test_mode to u_regs/_3533_/SE
   OPEN  electrical 6 of 13: slew 65 pins at SS (worst 433.8 ps, u_egress), 10 at TT, 4 at FF;
                     81 ports with no buffer (no ECO ran)
   FAIL  clocks 13 of 14: every clock item passes, port register skew among them;
                     the pending row rec_top:clocks was stale and is removed
   ERROR power, ir: macro rec_lane: there is no file build/rec_lane/rec_lane.gds

Power and drop did not run: the lane's rebuild was stopped after its route to
free the cores for the top's, so the lane has no GDS in this build. The shift
hold misses at the clock gates' SE pins are new: they are timed only since
``test_mode`` is free and budgeted from 0 ns at the mean clock arrival, and the
route stage, which read the constraints without that budget, did not repair
them.

Own checks on the route
-----------------------

The lane's routed database before its two ECOs (``build/rec_lane/8_route.odb``)
stands in for its final one, which this build does not have. Its netlist differs
from the signed-off lane's by the ECOs' sizing and buffers.

.. code-block:: text

   make build/impl/flat/shift_SS.txt build/impl/flat/shift_FF.txt (and func_*) TOP_FINAL=7_route
                    IMPL_LANE_ODB=build/rec_lane/8_route.odb
   flat_timing: 32 lane scan pins, 0 checks without a timed path          (SS and FF)
   shift SS         setup +733.2 ps, hold -47.0 ps  u_lane3/hist_floor_row[23] to u_ingress/candidate_row[95]
   shift FF         setup +792.3 ps, hold -23.2 ps  u_egress/order[1064] to u_ingress/p2_seq[5];
                                                    u_ingress/in_data[169] to u_lane2/in_data_q[169] -16.7 ps
   func SS          setup -109.5 ps, hold -47.0 ps
   func FF          setup +76.4 ps, hold -23.2 ps

   make fourstate-top TOP_FINAL=7_route VERIFY_LANE_ODB=build/rec_lane/8_route.odb
   both resets      CHECKED 11 control outputs over 400 cycles, 0 unknown   FOURSTATE PASS
   rst_n alone      CHECKED 11 control outputs over 400 cycles, 0 unknown   FOURSTATE PASS

The flat shift check now times the scan connections between the lanes and the
top, and it finds hold misses on them (the lane's flops into the ingress, the
ingress into lane 2). Run top_42's "shift met at SS, hold -22.8 ps at FF" timed
no gated flop and is replaced by these figures. The misses are listed in
``signoff/pending`` (``top_flat_timing``, ``rec_top:slack``).

Not run on this route: the ECO, GDS, DRC, LVS, sign-off's routing check, power
and drop, the own clock check (``make impl-clock-top``), the scan flush, and the
lane's ECOs and views in this build.
