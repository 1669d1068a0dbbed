top-eco-1: first ECO round on the routed top
============================================

The round (flow variant ``eco1``, ``flow/cqe/eco.tcl`` with the edits
``clocks``) starts from the routed and extracted database of
``top-route-2`` and mends the misses of its sign-off parts. The repair
session reads both corners with the flow's extraction and the functional
SDC, keeps ``scan_en`` free as the flow does, and gives the transfers
between ``core_clk`` and ``axil_clk`` 30 ps more hold uncertainty. In
shift the scan clock reaches the two trees through their own muxes, and
those transfers had lost up to 25 ps of hold against func in
``top-route-2``, so one functional repair has to cover both modes.

Edits
-----

==========================================  =======================================
edit                                        cells
==========================================  =======================================
an enable inverter beside each lane gate    6 INVx3
repeaters at the scan clock mux inputs      18 BUFx12f, every 40 um from the driver
delay after the AXI4-Lite mux               5 BUFx2 (mean arrival 480.0 to 479.8 ps)
leaf buffers for far clock pins             54 BUFx6f on 32 nets with a pin over 50 ps
port register delay, six rounds             49 BUFx4f (port mean 628.7 to 638.0 ps)
==========================================  =======================================

The lane gates' enable inverter had been placed up to 100 um from the gates
because it also fed the root enable and the gather delay register. Fixing
the mux inputs' slew made the AXI4-Lite tree about 100 ps earlier, and the
first trial then missed setup from ``core_clk`` into the AXI4-Lite clock
gates by 95 ps and hold on the configuration writes by 78 ps, so the delay
buffers after the mux give the tree its old latency back.

Then ``repair_design`` (118 slew misses, 76 buffers), ``repair_timing
-setup`` (22 endpoints, 56 cells resized, 37 of them Vt swaps) and
``repair_timing -hold`` (649 endpoints, 2,018 buffers). In all 2,249 cells
are new or resized; the top has 50,730 cells after the round.

=========  ==================  ======================  =====================
corner     before              after the edits         after the repair
=========  ==================  ======================  =====================
slow       -135.0 / -19.7 ps   -109.8 / -28.0 ps       -95.2 / +12.7 ps
fast       +154.7 / -26.5 ps   +160.7 / -65.5 ps       +160.7 / +10.0 ps
=========  ==================  ======================  =====================

(setup / hold, hold with the added 30 ps on the cross-clock transfers)

Routing
-------

The first route kept every wire but those of the 4,685 changed nets. The
router stopped 15 minutes into its first pass on DRT-1231: the scan enable
pin of ``u_gather/gen_stage[1].u_stage/u_own/gen_entry[0].value[9]``, on a
net that the round had not touched, had no access point. The second route
removed every signal wire and started from the guides, with 8 threads. It
took 1 hour 14 minutes and converged to no marker:

.. code-block:: text

   0th pass   14,582 violations
   1st         1,947
   2nd         1,188
   3rd            31
   4th-5th         5
   6th             0

Rejected trial: enables
-----------------------

A trial edit moved the last gate of each failing gate enable beside its gate
and put repeaters on its far inputs. Four drivers were moved with five
repeaters, and the gather gates at taps 0 and 5 came out 6 ps worse
(-115.4 ps after the edits, -108.0 ps after repair). The path starts at the
sequencer's state register, decodes the job setup states and crosses 250 to
280 um of the band, and the gate samples it about 430 ps before the
register's own edge, so no placement fits it into the cycle. The trial was
dropped from the flow. It also showed that a moved cell must not be locked
during legalization, which the script now honours.

Sign-off on the round
---------------------

``signoff run signoff/cqe.toml`` on this round's database (without
``--record``, since a second round followed):

.. code-block:: text

   OPEN  slack      setup/func/SS: -89.4 ps, axil_awvalid to u_axil_regs/_2712_/D; 22 endpoints
                    hold/func/FF: -6.9 ps, u_dealer/row_own[2] to gen_stage[0].u_stage/out_valid; 9 endpoints
                    hold/shift/FF: -6.9 ps; 43 endpoints
   OPEN  electrical slew/func/SS: 12 pins over (94 before); worst eco_repeater_13/A 0.573 ns, wire12497/A 0.520 ns
   OPEN  clocks     port_skew/func/SS/core_clk: 60.7 ps, u_gather/port_last; 1 of 679 (130 before)
                    clock pin slew: pass (134 pins over 60 ps at TT before)

The rerouting of every net moved long AXI4-Lite input paths by up to
100 ps, and the flow's hold margin of 10 ps did not cover the new wires on
a few dealer paths. ``u_gather/port_last`` reaches ``quot_tlast`` through an
AND gate, which the round's search for port registers did not pass. The
scan clock's input buffer at the pin is a BUFx2, and the first repeater
behind it saw 0.57 ns. Round ``top-eco-2`` takes these up.

Flat timing on this round (``flat-timing-2``) agrees: func SS setup
-89.4 ps on the same AXI4-Lite inputs and the gather gates, FF hold -6.9 ps,
hold into the lanes +101.3 ps at SS and +25.7 ps at FF, and out of the
lanes -3.4 ps at FF.
