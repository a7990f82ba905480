Top run 42e: the reworked ECO on run 42's route
===============================================

The top's ECO at commit c70291c, which no longer repairs slew and
capacitance and repairs setup by sizing cells alone
(``TOP_ECO_REPAIR_DESIGN := 0``, ``TOP_ECO_SETUP_OPTIONS := -skip_buffering
-skip_gate_cloning``), on run 42's route (``7_route.odb``) with sign-off's
parasitics of it, at 4 threads:

.. code-block:: text

   make TOP_ROUTE_THREADS=4 top-eco      (the earlier stages held with -o)

The ECO session
---------------

.. code-block:: text

   eco: before: SS setup -176.1 ps, hold -23.7 ps
   eco: before: setup tns -13735.4 ps
   eco: 84 port buffers
   eco: 0 clock drivers upsized        (the eight bank clock gates, ICGx4, have no larger size)
   [INFO RSZ-0094] Found 301 endpoints with setup violations.
   [INFO RSZ-0051] Resized 794 instances: 466 up, 0 up match, 0 down, 328 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 93 hold buffers.
   eco: 695 new or resized cells
   eco: 2027 nets touched, 1850 wires removed
   eco: after, estimated on the rerouted nets: SS setup -91.8 ps, hold 5.2 ps
   eco: after, estimated on the rerouted nets: setup tns -2021.5 ps

The end estimate counts the rerouted nets from the ECO's global route, the
others from sign-off's extraction; on run 38 such an estimate (-60.7 ps)
was far from sign-off's figure (-828.8 ps), so it is no sign-off figure.

Its detailed route
------------------

- Round 1 stopped in its first pass on a pin with no access point
  (``DRT-1231``, ``u_xbar/hist_rsp_data[154]/SE``); the round's rule routes
  that net anew in the next round.
- Round 2 ran nine passes in 1 h 34 min, with 11,523, 2,291, 1,794, 501,
  140, 66, 53, 53 and 12 violations.

The 12 left:

=============================  =====  ===============================================
rule                           count  where
=============================  =====  ===============================================
Rect Only (M6, M7)             6      ``clock_trunk_2_out`` at x 176.4 to 176.8 um,
                                      y 175.3 to 176.2 um (pin channel 1's station)
EOL keep-out, EOL spacing,     6      x 215.3 to 216.0 um, y 225.0 to 226.2 um (the
metal spacing                         north cluster, as on the route)
=============================  =====  ===============================================

The trunk was not among the nets that the rounds routed anew (their logs
list no trunk net as kept), so its wire stayed, and the router's repair
passes moved it beside the ECO's cells at pin channel 1's station: the jog
breaks the rule that a wide shape be a rectangle, the fault of runs 27 and
28, and leaves the net open.

Sign-off's parasitics of the ECO's route
----------------------------------------

.. code-block:: text

   signoff run signoff/rec_top.toml --only parasitics -D final=8_eco_route --out build/signoff/rec_top_eco_spef
   FAIL  parasitics   0 of 3 items passed, 288 s
           fail SS: 1 of 45812 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_2_out

The second ECO needs these parasitics, so the stage stopped there
(``ECO EXIT 2``): no final database, and no sign-off figure of timing.

Findings
--------

- Sizing alone took the ECO session's estimate from -176.1 to -91.8 ps; the
  sign-off figure is unknown, because the trunk's wire is open.
- The ECO's routing rounds must leave the trunk's wires whole: either keep
  the ECO's new and resized cells clear of the stations, or straighten the
  trunk after the rounds as the cleanup stage does
  (``flow/top/straighten_trunk.py``). Not yet done.
