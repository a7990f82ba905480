Lane ECO attempts 1 to 5: timing and electrical repair on the routed lane
=========================================================================

The ECO stage (``make lane-eco``, ``flow/lane/eco.tcl``) reads the routed lane
of run lane_13b with the SS and FF parasitics of lane sign-off run 01, one
file a corner. Its timing then equals sign-off's:

.. code-block:: text

   eco: before: SS setup -15.9 ps, hold -0.2 ps
   eco: before: FF setup 326.5 ps, hold -8.7 ps
   eco: before: setup tns -73.2 ps

=======  ===========================================  ==================================================
attempt  edits                                        outcome
=======  ===========================================  ==================================================
1        setup and hold repair (166 hold buffers),    stopped at detailed routing with DRT-1231 on
         649 nets touched                             ``u_pack/stash[16]/SE`` (no access point)
2        as 1, with a buffer on every bare input      stopped by an error in the port loop (STA-0100),
         port, slew repair with the test inputs free  then stopped by hand for attempt 3
3        as 2 (4 port buffers, 13 buffers on the      global and detailed routing ran; violations after
         scan enable tree, 308 hold buffers), and     each pass were 19,526 and 2,201, then DRT-1231 on
         the wires of every neighbour within 0.5 um   ``u_verify/u_hist_align/window_lo[133]/SE`` in
         of a rerouted pin removed (20,093 nets)      the third pass
=======  ===========================================  ==================================================

Every stop is a scan-enable pin of a scan flop that the original route
reached. Repairing the scan enable tree reroutes nets with thousands of
pins, and taking the wires off their neighbours makes the ECO close to a new
detailed route. The cause of the missing access points was not found. The
lane's routed database without the ECO (``8_route.odb``) stays the final one,
and the ECO stage stays out of ``make signoff`` until it completes.

Attempt 4
---------

Attempt 4 (``make lane-eco``, eco.tcl as of commit f39424f, sign-off run
01's parasitics copied to ``build/rec_lane/spef_01``) changed three things:
the clock buffers whose register clock pins reach 57 ps at SS take the next
size (four BUFx16f to BUFx24, for the clock-pin slew miss), new and resized
cells are legalized with a site of padding on each side, and no neighbour's
wires are removed. Detailed routing runs in ``flow/lane/eco_route.tcl``, one
round a session; a round that stops at DRT-1231 names the pin, and the next
round starts from the globally routed ECO database with that pin's net
routed anew as well.

.. code-block:: text

   eco: 4 port buffers
   [INFO RSZ-0038] Inserted 13 buffers in 10 nets.
   eco: 4 clock drivers upsized
   [INFO RSZ-0051] Resized 18 instances: 1 up, 0 up match, 0 down, 17 VT
   [INFO RSZ-0032] Inserted 320 hold buffers.
   eco: 359 new or resized cells
   eco: 718 nets touched, 381 wires removed
   eco: after, estimated on the rerouted nets: SS setup 6.8 ps, hold 10.6 ps
   eco: after, estimated on the rerouted nets: FF setup 332.2 ps, hold 5.0 ps

=======  ===========================  ==============================================
round    nets routed anew besides     stop
         the touched ones
=======  ===========================  ==============================================
1        none                         DRT-1231 on ``u_pack/stash[16]/SE`` (pass 0)
2        net3430                      DRT-1231 on ``u_verify/u_hist_align/window_lo[133]/SE``
                                      (pass 2, after 2,343 and 923 violations)
3        net3430, net3390             DRT-1231 on ``in_data_q[186]/SI`` and
                                      ``u_pack/stash[45]/SE`` (pass 2)
=======  ===========================  ==============================================

Each round found new pins, all on scan flops' SE and SI pins of nets that the
ECO had not touched, and each took about 25 minutes, so the rounds were
stopped in the fourth.

Attempt 5
---------

Attempt 5 routes every signal net anew along the kept global route
(``ECO_REROUTE_ALL = 1``), from attempt 4's globally routed database; the
clock nets keep their wires. Round 1 removed 50,700 wires.
Round 1 ran the whole detailed route along the kept global route and ended
clean in 1 h 8 min on 8 threads:

.. code-block:: text

   eco route: round 1, 0 listed nets, 50700 wires removed
   [INFO DRT-0199]   Number of violations = 18772.
   [INFO DRT-0199]   Number of violations = 2562.
   [INFO DRT-0199]   Number of violations = 1878.
   ...
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:09:10, elapsed time = 01:07:37, memory = 15618.69 (MB), peak = 18558.35 (MB)
   [INFO DPL-0001] Placed 182703 filler instances.

The ECO database (``8_eco.odb``) is now the lane's final one
(``LANE_FINAL``): the GDS, the views and sign-off are taken from it, and
``make signoff`` runs the ECO after the route, with the parasitics of a
``signoff run --only parasitics`` on the routed database.
