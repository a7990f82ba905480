Top run 06: history read select by pin channel
==============================================

Run 06 placed the top with one ``rec_history`` for each pin channel, whose
selections are gathered pair by pair towards each lane's port (run 05, Fix).
Synthesis, floorplan, grid, guides, density and global route settings are
those of run 05. ``rec_ingress``, ``rec_egress`` and ``rec_regs`` are those of
the work tree at the time of synthesis.

What the tools said
-------------------

::

   guide: g_pair\[2\].u_history/g_bank\[0\].u_bank/u_ram pins 20 of 20 registers in (238.0, 130.3) to (250.0, 214.3)
   [INFO GPL-1001] Global placement finished at iteration 389
   [INFO GPL-1013] Total timing-driven delta area: 801.42 (+13.41%)
   place: worst slack max -289.07
   place: tns max -36536.97
   place: worst slack min -19.44
   Design area 114401 um^2 82% utilization.
   M6             1396882        507774           36.35%             1 /  0 /  1
   Total          8122286       1839309           22.65%             1 /  0 /  1
   [INFO GRT-0303] Global routing runtime = 00:14:51

The one gcell over capacity (26 of 25 horizontal tracks) is at (177.3,
217.2) um in the north strip, at the pin edge of bank 3, on the nets of the
read address, the egress and the ingress.

==========================  ==========  ==============================================
unit                        worst (ps)  path
==========================  ==========  ==============================================
``rec_ingress``             -289        ``port_hash`` through the steering to ``credit``,
                                        202 endpoints, -36,537 ps in all
``g_pair[0].u_history``     +15         lane 0's ``request_row``, grant, ``bank_reader``
``g_pair[1].u_history``     +18
``rec_egress``              +43
``g_pair[2].u_history``     +45
``g_pair[3].u_history``     +50
``rec_xbar``                +84         ``request_row`` to ``hist_req_credit``
``rec_regs``                +156
==========================  ==========  ==============================================

The read data cycle (bank select register, access, selects along the row,
response register beside the lane) has 126 ps to spare at the worst bit, and
the append data from the beat bus to the farthest banks 242 ps. Hold is -19 ps at the
``s_axis`` port registers of ``rec_ingress`` with ideal clocks, before hold
repair.

Outcome
-------

=======================  ===================  ===================  ===================
figure                   run 04               run 05               run 06
=======================  ===================  ===================  ===================
worst setup (ps)         -267                 -271                 -289 (``rec_ingress``)
history and crossbar     -162 and -142        -26 and +58          +15 and +84
hold (ps)                -19.5                -19.4                -19.4
global-route overflow    451                  42                   1
global route time        19 min               20 min               15 min
cells after placement    36,857               38,106               36,517
=======================  ===================  ===================  ===================

Every unit of the read path now meets the period at placement, and the
global route has one overflowing gcell. The top still misses by 289 ps, all
of it in ``rec_ingress``, whose port registers are being moved ahead of the
steering logic. ``signoff run signoff/rec_top.toml --early`` on this placement
passed lock, placement, constrained, exceptions and sdc (SIGNOFF PARTIAL);
its bump list now covers the 407.52 x 344.52 um die. The pictures were
``rec_top_place.png`` and ``rec_top_congestion.png`` (since replaced by
later runs' pictures; the files keep the newest), which draws the gcells
over capacity (runs 04 and 05: ``top_04_congestion.png`` and
``top_05_congestion.png``).

Not run
-------

The global route had no layer adjustment, as in runs 02 to 05, so it counts
every free track and a detailed route will need margin that it does not
show. Clock tree, hold repair, the FF corner and routing were not run.
