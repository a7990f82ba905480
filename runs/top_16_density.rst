Top trial 16: placement density 0.35, stopped at global route
=============================================================

Run top_15 put 87% of the detailed-route violations in the strips, where the
placer had packed the top's logic to 65 to 78% of the rows while the whole
core holds 26%. Trial 16 placed the top again from run 15's floorplan and
scan netlist with ``TOP_DENSITY = 0.35`` in place of 0.55 (build folder
``build/rec_top_t16``, commit 29feba4 for the flow, nothing committed for
the trial), to spread the strips' cells into the pin channels and the empty
east row end, and was to be judged at the first detailed-route pass.

The placement did spread: the east row end took a block of logic and the
strips thinned. Every later figure got worse:

==================================  =============  ==============
figure                              run 14/15      trial 16
==================================  =============  ==============
placed SS setup                     -1.9 ps        -108.3 ps
gcells over capacity at placement   57             67
SS setup after tree repair          -1.4 ps        -77.9 ps
clk insertion at SS, mean           660.8 ps       684.0 ps
hold buffers                        2,433          2,181
global route, gcells over capacity  881            7,828
global route, demand                24.86%         29.19%
SS setup at global route            -632.1 ps      -2822.7 ps
==================================  =============  ==============

.. code-block:: text

   M2             1261598        414435           32.85%             6 /  0 / 1894
   M4             1192054        339432           28.47%             6 /  0 / 1877
   M6             1438819        672726           46.76%             8 /  1 / 3867
   Total          8330426       2431646           29.19%            23 / 10 / 7828

The spread cells lengthened the east-west wires (demand up by a sixth), and
those wires have only the strips and M6 over the bank row to run in, which
now overflow. The trial was stopped at its first global route, before
repair. The strips are short of tracks for the wires that cross them, more
than of room for cells, so a lower density does not help. What may help is
fewer wires across the middle of the row: keeping each lane's crossbar and
response logic beside its own lane edge, and the ingress, egress and CRC
logic in the row ends next to their ports, with the wires over the bank row
planned on M6 as the design review intended.
