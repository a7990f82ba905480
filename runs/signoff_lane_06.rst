Lane sign-off run 06: the lane rebuilt from committed files
==========================================================

The build folder was empty at the start of this run's session (a new
machine), so the lane was rebuilt from committed files alone with ``make
lane-route lane-eco lane-gds lane-abstract lane-report``. Its RTL and flow
are those of commit 6826a30; the later commits add two options to
``flow/lane/eco.tcl`` and ``flow/common/vt_swap.tcl`` that the lane leaves
at their defaults. Every pass count of the rebuild equalled run
lane_14's: the route 16,281, 2,371, 1,504, 52, 2, 2 and 0 violations, the
first ECO's reroute from 18,085. The final report reads SS setup +10.3 ps,
as in run lane_15.

The rebuilt views are byte for byte the committed ones in
``views/rec_lane`` (``cmp`` on the LEF and the three Liberty files), and
``signoff run signoff/rec_top.toml --only rebuilt`` passed 4 of 4.

``signoff run signoff/rec_lane.toml --out build/signoff/rec_lane -j 8 --record``
on the rebuilt ``8_eco2.odb``, 25 min 21 s beside a top route:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 169 s
   PASS  routing      6 of 6 items passed, 966 s
   PASS  power        3 of 3 items passed, 1426 s
   PASS  ir           2 of 2 items passed, 1512 s
   SIGNOFF PASS rec_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=23.585 period_ns=0.943 setup_slack_ns=0.010329 hold_slack_ns=0.002549 ...

The figures equal lane sign-off run 05's, and ``runs/signoff.csv`` was left
unchanged by the run. The lane's own checks (clock slew, scan flush,
four-state) were not run again on the rebuilt database.
