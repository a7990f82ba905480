Top run 47: the ECO with guard rectangles over the fixed clock trunk
====================================================================

Run top_46's ECO held the clock trunk as FIXED wiring, and sign-off's routing
check then read 51 markers between the trunk's wide M6 and M7 wires and signal
wires that the ECO's rounds had routed beside them, which the router reported
neither in its rounds nor in ``drt::check_drc`` (``runs/top_46.rst``).

Cause and mend
--------------

The detailed router reads a wire's path segments from the database at the
layer's default width and passes over the rule that the wire was written under.
A 0.16 um trunk segment that the router did not route in the same session is
0.032 um wide to it, so it held other nets to the default spacing from that
line, 32 nm from the wire's real edge. Commit 5d79332 writes a guard rectangle
of each wide segment's own shape into the trunk's FIXED wire before each ECO's
rounds (``flow/top/fix_trunk.py fix``, both ECOs), holds the rounds' trunk
against the route's with the guards (``check``), and takes the guards off
after it (``restore``), which also writes the DEF again.

Trial on the platform's ``gcd``, routed by the installed flow outside the
repository, with two nets (``net36``, ``_163_``) under a rule named
``clock_trunk`` at twice the layers' widths:

============================================================  ==============================================
input                                                         result
============================================================  ==============================================
``drt::check_drc`` on the widened route, no guards             5 markers, none on the two nets
the same with the guards                                       231 markers, 226 on the two nets
other signal wires stripped, 20 passes, trunk without guards   router: 0 violations; judged with guards: 194
                                                               markers (130 metal spacing)
the same, trunk with guards                                    router: 16 violations; judged with guards: 71
                                                               (15 metal spacing, 41 the nets' own Rect Only)
``check`` on the guarded route's DEF                           PASS
``check`` with one rectangle deleted from that DEF             FAIL, 1 item lost, exit 1
``restore`` on a database without guards                       FAIL, 25908 DBU against 51756, exit 1
``restore`` on the guarded route                               net36: 30 rectangles in the DEF (151 with guards)
============================================================  ==============================================

The layout
----------

The machine was new and its build folder empty. From commit 771cdc0 (stages
before the ECO are the same at 5d79332), ``make top-route`` (10 threads) and
``make lane-route lane-eco lane-gds lane-abstract lane-report`` (8 threads)
ran side by side from synthesis. The run had not finished when this was
written.
