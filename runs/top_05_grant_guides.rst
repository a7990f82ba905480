Top run 05: two-level grant and guides through the output inverters
===================================================================

Run 05 repeated run 04 with the two fixes that run 04 called for: the
crossbar's grant in two levels of comparison, and guides that find registers
behind an inverter or buffer. The history is still split by half of the row.

What the tools said
-------------------

::

   guide: u_lane0 ports 312 of 312 registers in (12.0, 118.3) to (197.8, 122.6)
   guide: u_history_east/g_bank\[0\].u_bank/u_ram pins 20 of 20 registers in (238.0, 130.3) to (250.0, 214.3)
   guide: stream ports 642 of 642 registers in (0.0, 0.0) to (12.0, 344.5)
   guide: clock root 8 of 8 registers in (395.5, 214.3) to (407.5, 344.5)
   place: worst slack max -270.56
   place: tns max -26730.53
   place: worst slack min -19.44
   M2             1262369        336286           26.64%             1 /  0 / 10
   M4             1145664        256837           22.42%             1 /  0 / 16
   M6             1396882        532668           38.13%             1 /  0 / 16
   Total          8122020       1855942           22.85%             3 /  0 / 42

==================  ==========  =================================================
unit                worst (ps)  path
==================  ==========  =================================================
``rec_ingress``     -271        ``port_hash`` through the steering to ``credit``
``u_history_west``  -26         lane 1's ``request_row``, grant, wire to ``bank_reader``
``u_history_east``  +8
``rec_xbar``        +58
``rec_egress``      +121
==================  ==========  =================================================

Diagnosis
---------

The grant is no longer the limit. The west half's miss is two wires of
160 ps and 120 ps, from lane 1's request register across the die to the
grant and on to a pin register of bank 0, with eight gates between them.

37 of the 42 overflowing gcells lie at x = 240 to 260 um, in the pin channel
of the third pair and at the pin edge of bank 5. The east lanes' history
ports span x = 283 to 333 um, between that channel and the fourth pair's, so
the cut just east of the channel carries the west half's selection for lanes
1 and 3 (512 bits) and the raw data of banks 4 and 5 on its way to the east
half's selects for those lanes (512 bits), and westwards the data of banks 6
and 7 for lanes 0 and 2 (512 bits). That is 1,536 bits, besides the beat bus
and the drain buses, where the two strips and M6 over the row give about
2,850 horizontal tracks.

Fix
---

``rec_history`` now holds the two banks of one pin channel and is placed four
times (``g_pair[0]`` to ``g_pair[3]``). Each pair selects for every lane from
its own banks and adds what the pairs further from that lane selected, so
each lane's data is gathered pair by pair along the row towards its port:
westwards for lanes 0 and 2, eastwards for lanes 1 and 3. The west pair hands
lanes 0 and 2 their complete data and the east pair lanes 1 and 3, and
``rec_xbar`` registers it beside the lane without a join. Every cut along the
row then carries at most 256 bits for each lane, 1,024 at the cut east of the
third pair's channel. The bank numbering, the pin registers and the response
latency are unchanged. ``flow/top/floorplan.py`` and ``flow/top/guide.py``
find the banks by pair.

=======================  ===================  ===================
figure                   run 04               run 05
=======================  ===================  ===================
worst setup (ps)         -267                 -271 (``rec_ingress``)
history and crossbar     -162 and -142        -26 and +58
hold (ps)                -19.5                -19.4
global-route overflow    451                  42
registers guided         504                  2,091
=======================  ===================  ===================

The ``rec_ingress`` RTL changed between the runs. Clock tree, hold repair and
routing were not run.
