Top run 46: the ECO with the clock trunk held fixed
===================================================

From a clean checkout at commit d72a3a7, ``make signoff`` stopped at sign-off's
parasitics of the top ECO's route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress/arrive\[170\]$_DFF_P_/SE does not have access point
   FAIL  parasitics   0 of 3 items passed, 224 s
   fail SS: 1 of 45638 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_2_out

The DRT-1231 line is the end of the ECO's first routing round. The round's rule
(``flow/top/route_clean.tcl``) lists that pin's net, exits with status 3, and the
next round routes the net again from the same database, so it did not stop the
flow. The open trunk net did: run 42's ECO (``runs/top_42_eco.rst``) left the same
net open at pin channel 1's station. The ECO's rounds keep the trunk's route as
ROUTED wiring, so the router's repair passes may rip it up like any other net, and
there they moved it beside the ECO's new cells, broke the M6 rule that a wide
shape be a rectangle, and left a gap. Sign-off extracts no parasitics for an open
net, and the second ECO needs that extraction, so ``make`` stopped with status 2.

Fix
---

Commit 8e9101a keeps the route's trunk through the ECO:

- ``flow/top/fix_trunk.py fix`` writes each trunk net (the nets under the
  ``clock_trunk`` rule) back from the route's DEF with the wire type FIXED,
  after the ECO's session and before its rounds. The router reads a FIXED wire as
  its net's final route and works round it. The step fails unless each rewritten
  wire has exactly the length of the wire in the database.
- ``flow/top/fix_trunk.py check`` compares each trunk net's segments, vias and
  rectangles in the rounds' DEF with the route's, after the rounds of both ECOs,
  and fails on any difference, with the items lost and added.
- ``flow/lane/eco.tcl`` no longer upsizes a clock driver that sits on a trunk
  net, and stops if any cell on a trunk net would change, because that net would
  lose its wire. The lane has no trunk, so its ECOs do not change.

The DEF reading and wire writing moved from ``flow/top/straighten_trunk.py`` into
``flow/top/trunk_wire.py``, which both scripts import.

Trials of the new step
----------------------

On the platform's ``gcd`` design, routed by the installed flow outside the
repository, with two signal nets (``net36``, ``_163_``) put under a rule named
``clock_trunk``:

=========================================================  ==========================================
input                                                      result
=========================================================  ==========================================
``fix`` on the routed database and its DEF                 both wires FIXED, lengths unchanged
detailed route after stripping 141 other nets' wires       ``check`` PASS, both nets as routed
``check`` with one M2 segment of ``net36`` deleted         FAIL, 1 item lost at (6.831 7.443) um, exit 1
``fix`` from the same edited DEF                           FAIL, 38141 DBU in the database, 38087 written
=========================================================  ==========================================

On run 46's route (below), ``fix`` rewrote the six trunk nets with their lengths
unchanged (30 to 240 items each), and ``check`` of a DEF written from the fixed
database against the route's DEF passed.

The route
---------

The build folder was empty (a new machine), so the top was built from synthesis
at commit d72a3a7 with ``make top-route TOP_ROUTE_THREADS=14``; the lane was not
rebuilt. The shift constraints now budget ``test_mode``, so the tree, repair and
route stages repaired the clock gates' SE pins too.

.. code-block:: text

   route: repaired at global route: SS setup -86.8 ps, hold -90.0 ps
   route: repaired at global route: FF setup 154.0 ps, hold -150.6 ps
   route: repaired at global route: setup tns -1730.3 ps
   detailed route: 44120 15679 13474 4226 2460 1684 1277 994 727 496 140 59 violations in 12 passes (2 h 23 min)

Of the 59 violations, 49 lie in pin channel 1 at x 172.6 to 178.2 um and y 171.7 to
174.4 um, among pair 1's history selects and the egress, just south of the
channel's clock station, on M2 to M4. Seven lie at x 300 to 320 um, four of them
``Rect Only`` on ``clock_trunk_1_out``'s M6 wire at x 304.1 to 304.3 um. With the
trunk FIXED, the ECO's rounds cannot repair those four.

The ECO
-------

``make top-eco TOP_ROUTE_THREADS=14`` on this route, with sign-off's parasitics of
it (``signoff run --only parasitics -D final=7_route``). The session:

.. code-block:: text

   eco: before: SS setup -151.0 ps, hold -46.9 ps
   eco: before: setup tns -6721.7 ps
   eco: 84 port buffers
   eco: 0 clock drivers upsized        (the eight bank clock gates, ICGx4, have no larger size)
   [INFO RSZ-0051] Resized 433 instances: 284 up, 2 up match, 0 down, 147 VT
   [INFO RSZ-0032] Inserted 28 hold buffers.
   eco: 371 new or resized cells
   eco: 1040 nets touched, 928 wires removed
   eco: after, estimated on the rerouted nets: SS setup -67.0 ps, hold 5.0 ps
   fix trunk: 6 trunk nets fixed

No cell on a trunk net changed. As on run 38, the estimate at the end counts the
rerouted nets from the ECO's global route and is no sign-off figure.

Its detailed routing
--------------------

- Round 1 stopped 17 minutes into its first pass, at 70% with 5,584 violations, on a
  pin with no access point (``DRT-1231``, ``u_ingress/candidate_row[95]`` SI, a flop
  in the north strip at (290.7, 226.0) um, away from the trunk); the round's rule
  routes its net (``u_ingress/_00376_``) anew in the next round.
- Round 2 ran nine passes with 8,352, 1,359, 1,041, 308, 119, 57, 47, 47 and 15
  violations. The 15 left (shorts, end-of-line spacing and keep-out on M3 and
  M4) all lie at x 174.3 to 175.4 um, y 173.2 to 173.8 um, in pin channel 1.
  The four ``Rect Only`` markers on ``clock_trunk_1_out`` are no longer listed,
  although its wires did not change. The router apparently stops reporting a
  FIXED net's own rule markers, so they are presumably still in the layout.

The trunk check after the rounds, then sign-off's parasitics of the ECO's route,
the step at which ``make signoff`` had stopped:

.. code-block:: text

   clock_trunk_2_out: 240 items as routed
   fix trunk: check PASS, 0 of 6 trunk nets differ from build/rec_top/7_route.def in build/rec_top/8_eco_route.odb.def
   signoff run signoff/rec_top.toml --only parasitics -D final=8_eco_route --out build/signoff/rec_top_eco_spef
   PASS  parasitics   3 of 3 items passed, 460 s

The second ECO then started. Its session warns of 37 SPEF lines whose nets it
cannot find (``STA-1650``), all on nets that the route stage's gate cloning named
``clone_1_u_ingress/...`` and ``clonenet_1_u_ingress/...``. The slash in those
flat names reads as a hierarchy divider. Those nets are timed there without
their extracted wires.

The second ECO
--------------

The session was stopped with the session of 2026-12-29 and ran again from the
first ECO's route with ``make top-eco TOP_ROUTE_THREADS=7`` (beside the lane's
route at 8 threads). With sign-off's parasitics of the first ECO's route, FF
alone:

.. code-block:: text

   eco: before: FF setup 95.7 ps, hold -15.2 ps
   eco: 64 new or resized cells
   eco: 128 nets touched, 0 wires removed
   eco: after, estimated on the rerouted nets: FF setup 95.7 ps, hold 5.0 ps

Its first round routed clean in six passes (168, 35, 30, 17, 17 and 0
violations, 1 h 18 min at 7 threads): the 15 violations that the first ECO
left in pin channel 1 were repaired with it. The trunk check passed again
(``fix trunk: check PASS, 0 of 6 trunk nets differ from build/rec_top/7_route.def
in build/rec_top/8_eco2_route.odb.def``).

The threshold swap
------------------

On its own extraction of the routed database (not sign-off's), ``vt_swap.tcl``
stepped 13,332 cells (SLVT from 28.2% to 17.9% of 41,364 cells; cell leakage at
SS from 1.7344 to 1.2581 mW, the SRAMs' 1.0312 mW apart):

.. code-block:: text

   vt_swap: before: SS setup -75.9 ps, tns -1304.7 ps, FF hold -151.0 ps, SS hold -97.1 ps
   vt_swap: after: SS setup -69.0 ps, tns -771.6 ps, FF hold -135.4 ps, SS hold -75.6 ps
   vt_swap: after: 41364 cells, SLVT 17.9%, LVT 13.1%, RVT 69.0%, 46 slew and capacitance violations

Its repair left 42 paths below its margin; the worst are ``scan_out[9]``
(-69.0 ps) and clock gate enables. Its hold figures disagree with the second
ECO's session, which read -15.2 ps at FF on sign-off's parasitics before its
repair; only sign-off's timing on the final database settles them.

Sign-off's checks on the final database
---------------------------------------

``signoff run signoff/rec_top.toml --only parasitics,slack,electrical,clocks,routing,placement,grid,corners,equiv,macros
--out build/signoff/rec_top_pre -j 3`` on ``8_eco.odb`` at commit 64ca689 (31 min):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 46 pins over; worst u_egress/_12400_/A2 0.435 ns (at most 0.32)
           fail slew/func/TT: 14 pins over; worst u_ingress/_08152_/B 0.3674 ns (at most 0.32)
           fail slew/func/FF: 14 pins over; worst u_egress/_10392_/A1 0.3646 ns (at most 0.32)
           (shift: the same pins)
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   OPEN  slack        28 of 33 items passed
           fail setup/func/SS: -0.062568 ns, u_ingress/queue_tail_valid$_SDFF_PP0_/QN to clone_1_u_ingress/_12668_/ENA; 24 of 20626 endpoints miss, by 0.5529 ns in all
           fail output_setup/func/SS: -0.06894 ns, u_lane2/scan_out[1] to scan_out[9]; 9 of 397 endpoints miss
           fail hold/shift/SS: -0.027377 ns, test_mode to u_regs/_3533_/SE; 2 of 18615 endpoints miss
           fail hold/shift/TT: -0.030916 ns, test_mode to u_regs/_3533_/SE; 14 of 18615 endpoints miss
           fail hold/shift/FF: -0.032294 ns, test_mode to u_regs/_3533_/SE; 45 of 18615 endpoints miss
   PASS  macros       11 of 11 items passed
   OPEN  routing      4 of 13 items passed
           59 markers (Metal Spacing 34 on M6 and 12 on M7, Corner Spacing 4, end-of-line
           spacing 4, Rect Only 4, one short), every one on clock_trunk_1_out (26) or
           clock_trunk_2_out (33)
   PASS  clocks       13 of 13 items passed

Func hold now passes at every corner, and so do the ports' buffers and every clock
item. The three threshold-swap figures above (its own extraction) were pessimistic
against these.

The same routing check on the route before the ECO (``-D final=7_route --out
build/signoff/rec_top_pre7``, 21 min) reads 59 markers as well: 51 in pin channel 1
(x 172.6 to 202.1 um) and 8 on ``clock_trunk_1_out`` (four Rect Only, three spacing
markers and the short to ``net2103``, all at x 299.5 to 304.3 um). The ECOs repaired
the 51 in the pin channel and left 51 new markers between the two trunk nets and the
signal wires that their rounds routed beside them, along the trunk's M6 run at y 175.2
to 175.4 um and its M7 risers.

The ECO's rounds routed with the trunk held as FIXED wiring and reported no
violation, and the router's own check (``drt::check_drc``) on the final database in a
box of x 170 to 200 um, y 170 to 180 um finds none of the 17 trunk markers that
sign-off's routing check reads there. Sign-off's check reads the nets back from DEF
first. The trunk's wire in the database is the route's, opcode for opcode, except for
its wire type, and setting it back to ROUTED does not change the router's count. So the
router's view of the FIXED trunk's neighbours, during the rounds and in its check,
differs from sign-off's; why was not found. Until it is, the ECO's rounds route signal
wires closer to the trunk than the layers' spacing allows.

Not run
-------

When this section was written, the lane was being rebuilt (its route had not
finished). So the top's GDS, sign-off's drc, lvs, power, drop and level checks, the
function, mutant and gate-level checks, the own checks and ``make signoff`` as a whole
had not run on this database.
