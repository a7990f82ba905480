Lane run 02: setup repair at placement, stopped
===============================================

Run 02 repeated run 01 with ``repair_timing -setup`` after ``repair_design``.
The test inputs ``scan_en`` and ``test_mode`` are left free of case analysis
during placement, because the resizer buffers no net that case analysis holds
constant (with them held, 10,082 scan-enable pins would stay on one unbuffered
net). The run was stopped by hand during the buffer pass of the timing-driven
global placement, which was misread as the start of ``repair_timing``. That
pass is the same as in run 01, so the run was stopped without cause, and it
gave no figures.

Diagnosis
---------

The decision that came out of it rests on run 01's own log. With the test
inputs free, the flow's timing after global placement is dominated by
``scan_en`` through the scan-enable buffer tree to the SE pins, timed at the
943 ps core clock:

.. code-block:: text

   place: after global placement
   worst slack max -1365.8
   tns max -2888849.8

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_pack/wq_entry[1][144]$_DFF_P_
      4.2 2228.3 v u_pack/wq_entry[1][144]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
              -1367.9   slack (VIOLATED)

Nearly every flop misses there by up to 1.4 ns, so ``repair_timing`` run in
that state would spend its buffers and resizes on a tree that only has to
settle within the 10 ns shift period.

Fix
---

The flow keeps the test inputs free for ``repair_design``, so the scan-enable
and test-mode trees are buffered for slew and capacitance, and applies the
functional case analysis (``scan_en`` and ``test_mode`` low) before
``repair_timing``. Shift-mode setup and hold stay with the shift constraints
after the clock tree. The timing-driven global placement still sees the free
test inputs, which is left open.
