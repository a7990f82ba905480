Lane run 06: staging rows returned as they are read, packets packed back to back
================================================================================

Run 06 repeated the whole lane flow of run 05 with two RTL changes that raise
the lane's sustained rate. The flow settings and constraints are those of run
05.

Changes
-------

The lane returned a packet's staging rows all at once when ``lane_pack``
finished the packet, 14 to 48 cycles after the scan had passed them, so the
ingress often held fewer than the 64 credits that a first beat needs. The rows
are now returned in ring order as soon as both the packer and the scan are done
with them, at most 64 in a cycle. ``lane_fingerprint`` reports the first row
that its scan may still read, as a register, and ``lane_pack`` returns every
row below both that row and its own position. A packet's trailer stash is
written into its own rows, so the stash now starts at the row that holds the
first reference's offset instead of the packet's first row. The rows before
the stash are returned as the literals pass them, and the stash rows and
every later row of the packet are returned as the trailer reads them back or
when the packet is done. Verification reads no row below its own ``decided``
offset, and the packer passes that offset only over a reference that
verification has finished, so verification needs no term of its own.

``lane_pack`` also spent 2 to 8 cycles at the start of every packet fetching
its first staging row after clearing its row cache. The row after the last
literal row, or after the last stash row, is now fetched ahead when the next
packet is already in the packet table (``pack_next_valid`` from
``lane_ctrl``). At start the cache is renumbered from the new ring start
instead of cleared, so the new packet starts on a hit. A packet of ``n``
bytes now takes ``ceil(n / 8) + 1`` cycles back to back. The one cycle left
is the start cycle after ``packet_done``, which was kept because that signal
is the latest in the unit.

.. code-block:: text

   floorplan: outline 187.056 x 116.910 um, free area 12811.8 um2, planned utilization 53.8%
   scan: 10167 flops swapped to scan twins
   [INFO RSZ-0094] Found 18 endpoints with setup violations.
          0* | ... |  -78.703 |     -742.8 |     -660.9 |     18 | u_drain/beat_data\[167\]$_DFF_P_/D
       final | ... |    5.781 |     -660.0 |        0.0 |      0 | u_drain/beat_data\[146\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 13 instances: 3 up, 0 up match, 0 down, 10 VT
   wns_ps 1.2
   tns_ps 0.0

Diagnosis
---------

Placed slack stays positive, but the margin fell from +53.2 ps to +1.2 ps.
Before ``repair_timing`` 18 endpoints failed, all of them in the output-bank
select: ``out_read_bank`` in ``lane_ctrl`` drives the 256-bit choice between
the two output banks into ``beat_data`` in ``lane_drain``. Neither unit
changed in this run. The select net reached its loads through eight buffers
(544 ps at the last one), and repair closed the path by resizing 13 cells:

.. code-block:: text

    78.6 ^ u_ctrl/out_read_bank$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   634.9 v wire3116/Y (BUFx16f_ASAP7_75t_SL)
   808.0 v _2106_/Y (AO21x2_ASAP7_75t_SL)
   874.2 v u_drain/beat_data[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1.2   slack (MET)

This path failed by 60.7 ps before repair in run 04 and was at +388.6 ps in
run 05, so it depends on where the placer puts the select flop and its
buffer tree rather than on the RTL. The next worst endpoints are the
write-queue entries of ``lane_pack`` (``s2_count`` to ``wq_entry``, +11.7 ps),
which also did not change. The new and changed registers were timed on this
database with the same constraints, each at its worst endpoint:

==================================  ==========  =============================
endpoint                            slack (ps)  start
==================================  ==========  =============================
``u_pack/held_*``                   +50.6       ``u_pack/ref_count``
``u_pack/pack_base``                +54.3       ``u_pack/ref_count``
``u_pack/stage_row``                +55.4       ``u_pack/ref_count``
``u_pack/fill_epoch``               +72.3       ``u_pack/ref_count``
``u_pack/stage_req``                +74.0       ``u_pack/ref_count``
``u_pack/trailer_row``              +81.1       ``u_pack/ref_count``
``u_pack/cache_valid``              +84.6       ``u_pack/ref_count``
``u_pack/cache_tag``                +89.9       ``u_pack/ref_count``
``in_free_valid``                   +94.3       ``u_fingerprint/read_frontier``
``u_pack/free_ptr``                 +115.0      ``u_fingerprint/read_frontier``
``in_free_rows``                    +163.8      ``u_pack/free_ptr``
``u_pack/pack_frontier``            +183.6      ``u_pack/refs``
``u_pack/stash_base``               +184.7      ``u_drain/u_desc/count``
``u_fingerprint/read_frontier``     +371.2      ``rst_n``
==================================  ==========  =============================

The fix that the select path needs is a shorter select net, which the RTL can
give only by splitting the select register or by placing it at the centre of
its loads. Neither was tried in this run.

Results
-------

============================  ==========  ==========
figure                        run 05      run 06
============================  ==========  ==========
SS func WNS (ideal clocks)    +53.2 ps    +1.2 ps
SS func TNS                   0.0 ps      0.0 ps
endpoints before repair       0           18
hold (ideal clocks)           +12.3 ps    +12.3 ps
trial route overflow          0           0
synthesized cells             43,237      44,145
flops behind clock gates      93.9%       93.5%
standard cells placed         41,135      42,076
standard-cell area (um2)      6,782.4     6,887.7
row utilization               53.9%       53.9%
============================  ==========  ==========

The synthesized cells grew by 908, of which 811 are in ``lane_pack``.

Throughput. The lane testbench now draws its traffic from a generator of its
own and measures each figure to the last egress beat. Both RTL versions were
run with that testbench on the same traffic (default seed):

======================  ==============  ==============
bytes a cycle           run 05 RTL      run 06 RTL
======================  ==============  ==============
literal                 7.42            7.69
small (64 bytes)        4.89            6.84
redundant               7.28            7.32
======================  ==============  ==============

The top-level ``+test=literal`` run gives ``ingress_gbps`` 265.4 against
249.8 before, and ``s_axis_tready`` is no longer low with a beat offered in
the measured window (630 cycles before).

Checks. The lane testbench passed on seeds 1 to 6 with and without
``+stress``, with a new check that no staging row is read or written after
its return. With the stash rows returned early on purpose, that check failed
at once. ``make lint`` in ``tests/lane`` was clean. The twelve runs of the
top-level testbench passed. ``make lane-check``, ``make lane-gate`` and
``make lane-early`` passed on this database. Hold was read with ideal clocks
only, no clock tree was built and nothing was routed. The layout picture is
``lane_place.png``.
