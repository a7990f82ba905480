Top run 27: interleaved banks and channels kept to their selects, at 12 um
=========================================================================

Run 27 is run 26 with the pin channels back at 12 um, the requirements'
limit for a channel (commit a1d0c70): the banks store each row's halves
interleaved, each channel holds only its own selects (columns across the
channel, a soft placement blockage during global placement), the route keeps
the trunk's rule and may run up to 21 passes. The east row end is 29 um and
empty again. It ran in a separate checkout of the working tree with its own
build folder and the committed lane views, at 4 threads up to the route and
10 in it, beside the lane's rebuild at 8.

Placement, tree and global route
--------------------------------

.. code-block:: text

   place: 4 soft blockages taken off, 3 placed cells inside them
   place: worst slack max -23.34
   place: tns max -334.10
   cts: SS flat clk registers 474.5 to 644.5 ps, skew 170.0 ps
   cts: FF flat clk registers 295.3 to 443.8 ps, skew 148.5 ps
   cts: repaired: SS setup -91.7 ps, hold -226.2 ps
   hold: after: FF setup 83.8 ps, hold 2.6 ps
   route: trunk rule kept on 6 nets, builder rules taken off 238 nets
   route: global route: SS setup -647.2 ps, hold -123.4 ps
   Total          8258156       1589663           19.25%             0 /  0 /  0
   route: repaired at global route: SS setup -151.9 ps, hold -124.0 ps
   route: repaired at global route: FF setup 117.0 ps, hold -186.1 ps

Each 12 um channel holds 170 to 257 um2 of cells in its 672 um2 of rows
(35 to 38% in channels 0 to 2), its own selects and the buffers that
repair put beside them. The tree's spread at SS grew to 170.0 ps: the
middle branch's registers reach 644.5 ps and the gate branches beside lanes
0 and 2 reach 614.1 ps, over the logic that the channels no longer hold.
The global route has no overflow; its setup at SS is 78 ps worse than run
26's after repair. Neither was traced further in this run.

Detailed route
--------------

=====  ===================  ===================  ===================
pass   run 23, 12 um        run 26, 17 um        run 27, 12 um
=====  ===================  ===================  ===================
0      84,704               35,927               44,642
1      (not run)            10,603               16,762
2                           7,970                14,802
3                           1,116                4,689
4                           312                  2,847
5                           175                  1,795
6                           133                  1,467
7                           112                  1,313
8                           66                   1,044
9                           (stopped)            689
10                                               255
11                                               121
12                                               73
13                                               67
14                                               67
=====  ===================  ===================  ===================

With the two changes, the first pass at 12 um channels has 47% fewer
violations than run 23's, and 24% more than run 26's at 17 um. The second
pass removed 62% of them (run 26: 70%). Its markers by region
(``flow/top/markers.py``): north strip 5,965 (35.6%), south strip 2,903
(17.3%), the four pin channels 6,534 (39.0%, 1,391 to 1,879 each), west row
end 812 (4.8%), between the lanes 430. The north strip now holds the most.
The route converged more slowly than run 26's. From pass 13 on the router's "guides tiles" passes hold at 67 violations, and it was still running, in its sixteenth pass of at most 21, when this record was written. It has left no routed database yet.
