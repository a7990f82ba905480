Top run 24: pin channels of 17 um (stopped in the first detailed-route pass)
===========================================================================

Run 24 is run 23's top with the pin channels widened from 12 to 17 um
(``pin_channel`` in ``flow/top/floorplan.py``), which takes the width that
the east row end had spare (29 um in run 23, 9.026 um now), and the bank-pin
register window widened to the whole channel (``flow/top/guide.py``). Its
legalization steps after the tree, hold repair and global-route repair take
``-max_displacement {500 240}``, because the first try stopped with
DPL-0036 on a repair buffer that the legalizer could not place within its
default reach over the middle of a lane. It read the committed lane views
(``views/rec_lane``). The machine was restarted while the first
detailed-route pass was running, so the run has no routed database. The
figures below are the ones that its logs gave at the time; the logs were lost
with the machine.

=====================================  ============  ============
figure                                 run 23        run 24
=====================================  ============  ============
placement worst setup slack, SS        -8.3 ps       +5.0 ps
track budget at placement, channels    34 to 54%     25 to 41%
track budget at placement, row at      over at       78.0, 74.1,
pair boundaries (70% aim)              three cuts    74.1% (over)
tree stage, SS flat ``clk``            (trunk as     501.1 to 582.9 ps,
                                       default M5)   skew 81.8 ps
tree repair, SS setup                  -36.4 ps      -81.1 ps
hold stage, FF hold                    +2.8 ps       +4.8 ps
global route after repair              0 overflow    0 overflow
global route after repair, SS setup    -152.7 ps     -96.7 ps
first pass at 30%                      26,542        23,405
=====================================  ============  ============

The first pass at 30% was 12% below run 23's at the same point. Scaled by
run 23's own ratio, that would end the pass near 75,000 against 84,704; this
is an extrapolation, since the pass did not finish. Widening
the channels alone does not solve them: see run 25 for the cause that the
markers show.

The requirements limit a channel of the top to 12 um. A 17 um pin channel
breaks that limit, so no layout of this run, nor of runs 25 and 26, which
kept the width, can be signed off; run 27 returns to 12 um.
