First placement of the top netlist
==================================

``make top-place`` ran on the top RTL synthesized by the shared synthesis
script (with the changes to its input given under Netlist) and on the
lane's own abstract at its placement stage (162 um had grown to 185.76 x
116.1 um). The outline follows the lane: 407.52 x 344.52 um. Global
placement was timing-driven with guides, at a density of 0.55.

What the tools said
-------------------

::

   [WARNING GPL-0999] Revert to iter:  342 overflow: 0.194 HPWL: 929598165
   [INFO GPL-1013] Total timing-driven delta area: 981.41 (+15.75%)
   [INFO RSZ-0038] Inserted 2757 buffers in 1613 nets.
   Total Placement Failures:          0
   place: worst slack max -381.17
   place: tns max -27146.29
   place: worst slack min -13.57
   Design area 114249 um^2 82% utilization.
   [WARNING GRT-0115] Global routing finished with congestion.

Worst setup slack by unit at SS (func, ideal clocks, placement parasitics):

==================  ==========  =================================================
unit                worst (ps)  path
==================  ==========  =================================================
``rec_ingress``     -381        ``s_axis_tuser`` port through 12 gates to ``wake``
``rec_egress``      -231
AXI4-Lite outputs   -178        ``s_axil_*ready``, ``*valid`` against lite_clk
``rec_history``     -31
``rec_xbar``        -26
==================  ==========  =================================================

Congestion
----------

The global route left 20,000 or more congested gcells (the report stops
there) with an overflow of at least 42,135. Of the reported gcells, 2,221
horizontal ones lie over the bank row and 17,150 over the lanes and at the
edges, and the nets named most are the 2,048 ``bank_data`` bits (35,019
mentions) and ``u_xbar`` and ``u_egress`` nets.

Diagnosis
---------

``rec_history`` hands all eight banks' read data (2,048 bits) to one
``rec_xbar``, whose cells the placer spread over the channels and columns, so
bank data crosses the lanes, where only M7 is free. The plan's 4:1 select in
each half of the row, next to the banks' pin channels, with M6 carrying the
selected responses, is not what the netlist does yet, and M6 over the row
cannot carry 2,048 bits on its 1,312 tracks.

The ``rec_ingress`` paths start at the raw ``s_axis_tuser`` port and reach the
wake logic through the steering lookup, with only 490 ps left after the port
budget.

Netlist
-------

The top's synthesis file list holds ``rec_lane.sv`` without the lane's
submodules, which slang rejects (``unknown module 'lane_stage'``), so the
synthesis command was run in the build folder with the lane's files added.
Its netlist gives each ``rec_lane`` instance a parameter (``#(.b(...))``) that
OpenSTA's Verilog reader stops at (``STA-0171``), and the parameter was
removed from a copy before the floorplan.

Not run
-------

The global route with per-layer figures was stopped after 20 minutes of
congestion iterations. Hold at FF, clock tree and routing were not run.
