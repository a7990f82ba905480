Top trunk rule through routing
==============================

The top's clock trunk (the four trunk buffer outputs and the two lane taps,
``clock_trunk_0_out`` to ``clock_trunk_3_out`` and
``clock_tap_lanes_0_2_out``, ``clock_tap_lanes_1_3_out``) is drawn under
the rule ``clock_trunk``, 0.16 um wide on M6 and M7. Up to run 23 the route
stage took every rule off before its global route, so the trunk was routed
at the default 0.032 um and partly on M4 and M5, and the lane ``clk`` pins
arrived about 100 to 200 ps later than the tree stage had placed them. The
route stage now keeps the trunk's rule through global and detailed routing.
The trials below ran on a copy of run 23's tree database (``6_cts.odb``)
with the lane views of that run, at two to four threads.

Cause
-----

The tree database carries two kinds of rules. The trunk's rule is on the six
trunk nets. The tree builder adds rules of its own by default, 122 rules
named ``CTS_NDR_*`` of default width and twice the spacing, on 240 nets of
the local trees. The global router charges a net under a rule the tracks its
pitch covers (half the rule's width, its spacing and half the default width,
over the layer pitch), and it needs those tracks free on one layer of an
edge. Where no layer has them, it charges the net a hundred times over. After
the last congestion iteration it gives up the rule of the most congested
net, or of several (``GRT-0273``), in its own cost only, and starts the
iterations again. The same charge counts toward the edge usage limit that
``GRT-0228`` checks.
With the builder's 240 nets on, a congested route gives rules up a net at a
time, a full round of 20 iterations each, which is why the stage used to take
all rules off. Run 19's record puts its ``GRT-0228`` down to the trunk's rule,
but the builder's rules were on in that route as well. With them off, the
trunk's rule alone never stopped the router in the trials below.

A trunk wire of 0.16 um with 0.144 um of spacing covers four tracks of M6 or
M7 (pitch 0.064 um). With the 0.072 um that the layers' spacing table asks
of any wire over 0.033 um it covers three.

Fix
---

The route stage (``flow/top/route.tcl``) now takes off only the builder's
rules and keeps ``clock_trunk``. Before the global route it narrows the
trunk rule's spacing on its wide layers to ``TOP_TRUNK_ROUTE_SPACING``
(0.072 um, ``flow/top/backend.mk``). The width stays 0.16 um. The rule in
the tree stage itself is unchanged.

Trials
------

Every global route below used the stage's settings: M2 to M7, clock nets on
M6 and M7, no adjustment, 20 congestion iterations with
``-allow_congestion``, after ``pin_access``.

==========  ============================  ==============================================  ============
trial       rules in the route            result                                          route time
==========  ============================  ==============================================  ============
run 23      none                          ended, no overflow after repair                 not logged
``t1``      trunk at 0.144 um (4 tracks)  ``GRT-0273`` on ``clock_tap_lanes_1_3_out``     over 25 min,
            with builder's off            after round 1 and on ``clock_trunk_2_out``      stopped
                                          after round 2, stopped in round 3
``t2``      trunk at 0.072 um (3 tracks)  ended, no overflow, ``GRT-0273`` on             16.5 min
            with builder's off            ``clock_trunk_2_out`` after round 1
``tf1``     trunk alone at 0.144 um,      ``GRT-0273`` on ``clock_trunk_2_out``,          1.5 min
            every other net held out      detailed route clean after two passes
==========  ============================  ==============================================  ============

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_2_out
   Total          8335698       1658087           19.89%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:16:29

The router gives up the rule on ``clock_trunk_2_out`` even when the trunk is
routed alone, so some edge on that net's path has fewer than three or four
free tracks on M6 and M7 whatever the rest of the design does. The edge was
not located. The net keeps the rule in the database, so the estimate and the
detailed router still use its width.

The trunk-alone trial was the first half of a trunk-first flow: the other
nets were marked special, the trunk was routed globally and in detail, and
its wires were kept. Its detailed route ended with 14 violations after the
first pass (8 spacing and 6 rectangle-only on M6 and M7) and none after the
second. The second half, the rest of the design routed around those wires,
was not run, since the single route with the narrowed rule already worked.

Clock at global-route parasitics
--------------------------------

``estimate_parasitics -global_routing`` follows the rule's width: on the same
global route of trial ``t2``, taking the rule off the six nets moves the lane
pins from 218 to 227 ps up to 277 to 337 ps. The figures are at SS with the
stage's own clock procedures (``clock_at`` and ``arrival_spread`` of
``flow/top/corners.tcl``). The run 23 column is its global route after
repair (``7_grt.odb``), the ``t2`` columns the global route of the tree
database before repair (``t2.odb``), so they differ in the repair's
data-path changes as well.

==============================  ===================  ===================  ===================  ===================
figure, SS                      tree stage, run 23   run 23 route,        ``t2``, trunk rule   ``t2`` route, rule
                                (placement)          rules off            kept                 taken off
==============================  ===================  ===================  ===================  ===================
lane ``clk`` pins               209.6 to 213.1 ps    312.5 to 409.9 ps    218.5 to 227.3 ps    277.4 to 336.6 ps
``clock_trunk_3`` input         130.1 ps             308.2 ps             142.5 ps             240.0 ps
top ``clk`` registers           487.7 to 593.3 ps    621.0 to 837.6 ps    507.8 to 692.1 ps    588.7 to 787.5 ps
top ``clk`` registers, mean     541.2 ps             754.9 ps             582.0 ps             687.7 ps
top ``lite_clk`` registers      510.5 to 588.9 ps    651.6 to 737.2 ps    572.3 to 655.2 ps    667.8 to 750.7 ps
global-route overflow           (none)               0                    0                    same route
==============================  ===================  ===================  ===================  ===================

Without the rule, run 23's route put 86 um of ``clock_trunk_2_out`` on M4
and 97 um on M5, and the wire from ``clock_trunk_2`` to ``clock_trunk_3``
took 121 ps. With the rule kept, that net's guides lie on M6 and M7 only and
the same wire takes 22 ps.

Wire widths
-----------

Wire segments of the six trunk nets on M6 and M7 (the rule gives the default
width on M2 to M5, where the nets only drop to their pins):

=======================================  ================  =================  ==============
database                                 at 0.16 um        at 0.032 um        M2 to M5
=======================================  ================  =================  ==============
run 23, routed (``7_route.odb``)         0                 29, 807.1 um       106, 226.2 um
trunk alone, routed (``tf1.odb``)        16, 793.3 um      0                  101, 19.4 um
=======================================  ================  =================  ==============

Not run or not met
------------------

- The route stage was not run end to end with the change: the repair at
  global route, the second global route after it, the detailed passes, fill
  and sign-off. The second global route keeps the rule too, so it should
  give ``clock_trunk_2_out`` up once more and take about as long as the
  first.
- The own clock check and the FF corner were not run on these routes.
- The top's registers still miss the 595 ps insertion limit at SS (692.1 ps
  at worst in ``t2``) and spread over 184 ps. The trunk and the lane pins now
  come within 18 ps of the tree stage, but the gate branches and the
  builder's local trees, which carry no rule, arrive later on the global
  route than the tree stage's placement estimate put them. This was not
  traced further.
- The builder's rules are still made by the tree stage and only taken off at
  routing. Passing ``-apply_ndr none`` to ``clock_tree_synthesis`` would stop
  it, at the cost of running the tree stage again.
- Narrowing the spacing halves the margin that the tree stage chose between
  the trunk and its neighbours, so the trunk's coupling to them grows. Its
  effect on the trunk's delay and noise was not measured.
