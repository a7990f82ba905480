Lane run 07: output-bank select copied per slice, pack queue registers
=======================================================================

Run 07 repeated the whole lane flow of run 06 with RTL changes in
``lane_drain``, ``lane_ctrl``, ``rec_lane`` and ``lane_pack``. The flow
settings and constraints are those of run 06. Two intermediate placements of
the same flow (07a and 07b below) decided the last two changes.

Changes
-------

The output-bank select moved from ``lane_ctrl`` into ``lane_drain``, and the
2:1 choice between the two output banks moved from ``rec_lane`` into
``lane_drain`` with it. ``lane_drain`` now takes both banks' read data and
registers the select (bit 0 of its ring pointer, on each credit) once for
every 16-bit slice of the beat, 16 registers in all (``read_bank``). Each copy
drives only the multiplexers of its own slice. The copies carry a ``keep``
attribute on their ``always_ff`` block, because Yosys merges identical
registers. A ``keep`` on the variable alone did not stop the merge on a small
test module. All 16 copies are in the synthesized netlist
(``u_drain/read_bank[0]`` to ``[15]``, on the credit clock gate) and in the
placed DEF.

In ``lane_pack`` the reference queue's ``head_valid`` is now a register of its
own instead of ``ref_count != 0``, set from the late pop as a 2:1 choice. An
assertion holds it equal to ``ref_count != 0``. The two write-queue entries
are each written with one enable and one data choice instead of by two
indexed writes.

``DRAIN_LATENCY`` stays 3. A credit registered at the lane input is read in
the same cycle, the select copies and the SRAM data are valid in the next,
and ``beat_data`` and then ``out_data`` are registered as before.

.. code-block:: text

   floorplan: outline 187.056 x 116.910 um, free area 12811.8 um2, planned utilization 53.9%
   scan: 10183 flops swapped to scan twins
   [INFO RSZ-0098] No setup violations found
   wns_ps 54.3
   tns_ps 0.0

Diagnosis
---------

In run 06 one select register drove 256 multiplexers through eight buffers,
so the path depended on where the placer put that register. With a copy per
slice no endpoint fails before ``repair_timing``, and the select path has
margin in every placement of this run:

==========================================  ==========  ==========  ==========
path (SS func, ideal clocks)                run 07a     run 07b     run 07
==========================================  ==========  ==========  ==========
worst endpoint                              +22.0 ps    +18.5 ps    +54.3 ps
``read_bank`` to ``beat_data``              +243.9 ps   +35.6 ps    +142.1 ps
output SRAM to ``beat_data``                +353.5 ps   n/a         +266.8 ps
``ref_count`` and ``head_valid`` onward     +22.0 ps    n/a         +102.7 ps
``s2_count`` to ``wq_entry``                +121.9 ps   +18.5 ps    +66.2 ps
==========================================  ==========  ==========  ==========

Run 07a had only the select change, with eight 32-bit slices. Its 130
endpoints below +60 ps all started at ``u_pack/ref_count[0]``, whose decode
to ``head_valid`` opens the segment choice and ends at ``pack_ptr`` in
``lane_ctrl``, at ``stage_req`` and at the reference queue entries. Run 07b
added the ``head_valid`` register. The worst endpoints then moved to the
write-queue entries (``s2_count`` to ``wq_entry[1][21]``, +18.5 ps). Most of
them were bits of the length, reference and sequence fields, which are equal
in both data words but still waited for the late push that chose between the
words. One select copy also drove ten loads with a 284 ps slew
(``read_bank[3]`` to ``beat_data[120]``, +35.6 ps). Run 07 has 16 slices and
the rewritten entry writes. The path of run 06 (+11.7 ps) now ends at data
bits only (``wq_entry[1][91]``, +66.2 ps).

The worst endpoint of run 07 runs from the descriptor count of ``lane_drain``
into the output-ring space check of ``lane_pack``:

.. code-block:: text

    90.2 v u_drain/u_desc/count[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   563.7 ^ u_pack/place2068/Y (BUFx5_ASAP7_75t_L)
   836.6 v u_pack/out_held[7]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
    54.3   slack (MET)

The next one is the staging queue head into ``u_fingerprint/ring_ptr[5]``
(+71.7 ps), the worst path of run 05.

Two other fixes for the write-queue path were synthesized but not placed.
Registering the fill sum in the segment stage added 1,129 cells to
``lane_pack``, and registering the two pushes added about 600, so neither was
kept.
Note that between syntheses the cell counts of units whose RTL did not change
moved by up to about 100 cells, so small differences in the table below are
within that spread.

Results
-------

============================  ==========  ==========
figure                        run 06      run 07
============================  ==========  ==========
SS func WNS (ideal clocks)    +1.2 ps     +54.3 ps
SS func TNS                   0.0 ps      0.0 ps
WNS before repair             -78.7 ps    no violation
endpoints before repair       18          0
hold (ideal clocks)           +12.3 ps    +12.3 ps
trial route overflow          0           0
synthesized cells             44,145      44,123
flops behind clock gates      93.5%       93.7%
standard cells placed         42,076      42,306
standard-cell area (um2)      6,887.7     6,925.5
row utilization               53.9%       54.2%
============================  ==========  ==========

Checks. The lane testbench passed on seeds 1 to 4 with and without
``+stress``, with the new ``head_valid`` assertion active, and its figures are
unchanged (7.69, 6.84 and 7.32 bytes a cycle). ``make lint`` in
``tests/lane`` was clean. The twelve runs of the top-level testbench passed
with this lane RTL and the committed top-level RTL and testbench
(``ingress_gbps`` 265.4). ``make lane-gate`` and ``make lane-check`` passed
on this database. ``make lane-early`` and the lane's sign-off function checks
(mutants included) were not run. Hold was read with ideal clocks only, no
clock tree was built and nothing was routed. The layout picture is
``lane_place.png``.
