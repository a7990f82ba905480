Placed-design gate on the lane
==============================

``scripts/check_placed.tcl`` (``make lane-gate``) reads the placed lane, its
functional SDC and the SS Liberty, and fails on an unconstrained endpoint, a
name in the SDC that matches nothing, a macro that is unplaced, outside the
core, off the manufacturing grid or overlapping another, and a supply pin on
no net.

First run, on the database of run lane_05 (``build/rec_lane/5_place.odb``)::

  check_placed: PASS sdc_read: constraints/rec_lane.func.sdc read
  check_placed: PASS unconstrained_endpoints: 0 endpoints without a required time
  check_placed: PASS macros: 6 macros;
  check_placed: FAIL supply_pins: 3588 supply pins on no net
  check_placed: PASS sdc_matches: 0 reader warnings of an unmatched name

The 3,588 open pins belong to the buffers and resized cells that
``repair_design`` and ``repair_timing`` add after the power-grid stage ran
``global_connect``. The placement script now runs ``global_connect`` after
detailed placement, so every later lane placement connects them.

Each check was seen to fail on a bad input, on copies of that database and
SDC:

===========================================  =========================================
bad input                                    result
===========================================  =========================================
SDC with ``[get_ports no_such_port]``         ``FAIL sdc_matches: 1 reader warnings``
SDC with the clock alone                      ``FAIL unconstrained_endpoints: 921``
index SRAM moved onto an output SRAM          ``FAIL macros: ... overlaps ...``
database of run lane_05 as written            ``FAIL supply_pins: 3588``
===========================================  =========================================

Not checked here: the macro grid test passes any location, because the kit's
manufacturing grid is one database unit (1 nm).
