Lane run 04: shorter segment choice in lane_pack
================================================

Run 04 took the RTL changes that run 03 asked for through the whole lane flow
(synthesis, floorplan, power grid, scan and placement with ``repair_timing``),
with the flow settings and constraints of run 03.

Changes
-------

The reference queue in ``lane_pack`` shifts towards entry 0 on a pop, so its
head is a register and not a 4:1 read multiplexer. The literal run length is
found from an equality of the 8-byte chunk index instead of an 11-bit magnitude
compare, which holds because the position never passes the next reference or
the packet end (an assertion in ``lane_pack`` checks it in every run). The
unused output rows are returned to ``out_held`` one cycle after the packet's
last segment, from the final byte count, so the row add and the hold count no
longer sit behind the segment choice. The stash row (``ring + refs / 4``) is
kept as a register, so synthesis cannot fold the stash and fetch row adds into
one adder behind the late write choice. ``lane_ctrl`` registers the pack
unit's table entry, chosen by ``pack_done`` between the current and the next
entry. ``lane_busy`` no longer takes the free pulse, which adds nothing while
``lane_pack`` is busy in the same cycle.

.. code-block:: text

   [INFO RSZ-0094] Found 5 endpoints with setup violations.
          0* | ... |  -60.737 |     -720.7 |     -189.9 |      5 | u_drain/beat_data\[155\]$_DFF_P_/D
       final | ... |   23.236 |     -660.0 |        0.0 |      0 | u_ctrl/pack_entry\[7\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
   wns_ps 19.9
   tns_ps 0.0

Diagnosis
---------

Placed slack is positive. Before ``repair_timing`` five endpoints failed, the
worst being the output-bank select in ``lane_drain`` (-60.7 ps), and repair
closed them with four resized cells. The worst endpoint after repair is the new
``pack_entry`` register in ``lane_ctrl`` (+19.9 ps): the path runs from the
reference queue through the segment choice to ``pack_done`` and then through
an 8:1 table read in ``lane_ctrl``. Synthesis keeps the hierarchy and maps
``lane_ctrl`` on its own, where ``pack_done`` looks like an early input, so the
table read was placed behind it. After this endpoint come the drain bank
select (+38.9 ps), the staging queue head into ``lane_fingerprint`` (+46.1 ps)
and the reference queue shift (+49.2 ps).

Fix
---

Run 05 moves the entry register into ``lane_pack``, where ``packet_done`` is
produced. ``lane_ctrl`` offers the current and the next entry, each read from
registers with a bypass for an entry written in the same cycle.

Results
-------

============================  ==========  ==========
figure                        run 03      run 04
============================  ==========  ==========
SS func WNS (ideal clocks)    -111.8 ps   +19.9 ps
SS func TNS                   -694.6 ps   0.0 ps
endpoints before repair       60          5
hold (ideal clocks)           +12.3 ps    +12.3 ps
trial route overflow          0           0
synthesized cells             42,978      43,269
flops behind clock gates      94.1%       92.7%
standard cells placed         41,552      41,387
standard-cell area (um2)      6,782.7     6,827.2
row utilization               54.3%       53.8%
============================  ==========  ==========

The lane testbench passed with the same throughput as before (7.86, 6.99 and
7.36 bytes a cycle for the literal, small and redundant runs) and on seeds 1
to 5 with and without ``+stress``. The share of flops behind clock gates fell
because the queue entries and the table entry register were written without
an enable. Run 05 gives the queue entries their enable back. Hold was read with ideal clocks only, and
nothing was routed.
