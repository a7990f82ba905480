Top run 07: placement after the ingress credit change
=====================================================

Run 07 placed the top (``make top-place``) at commit 247a165, in which
``rec_ingress`` forms its credit check per hash from registers and applies a
lane's spend one cycle later. Floorplan, guides and settings are those of
run 06.

.. code-block:: text

   place: worst slack max -161.17
   place: tns max -8664.79
   place: worst slack min -19.44
   Total          8122520       1821313           22.42%             1 /  0 /  2
   congestion: 2 gcells over capacity, worst at 112% of capacity

The worst path still starts at the hash port register and now ends at
``credit_ok``, ``s_axis_tready``, ``next_row`` and ``beat_count`` of the
ingress. It is mostly wire: the port register sits at the west pins under
its guide, about 140 ps away from the admission logic, and the results fan
out again over 130 to 210 ps to registers that the placer spread along the
west column.

========================  =============  =============
figure                    run 06         run 07
========================  =============  =============
worst setup, SS func      -289.1 ps      -161.2 ps
total negative slack      -36,537 ps     -8,665 ps
worst hold (ideal clock)  -19.4 ps       -19.4 ps
global-route overflow     1 gcell        2 gcells
========================  =============  =============

Next step, not yet made: admit first beats only from a registered queue
behind the port register, so that the hash register's wire leaves the
admission cycle (the beat bus keeps its four-cycle latency by dropping the
plain delay stage), and guide the admission registers beside the port
registers. The goal of -47 ps at placement is missed by 114 ps.
