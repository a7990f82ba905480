Top run 04: history read select split by half of the bank row
===============================================================

Run 04 is the first placement of ``rec_top`` on the netlist of the shared
synthesis (``make synth-top``), after the history read select was moved out
of ``rec_xbar``. Floorplan, grid, density and global route settings are those
of run 02.

Changes
-------

``rec_history`` now holds one half of the bank row (four banks) and is placed
twice, ``u_history_west`` and ``u_history_east``. Each half registers, beside
every bank, the lane that each read belongs to, and selects 4:1 for each lane
from its own banks, giving zero to a lane that reads the other half.
``rec_xbar`` keeps the request queues, the grant and the response registers,
and joins the two halves with an OR at the register beside each lane. The
round trip and the response latency are unchanged.

The top's synthesis reads a port list of ``rec_lane`` cut from the lane's
module header into ``build/synth/rec_top/rec_lane_ports.sv`` and declares the
module a black box. The netlist instantiates ``rec_lane`` with no parameter,
and the top flow reads ``build/synth/rec_top.v`` directly.

What the tools said
-------------------

::

   [INFO GPL-1001] Global placement finished at iteration 385
   [INFO GPL-1013] Total timing-driven delta area: 837.62 (+13.09%)
   place: worst slack max -267.22
   place: tns max -46524.50
   place: worst slack min -19.46
   Design area 114329 um^2 82% utilization.
   M2             1263230        331114           26.21%             4 /  0 / 102
   M4             1145664        251347           21.94%             5 /  0 / 124
   M6             1396882        532152           38.10%             4 /  0 / 201
   Total          8122881       1841610           22.67%            13 /  4 / 451
   [INFO GRT-0303] Global routing runtime = 00:19:00

Worst setup slack by unit at SS (func, ideal clocks, placement parasitics):

==================  ==========  =================================================
unit                worst (ps)  path
==================  ==========  =================================================
``rec_ingress``     -267        ``port_hash`` through the steering to ``credit``
``u_history_west``  -162        ``request_row`` through the grant to ``bank_reader``
``u_history_east``  -152        the same
``rec_xbar``        -142        ``request_row`` through the grant to ``queue_count``
``rec_egress``      +34
==================  ==========  =================================================

Diagnosis
---------

Global-route overflow fell from at least 42,135 to 451, so the selects beside
the banks remove the 2,048 bank data bits from the strips and columns. The
remaining 333 congested gcells sit in two north-south lines: at x = 190 to
200 um (the line of the channel between the lanes, across both strips and the
bank row) and at x = 240 to 260 um (the pin channel of the third pair and the
pin edge of its R0 bank). The nets named most there are ``u_egress`` nets,
``u_xbar`` nets and the bank data and select outputs of ``u_history_east``.

The history and crossbar misses are one path. The rotating grant took the
lanes one after another, each behind the banks taken by those before it, so
the grant was a chain of 15 gates after the 130 ps wire from a lane's request
register, before the wire to the bank pin registers.

The guides had missed most of their registers. Every register in the netlist
is a ``DFFHQN`` with an inverter behind it, so a register on a lane pin or a
stream pin is one inverter away from the pin: 43 of about 300 registers per
lane and 303 of 642 stream registers were guided. The bank pin guide read the
bank from the register names, whose packed bit index runs over all four
banks of a half, and found 6 registers for even banks and none for odd ones.

Fix
---

The grant now clears a lane's request only where the append or a lane ahead
of it in the rotating order wants the same bank, which gives the same grants
in two levels of comparison. An exhaustive comparison of the two rules over
every priority, append bank, request mask and bank choice (2.4 million
cases, a Python script outside the repository) found no difference. The
guides follow registers through one inverter or buffer, and the bank pin
guide divides each register array of an instance evenly among its banks.

=======================  ===================  ===================
figure                   run 02               run 04
=======================  ===================  ===================
worst setup (ps)         -381                 -267 (``rec_ingress``)
history and crossbar     -31 and -26          -162 and -142
hold (ps)                -13.6                -19.5
global-route overflow    42,135 or more       451
cells after placement    36,962               36,857
=======================  ===================  ===================

The ``rec_ingress`` and ``rec_egress`` RTL changed between the runs. The
congestion report is the only congestion record of this run. Clock tree,
hold repair and routing were not run.
