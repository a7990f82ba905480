Lane run 10: routing of the run 07 lane
=======================================

Run 10 continued run 09 (``make lane-route``, 8 threads) from the clock tree
through global routing, repair and detailed routing.

.. code-block:: text

   Total          1992162        671253           33.69%             0 /  0 /  0
   route: global route: SS setup -38.6 ps, hold -2.1 ps
   route: global route: FF setup 312.7 ps, hold -12.1 ps
   route: repaired at global route: SS setup -15.5 ps, hold -2.1 ps
   route: repaired at global route: FF setup 334.9 ps, hold -1.3 ps
   [ERROR DRT-0255] Maze Route cannot find path of net out_rdata\[496\] in worker of routeBox ( 151620 79800 ) ( 155610 83790 ).
   Error: route.tcl, 41 DRT-0255

Global routing has no overflow and repair at global route leaves SS setup
at -15.5 ps and hold within 2.1 ps at both corners (estimated parasitics).
Detailed routing stopped with eight DRT-0255 failures, all in one column of
route boxes from x = 151.6 to 155.6 um along the whole height of the lane.
That column is the pin edge of the two output SRAMs on the east side, which
carry 523 pins each on M4 facing west. The failing nets are the SRAMs' read
data (``out_rdata``), the pack write data and the nets of their clock-gate
wrappers. The cells placed against the halo leave the router too little room
to reach the pins on their 48 nm grid.

Fix for the next run, not yet made: widen the halo on the SRAM pin edges
and keep a routing-only band free of cells in front of them (a placement
blockage the width of a few gcells), and check the pin escape at global
route before starting detailed routing again. No GDS, views or sign-off run
were made from this database.
