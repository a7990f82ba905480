Early sign-off of the top constraints
=====================================

``signoff run signoff/rec_top.toml --early build/rec_top/3_place.odb`` read
both modes' constraints on the placed top of run ``top_02``.

What the tool said
------------------

The first run stopped at the lane's views::

   ERROR sdc          0 of 1 items passed
           error run: a macro's lib has no entry for TT, typical or typical

With a typical view named, it failed three checks::

   fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
   fail paths: 1 of 9 exceptions match no path in any mode: set_false_path at constraints/rec_top.func.sdc:89
   fail output_delay/func: lite_phase: no [[timing.port]] gives output_ns
   fail input_delay/shift: m_axis_tready, s_axis_tdata[0], ... no [[timing.port]] gives input_ns

Diagnosis and fix
-----------------

The lane writes SS and FF views only, so the configuration takes the
provisional abstract's typical view (``make top-lane-abstract``) until the lane
writes its own. ``scan_in`` drives the lanes' chains in functional mode too,
and ``scan_out`` is tied low until the top's chains are stitched, so the false
path to ``scan_out`` matched nothing. Both now take the stream budget in
functional mode, without an exception. The specification's limits give port
budgets for functional mode only, so ``signoff/rec_top.toml`` states the
shift mode's and those of ``lite_phase`` and the scan ports, as the
constraints give them.

=============  =======================  ==========================
check          before                   after
=============  =======================  ==========================
lock           pass                     pass
placement      pass (taps)              pass (taps)
constrained    fail (16 inputs)         pass, 19 of 19
exceptions     fail (1 unmatched)       pass, 3 of 3
sdc            fail (3 items)           pass, 20 of 20
verdict        SIGNOFF FAIL             SIGNOFF PARTIAL
=============  =======================  ==========================

Only an early run was made. Slack, clock latencies, reference pins and what
the port delays count from are judged by a whole run only.
