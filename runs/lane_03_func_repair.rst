Lane run 03: setup repair in func at placement
==============================================

Run 03 placed the same netlist as run 01 with ``repair_timing -setup`` after
``repair_design``, the functional case analysis applied before the repair, and
the port constraints regrouped by interface (same budgets). Floorplan, power
grid and scan stages were not rerun.

.. code-block:: text

   [INFO RSZ-0094] Found 60 endpoints with setup violations.
   [INFO RSZ-0051] Resized 454 instances: 56 up, 0 up match, 0 down, 398 VT
   [INFO RSZ-0045] Inserted 33 buffers, 1 to split loads.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   wns_ps -111.8
   tns_ps -694.6

Diagnosis
---------

Repair closed the ``lane_ctrl`` to ``lane_pack`` pointer path and the
``lane_drain`` bank select of run 01. The eleven endpoints left all start at
the head of the reference FIFO in ``lane_pack`` (``u_pack/u_refs``) and end in
``u_pack/out_held`` and ``u_pack/stage_row``. The worst has 27 cells, nearly
all SLVT already, and reaches the D pin at 991 ps against a required time of
880 ps. The flow cannot take another 112 ps out of it: the reference FIFO's
output must be registered before the hold logic and the row add in
``lane_pack``.

Results
-------

============================  ==========  ==========
figure                        run 01      run 03
============================  ==========  ==========
SS func WNS (ideal clocks)    -176.0 ps   -111.8 ps
SS func TNS                   -4,333.7    -694.6 ps
hold (ideal clocks)           +12.3 ps    +12.3 ps
trial route overflow          0           0
standard cells placed         41,518      41,552
standard-cell area (um2)      6,778.5     6,782.7
row utilization               54.3%       54.3%
============================  ==========  ==========

The placement goal of -47 ps is missed by 65 ps, on paths that belong to
``lane_pack``. The layout picture is ``lane_03_place.png``. Hold was read with
ideal clocks only, nothing was routed, and the timing-driven global placement
still runs with the test inputs free.
