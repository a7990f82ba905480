Top run 45: the AXI4-Lite reset mend and shift timing of the gated flops
========================================================================

Run 45 takes the top through its flow again from synthesis after two changes:

- ``rec_clocks`` takes the synchronized ``s_axil_aresetn`` at every edge of a
  core reset (commit 9847913), an RTL change in the top after the freeze;
- the shift constraints leave ``test_mode`` free (commit 21635e6), and budget it
  with the scan inputs (commit 7b56502).

The build folder was empty at the start (a new machine), so the top was built
from synthesis with ``make top-route TOP_ROUTE_THREADS=7`` at commit 21635e6, and
the lane was rebuilt from committed files beside it with ``make lane-route
lane-eco lane-gds lane-abstract lane-report``. The top reads the committed lane
views. The tree, repair and route stages read the shift constraints of commit
21635e6, in which ``test_mode`` was free but had no input delay. Commit 7b56502
only adds the scan inputs' budget on ``test_mode``, which reaches the 13 RTL clock
gates' SE pins and the gates that synthesis inferred, so the stages' stamps were
held (``make -o``) rather than run again.

Four-state reset with ``rst_n`` alone
-------------------------------------

``make fourstate-rtl`` runs the four-state reset simulation on the top's RTL, the
lanes included, elaborated by Yosys (``scripts/fourstate_rtl.tcl``), once with both
resets and once with ``rst_n`` alone and ``s_axil_aresetn`` high throughout.
Icarus reads neither the RTL's concurrent assertions nor its packed-array
parameters, hence the elaboration. Its multiplexers pass an unknown select on as
unknown where the RTL's ``if`` would take the else branch, so the run is the more
pessimistic of the two. On the RTL before the mend (commit 60b5af3):

.. code-block:: text

   both resets:   CHECKED 11 control outputs over 400 cycles, 0 unknown    FOURSTATE PASS
   rst_n alone:   UNKNOWN s_axil_bvalid = x at cycle 5 after the reset
                  UNKNOWN s_axil_rvalid = x at cycle 5 after the reset
                  CHECKED 11 control outputs over 400 cycles, 790 unknown  FOURSTATE FAIL

The cause was ``axil_take = divide | axil_reset | axil_wait[2]``: with
``s_axil_aresetn`` high, all three are 0 through a core reset, so an unknown
``axil_reset`` selected itself, and at the release it made ``lite_reset`` unknown
for good. With ``core_reset`` added to ``axil_take`` both runs pass with no unknown
output. The run holds every other input at 0, so it sends no traffic. The twelve
testbench runs pass on the mended RTL (``tb/run.sh``, 10.2 s).

Flat shift timing of the gated flops
------------------------------------

The flat check now asks, in shift, for a timed setup and hold path through every
lane copy's ``scan_in`` and ``scan_out`` pin. On the placed top (``5_stitch.odb``)
and the stitched lane, with placement parasitics and ideal clocks:

.. code-block:: text

   test_mode held at 1 (the constraints before commit 21635e6):
     flat_timing: 32 lane scan pins, 64 checks without a timed path
     flat_timing: FAIL 64 lane scan connections untimed in shift at SS
   test_mode free:
     flat_timing: 32 lane scan pins, 0 checks without a timed path
