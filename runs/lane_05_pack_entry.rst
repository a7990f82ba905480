Lane run 05: pack table entry registered in lane_pack
=====================================================

Run 05 repeated the whole lane flow of run 04 with one more RTL change. The
register that holds the pack unit's table entry moved from ``lane_ctrl`` into
``lane_pack``, where ``packet_done`` is produced, so synthesis of
``lane_pack`` sees how late the choice arrives and puts it last. ``lane_ctrl``
now offers two entries, the current one and the next one, each read from its
registers with a bypass for an entry written in the same cycle. The reference
queue entries were given back their write enable, so they sit behind a clock
gate again.

.. code-block:: text

   floorplan: outline 186.192 x 116.370 um, free area 12611.8 um2, planned utilization 53.9%
   scan: 10110 flops swapped to scan twins
   [INFO RSZ-0098] No setup violations found
   wns_ps 53.2
   tns_ps 0.0

Diagnosis
---------

No endpoint failed before ``repair_timing``, so the placed figures are those of
the RTL and the timing-driven placement alone. The ten worst endpoints are no
longer in ``lane_pack``. They start at the head of the 32-entry staging queue
in ``lane_stage`` and end in ``lane_fingerprint`` (``table_ring``,
``fetch_left``) and in the ``hist_floor_row`` output register:

.. code-block:: text

    88.8 ^ u_stage/u_queue/_4579_/QN (SDFHx1_ASAP7_75t_L)
   331.5 ^ place2869/Y (BUFx5_ASAP7_75t_L)
   493.5 v u_stage/u_queue/_3877_/Y (AND4x2_ASAP7_75t_SL)
   834.0 ^ u_fingerprint/table_ring[5]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
    53.2   slack (MET)

The read pointer of the queue drives its 32:1 read multiplexer through three
buffers, and the start row is then rebuilt from the queue head by a 24-bit
subtraction. With 53 ps of slack this path was left as it is. In the report of
the 400 worst endpoints read from this database with the same constraints,
the worst ``lane_pack`` endpoint is ``held_seq[0]`` at +77.6 ps, and the
output-bank select of ``lane_drain``, which failed by 60.7 ps before repair in
run 04, does not appear (+388.6 ps). The difference between runs 04 and 05 on
that path comes from where the placer put the select flop, so the path is
sensitive to placement.

Results
-------

============================  ==========  ==========  ==========
figure                        run 03      run 04      run 05
============================  ==========  ==========  ==========
SS func WNS (ideal clocks)    -111.8 ps   +19.9 ps    +53.2 ps
SS func TNS                   -694.6 ps   0.0 ps      0.0 ps
endpoints before repair       60          5           0
hold (ideal clocks)           +12.3 ps    +12.3 ps    +12.3 ps
trial route overflow          0           0           0
synthesized cells             42,978      43,269      43,237
flops behind clock gates      94.1%       92.7%       93.9%
standard cells placed         41,552      41,387      41,135
standard-cell area (um2)      6,782.7     6,827.2     6,782.4
row utilization               54.3%       53.8%       53.9%
============================  ==========  ==========  ==========

The lane testbench passed with unchanged throughput (7.86, 6.99 and 7.36 bytes
a cycle for the literal, small and redundant runs), on seeds 1 to 6 with and
without ``+stress``, and ``make lint`` in ``tests/lane`` was clean. The twelve
runs of the top-level testbench passed with this lane RTL, with
``ingress_gbps`` at 249.8 as with the previous lane RTL. The 26 entry flops in
``lane_pack`` load every cycle and are not behind a clock gate. The floorplan
check (``make lane-check``) and the early sign-off run on this database
(``make lane-early``) passed. Hold was read with ideal clocks only, no clock
tree was built and nothing was routed. The layout picture is
``lane_place.png``.
