top-gpl-1: first top placement
==============================

The top RTL of this date went through ``make top-gpl`` with a stand-in lane
abstract, since the lane has not been hardened yet. The stand-in is a
59.184 x 289.44 um block (the lane's planned outline) with its 459 signal pins
on M5 along the north edge, VDD and VSS straps on M6 every 5.4 um, and
Liberty views whose pin timing guesses a 250 ps lane tree at SS (setup
-190 ps, hold 240 ps, clock to output 320 ps). Every timing figure below rests
on those guesses and is an estimate.

Floorplan
---------

``outline.tcl`` solved the die from the abstract:

=========================  =====================
lane                       59.184 x 289.440 um
lane pitch                 71.184 um (12 um channels)
die                        563.520 x 352.080 um
ratio                      1.601
band                       61.560 um
passage under the keep-out 21.560 um
=========================  =====================

The lanes, the keep-out, the pins and the grid were legal and connected:
``check_power_grid`` reported every shape on VDD and VSS connected, with the
lanes joined through the M7 straps to their M6 pins.

Results
-------

=========================  ===================
cells of the top's logic   44,244
their area                 6,140.6 um2
band utilization           15.8%
placed WNS at SS           -167.4 ps
placed TNS at SS           -10,317.1 ps
final placement overflow   0.099
=========================  ===================

The worst paths end on ``u_trace_rx/rows_in``, whose counter the placer had
pulled down the channel between lanes 2 and 3. No repair has run yet. The
cell count is well over the 32,000 ceiling of the top's limits (16,000
planned). Synthesis gave 43,660 cells, of which the inverse-zerofier unit and
the queues of the gather stages are the largest.

The run fails, as it should, in ``check_setup``::

    Warning: There are 1366 unconstrained endpoints.
      u_zinv_unit/gen_store[0].entry_value[0]$_DFF_P_/D

All 1,366 are registers of ``u_zinv_unit`` (its table, its multiplier and
its operand registers). They sit behind ``u_clock_ctrl/u_zinv_gate`` and a
clock gate that synthesis added inside the unit. The cause was not found in
this run.

Routability-driven placement
----------------------------

A first trial on a small stand-in top kept ORFS's routability-driven
placement. Its estimate stayed between 30% and 34% of tiles overflowed
through 17 rounds and did not converge::

    [INFO GPL-0042] Number of overflowed tiles: 209146 (34.31%)
    [INFO GPL-0040] Routability iteration: 17

Most of the die is lane, where only M7 is free to the top, so the estimate
counts those tiles however the band is placed. The trial was stopped and
``GPL_ROUTABILITY_DRIVEN`` set to 0. Congestion is to be judged at global
route.

Checks seen to fail
-------------------

On the stand-in top, whose placement passed every check in both modes, each
check of ``check_placed.tcl`` was given a bad input from
``tests/cases/top_checks``:

=============================  ==============================================
input                          result
=============================  ==============================================
``unmatched.sdc``              ``FAIL: 2 warnings while reading ...``
                               (``port 'quot_tkeep' not found``)
``unconstrained.sdc``          ``FAIL: check_setup found problems``
                               (130 output ports missing set_output_delay)
``damage_placement.tcl``       ``FAIL: gen_lane\[1\].u_lane at (75208, 1080)
                               is off the lane grid``, ``FAIL: channel of
                               13.000 um``, ``FAIL: 1 supply pins are not
                               connected``
=============================  ==============================================

Not checked
-----------

Hold, clock tree, global route and IR drop were not run. The feed points in
``signoff/cqe.feeds.toml`` (76 core bumps, 608 points) come from this
floorplan and must be written again once the lane's real abstract changes
the outline.
