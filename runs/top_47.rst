Top run 47: the ECO with guard rectangles over the fixed clock trunk
====================================================================

Run top_46's ECO held the clock trunk as FIXED wiring, and sign-off's routing
check then read 51 markers between the trunk's wide M6 and M7 wires and signal
wires that the ECO's rounds had routed beside them, which the router reported
neither in its rounds nor in ``drt::check_drc`` (``runs/top_46.rst``).

Cause and mend
--------------

The detailed router reads a wire's path segments from the database at the
layer's default width and passes over the rule that the wire was written under.
A 0.16 um trunk segment that the router did not route in the same session is
0.032 um wide to it, so it held other nets to the default spacing from that
line, 32 nm from the wire's real edge. Commit 5d79332 writes a guard rectangle
of each wide segment's own shape into the trunk's FIXED wire before each ECO's
rounds (``flow/top/fix_trunk.py fix``, both ECOs), holds the rounds' trunk
against the route's with the guards (``check``), and takes the guards off
after it (``restore``), which also writes the DEF again.

Trial on the platform's ``gcd``, routed by the installed flow outside the
repository, with two nets (``net36``, ``_163_``) under a rule named
``clock_trunk`` at twice the layers' widths:

============================================================  ==============================================
input                                                         result
============================================================  ==============================================
``drt::check_drc`` on the widened route, no guards             5 markers, none on the two nets
the same with the guards                                       231 markers, 226 on the two nets
other signal wires stripped, 20 passes, trunk without guards   router: 0 violations; judged with guards: 194
                                                               markers (130 metal spacing)
the same, trunk with guards                                    router: 16 violations; judged with guards: 71
                                                               (15 metal spacing, 41 the nets' own Rect Only)
``check`` on the guarded route's DEF                           PASS
``check`` with one rectangle deleted from that DEF             FAIL, 1 item lost, exit 1
``restore`` on a database without guards                       FAIL, 25908 DBU against 51756, exit 1
``restore`` on the guarded route                               net36: 30 rectangles in the DEF (151 with guards)
============================================================  ==============================================

The layout
----------

The machine was new and its build folder empty. From commit 771cdc0 (the
stages before the ECO are the same at 5d79332), ``make top-route`` (10 threads)
and ``make lane-route lane-eco lane-gds lane-abstract lane-report`` (8 threads,
at the lowest priority once the top's detailed route had started) ran side by
side from synthesis.

The route
~~~~~~~~~

.. code-block:: text

   route: repaired at global route: SS setup -88.2 ps, hold -90.2 ps
   route: repaired at global route: FF setup 154.3 ps, hold -121.2 ps
   route: repaired at global route: setup tns -1783.8 ps
   detailed route: 44254 16497 13906 4493 2536 1590 1325 1043 648 297 45 15 violations in 12 passes (2 h 39 min)

Sign-off's routing check of the route (``signoff run signoff/rec_top.toml
--only routing -D final=7_route --out build/signoff/rec_top_routing7 -j 2``,
30 min) reads the same 15 markers: 4 shorts on M2 (three in the egress at x 193
um, y 222.6 to 223.7 um, one at (167.4, 126.4) um), M3 end-of-line and spacing
markers at (188.0, 224.6) and (175.8, 174.2) um, one V4 cut spacing at (176.3,
172.5) um, and one M6 metal spacing on the trunk net ``clock_tap_lanes_1_3_out``
at (268.24, 168.82) um. Run 46's route had 8 markers on ``clock_trunk_1_out``.

The picture is ``runs/top_47_route.png``.

The ECO
~~~~~~~

``make top-eco`` (10 threads) on this route, with sign-off's parasitics of it:

.. code-block:: text

   eco: before: SS setup -161.4 ps, hold -8.5 ps
   eco: before: setup tns -4457.0 ps
   eco: 84 port buffers
   eco: 0 clock drivers upsized        (the eight bank clock gates, ICGx4, have no larger size)
   eco: 326 new or resized cells
   eco: 917 nets touched, 821 wires removed
   eco: after, estimated on the rerouted nets: SS setup -59.9 ps, hold 5.2 ps
   fix trunk: 6 trunk nets fixed, 68 guards

The estimate at the end counts the rerouted nets from the ECO's global route and
is no sign-off figure.

Its detailed routing, with the guards:

- Round 1 stopped 23 minutes into its first pass, at 80% with 5,757 violations,
  on a pin with no access point (``u_egress/fifo[1262]`` SE, net ``net5116``),
  which the round's rule routes anew in the next round, as on run 46.
- Round 2 ran nine passes with 7,477, 1,568, 1,162, 375, 219, 152, 88, 68 and 67
  violations (1 h 19 min at 10 threads). None of the 67 names a trunk net. 65 lie
  in pin channel 1 at x 165 to 185 um, y 165 to 185 um, among pair 1's history
  selects and the egress, where run 46's first ECO left 15; two lie at (151.1 and
  151.3, 126.5) um. They are shorts (25) and end-of-line, cut and metal spacing
  markers on M2 to M7.
- ``fix_trunk.py check`` passes: the six trunk nets are as routed, with their 68
  guards. ``restore`` took the guards off with every net's length as routed.

Sign-off's routing check of the first ECO's route (``signoff run
signoff/rec_top.toml --only routing -D final=8_eco_route --out
build/signoff/rec_top_routing_eco -j 2``, 26 min) reads 68 markers, 4 of 26 items
passing. One is on a trunk net: the M6 spacing on ``clock_tap_lanes_1_3_out`` at
(268.24, 168.82) um that the route already had. The other 67 are the router's 67
between signal nets. So the ECO's rounds added no marker on the trunk, where run
46's added 51; they left 67 between signal nets, where run 46's first ECO left 15.

The second ECO (hold at FF) touched 171 nets, its estimate read FF hold 5.0 ps
on the rerouted nets, ``fix`` wrote the same 68 guards, and its first round's
pass 0 ended with 278 violations; it was still routing when this was written.

Not run on this layout when this was written: the rest of the second ECO, the
threshold swap, the top's GDS, sign-off's other checks and ``make signoff``.
