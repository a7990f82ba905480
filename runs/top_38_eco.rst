Top run 38, ECO: the top's ECO on run 38's route, and sign-off's checks on its route
=====================================================================================

The ECO stage (``make top-eco``) ran on run 38's routed database in run 38's
checkout, moved to commit aa7be6d (the port rules below), at 10 threads,
with the parasitics of sign-off's run on the route
(``build/signoff/rec_top_spef/parasitics``). Its session loads SS alone.

The ECO's session
-----------------

.. code-block:: text

   eco: before: SS setup -159.8 ps, hold -5.4 ps
   eco: before: setup tns -18114.8 ps
   eco: 65 port buffers
   repair_design: 417 buffers inserted in 277 nets, 14 resized
   eco: 0 clock drivers upsized
   repair_timing -setup: 565 endpoints, -130.4 ps after repair_design, -60.7 ps at its end;
     945 resized (506 up, 439 threshold), 13 cloned, no buffer inserted
     (RSZ-0075 "makeBufferedNet failed" on 113 drivers, among them the history's read selects)
   repair_timing -hold: 54 endpoints, 64 hold buffers, +5.6 ps
   eco: 1237 new or resized cells
   eco: 2820 nets touched, 2261 wires removed
   eco: after, estimated on the rerouted nets: SS setup -60.7 ps, hold 5.6 ps

- The port rule of commit aa7be6d counts the hold repair's delay buffers
  (HB*) as a port's buffer and buffers outputs driven by logic: 65 ports,
  against 357 with BUF* alone.
- The incremental global route took about 4 minutes (run 35's trial: 53).

Detailed route
--------------

One round of nine passes (``route_clean.tcl``):

=====  ==========
pass   violations
=====  ==========
0      21,004
1      2,965
2      2,266
3      347
4      95
5      52
6      51
7      51
8      11
=====  ==========

The round ended with 11 violations, against the route's 86.

Threshold swap
--------------

The swap (``flow/common/vt_swap.tcl``, SS and FF loaded) read
``SS setup -828.8 ps, FF hold -168.0 ps`` from its own extraction and
stopped at its last report, looking up the flavour of ``u_lane2`` (a driver
over a limit that is no swap candidate). Commit 21d5592 reports such a
driver as not swapped. No ``8_eco.odb`` was written.

Sign-off's checks on the ECO's route
------------------------------------

``signoff run signoff/rec_top.toml --only parasitics,corners,slack,clocks,electrical,power,ir
-D final=8_eco_route --out build/signoff/rec_top_eco_route``:

.. code-block:: text

   setup/func/SS fail -0.82882 ns, u_egress/fifo_read_select[0] to u_egress/m_axis_tdata[244];
     438 of 20626 endpoints miss, by 44.13 ns in all
   setup/func/TT fail -0.4287 ns; setup/func/FF fail -0.20284 ns
   hold/func/SS fail -0.00631 ns (8 endpoints); hold/func/FF and hold/shift/FF fail -0.005664 ns (6)
   slew/func/SS fail 261 pins over; worst g_pair[1].u_history/_1851_/C 1.193 ns (at most 0.32)
   port_buffers fail 17 ports meet logic with no buffer or pad between: s_axil_aresetn, scan_in[0] ...
   drop/VDD pass 1.5898 %; drop/VSS fail 2.1135 % at clkbuf_0_u_ingress/_06645_ (252.99, 176.58)
   clocks: 13 of 13 items pass (clock pin slew 49.3 ps)
   figures: power_mw=64.672

Against the route before the ECO (run 38): setup at SS from -159.8 ps to
-828.8 ps, slew from 523 pins up to 504.8 ps to 261 pins up to 1.193 ns,
port buffers from 80 ports to 17, hold from -9.8 ps to -6.3 ps.

Failing setup endpoints at SS by class (``sta.tsv``):

=====================================================  ==================  ==================
class                                                  before the ECO      after the ECO
=====================================================  ==================  ==================
gather chain into ``u_xbar/hist_rsp_data``             293, -150.3 ps      235, -439.8 ps
``u_xbar/request_row`` into the pairs                  7                   120, -256.7 ps
egress read select into ``m_axis_tdata``               34, -159.8 ps       18, -828.8 ps
=====================================================  ==================  ==================

Why the ECO made setup worse
----------------------------

The worst path after the ECO runs through the buffers that the ECO's
``repair_design`` put on long nets:

.. code-block:: text

   u_egress/wire10553/Y (BUFx2)     86.7 fF   slew 569 ps    113 ps   (at x 96 um; loads at x 133 to 186 um)
   u_egress/_10701_/Y (OAI22x1)     31.9 fF   slew 567 ps    643 ps   (to wire10540, 35 um away)
   u_egress/wire10540/Y (BUFx2)     37.4 fF                  218 ps

A BUFx2 driving 86.7 fF over three loads within 90 um, and 31.9 fF on a net
to a cell 35 um away, are nets that the incremental global route took a
long way round the south strip, the route's most congested place (30 of its
86 violations). ``repair_design`` sized the buffers on placement estimates
of the new nets. The setup repair inserted no buffer on the critical nets.

Conclusions:

- An ECO that re-routes nets in the strips after the route cannot close the
  top's setup.
- The estimates after the ECO (-60.7 ps) counted the rerouted nets' old
  parasitics.
- The setup repair has to be finished before the detailed route, on
  estimates that agree with sign-off (commit 7b9e13e, the per-layer fit).
- The egress read select's gates have to stay out of the strip (commit
  1319a22, the FIFO's placement pass).

Not done
--------

No second ECO, GDS, DRC or LVS has run on this route.
