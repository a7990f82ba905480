Top run 41: the global route's repair with a 50 ps margin, on run 40's tree (global route only)
=================================================================================================

Run 41 takes run 40's databases up to ``6_cts.odb`` (copied; the stamps
matched) and runs the route stage at commit 108201c to its global route
(``ROUTE_STOP=grt``), where the setup repair aims 50 ps above zero
(``TOP_ROUTE_SETUP_MARGIN``) instead of 0.

.. code-block:: text

   route: global route: SS setup -168.1 ps, hold -119.2 ps      (run 40: the same)
   repair_timing -setup: 815 endpoints under the margin, 163 of them (20%) repaired
     run 41: 65 buffers removed, 133 inserted, 1,107 resized; the worst left at u_lane2/rst_n
     run 40: 39 inserted, 175 resized
   route: repaired at global route: SS setup -22.0 ps, tns -79.1 ps   (run 40: -26.5 ps, -196.4 ps)

The global route has no overflow. The margin takes the total negative slack
after the repair from -196.4 to -79.1 ps; the worst slack stays on paths
that the repair does not mend: the reset into ``u_lane2/rst_n`` and the
lanes' scan outputs to the top's ``scan_out`` ports. The repair works on
the worst fifth of the endpoints under the margin (``TOP_REPAIR_TNS``).

Not done
--------

No detailed route. Run 42 carries the margin with the tree's spread read
after a legalization.
