power-ratio-1: idle and partial-load power before the top is routed
====================================================================

``scripts/power_ratio.py`` ran the bench's ``workload``, ``partial`` and
``idle`` tests on the gate-level netlists: the top of ``top-cts-10``
written from its clock-tree database, with wires estimated from placement,
and the routed lane of ``lane-final-3`` with its SPEF in all six copies.
Power is at the TT corner, and the 24 SRAMs are left out of every ratio.

=========  ========  ========  ========  =====  =====  ===========
window     cells mW  clock mW  leak mW   ratio  limit  pins active
=========  ========  ========  ========  =====  =====  ===========
workload   211.9     42.7      0.92      1.000         99.8%
partial    72.6      16.0      1.08      0.343  0.40   99.8%
idle       1.87      0.64      1.18      0.009  0.15   99.8%
=========  ========  ========  ========  =====  =====  ===========

Both ratios are within their limits. Partial load is two of the six lanes
busy. Idle is almost all leakage, since the root gate stops the band trunk
and every lane. The full report is ``power-ratio-1.rpt`` beside this file.

The simulation has no delays, so glitch power, mostly in the multipliers, is
missing from both busy windows, which makes the ratios slightly high rather
than low. The top's wires are estimates until the routed top's SPEF replaces
them. The run took 23 minutes at 4 threads with the model built fresh.
