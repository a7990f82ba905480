Lane run 15: threshold repair on the routed lane
================================================

Run 15 starts from the routed database of run lane_14 after its second ECO
(``8_eco2_route.odb``) and runs the threshold stage again with a repair step
(``flow/common/vt_swap.tcl`` with ``VT_REPAIR = 1``, ``make lane-eco2`` as of
the commit that adds it). Nothing before that stage changed, so no stage was
routed again.

Cause
-----

Lane sign-off run 04 failed setup by 50.1 ps at SS on 14 endpoints and slew
on 21 pins. The second ECO had repaired both on its estimate (+13.0 ps), then
routed every signal net again, which moved the repaired paths. The worst path
runs from ``u_pack/_19236_`` through three buffers of the fan-out tree of a
select and an ``OA21x2`` into the output SRAM's write data, and its launch
flop's clock arrives 157 ps after the SRAM's. The slew misses are at the
inputs of the second ECO's split buffers, on nets whose drivers are LVT.

Fix
---

A cell of the ASAP7 library has the same layout in all three flavours, so a
swap to a lower threshold changes no wire. After the leakage swap, every
cell on a path below 5 ps at SS, and the driver of every pin over a slew or
capacitance limit, steps down one flavour. A stepped cell on a path with
less than 1 ps of hold slack at FF, in func or shift, steps back. One round was enough:

.. code-block:: text

   vt_swap: repair round 1: 16 paths below 5 ps, 39 cells stepped down, 0 stepped back for hold, SS setup 10.3 ps, 0 slew and capacitance violations
   vt_swap: repair round 2: 0 paths below 5 ps, 0 cells stepped down, 0 stepped back for hold, SS setup 10.3 ps, 0 slew and capacitance violations
   vt_swap: swaps: {SL to R} 5237 {L to R} 10104 {SL to L} 1062 {L to SL} 22 {R to L} 17, 8271 of them flops, 6026 stepped back over the margin

==============================  ============  ============
figure (the stage's extraction)  run lane_14   run lane_15
==============================  ============  ============
SS setup                        -50.1 ps      +10.3 ps
SS setup tns                    -548.7 ps     0.0 ps
FF hold, func and shift         +2.9 ps       +2.9 ps
slew and capacitance misses     21            0
cell leakage at SS              0.3316 mW     0.3327 mW
SLVT share of cells             3.4%          3.4%
==============================  ============  ============

Lane sign-off run 05 on this database passed (``runs/signoff_lane_05.rst``).
The lane's final report reads the same setup slack (+10.3 ps at SS, FF hold
+2.5 ps), and the views for the top were written again from it and committed
in ``views/rec_lane``.

Not run
-------

The own checks of the lane (clock slew at TT, scan flush, four-state) were
not run again on this database. The swap touches no clock cell and no wire,
so their inputs other than the 39 cells' thresholds are those of run lane_14.
