Lane sign-off run 02
====================

The second full ``signoff run signoff/rec_lane.toml --record`` judged the
lane after its timing and electrical ECO (``8_eco.odb``, attempt 5 of
``runs/lane_eco.rst``, flow at commit 539c8aa) with its GDS and views written
from that database. It took 34 minutes on 4 cores.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  lvs          7 of 7 items passed, 101 s
   PASS  crossings    2 of 2 items passed, 115 s
   PASS  macros       11 of 11 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 1074 s
   OPEN  electrical   7 of 13 items passed, 1074 s
   FAIL  slack        33 of 34 items passed, 1074 s
   PASS  corners      11 of 11 items passed, 1074 s
   PASS  power        3 of 3 items passed, 1332 s
   PASS  routing      6 of 6 items passed, 1465 s
   PASS  ir           2 of 2 items passed, 1576 s
   PASS  bench        15 of 15 items passed, 1580 s
   PASS  coverage     3 of 3 items passed, 1581 s
   PASS  exceptions   3 of 3 items passed, 1587 s
   OPEN  clocks       8 of 10 items passed, 1587 s
   PASS  constrained  19 of 19 items passed, 1588 s
   PASS  sdc          20 of 20 items passed, 1588 s
   PASS  rtl          7 of 7 items passed, 1746 s
   PASS  gatesim      24 of 24 items passed, 1789 s
   PASS  drc          3 of 3 items passed, 1861 s
   PASS  mutants      2 of 2 items passed, 2006 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rec_lane (not signed off): 24 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================  ==========================  ==========================
figure                  run 01 (``8_route``)        run 02 (``8_eco``)
======================  ==========================  ==========================
SS setup slack          -15.9 ps                    +9.3 ps
FF hold slack           -8.7 ps                     +3.2 ps
slew over the limit     up to 445 ps (scan enable)  321.8 ps at SS, 336.5 ps at
                                                    FF, on 26 pins of two nets
clock-pin slew at TT    60.5 ps on 2 pins           65.0 ps on 11 pins
IR drop VDD, VSS        0.472% (worst)              0.429%, 0.471%
power                   25.05 mW                    25.06 mW
======================  ==========================  ==========================

Setup and hold are met in both modes at every corner, so the slack check's
only failing item is the pending row, which sign-off asks to remove. The slew
misses sit on two nets that the ECO's reroute made longer,
``u_verify/u_responses/net3196`` (a BUFx10 with about 88 loads) and
``u_drain/u_desc/net3321`` (about 55 loads), by 1.8 ps at SS. The clock-pin
slew miss moved to the leaf of ``evt_packet``, which the ECO had upsized from
BUFx16f to BUFx24 for 64.5 ps at SS: the rerouted leaf reads 65.0 ps at TT.
The port registers are within the port-skew limit at every corner (worst
41.3 ps at SS against 47.15 ps, at ``evt_packet``).
