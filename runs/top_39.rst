Top run 39: the per-layer wire RC, the wider station spread and the hop adjustment on run 37's placement (stopped in the detailed route)
=====================================================================================================================================

Run 39 takes run 37's placement (the databases up to ``5_stitch.odb``,
copied from run 38's build folder; the stamps matched) through the tree,
its repair, the hold sessions and the global route at commit 7b9e13e, in
its own checkout and build folder:

- the global route's estimates take each layer's resistance and capacitance
  fitted to sign-off's extraction of run 38's route (``flow/top/rc.tcl``,
  ``flow/top/rc_fit.py``);
- the station spread takes every tap, branch head and builder buffer within
  6 um of a station (``STATION_REACH``, ``STATION_SPREAD_NAMES``);
- the global route counts half of M5 and M7 as taken over the first 10 um of
  pair 0's east bank (``TOP_HOP_ADJUSTMENT``).

The hold sessions are still FF, then SS, each corner alone.

The fit
-------

``flow/top/rc_fit.py`` on run 38's routed DEF and sign-off's SS SPEF of it
(9,882 signal nets of 20 um or more; the capacitance of a net's total within
10.3% at the median, 26.4% at the 90th percentile; resistance within 0.3%):

=====  ==============  ==============  ==============  ==============
layer  fit, ohm/um     platform        fit, fF/um      platform
=====  ==============  ==============  ==============  ==============
M2     29.98           46.23           0.1992          0.1845
M3     31.54           36.33           0.1741          0.1540
M4     18.27           20.31           0.2318          0.1894
M5     19.03           19.30           0.1472          0.1716
M6     11.95           11.86           0.2199          0.1761
M7     12.58           12.53           0.1721          0.1470
=====  ==============  ==============  ==============  ==============

The placement estimates keep the platform's whole-net figures: with the fit's
whole-net figures in their place, run 38's route read setup -22.9 ps at SS
with placement estimates, against -74.5 ps with the platform's and sign-off's
-159.8 ps, since a Steiner estimate is shorter than the route.

Tree, repair and global route
-----------------------------

.. code-block:: text

   cts: 92 leaves split, 121 buffers added for groups of registers more than 20 um from the rest
   cts: 34 taps and branch heads spread along 5 stations       (run 38: 20 along 4)
   cts: SS flat clk registers 443.9 to 633.7 ps, skew 189.8 ps
   cts: repaired: SS setup -62.5 ps, hold -225.5 ps
   hold (FF alone): 2,891 hold buffers; hold (SS alone): 866; SS setup -93.3 ps after both
   route: hops beside pin channel 0, (101.25, 133.25) to (111.25, 217.25) adjusted by 0.5 on M5 M7
   route: global route: SS setup -198.9 ps, hold -116.1 ps     (run 38: -100.4 ps)
   route: repaired at global route: SS setup -18.8 ps          (run 38: -21.1 ps)
   route: repaired at global route: setup tns -204.8 ps        (run 38: -347.8 ps)

The global route has no overflow. With the fitted figures the global
route's estimate before its repair reads -198.9 ps at SS against run 38's
-100.4 ps on the same placement, nearer sign-off's -159.8 ps on run 38's
route.

Detailed route, stopped
-----------------------

The detailed route ran at 5 threads beside run 40's. Pass 0 ended with
44,036 violations (run 38: 44,505). The route was stopped as pass 1 ended
(its last progress line read 37,736), to free the machine for run 42.
Run 40 carries this run's changes with two more. No database of this run
is routed.
