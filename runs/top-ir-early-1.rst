top-ir-early-1: static drop of the top's grid before routing
=============================================================

Review finding R10 asks for the grid to be checked with the real bump map
before routing. Sign-off's ``ir`` check needs a routed database, so
``make top-ir-early`` runs OpenROAD's ``analyze_power_grid`` on the
placement after detailed placement (``3_place.odb``), with every feed point
of ``signoff/cqe.feeds.toml`` as a 1 um voltage source on its M9 strap (416
on VDD and 408 on VSS, under the 103 core bumps). M8 and M9 get the
extraction rules' resistance (8.4 and 8.9 mohm), as sign-off does.

The figures are estimates. Each lane draws a fixed 30 mW (its SRAMs at
their every-cycle 7.5 mW and about 22.5 mW of logic, from the planned
250 mW of eight lanes), the top's own cells draw what the timer gives at
its default activity, and no signal wire is routed. The supply is the
typical corner's 0.7 V. The top's share of the limit is 2.1%.

First run (stand-in lane views)
-------------------------------

.. code-block:: text

   VDD  Worstcase IR drop: 1.99e-02 V   Percentage drop : 2.84 %
   VSS  Worstcase IR drop: 2.74e-02 V   Percentage drop : 3.92 %

   worst VDD node: place9815 VDD M1 (204.201, 357.210)  0.680093 V
   worst VSS node: place9785 VSS M1 (203.769, 356.940)  0.027429 V

Both worst points are on the top row of cells directly under the keep-out
(192.3 to 232.3 um by 357.4 um upwards), among the repair buffers of the
deal bus on its way through the passage. The M9 straps stop at the
keep-out's edge and the M7 straps are blocked inside it, so those rows are
fed from the sides alone. Over the lanes the drop is about 0.75% on either
rail (for example 0.6948 V at the centre of lane 0).

A partial placement blockage at half density over a strip of 8.64 um under
the keep-out was tried first. It stopped detailed placement, which reports
every tap under a partial blockage as outside its row (DPL-0004, 33 taps).
``place.tcl`` now drops every cell that the global placer leaves in that
strip below it instead, the same way as the cells over the keep-out
(``CQE_KEEPOUT_SHADOW``).

Second run (routed lane's views)
--------------------------------

With the strip kept clear, placement moved 1,016 cells out of it, and the
drop fell on both rails:

=================  ==============  ==============
worst drop         first run       second run
=================  ==============  ==============
VDD                2.84%           1.78%
VSS                3.92%           2.40%
over the lanes     about 0.75%     about 0.75%
=================  ==============  ==============

.. code-block:: text

   worst VDD node: place9800 VDD M1 (203.904, 350.190)  0.687542 V
   worst VSS node: u_zinv_unit/u_mac/u_multiplier/u_layer8/_141_ VSS M1 (171.990, 392.040)  0.016834 V

VDD is now within the top's 2.1%, VSS is not. Its worst point has moved to
the zerofier unit's multiplier, packed against the keep-out's west edge at
the die's north edge, where the bumps over the keep-out are not the core's.
The next steps are wider M8 and M9 straps (2 um now, up to about 4 um in the
10 um pitch) or a density limit on the band beside the keep-out. Sign-off's
``ir`` check on the routed top has not been run.
