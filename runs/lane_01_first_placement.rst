Lane run 01: first placement at LANE_BYTES 8
============================================

The lane was synthesized at LANE_BYTES = 8 with LVT, RVT and SLVT cells, register
enables mapped to ICGx1 clock gates, the scan swap and the 5% and 10% derates in
place, then floorplanned, given its power grid and placed timing-driven with
``repair_design`` only.

Synthesis gave 42,978 cells and 10,082 flops, of which 9,483 (94.1%) sit behind
130 inferred clock gates. The cell area with scan flops is 6,739 um2, so the
outline grew past its least size to 185.76 x 116.10 um to hold 54% of the rows.

.. code-block:: text

   floorplan: outline 185.760 x 116.100 um, free area 12512.1 um2, planned utilization 53.9%
   floorplan: 750 rows, 12488.7 um2, utilization with scan twins 54.0%
   scan: 10082 flops swapped to scan twins
   scan: 124 clock gates joined to test_mode
   wns_ps -176.0
   tns_ps -4333.7
   Total          1946209        628839           32.31%             0 /  0 /  0

Diagnosis
---------

Every one of the ten worst endpoints is in ``lane_pack`` or ``lane_drain``, and
the paths are logic depth, not wire:

* ``u_ctrl/pack_ptr[1]`` to ``u_pack/out_held[6]`` (-176 ps): 28 cells from the
  ring pointer in ``lane_ctrl`` through the hold and pending logic of
  ``lane_pack``, about 990 ps of cells at SS. One placement buffer (BUFx2,
  33 loads, 102 ps) sits on it that ``repair_design`` leaves alone, because it
  breaks no slew or capacitance limit.
* ``u_pack/u_refs`` FIFO head to ``u_pack/stage_row[6]`` (-155 ps): the
  reference FIFO output decides the next row and feeds a 7-bit add in the same
  cycle, and the add maps to a ripple of five MAJx2 cells.
* ``u_ctrl/out_read_bank`` to ``u_drain/beat_data[138]`` (-133 ps): the output
  bank select fans out to 256 read multiplexers.

The trial global route has no overflow at 32% of the M2 to M6 resources, and
no slew, capacitance or fanout violation is left after repair.

Fix
---

In the flow, run 02 adds ``repair_timing -setup`` after ``repair_design`` at
placement, which can size the weak buffers on these paths. The depth itself is
for the RTL: ``lane_pack`` needs a register between the ring pointer and the
hold logic and between the reference FIFO head and the row add, and
``lane_drain`` needs the bank select registered per byte group.

Results
-------

============================  ==========
figure                        run 01
============================  ==========
SS func WNS (ideal clocks)    -176.0 ps
SS func TNS                   -4,333.7 ps
hold (ideal clocks)           +12.3 ps
trial route overflow          0
standard cells placed         41,518
standard-cell area            6,778.5 um2
row utilization               54.3%
============================  ==========

The early sign-off run on this database passed lock, placement (taps), exceptions,
constrained and sdc, with 42,470 timed endpoints. The floorplan check passed all
items, and failed as it should when run with ports expected on the west edge.
Hold was read with ideal clocks only, and nothing was routed.
