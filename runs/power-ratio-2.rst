power-ratio-2: idle and partial-load power of the routed block
==============================================================

``scripts/power_ratio.py`` on the routed netlists with their SPEF: the top
of ``top-eco-2`` and the lane of ``lane-eco-1`` in all six copies. The
bench's ``workload``, ``partial`` and ``idle`` tests ran on the gate-level
model, and power is at the TT corner with the 24 SRAMs left out of every
ratio. The run took 34 minutes.

=========  ========  ========  ========  =====  =====  ==============
window     cells mW  clock mW  leak mW   ratio  limit  pins annotated
=========  ========  ========  ========  =====  =====  ==============
workload   213.0     43.0      0.94      1.000         99.8%
partial    73.0      16.3      1.10      0.343  0.40   99.8%
idle       1.91      0.66      1.20      0.009  0.15   99.8%
=========  ========  ========  ========  =====  =====  ==============

The ratios are those of ``power-ratio-1``, which had the top's wires from
placement, to within a tenth of a point. The full report is
``power-ratio-2.rpt`` beside this file.
