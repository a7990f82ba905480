Lane run 08: scan chains, clock tree and SRAM clock taps
========================================================

Run 08 took the placed lane of run 06 through the new back-end stages:
``6_stitch`` (scan chains by placement), ``7_cts`` (clock tree, SRAM clock
taps, repair at SS and FF) and ``8_route`` up to global routing. It ran on a
copy of the run 06 database in its own build folder.

.. code-block:: text

   stitch: 10167 scan flops, clock edges: rise 10167
   stitch: 134 clock gates have SE on test_mode
   stitch: 0 synchronizer first stages
   stitch: chain lengths 2542 2542 2542 2541
   [INFO CTS-0011]  Clock net "clk" for macros has 128 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 660 sinks.
   [INFO CTS-0036]  inserted 45 delay buffers
   cts: tree built: SS setup -142.4 ps, hold -59.4 ps
   [INFO RSZ-0046] Found 5054 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6542 hold buffers.
   cts: repaired: SS setup -4.2 ps, hold -6.3 ps
   cts: repaired: FF setup 269.1 ps, hold -9.9 ps
   route: global route: SS setup -120.2 ps, hold -28.9 ps
   route: repaired at global route: SS setup -51.1 ps, hold 1.8 ps
   route: repaired at global route: FF setup 230.5 ps, hold -11.0 ps
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Scan
----

Every flop is an ``SDFHx1`` on the rising edge of ``clk``, so no chain needs a
lockup latch, and the lane has no synchronizer. Every clock gate has its SE
pin on ``test_mode`` through the buffers that placement added. The four chains
follow horizontal bands of 2.16 um and hold 2,541 or 2,542 flops, with about
1.4 um between neighbours. The shift order is written to
``scan_chains.tsv`` in the build folder.

Clock tree and SRAM taps
------------------------

The tree builder puts the 128 register clock gates on a tree of their own and
balances the 660 ungated flops against it with six delay buffers at the root
of their tree. Register arrival at FF is 136 to 180 ps at the flops that feed
the SRAMs, and the largest latency at SS is 402 ps.

The six SRAM clock gates were taken off the clock before the tree was built,
upsized to ``ICGx4`` and moved beside the macros' clock pins. Each is driven
by a repeater halfway along the wire from its tap. The SRAM clock pin loads
the gate with about 22 fF, and the wire from the root to the far macros is
150 to 200 um long, so the macro clock arrives no earlier than about 96 to
120 ps at FF. Only ``g_sram[0].u_index`` (96 ps against its registers at
163 ps) and ``g_sram[1].u_stage`` meet the 60 ps lead. The others lead by
30 to 56 ps:

============================  ==========  ==========  ==========
SRAM                          macro clk   first reg   lead (FF)
============================  ==========  ==========  ==========
``g_sram[0].u_out``           105.1 ps    154.5 ps    49.4 ps
``g_sram[0].u_stage``         104.4 ps    136.0 ps    31.6 ps
``g_sram[1].u_index``         120.7 ps    150.3 ps    29.6 ps
``g_sram[1].u_out``           108.4 ps    164.3 ps    55.8 ps
============================  ==========  ==========  ==========

Hold at those macros is repaired by hold buffers. A lead of 60 ps at every
macro needs the registers that feed them delayed (``insert_buffer
-load_pins`` on their leaf nets), which was not run.

Hold repair
-----------

Most of the 6,542 hold buffers sit on scan inputs. The chains follow the
placement only, so a shift path often joins flops under different clock
gates, whose arrivals differ by up to about 100 ps. A trial ordering that
keeps each gate's flops together (bands of 20 um over the gates' centroids)
was stitched but not timed. It tripled the chain wire to 43,000 um.

Detailed routing
----------------

The first detailed route stopped at once on a removed option
(``DRT-0509``). The layers now come from ``set_routing_layers``, and the stage
keeps the globally routed database in ``8_grt.odb`` so that a failed detailed
route restarts from there.

Results
-------

=============================  ==============  ==================
figure                         run 06 placed   run 08
=============================  ==============  ==================
SS func WNS                    +1.2 ps ideal   -4.2 ps after tree
                                               -51.1 ps at global route
FF hold                        n/a             -9.9 ps after tree
global route overflow          0               0
cells (taps aside)             42,076          49,690 after tree
standard-cell area             6,888 um2       7,634 um2 after tree
=============================  ==============  ==================

Not run: detailed routing, extraction, GDS and sign-off of this database.

The route stage was started again with the fix. Its repair at global route
took about 35 minutes in the first attempt, so detailed routing, the GDS, the
views, the final report and the full sign-off of this database had not
finished when this record was written, and no figure after global routing is
given here.
