Lane ECO 2: load splits, split clock leaves and threshold swap
===============================================================

Lane sign-off run 02 on ``8_eco.odb`` met setup and hold and missed two
limits. The slew limit of 320 ps was broken on 26 pins of two wide nets that
the ECO reroute had lengthened: ``u_verify/u_responses/net3196`` (a BUFx10 with 88 loads) and
``u_drain/u_desc/net3321`` (a BUFx5 with 55 loads). The clock-pin slew at TT
was 65.0 ps against 60 ps on the leaf of ``evt_packet``. That leaf is a BUFx24
whose 19 sinks spread over 36 x 21 um, and ``evt_packet`` and ``out_last`` sit
20 um west of the buffer at the south edge, so the wire sets the slew and the
earlier upsizing did not help. The ``u_index`` leaf (9 sinks over 46 um) and a
``u_drain`` leaf read 63.9 and 62.6 ps at SS as well. Apart from sign-off, the
idle power was 15.3% of full load against 15%, and leakage at SS sets that
figure.

Fix
---

The stage ``8_eco2`` (``make lane-eco2``, ``flow/lane/eco2.tcl``) starts from
``8_eco.odb`` with the SS and FF parasitics of sign-off run 02. Every buffer or
inverter that drives a pin at 290 ps or more (``ECO2_SLEW``) gets a copy of
itself. The loads are halved at the median along the longer side of their
box, and the copy is fed from the driver's own input net and placed at the
centre of the far half. Other drivers that reach 290 ps go from x1 to x2.
Clock leaves with a register clock pin at 60 ps or more at SS
(``ECO2_LEAF_SLEW``) are split the same way with a second BUFx24. Setup and
hold are then repaired with 5 ps margins, the new cells are legalized with a
site of padding, and the touched nets, clock nets included, are routed
globally. ``eco_route.tcl`` routes every signal net again in detail
(``ECO_REROUTE_ALL = 1``), and ``vt_swap.tcl`` moves cells with 20 ps of
setup slack to a higher threshold on the routed result.

.. code-block:: text

   eco2: u_verify/u_responses/place3196 (BUFx10_ASAP7_75t_L) keeps 44 loads, eco2_load_split_9 takes 44 at (71.9, 8.0)
   eco2: u_drain/u_desc/place3321 (BUFx5_ASAP7_75t_L) keeps 27 loads, eco2_load_split_6 takes 28 at (184.9, 9.0)
   eco2: 11 signal drivers above 290 ps
   eco2: clkbuf_leaf_15_clk_regs (BUFx24_ASAP7_75t_L) keeps 10 loads, eco2_clock_split_10 takes 9 at (146.9, 11.5)
   eco2: clkbuf_leaf_1_u_drain\/_1096_ (BUFx24_ASAP7_75t_L) keeps 10 loads, eco2_clock_split_11 takes 10 at (167.0, 24.1)
   eco2: clkbuf_4_11__f_u_index\/_1009_ (BUFx24_ASAP7_75t_L) keeps 5 loads, eco2_clock_split_12 takes 4 at (60.9, 115.0)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 68 hold buffers.
   eco2: 82 new or resized cells
   eco route: round 1, 0 listed nets, 51320 wires removed
   [INFO DRT-0199]   Number of violations = 18329.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:05:00, elapsed time = 01:26:30, memory = 15280.64 (MB), peak = 17616.88 (MB)
   vt_swap: swaps: {SL to R} 5531 {L to R} 10807 {SL to L} 1125, 8684 of them flops, 6101 stepped back over the margin
   vt_swap: after: cell leakage at SS 0.3290 mW (SRAMs 0.7734 mW apart)

Nine further drivers reached 290 ps: seven were split and two resized. The
detailed route took 1 h 26 min on 6 threads. The swap read FF hold at
-6.0 ps on the routed result before it and +1.2 ps after it, with its own
extraction, and sign-off read +3.2 ps.

The first extraction of the routed result failed sign-off's parasitics check.
The 12 new nets carried the names of their driving copies, and a net that
shares an instance's name loses its load pins' annotation when the SPEF is
read (``report_parasitic_annotation``: 12 partially unannotated drivers). The
script now names the nets ``eco2_load_net_N`` and ``eco2_clock_net_N``. For
this run the 12 nets of ``8_eco2_grt.odb``, ``8_eco2_route.odb`` and
``8_eco2.odb`` and of both DEFs were renamed with a one-off odb command
instead of a second 1.5 h route, and the GDS was written again. Run again
from ``8_eco.odb``, the renamed script gave a globally routed database with
the same instances, places, connections and net names as the renamed
``8_eco2_grt.odb``. The script also lost a progress line that printed the
tree before the timer had seen the splits.

Results
-------

Sign-off ran on the copy in ``build/rec_lane_e2`` with
``signoff run signoff/rec_lane.toml -D lane=build/rec_lane_e2 -D final=8_eco2
-j 6``, without ``--record``, in about 26 minutes.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 316 s
           fail pending/*: nothing fails under the pending row rec_lane:electrical: remove the row
   PASS  slack        33 of 33 items passed, 320 s
   FAIL  clocks       10 of 11 items passed, 1286 s
           fail pending/*: nothing fails under the pending row rec_lane:clocks: remove the row
   FAIL  record       20 of 21 items passed, 0 s
           fail power_mw: 23.567, recorded as 25.058 (within 0.501)
   SIGNOFF FAIL rec_lane (not signed off): 25 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every other check passed (lock, placement, design, size, structure, grid,
lvs, equiv, crossings, parasitics, corners, slack, bench, macros, coverage,
routing, power, exceptions, constrained, sdc, rtl, ir, drc, gatesim,
mutants). The three failures are bookkeeping: the pending rows for
electrical and clocks no longer match a miss, and the power figure differs
from the recorded run 02.

=============================  ===========================  ===========================
figure                         run 02 (``8_eco``)           ``8_eco2``
=============================  ===========================  ===========================
SS setup slack                 +9.3 ps                      +5.7 ps
FF hold slack                  +3.2 ps                      +3.2 ps
worst slew (limit 320 ps)      321.8 ps SS, 336.5 ps FF,    309.6 ps SS, 313.1 ps FF,
                               26 pins over                 none over
clock-pin slew at TT           65.0 ps, 11 pins over        48.9 ps, none over
port skew at SS (47.15 ps)     41.3 ps                      27.5 ps
mean clock arrival at SS       317.1 ps                     317.1 ps
lane clk latency, SS view      243.25 ps                    243.23 ps
insertion at SS (own check)    384.9 ps                     371.7 ps
skew at SS (own check)         69.3 ps                      55.9 ps
skew at FF (own check)         52.6 ps                      38.0 ps
power, workload at SS          25.06 mW                     23.57 mW
leakage, workload at SS        1.69 mW                      1.13 mW
IR drop VDD, VSS               0.429%, 0.471%               0.409%, 0.451%
placed cells                   50,873                       50,953
SLVT share                     16.3%                        3.2%
idle ratio, synthesized top    15.3%                        9.3%
one-lane ratio, synth. top     39.1%                        35.1%
idle ratio, routed top         25.4%                        21.7%
one-lane ratio, routed top     46.0%                        43.5%
=============================  ===========================  ===========================

The worst slew now sits on ``u_verify/u_hist_align/_4352_/B`` (313.1 ps at
FF), a net below 290 ps when the ECO read it, which the full reroute
lengthened. The SLVT share is the swap's own count of standard cells, before
and after the swap on the routed ECO database. The power ratios come from ``make power`` on ``8_eco2``'s netlist with the
synthesized top (``POWER_BUILD=build/power/lane_eco2``), where every bench
run passed and no SRAM enable was seen in an idle cycle:

.. code-block:: text

   power_check: PASS idle standard-cell power 3.905 mW is 9.3% of 41.782 mW at full load, limit 15%
   power_check: PASS one_lane standard-cell power 14.653 mW is 35.1% of 41.782 mW at full load, limit 40%

With the netlist of the routed top of run top_15
(``POWER_TOP_NETLIST=build/power/rec_top_route15.v``,
``POWER_BUILD=build/power/lane_eco2_top15``) both ratios still miss:

.. code-block:: text

   power_check: FAIL idle standard-cell power 11.323 mW is 21.7% of 52.094 mW at full load, limit 15%
   power_check: FAIL one_lane standard-cell power 22.651 mW is 43.5% of 52.094 mW at full load, limit 40%

Open points
-----------

- The margins are thin: 5.7 ps of setup at SS, 3.2 ps of hold at FF and
  6.9 ps of slew on one pin.
- The lane's own clock check (``make impl-clock-lane``) passes insertion and
  skew at every corner and fails the clock slew at TT, read at every pin of
  the clock network: 85.2 ps at ``sram_clock_repeater_2/A``, 16 pins over
  60 ps (27 before). The ten that the check lists are inputs of trunk
  buffers and SRAM clock repeaters, which this ECO did not touch.
- ``8_final.txt`` disagrees with sign-off (SS setup 94.8 ps, FF hold
  -16.6 ps, insertion 285.9 ps at SS), as it did for ``8_eco``. The figures
  look like timing without wire parasitics, and the cause was not looked
  into.
- The ECO read the parasitics that sign-off run 02 extracted from the same
  ``8_eco.odb`` (a copy in ``spef_02``) and did not extract them again.
