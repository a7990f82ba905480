Top placement with hard regions
===============================

The first placements of ``rec_top`` put the port registers into placement
regions found by connectivity: registers on exactly one lane's pins into that
lane's strip, stream port registers into the west column, AXI4-Lite port
registers into the channel between the south lanes, and the lane clock gates
with their enable flops into the east column. They ran on a development
netlist with the specification's ports and the planned structure (the top
RTL did not elaborate yet), against the provisional lane abstract.

What the tools said
-------------------

With regions covering whole strips and columns, global placement diverged
and the legalizer gave up::

   [INFO GPL-0019] Utilization:                    44.044 %
   [WARNING GPL-0999] Revert to iter:  261 overflow: 0.249 HPWL: 1005566433
   [INFO RSZ-0038] Inserted 9965 buffers in 2488 nets.
   [ERROR DPL-0036] Detailed placement failed.

With regions cut down to 8 rows beside the lane edges, non-timing-driven
placement legalized, but the timing-driven run stopped::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting
   in an invalid step length (Inf or NaN).

The same database without regions placed timing-driven in 3 minutes and
converged (``GPL-1001 Global placement finished at iteration 371``).

Diagnosis
---------

The placer's regions are hard fences with a bin grid of their own, and the
space that they cover is taken from the top-level placement. The strips,
columns and channel add up to about 11,700 um2 of the 24,000 um2 left between
the blocks, while the registers in them filled 5% of it, so the crossbar and
the rest of the top were packed into the remainder. Timing-driven placement
then inserts repair buffers outside every region, and the placer diverged.

Fix
---

The regions were replaced by guides (``flow/top/guide.py``): the same
connectivity queries pick the registers, which are placed at the free site
nearest to the pin that they serve and held fixed through global placement
and repair, then released to the legalizer.

=====================  ===================  =============================
run                    regions              result
=====================  ===================  =============================
whole strips, not TD   11,700 um2 fenced    DPL-0036, 1,599 cells unplaced
8-row strips, not TD   3,400 um2 fenced     legal, overflow 0.143 at revert
8-row strips, TD       3,400 um2 fenced     GPL-0305
no regions, TD         none                 converged at iteration 371
guides, TD             none (fixed cells)   legal (run ``top_02``)
=====================  ===================  =============================

The development netlist's timing is not recorded: its CRC is a serial loop
that no real netlist has.
