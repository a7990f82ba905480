Top tree trials 30: registers on branches by side of the bank row
===================================================================

Run 27's tree spread the top's `clk` registers over 170.0 ps at SS and
148.5 ps at FF at its own stage, against the 100 ps skew target. These
trials find where the spread comes from and try one cure at the tree stage,
on run 27's stitched database (``5_stitch.odb``, the same placement that runs
27 to 29 route). Each ran the tree stage's recipe (``flow/top/cts.tcl`` with
the stage's settings from ``flow/top/backend.mk``) at 4 threads into a
scratch folder, beside run 29's route; none went on to repair or routing.
The two clone trials ran a version of ``flow/top/cts.tcl`` with a gate
cloning step that was not kept and is not committed.

Where the spread is
-------------------

``flow/top/tree_report.tcl`` (``make top-tree-report``) lists the arrival of
every top register at one corner by the branch head above it. On run 27's
``6_cts.odb`` at SS, with placement estimates (its own figures run later than
the tree stage's log, which times the tree before repair and the SRAM taps):

.. code-block:: text

   branch                                count earliest     mean   latest  (SS, ps)
   clock_branch_middle_registers           497    692.8    741.6    837.6
   clock_branch_lanes_0_2_gates_2         1825    606.9    667.0    746.6
   clock_branch_lanes_0_2_gates_1         1619    664.2    686.1    744.2
   clock_branch_west_gates_1              1231    681.1    709.3    723.5
   clock_branch_lanes_1_3_gates            318    631.8    638.0    643.5

The middle branch alone spans 145 ps. Its registers south of the bank row
(y below 131 um) arrive at 690 to 740 ps, and its 103 registers north of it
(y 217 to 267 um, between the northern lanes) at 815 to 840 ps: the tree
builder, given one root for both sides, does not balance across the row.
The gate branches of the lane pair 0/2 region span 140 ps for a second
reason: single clock gates of the ingress and egress drive about 300
registers each, spread over up to 200 x 120 um (for example
``u_ingress/_12304_`` at (98, 186) um, registers from x 15 to 225 um and y
127 to 247 um, 45 ps apart below that one gate), and gates of the same class
differ by up to 100 ps among themselves.

Trials
------

========================================  =================  =================
tree stage, flat `clk` registers          SS                 FF
========================================  =================  =================
run 27 (as committed at a1d0c70)          474.5 to 644.5,    295.3 to 443.8,
                                          skew 170.0         skew 148.5
registers by side (REGISTER_SIDES 1)      474.2 to 615.4,    295.6 to 400.8,
                                          skew 141.2         skew 105.2
by side, and a third gate class at        457.1 to 599.9,    290.8 to 387.1,
170 ps (GATE_CLASSES 90 130 170)          skew 142.7         skew 96.2
by side, and a clone of each clock gate   481.4 to 614.5,    299.8 to 400.1,
with 8 or more registers on both sides    skew 133.1         skew 100.3
of the row (8 clones)
by side, and a clone of each gate for     478.2 to 621.0,    292.6 to 412.7,
each region and side beyond its largest   skew 142.8         skew 120.1
(21 clones of 19 gates)
========================================  =================  =================

With each region's registers split into a branch north and a branch south
of the row's middle, every register branch lies within 27 ps at SS
(middle north 531.2 to 543.9 ps, middle south 541.6 to 568.5 ps), and the
window's balancing puts each side's delay ahead of its own head. The spread
left is the lane pair 0/2 gate branches': 474.2 to 615.4 ps at SS for the
deepest class. A third gate class narrows FF to 96.2 ps but leaves SS at
142.7 ps, since its deepest class still spans 457.1 to 587.8 ps: the spread
is below single gates, not between classes.

Cloning the gates whose registers straddle the row took 8 ps more off at SS
and 5 ps at FF; cloning them for every region as well made both worse, and
the deepest gate branch of the lane pair 0/2 region still spanned 478.2 to
621.0 ps. Neither clone change was kept: the gain of the first is within
what the builder varies by, and the spread that is left lies in that one
branch, below gates that neither change split. Finding which registers in
it arrive early (474 to 520 ps) is the next step.

``REGISTER_SIDES`` is now 1 (the commit of this record), so the next tree
stage builds the split branches; the gate classes stay at 90 and 130 ps. No
routed top has the new tree yet.
