Lane sign-off run 03
====================

The third full ``signoff run signoff/rec_lane.toml --record`` judged the lane
after its second ECO (``8_eco2.odb``, ``runs/lane_eco2.rst``), with its GDS
and views written from that database and the lane RTL's assertions armed at
the first reset (commit 040bf56). The databases were built in a copy of the
lane's build folder, which then became ``build/rec_lane``. It took 24 minutes
on 6 jobs.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  lvs          7 of 7 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  parasitics   3 of 3 items passed, 432 s
   PASS  electrical   13 of 13 items passed, 433 s
   PASS  corners      11 of 11 items passed, 433 s
   PASS  slack        33 of 33 items passed, 433 s
   PASS  crossings    2 of 2 items passed, 704 s
   PASS  routing      6 of 6 items passed, 756 s
   PASS  bench        15 of 15 items passed, 927 s
   PASS  rtl          7 of 7 items passed, 941 s
   PASS  coverage     3 of 3 items passed, 1112 s
   PASS  macros       11 of 11 items passed, 1112 s
   PASS  exceptions   3 of 3 items passed, 1167 s
   PASS  clocks       10 of 10 items passed, 1167 s
   PASS  constrained  19 of 19 items passed, 1167 s
   PASS  sdc          20 of 20 items passed, 1168 s
   PASS  power        3 of 3 items passed, 1174 s
   PASS  gatesim      24 of 24 items passed, 1295 s
   PASS  ir           2 of 2 items passed, 1311 s
   PASS  drc          3 of 3 items passed, 1320 s
   PASS  mutants      2 of 2 items passed, 1442 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check passes, so the lane is signed off. The margins are small: SS
setup +5.7 ps, FF hold +3.2 ps, and the worst slew 313.1 ps at FF against
320 ps (recorded in ``runs/signoff.csv``: setup 5.683 ps and hold 3.201 ps; the
slew is from the run without ``--record`` in ``runs/lane_eco2.rst``).
