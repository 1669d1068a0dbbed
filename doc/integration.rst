Integration notes
=================

These notes are for the chip team that places the CQE beside the NTT and
Merkle-hash engines. The ports, registers and protocols are in
:doc:`interface`, and the structure and budgets in :doc:`spec`.

Views
-----

``make top-final`` and ``make lane-final`` build the hand-off views of each
level under ``build/``. None of them is committed, and each is rebuilt from
the repository.

================  ===========================================================
view              files
================  ===========================================================
layout            ``6_final.gds`` of the top, with the lanes' GDS merged
abstract          LEF of the top and of the lane
timing            Liberty of each level at the slow, typical and fast corners,
                  each written in a session with that corner alone and from
                  constraints without a driving cell
netlist           final Verilog of each level
parasitics        SPEF of each level
constraints       the SDC of each mode (``constraints/``)
================  ===========================================================

Clocks
------

``core_clk`` (941 ps) and ``axil_clk`` (1,882 ps) must come from one source,
with ``axil_clk`` divided by two and its rising edges aligned with every
other ``core_clk`` edge at the CQE's pins. The CQE has no synchronizer
between them, so a skew between the two pins of more than the hold margins
in the constraints breaks register traffic. ``scan_clk`` (5 ns) is used
only in scan shift and is asynchronous to both.

Resets
------

Both resets are asserted asynchronously and released synchronously inside
the CQE. Hold ``core_rst_n`` low for at least 32 ``core_clk`` cycles and
``axil_rst_n`` for at least 8 ``axil_clk`` cycles, with both clocks
running. Either can be applied alone. After a core reset the lane stores
must be loaded again.

Stream partners
---------------

Trace rows must be in Montgomery form (x * 2^32 mod p) and in the stream
order of :doc:`interface`, with each coset's row 0 sent again after its
last row. The CQE drives ``trace_tready`` and ``quot_tvalid`` from registers
next to the pins. Input budgets are 470 ps for the trace interface and
376 ps for the quotient interface, each way, counted from the mean clock
arrival at the port registers, with a BUFx2 driver and a 4 fF load assumed.

Test
----

Scan shift mode is ``test_mode`` = 1 and ``scan_en`` = 1, with ``scan_clk``
running. There are 4 chains in the top and 4 in each lane, all on top pins
(``scan_in`` and ``scan_out``, 28 bits for 6 lanes). The chains are
mux-D flops of the kit, whose scan output is inverting, so a chain may
invert the shifted pattern: ``scripts/scan_shift`` finds each chain's length
and polarity from the netlist by a flush. Every clock gate opens on
``scan_en``.

Memory BIST runs from the AXI4-Lite registers (CTRL.BIST) and tests every
SRAM of every lane with March C-. It overwrites the stores.

Floorplan and power
-------------------

Pins: the trace interface is on the west edge, the quotient interface on the
east edge, AXI4-Lite and ``irq`` on the south edge, clocks, resets and test
pins on the north edge east of the keep-out. The 40 x 40 um keep-out on the
north edge, a third of the way in from the west corner, is free of cells and
of signal routing below M8, for the die's process monitor and thermal
sensor.

The top routes signals on M1 to M7 and uses M8 and M9 for its power mesh
only. The mesh expects supply bumps at 50 um pitch over the outline,
alternating VDD and VSS, and the bumps over the keep-out do not feed the
core.
