Top run 25: interleaved bank halves and the trunk rule through routing
=====================================================================

Run 25 is run 24's floorplan (17 um pin channels, wider than the
requirements' 12 um limit for a channel, so not a layout that can be signed
off) with two changes:

- Each history bank stores a row with its halves interleaved bit by bit
  (``rtl/rec_history.sv``): bit ``i`` of the lower half on data pin ``2i``
  and of the upper half on pin ``2i + 1``. The two bits between which the
  half select chooses leave the bank on neighbouring pins, 0.144 um apart,
  where they stood 128 pins (18.4 um) apart, so each of a channel's 256 half
  selects needed a north-south wire of that length along the read pins. The
  order is internal to ``rec_history``; the specification's history section
  says so. The top bench passed all 12 runs on the change (``tb/run.sh``,
  literal run 265.4 Gb/s, workload run from 2,483.4 ns), and the top's
  function checks ``lock``, ``design`` and ``bench`` passed (``make
  function-top``).
- The route stage keeps the trunk's non-default rule through global and
  detailed routing and takes off only the tree builder's own rules
  (``flow/top/route.tcl``, ``runs/top_ndr.rst``).

It ran in a separate checkout of the working tree with its own build folder
and the committed lane views, at 4 threads up to the route and 10 in it.

Placement and global route
--------------------------

.. code-block:: text

   place: worst slack max 19.98
   cts: SS flat clk registers 507.5 to 587.2 ps, skew 79.7 ps
   cts: FF flat clk registers 297.9 to 372.6 ps, skew 74.7 ps
   cts: repaired: SS setup -30.7 ps, hold -242.8 ps
   hold: after: FF setup 135.5 ps, hold 4.3 ps
   route: trunk rule kept on 6 nets, builder rules taken off 242 nets
   Total          8283452       1552154           18.74%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:00:57
   route: repaired at global route: SS setup -63.3 ps, hold -136.9 ps
   route: repaired at global route: FF setup 111.4 ps, hold -166.2 ps

The global route kept the trunk rule on all six trunk nets without a
``GRT-0273`` or ``GRT-0228`` message and took 57 s. The hold misses at
global route (-166.2 ps at FF) come after the hold stage's +4.3 ps on
placement estimates; the route stage repairs no hold, and they were not
traced in this run.

Track budget of the global route before repair (``make top-budget-grt``):
M6 over the banks is within its aim at every cut (64.8% at pairs 0|1, 62.0%
at 1|2, 59.6% at 2|3), and the north strip is within 60% everywhere
(51.3% at most). The south strip is over its aim at four cuts, at most
71.7% at the row's middle (pairs 1|2), with M4 at 76.7% there. The check
fails on those 14 cut and layer figures.

Detailed route
--------------

Three passes, at 10 threads:

=====  ==========  ============  ===============
pass   run 23      run 25        elapsed, run 25
=====  ==========  ============  ===============
0      84,704      50,163        16 min 49 s
1      (not run)   26,074        17 min 50 s
2      (not run)   23,404        10 min 12 s
=====  ==========  ============  ===============

Markers by region (``flow/top/markers.py`` on the reports of passes 1 and
2; a marker counts where its centre lies):

===================  ==============  ==============
region               pass 1          pass 2
===================  ==============  ==============
pin channel 1        7,567 (31.4%)   6,532 (29.2%)
pin channel 2        4,488 (18.6%)   5,672 (25.4%)
pin channel 0        5,900 (24.5%)   5,433 (24.3%)
pin channel 3        3,322 (13.8%)   2,766 (12.4%)
south strip          1,263 (5.2%)    895 (4.0%)
north strip          791 (3.3%)      531 (2.4%)
west row end         616 (2.6%)      375 (1.7%)
between the lanes    112             101
over the banks       45              46
===================  ==============  ==============

The pin channels hold 91% of the markers, on M2, M3 and M4. Within pin
channel 1, 96% of the pass-2 markers lie in the 5 um around the channel's
middle (x 6 to 11 um of 17), and in height they follow the read pins,
densest at 28 to 40 um above the bank's foot:

.. code-block:: text

   x bins of 1 um from the channel's west edge:
   (4, 47), (5, 95), (6, 751), (7, 1371), (8, 1693), (9, 1936), (10, 553), (11, 33), (12, 28)

Cause: ``flow/top/regions.py`` aimed every select cell at the channel's
middle and placed it, FIRM with a site of padding, at the free site nearest
that aim. The 1,313 cells of a channel therefore fill a column about 5 um
wide while 8 um of the channel's rows stay empty.

Next
----

Run 26 places each bank's half selects beside that bank's pin edge and each
lane's chain select in a column of its own across the channel, and lets
the detailed route run up to 21 passes.

Extracted timing
----------------

The route stage's database after the third pass (fill placed, 23,404
violations left) was extracted and timed by the stage-8 procedure
(``flow/top/final.tcl``, func mode, SS and FF each in a session of its own,
outside make, on the database's copy):

.. code-block:: text

   func_SS_setup_ps -56.5
   func_SS_hold_ps -56.4
   func_SS_clk_insertion_max_ps 678.2
   func_SS_clk_spread_ps 116.6
   func_SS_u_lane0_clk_pin_ps 339.6
   func_SS_clock_pin_slew_ps 161.4
   func_FF_setup_ps 90.7
   func_FF_hold_ps -5.3
   func_FF_clk_insertion_max_ps 455.4
   func_FF_clk_spread_ps 114.2

The SS hold misses are the bank read data into the crossbar's response
registers: the bank's clock arrives at 320 ps and the register's at 634.6
ps, behind the response registers' gate branch with eight delay buffers and
two more levels after their clock gate. The tree stage places the banks'
clock taps against FF hold only. The routed wires have violations, so these
figures are indications, not closure figures. Shift mode was not timed.

Sign-off was not run on this database.
