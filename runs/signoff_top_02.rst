Top sign-off run 02
===================

The second full ``signoff run signoff/rec_top.toml --record`` judged the same
routed top as run 01 (run top_15, 87,241 detailed-route violations) with the
final lane: the lane's views, netlist and GDS of ``8_eco2.odb``, the top's
GDS merged again with that lane GDS, the structure allowances of commit
e577e6d and the lane's armed assertions of commit 040bf56, with the
configuration and pending list of commit 1af5d67. It ran on 4 jobs
and took 75 minutes, drc most of it.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 74 s
   PASS  crossings    3 of 3 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 394 s
   OPEN  lvs          6 of 7 items passed, 997 s
   PASS  grid         7 of 7 items passed, 1007 s
   PASS  placement    4 of 4 items passed, 1150 s
   PASS  parasitics   3 of 3 items passed, 1292 s
   OPEN  electrical   0 of 13 items passed, 1293 s
   OPEN  slack        24 of 33 items passed, 1293 s
   PASS  corners      11 of 11 items passed, 1293 s
   PASS  bench        15 of 15 items passed, 1338 s
   PASS  coverage     3 of 3 items passed, 1436 s
   PASS  exceptions   3 of 3 items passed, 1618 s
   OPEN  clocks       8 of 13 items passed, 1619 s
   PASS  constrained  19 of 19 items passed, 1619 s
   PASS  sdc          20 of 20 items passed, 1620 s
   PASS  macros       11 of 11 items passed, 1649 s
   PASS  rtl          7 of 7 items passed, 1795 s
   PASS  power        3 of 3 items passed, 1799 s
   OPEN  routing      4 of 42 items passed, 1887 s
   OPEN  ir           0 of 2 items passed, 1986 s
   PASS  gatesim      24 of 24 items passed, 1990 s
   PASS  mutants      2 of 2 items passed, 3820 s
   OPEN  drc          3 of 20 items passed, 4478 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rec_top (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every failure is on the pending list, so the verdict is OPEN. Structure,
gatesim and mutants, which failed in run 01 for other causes, pass. The
figures moved little with the new lane:

==================================  ==============  ==============
figure                              run 01          run 02
==================================  ==============  ==============
SS setup, func                      -354.9 ps       -366.3 ps
endpoints missing setup at SS       1,075           1,127
FF hold, func                       -115.6 ps       -110.0 ps
static drop, VDD                    7.36%           7.28%
power at full load                  165.05 mW       159.08 mW
==================================  ==============  ==============

The levels check was still open in this run: it read the unrecorded report
of the lane's copy, which had failed on bookkeeping alone. With that report
moved out of the sign-off folder, ``signoff run --only levels`` reads lane
sign-off run 03 and passes, and the pending row is gone.
