scan-shift-top-1: the top's chains in Verilator
===============================================

``scripts/scan_shift`` on the top's netlist after ``top-eco-1`` with the
lane's netlist after ``lane-eco-1`` (six copies), in Verilator with one
simulation thread and four compile jobs. Compiling took 340 s and the
simulation 13 s, at 7.4 GB. Icarus had not finished the flush of the same
design in 40 minutes, so the script now runs Verilator by default, with the
kit's flop and latch primitives replaced by modules with nonblocking
assignments (in Verilator the kit's primitives race, and a chain seemed to
skip a flop).

.. code-block:: text

   scan_shift: PASS cqe 28 chains of 1989/1990/1990/1990/2740/2740/2740/2741/...
               flops (73725 scan flops), pattern intact

The top's four chains hold 1,989 to 1,990 flops, and each lane's four
chains 2,740 or 2,741. The same run on the lane alone passes in both
simulators with the lengths and polarities that the four-state bench had
found, and the broken-chain case fails in both on chain 1. Unknown values
are left to the reset simulation, since Verilator has two states.
