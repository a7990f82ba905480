Lane run 11: SRAM pin escape
============================

Run 11 changed the lane floorplan after the DRT-0255 failures of run 10 and
rebuilt the lane from the run 07 netlist in ``build/rec_lane_h``, with
``make LANE=build/rec_lane_h`` from ``lane-floorplan`` on. The netlist was
not synthesized again.

Cause
-----

Every SRAM carries its signal pins on M4 along one edge, one pin on each
48 nm M4 track (521 on ``fakeram7_64x256``, 139 on ``fakeram_256x64``). The
run 10 floorplan had two faults at those edges.

The banks were placed on the row grid only. Their pin centres lie on
multiples of 48 nm from the macro origin, so a bank is on the M4 tracks only
when its y is a multiple of 48 nm from the die origin. None of the six banks
was (the output banks stood at y = 22.410 and 69.390 um), so no M4 track
passed through any of the 2,362 signal pin centres. The detailed router
warned about it at pin access, up to its message limit:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term g_sram\[1\].u_out/u_ram/rd_out[0]
   [WARNING DRT-0419] message limit (1000) reached. This message will no longer print.

The pin-edge keep-out was 3.0 um. The failing route boxes (x = 151.62 to
155.61 um) hold only the last 1.6 um of that keep-out in front of the output
banks' pins at x = 153.252 um, so every off-track pin had to be reached in a
strip about 1.6 um wide, with a pin on every M4 track and cells at its west
side.

Fix
---

The pin-edge keep-out is now 6.0 um on ``fakeram7_64x256`` and 4.0 um on
``fakeram_256x64`` (``HALO`` in the lane plan), still one hard placement
blockage per bank with its rows cut, so the band in front of every pin edge
is free of cells. This applies to the staging banks (MY, pins east), the
output banks (R0, pins west) and both index banks, whose pin edges face each
other across the 14 um channel and now leave 6 um of cells between them.

Each bank's y is snapped to a 2.16 um grid from the die origin
(``MACRO_Y_GRID``), the least common multiple of the M4 track pitch and the
row height. A pin check on the new floorplan database (a one-off OpenDB
script, not part of the flow) found 0 of 2,362 SRAM signal pin centres off
the M4 tracks, against 2,362 of 2,362 in the run 10 floorplan.

The outline grows from 187.056 x 116.910 um to 190.512 x 119.070 um, because
the floorplan keeps 54% utilization of the area left outside the keep-outs.

Runs
----

Run 11a had the wider keep-outs only and went through placement, the checks,
the clock tree and global routing. It was stopped during the repair at global
route, once the off-track pins had been found in its pin access log, so that
the track fix could be rebuilt in the same folder. Its banks at
y = 71.280 um were on the tracks by chance and the other four were not. Run 11b has both changes.

.. code-block:: text

   run 11a
   floorplan: outline 190.080 x 118.800 um, free area 12815.7 um2, planned utilization 53.9%
   [INFO RSZ-0032] Inserted 5931 hold buffers.
   cts: repaired: SS setup 1.5 ps, hold -1.3 ps
   cts: repaired: FF setup 374.8 ps, hold -1.6 ps
   Total          2090244        676059           32.34%             0 /  0 /  0
   route: global route: SS setup -69.2 ps, hold -1.7 ps
   route: global route: FF setup 293.9 ps, hold -7.3 ps

   run 11b
   floorplan: outline 190.512 x 119.070 um, free area 12818.1 um2, planned utilization 53.9%
   floorplan: 767 rows, 12793.0 um2, utilization with scan twins 54.0%
   wns_ps 76.6
   check_floorplan: PASS keep-out g_sram\[0\].u_out/u_ram: pin edge 6.0 um, others 1.5 um, blocked
   check_floorplan: PASS keep-outs: 0 rows or cells inside halos []
   check_floorplan: PASS
   cts: warning: g_sram\[1\].u_out/u_ram clock at 125.6 ps at FF on clk leads its first register by 17.0 ps only

Results
-------

=========================  ==============  ==============  ==============
figure                     run 10          run 11a         run 11b
=========================  ==============  ==============  ==============
outline (um)               187.1 x 116.9   190.1 x 118.8   190.5 x 119.1
row utilization (plan)     54.0%           54.0%           54.0%
placed SS WNS              +54.3 ps        +71.4 ps        +76.6 ps
SS setup after CTS repair  +1.0 ps         +1.5 ps         not reached
SS hold after CTS repair   +2.4 ps         -1.3 ps         not reached
FF hold after CTS repair   -6.3 ps         -1.6 ps         not reached
hold buffers at CTS        2,674           5,931           not reached
global route overflow      0               0               not run
SRAM pins off M4 tracks    2,362           1,320           0
detailed route             8 DRT-0255      not run         not run
=========================  ==============  ==============  ==============

Run 11b passed ``make lane-gate`` and ``make lane-check`` on its placed
database (placed row utilization 52.7%, 42,079 cells, 6,809.7 um2, trial
route overflow 0). It was stopped by hand in ``7_cts`` at the SRAM clock taps, before
the tree's repair, so it has no clock-tree figures and
no ``7_cts.odb``. The stages from ``lane-cts`` on have to be run again from
its ``6_stitch.odb``.

Run 11a needed 5,931 hold buffers at the clock tree against 2,674 in run 10.
The wider band moves the SRAM input registers and the SRAM clock gates
further from the pins. The gates are placed 3.5 um from the pin edge
(``SRAM_GATE_CLEARANCE``), which is now inside the 6.0 um band, and
detailed placement moved them out of it (the output gates end at
x = 150.120 um against a band edge at 150.276 um). The SRAM clock leads at
FF fell to between 17 and 64 ps (``cts: warning`` lines of run 11b), against
the 65 ps that the tree aims for. Both are to be watched in the next run.

Not run: detailed routing of either database, so the pin escape is not yet
shown by the router. Also not run are GDS, views, ``make lane-early`` and
sign-off. The floorplan section of the specification still lists the 3.0 and
2.5 um pin-edge halos and has to follow the lane plan.
