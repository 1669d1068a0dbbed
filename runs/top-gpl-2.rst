top-gpl-2: six lanes, closed channels and the untimed zerofier unit
=====================================================================

This run took the top RTL with ``LANES`` at 6 through global placement on a
second stand-in lane. The stand-in was written from the lane's own
clock-tree database (``write_abstract_lef`` and one ``write_timing_model``
session per corner on placement parasitics), so its outline
(95.472 x 335.880 um), its pins and its internal tree are those of the lane
being routed. Timing figures are estimates until the routed lane's views
replace it.

The zerofier unit's untimed registers
-------------------------------------

``top-gpl-1`` stopped in ``check_setup`` on 1,366 endpoints of
``u_zinv_unit``. We synthesized the top again with the synthesis script of
that date and followed the clock network in the timer. The gate
``u_clock_ctrl/u_zinv_gate`` itself is sound: its CLK comes from the root
gate, its ENA from ``zinv_request || reset_hold`` and its SE from
``scan_en``, and neither mode holds any of them constant. Below it, three
gates that synthesis had inferred were not:

.. code-block:: text

   u_zinv_unit/u_mac/_126_                   ENA <- TIEHI  SE <- TIELO  62 registers
   u_zinv_unit/u_mac/u_multiplier/_2451_     ENA <- TIEHI  SE <- TIELO  558 registers
   u_zinv_unit/u_mac/u_reduce/_660_          ENA <- TIEHI  SE <- TIELO  158 registers

``zinv_unit`` instantiates ``mont_mac`` with ``.advance(1'b1)``. Synthesis
keeps every module, so the tie stayed outside ``mont_mac`` and the
clock-gate pass made gates from the ``if (advance)`` register enables.
OpenSTA passes no rising edge through an ICG whose ENA is held at 1. The
778 registers behind those gates went unclocked, and the table and operand
registers that they feed lost their arrivals, which made up the rest of
the 1,366. The ``opt_hier`` rounds that the lane flow added to
``flow/synth/synth.tcl`` push the tie into the module, no gate is inferred
there any more, and the synthesis of this run has none of these endpoints.

Two other kinds of endpoint were left:

- 48 gather registers (``u_gather/gen_stage[*].u_stage/u_own/...value[31]``
  and bits 63, 95 and 127). Every lane drives bit 31 of each quotient
  coefficient from a tie cell, since the coefficients are canonical, and its
  timing view has no arc on those pins. Both SDC files now declare the 24
  lane pins constant, with the reason beside the command.
- 31 registers of ``u_zinv_unit/gen_store[16]``. This is in the RTL and is
  not fixed here. ``store_address`` is ``{1'b1, coset}`` only when the state
  is ``ZERO`` and ``coset != 0``, so address 16 is never written. The
  entry's clock-gate enable ``store_write && store_address == 5'd16``
  reduces to a TIELO on ENA, and with ENA constant the timer puts no clock on
  the 31 registers. check_setup lists their SI pins in both modes, and
  sign-off's func mode (``scan_en`` at 0) will see them unclocked. The loop
  in ``zinv_unit.sv`` should leave out entry 16, which also removes 31 flops
  and a gate that serve nothing.

Floorplan
---------

The lane pitch is now on a 0.432 um grid. ``place_macro`` snaps a lane to
the 0.054 um sites, and on the old 0.048 um grid two of the channels came
out at 12.096 um, over the limit. Hard placement blockages now close the
four channels that carry no signal and the two edge margins, from the core's
south edge up to the band. The AXI4-Lite channel (between lanes 1 and 2)
gets a soft one, so that only repair buffers land there. ``place.tcl``
drops every cell that the global placer leaves over the keep-out into the
passage below it, and ``check_placed.tcl`` now fails on any such cell
instead of counting them. It also places the lane, stage and configuration
gates and their enable and reset-chain registers above each lane's clock
pin, and the scan clock mux and root gate under the clock pins.

The top's scan is new in this run: ``scan.tcl`` swaps the plain flops for
scan flops and joins the inferred gates' SE to ``scan_en`` after the
floorplan, and ``scan_stitch.tcl`` stitches four chains after the first
placement. The seven flops of the reset synchronizers have an asynchronous
clear and no scan twin, and stay out of the chains.

=============================  ==================  ==================
figure                         top-gpl-1 (8 lanes)  top-gpl-2 (6 lanes)
=============================  ==================  ==================
lane (stand-in)                59.184 x 289.440     95.472 x 335.880
die                            563.520 x 352.080    637.200 x 397.440
ratio                          1.601                1.603
band                           61.560 um            60.480 um
passage under the keep-out     21.560 um            20.480 um
cells of the top after synth   43,660               36,036
cells of the top, placed       44,244               37,216
cell area, placed              6,140.6 um2          5,753.5 um2
scan flops                     none                 7,982 in 1,995 to 1,996
cells over the keep-out        83                   0 (146 moved)
unconstrained endpoints        1,366                31 (zinv entry 16)
placed WNS at SS               -167.4 ps            -325.3 ps
placed TNS at SS               -10,317.1 ps         -8,142.9 ps
=============================  ==================  ==================

The top is still over its 32,000-cell limit (16,000 planned). Synthesis
gives the zerofier unit 14,400 cells (its 31 x 31 multiplier alone 7,800),
the gather with its six stages and queues 9,900 and the dealer with its six
stages 5,800.

Not checked
-----------

Both placement checks fail on the 31 registers of ``gen_store[16]``, so
``make top-gpl`` stops until the RTL is changed. The later stages were run
on this placement. The feed points in ``signoff/cqe.feeds.toml`` were
written again for this outline (103 core bumps, 824 points).
