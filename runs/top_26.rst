Top run 26: the pin channels kept to their own selects
=====================================================

Run 26 is run 25 (interleaved bank halves, 17 um pin channels, trunk rule
through routing) with the pin channels' placement changed in two ways, both
from run 25's markers and placement. Its 17 um pin channels break the
requirements' limit of 12 um for a channel, so its layout cannot be signed
off; it judged the two placement changes, and run 27 takes them back to
12 um channels.

- Across a channel, each bank's half selects sit beside that bank's pin
  edge and each lane's selects of the gather chain in a column of their own
  (``flow/top/regions.py``). In run 25 every select was aimed at the
  channel's middle, and 96% of pin channel 1's markers lay in the 5 um
  around it.
- A soft placement blockage over each channel during global placement keeps
  the other logic out (``flow/top/regions.py``, taken off again in
  ``flow/top/place.tcl`` after the global placement). In run 25 the placer
  had filled the channels' free rows with other logic:

  ==========  ================================================  ==================
  channel     cells other than the channel's own, run 25       cell area, run 25
  ==========  ================================================  ==================
  0           1,344 CRC, 549 egress                             600 of 1,092 um2
  1           2,122 ingress                                     577 of 1,092 um2
  2           1,385 crossbar                                    488 of 1,092 um2
  3           (none)                                            207 of 1,092 um2
  ==========  ================================================  ==================

  Pin channel 3, the only one without such cells, held the fewest markers.

The detailed route may now run up to 21 passes (``TOP_ROUTE_ITERATIONS`` 20).

Tries that did not work
-----------------------

- With the blockages and the timing-driven global placement, the placement
  diverged after the placer's first timing-driven repair: its overflow fell
  to 0.22 by iteration 350 and then climbed back to 0.98 with the wirelength
  fifteen times larger, so the run was stopped. The top now places without
  the timing-driven mode (``TOP_TIMING_DRIVEN = 0``) and repairs setup after
  the global placement, as before.
- Moving the cells out by the legalizer instead, with hard blockages over
  the channels on run 25's placement, took 17 minutes and ended in
  DPL-0033 (the placement check failed on the guided FIRM registers left in
  the channels). It was not taken further.

Placement and global route
--------------------------

.. code-block:: text

   place: 4 soft blockages taken off, 5 placed cells inside them
   place: worst slack max -22.91
   place: tns max -129.91
   cts: SS flat clk registers 502.1 to 619.0 ps, skew 116.9 ps
   cts: FF flat clk registers 298.9 to 413.8 ps, skew 114.8 ps
   cts: repaired: SS setup -106.1 ps, hold -210.5 ps
   hold: after: FF setup 45.3 ps, hold 4.7 ps
   route: repaired at global route: SS setup -73.5 ps, hold -136.0 ps
   route: repaired at global route: FF setup 124.0 ps, hold -179.8 ps
   Total          8282394       1614096           19.49%             0 /  0 /  0

The channels' cell area fell to 177 to 263 um2 each, about their own
selects and the buffers that repair put beside them. The placement lost
43 ps of setup against run 25 (+20.0 ps, timing-driven), and the tree's
spread grew to 116.9 ps at SS, in the two gate branches beside lanes 0 and
2 (502.1 to 619.0 ps over 1,455 pins), where the logic that left the
channels now sits. The global route has no overflow.

Detailed route
--------------

=====  ==========  ==========  ==========
pass   run 23      run 25      run 26
=====  ==========  ==========  ==========
0      84,704      50,163      35,927
1      (not run)   26,074      10,603
2      (not run)   23,404      7,970
3                              1,116
4                              312
5                              175
6                              133
7                              112
8                              66
=====  ==========  ==========  ==========

Passes 0 to 2 took about 17, 20 and 13 minutes at 10 threads, with the lane's
route running beside them; passes 3 to 8 a few minutes each.

Markers of pass 1 by region (``flow/top/markers.py``):

===================  ==============  ==============
region               run 25          run 26
===================  ==============  ==============
north strip          791 (3.3%)      2,484 (23.4%)
south strip          1,263 (5.2%)    2,212 (20.9%)
pin channel 0        5,900 (24.5%)   1,445 (13.6%)
pin channel 2        4,488 (18.6%)   1,279 (12.1%)
pin channel 1        7,567 (31.4%)   1,075 (10.1%)
pin channel 3        3,322 (13.8%)   1,044 (9.8%)
west row end         616 (2.6%)      735 (6.9%)
between the lanes    112             295
===================  ==============  ==============

The channels' markers fell by 83%, and the strips, which took the logic that
left the channels, now hold as many as the channels.

In pass 2 (7,970 markers) the shares were about the same: north strip
24.0%, south strip 20.3%, the four pin channels 46.7%, the west row end
6.0%. Most are M2 end-of-line keep-out (3,779) and shorts (1,372). The
strips' markers gather at the mouths of pin channels 0 and 1: 519 in the
20 um of the south strip west of channel 1, and 517 in the north strip
beside channel 0. The route converged from pass 3 on.

The run was stopped in its ninth pass, the router's first "guides tiles"
pass, which had not reported past 10% after 20 minutes, when the 17 um
channel was seen to break the requirements' 12 um limit. It left no routed
database; the log and the reports of passes 1 to 8 were kept outside the
repository.
