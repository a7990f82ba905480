Lane sign-off run 05
====================

``signoff run signoff/rec_lane.toml --out build/signoff/rec_lane -j 8 --record``
on the lane of run lane_15 (``8_eco2.odb`` after the threshold repair, RTL of
commit 285296c). It recorded its figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 251 s
   PASS  slack        33 of 33 items passed, 252 s
   PASS  gatesim      24 of 24 items passed, 1237 s
   PASS  drc          3 of 3 items passed, 1241 s
   PASS  ir           2 of 2 items passed, 1253 s
   PASS  mutants      2 of 2 items passed, 1346 s
   SIGNOFF PASS rec_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=23.585 period_ns=0.943 setup_slack_ns=0.010329 hold_slack_ns=0.002549 ...

Every check ran and passed: lock, placement, size, structure, grid, design,
LVS, crossings, parasitics, electrical, slack, corners, equivalence, macros,
exceptions, constraints, clocks, SDC, routing, coverage, bench, power, gate-level
runs, DRC, IR, RTL, mutants and goals. Setup slack is +10.3 ps at SS and hold
slack +2.5 ps at FF. The paths through the lane SRAMs rest on their typical
view and are estimates, as the run notes.
