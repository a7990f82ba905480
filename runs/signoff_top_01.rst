Top sign-off run 01
===================

The first full ``signoff run signoff/rec_top.toml --record`` judged the top
of run top_15 (``runs/top_15.rst``): the route stopped after three
detailed-route passes with 87,241 violations, filled, extracted, and written
to GDS with the lane's GDS of ``8_eco.odb`` merged in. It ran on 4 jobs and
took 67 minutes, drc most of it. The run is dirty by design: it lists every
miss of the first routed top.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 25 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 47 s
   FAIL  structure    3 of 6 items passed, 61 s
   PASS  crossings    3 of 3 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  placement    4 of 4 items passed, 405 s
   FAIL  lvs          6 of 7 items passed, 679 s
   PASS  grid         7 of 7 items passed, 931 s
   PASS  coverage     3 of 3 items passed, 1060 s
   PASS  power        3 of 3 items passed, 1132 s
   PASS  parasitics   3 of 3 items passed, 1271 s
   FAIL  electrical   0 of 13 items passed, 1271 s
   FAIL  slack        24 of 33 items passed, 1272 s
   PASS  corners      11 of 11 items passed, 1272 s
   PASS  bench        15 of 15 items passed, 1298 s
   FAIL  ir           0 of 2 items passed, 1332 s
   ERROR mutants      0 of 1 items passed, 1448 s
   PASS  macros       11 of 11 items passed, 1470 s
   PASS  rtl          7 of 7 items passed, 1534 s
   PASS  exceptions   3 of 3 items passed, 1667 s
   FAIL  clocks       8 of 13 items passed, 1667 s
   PASS  constrained  19 of 19 items passed, 1667 s
   PASS  sdc          20 of 20 items passed, 1668 s
   FAIL  routing      4 of 42 items passed, 1969 s
   FAIL  gatesim      0 of 24 items passed, 2015 s
   FAIL  drc          3 of 20 items passed, 4030 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rec_top (not signed off): 18 passed; failed: mutants, gatesim, structure, routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Misses
------

.. code-block:: text

   fail shorts: 481 shorts: VDD to VSS to append_row[0] to append_row[10], ...
   fail slew/func/SS: 1593 pins over; worst g_pair[1].u_history/place17275/A 0.942 ns (at most 0.32)
   fail capacitance/func/SS: 8 pins over; worst u_xbar/_3347_/Y 33.79 fF (at most 23.04)
   fail setup/func/SS: -0.35493 ns (at least 0), u_regs/cfg_anchor_mask[1]$_SDFFCE_PP1P_/QN to u_lane2/cfg_anchor_mask[1]; 1075 of 22092 endpoints miss
   fail hold/func/FF: -0.11561 ns (at least 0), u_lane1/in_free_rows[5] to u_ingress/free_rows_seen[12]$_DFF_P_/D; 822 of 22090 endpoints miss
   fail drop/VDD: 7.3614 % (at most 1.9), 46.4 mV at g_pair[0].u_history/g_bank[1].u_bank/u_ram (110.367, 175.152)
   fail drop/VSS: 6.4006 % (at most 1.9), 40.3 mV at g_pair[0].u_history/g_bank[1].u_bank/u_ram (110.367, 175.152)
   fail port_skew/func/SS/clk: 0.089474 ns (at most 0.04715), u_egress/accepted$_SDFF_PP0_/CLK at 0.7724, mean 0.6829; 6 of 664 port registers over
   fail slew/func/TT: 163.89 ps (at most 60), u_regs/enc_refs[4]$_SDFF_PP0_/CLK; 41 of 8778 pins over
   fail rules/Cut_Short/V2: 768 in .../routing/violations.txt
   fail rule/M4.S.2: 3096 of 'Min. horizontal spacing between M4 : 40nm'
   fail rule/M4.AUX.3: 2034 of 'M4 may not bend'
   fail rule/M4.S.1: 1730 of 'Min. vertical spacing between M4 : 24nm'
   fail levels rec_lane: build/signoff/rec_lane/report.json says FAIL, but changed since: rtl/lane_index.sv, ...

Routing, LVS and DRC fail on the unfinished detailed route. Slack, electrical
and clocks come from its detoured and shorted wires and from hold that the
route stage leaves to an ECO of the routed top, which does not exist yet.
Static IR (7.4% on VDD at a history bank in the west half of the bank row,
against 1.9%) is a separate miss of the power grid over the banks and is not
yet diagnosed.

Four failures have other causes:

- structure: the lockup latches, the constant OKAY responses and the unread
  address and flow-hash bits were not listed. They are listed now, and
  ``signoff run --only structure`` passes 7 of 7 (commit e577e6d).
- gatesim: all 24 gate-level runs stopped at time 0 on the lane's RTL
  assertions, which the top's runs simulate from a random start. The lane's
  assertions are now armed at the first reset (commit 040bf56), as the top's
  are.
- mutants: the check ended in an error, because a compile process of its
  first bench was stopped while the run was going on, taken for a process of
  the scan-flush build. The check says nothing about the design here.
- levels: the lane's last report (lane sign-off run 02) is older than the
  lane RTL change above, so the check does not take it.

The gate-level runs and the mutants were run again alone after the fixes
(``signoff run --only gatesim,mutants``); their result is in
``runs/top_15.rst``.
