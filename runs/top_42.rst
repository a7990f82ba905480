Top run 42: run 40's placement with the station spread read after a legalization and the global route's repair with a 50 ps margin
====================================================================================================================================

Run 42 takes run 40's placement (the databases up to ``5_stitch.odb``,
copied; the stamps matched) through the tree, its repair, the hold sessions
and the route at commit be93222, in its own checkout and build folder. Against
run 40 it has:

- the station spread reads its heaps after a legalization (commit be93222),
  so that the heads and first buffers that stood over a bank when the heaps
  were read are spread too;
- the global route's setup repair aims 50 ps above zero (commit 108201c,
  run 41).

Tree
----

.. code-block:: text

   cts: 74 leaves split, 98 buffers added for groups of registers more than 20 um from the rest
   cts: 58 taps and branch heads spread along 5 stations             (run 40: 50)
   cts: SS flat clk registers 472.8 to 631.9 ps, skew 159.1 ps       (run 40: 151.2 ps)
   cts: FF flat clk registers 286.7 to 411.0 ps, skew 124.3 ps       (run 40: 124.3 ps)

At pin channel 2's station the tree's ten BUFx16f and the trunk's BUFx24
now stand in one column 2.16 um apart, from y 164.56 to 186.16 um. In run
40's tree four of them (``clock_branch_middle_gates``, ``_1``,
``clkbuf_0_u_ingress/_06645_`` and ``_06647_``) stood in abutting rows at
x 252.99 um, 3.3 um west of the column; sign-off's drop on VSS peaked at the
third (2.08%, run 40).

Repair and hold
---------------

.. code-block:: text

   cts: repaired: SS setup -73.2 ps, tns -5026.8 ps             (run 40: -96.1 ps, -7838.6 ps)
   hold, clk's paths at SS and FF: 1,611 buffers; lite_clk's at SS: 18; at FF: 10
   hold: after: SS setup -73.8 ps, tns -5244.2 ps                (run 40: -96.1 ps, -9364.2 ps)

Global route
------------

.. code-block:: text

   route: global route: SS setup -132.9 ps, tns -4287.9 ps       (run 40: -168.1 ps, -13323.6 ps)
   repair: 154 buffers inserted, 970 resized
   route: repaired at global route: SS setup -17.5 ps, tns -37.8 ps   (run 40: -26.5 ps, -196.4 ps)
   no gcell over capacity

Detailed route
--------------

Started from the global route (``RESUME=1``) at 10 threads when run 40's
ended. Passes 0 to 7: 42,222, 13,708, 11,794, 3,097, 1,731, 1,079,
822 and 674 violations (run 40: 43,423, 14,447, 12,548, 3,253, 1,869,
1,191, 697 and 506).
