Lane run 09: clock tree on the run 07 lane
==========================================

Run 09 took the placed lane of run 07 (drain select per slice) through
``6_stitch`` and ``7_cts`` in ``build/rec_lane``, the flow's own folder. The
route stage was started and then stopped by hand after the tree, so that the
CI run from a clean clone had the cores; nothing was routed.

.. code-block:: text

   stitch: 10183 scan flops, clock edges: rise 10183
   stitch: 134 clock gates have SE on test_mode
   stitch: chain lengths 2546 2546 2546 2545
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 642 sinks.
   [INFO CTS-0036]  inserted 35 delay buffers
   cts: tree built: SS setup -78.1 ps, hold -57.7 ps
   cts: tree built: FF setup 329.6 ps, hold -57.4 ps
   [INFO RSZ-0032] Inserted 2674 hold buffers.
   cts: repaired: SS setup 1.0 ps, hold 2.4 ps
   cts: repaired: FF setup 381.2 ps, hold -6.3 ps
   cts: warning: g_sram\[0\].u_stage/u_ram clock at 108.6 ps at FF on clk leads its first register by 29.7 ps only

Against run 08, which built the tree on the run 06 lane, the repair
inserted 2,674 hold buffers instead of 6,542, and SS setup after repair is
+1.0 ps instead of -4.2 ps. Largest register clock latency at SS is 419 ps,
inside the specification's 595 ps. FF hold is still -6.3 ps after repair
with estimated parasitics; it is the next item for the route stage's repair.

The SRAM clock lead of 60 ps at FF is short on the staging and output banks
for the same reason as in run 08 (the clock pin is in the middle of the south
edge and those banks sit at the west and east ends), and stays listed in
``signoff/pending``.

Not run: global and detailed routing, GDS, views from a routed database, and
the full sign-off of the lane.

============  =========  =========
figure        run 08     run 09
============  =========  =========
SS setup      -4.2 ps    +1.0 ps
SS hold       -6.3 ps    +2.4 ps
FF hold       -9.9 ps    -6.3 ps
hold buffers  6,542      2,674
============  =========  =========
