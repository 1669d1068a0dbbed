top-signoff-8: whole sign-off of the delivered top
==================================================

``signoff run signoff/cqe.toml --record`` on ``top-eco-4``
(``build/top/results/asap7/cqe/eco2``, the routed ``top-route-5`` with its
ECO rounds) and the lane views of ``lane-eco-4``, commit ``ee5e522``.

Result
------

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, parasitics, slack,
         corners, macros, bench, crossings, coverage, equiv, gatesim,
         exceptions, clocks, constrained, sdc, power, routing, lvs, drc, goals
   OPEN  electrical   slew/func/SS and slew/shift/SS: 1 pin over, u_w_slice/_74_/A
   OPEN  mutants      24 of 30 against 26
   OPEN  rtl          236 of 8110 registers differ (rtl-top-2)
   FAIL  ir           drop/VSS: 2.8717 % (at most 2), 20.1 mV at wire11831 (366.39, 333.18)
   FAIL  levels       cqe_lane: build/signoff/cqe_lane/report.json says PASS, but
                      changed since: rtl/top/axil_regs.sv
   SIGNOFF FAIL cqe (not signed off): 24 passed; failed: ir, levels;
   open: mutants, rtl, electrical; not applicable: frozen, antenna, rebuilt, faults, record

61 minutes in all (DRC 61 min of it). Setup +13.3 ps at SS and hold
+0.5 ps at FF in func mode, and +255.6 ps and +0.5 ps in
shift; clock-pin slew at TT 35.1 ps at worst; 49,438 placed cells against
36,006 synthesized; line and branch coverage 99.3% and 98.8%. The run wrote
its figures to ``runs/signoff.csv``.

``levels`` failed because the lane's last whole run (``lane-signoff-5``)
predates a change to ``rtl/top/axil_regs.sv`` (``f800937``), which the
lane's run also reads; the lane itself did not change. The lane's whole
run was repeated afterwards (``lane-signoff-6``). ``ir`` had no pending row
when the run started; the row ``cqe:ir`` was added after it, with the cause
below.

IR drop
-------

Static VSS drop is 2.87% (20.1 mV) against the top's share of 2.0%, at
``wire11831`` (366.4, 333.2 um). VDD passes. The old top read 1.45% on VSS
(``top-signoff-5``) on the same grid. The drop climbs along one rail: the
worst 25 nodes all lie on the M1 VSS rail at y = 333.18 um between the
tap cells at x = 350.4 and 375.4 um, which is the lower rail of the first
standard-cell row above the lanes (their tops are at 332.64 um). Reading
the routed database's special wires, the VSS rails of the band's rows
each land on M3 at 117 points, but the rail at 333.17 um lands at 12
across the whole die, and the VDD rail at 332.90 um at 10: the band's M5
straps start at y = 333.70 um, so the first row's lower rails reach the
grid only through the few stacks near the lane pins. Two clock repeaters
sit in that row (``wire11831``, 19 uW; ``wire11825``, 11 uW), and their
current runs along the rail to the few stacks. The fix is in
the grid (``flow/cqe/pdn.tcl``): the straps and their via stacks must
cover the first row above the lanes, or that row must be kept free of
cells. Both change the floorplan stage, so they wait for the next top
build. Row ``cqe:ir``.
