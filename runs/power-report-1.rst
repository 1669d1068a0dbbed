power-report-1: power and static drop of the full, partial and idle runs
========================================================================

``scripts/power_report.py`` ran on the top of ``top-eco-2`` (its final
netlist, SPEF and database as reported again for ``top-signoff-4``) and the
lane of ``lane-eco-1`` in all six copies. Each of the bench's ``workload``,
``partial`` and ``idle`` tests gives the activity of its window on the
gate-level model, the timer gives every cell's power at TT (0.7 V) from it,
and OpenROAD's static solver takes those powers to each level's grid. The
run took 22 minutes at two threads with the activity of the script's own
earlier run, which it accepts because the gate-level model's digest matches
the netlists and bench. The timer peaked at 7.0 GB.

SRAM power is an estimate throughout. Each SRAM draws its specification
figure (1.5 mW for 256x64 and 256x32, 3.0 mW for 256x128) scaled by the
share of the window in which its ``ce_in`` is high, and 5% of the figure
for the rest. A busy lane's challenge store is enabled 47% of the time and
its operation store 94%, so a busy lane's four SRAMs come to about 4.4 mW.

Power
-----

========  ===========  ===============  =========  =========  ========  =========  =====  =====
run       busy lanes   cells per lane   top cells  all cells  SRAMs *   total *    ratio  limit
========  ===========  ===============  =========  =========  ========  =========  =====  =====
workload  6            32.7 to 33.1     15.7       213.1      26.6      239.7      1.000
partial   2            32.5 busy,       7.3        73.0       10.2      83.3       0.343  0.40
                       0.18 parked
idle      0            0.18             0.82       1.91       2.25      4.16       0.009  0.15
========  ===========  ===============  =========  =========  ========  =========  =====  =====

Figures are in mW, and those marked * include the SRAM estimate. The ratio
is standard-cell power against the workload's. The standard-cell totals
agree with ``power-ratio-2`` within 0.02% (213.07 mW against 213.04 mW on
the workload) and the ratios to the digit. Since that run the final report
has renamed one cloned clock gate and one net, so the activity was
simulated again for this one. The per-level split adds up to the timer's
own total within 0.1%, which the script checks.

Static drop
-----------

The lane is solved on its own grid with its M6 supply pins as sources and
the power of the busiest lane of the run. The top is fed at the 416 VDD and
408 VSS feed points of ``signoff/cqe.feeds.toml``, each a 1 um source, with
every lane drawing its own power at its pins. Drops are in % of 0.7 V.

========  ====  ========  =========  ====================
case      rail  lane      top worst  top at worst lane
========  ====  ========  =========  ====================
workload  VDD   0.393     0.929      0.929 (lane 0)
workload  VSS   0.407     1.743      0.844 (lane 3)
partial   VDD   0.383     0.904      0.905 (lane 0)
partial   VSS   0.406     1.557      0.755 (lane 1)
idle      VDD   0.005     0.514      0.014 (lane 0)
idle      VSS   0.005     1.514      0.013 (lane 3)
full125   VDD   0.491     1.161      1.161 (lane 0)
full125   VSS   0.509     2.171      1.055 (lane 3)
========  ====  ========  =========  ====================

``full125`` is the workload with every power scaled by 1.25, solved
directly, and its lane case draws the power of the lane that sees the top's
worst drop on that rail. The combined drop against the specification's 3%
per rail is the top's drop at that lane plus the lane's own:

.. code-block:: text

   combined VDD at 1.25 x full load: top at gen_lane[0].u_lane 1.161% + lane 0.491% = 1.652% (limit 3.0%)
   combined VSS at 1.25 x full load: top at gen_lane[3].u_lane 1.055% + lane 0.509% = 1.563% (limit 3.0%)
   PASS full load 213.1 mW of standard cells, idle 0.009, partial 0.343; combined drop at 1.25 x full load VDD 1.65%, VSS 1.56% (estimate)

Even the top's worst VSS node anywhere plus the lane's drop stays under the
limit (2.171% + 0.509% = 2.68%). The top's workload figures are close to
sign-off's (``top-signoff-3``: VSS 1.73%, VDD 1.07% with each lane at
41.6 mW). The lane's own drop is higher than sign-off's (0.35% VSS, 0.33%
VDD in ``lane-signoff-3``) although it draws less here (37.5 mW), and it is
over the lane's 0.4% share on VSS at the workload's power. We have not looked
into the difference in distribution that causes this.

A weak VSS rail on the top
--------------------------

The top's worst VSS node hardly moves with power. It is 10.6 mV at idle,
where the top draws 0.82 mW, and 12.2 mV on the workload:

.. code-block:: text

   wire12800,VSS,M1,366.2280,333.1800,0.010580        (idle)
   wire12800,VSS,M1,366.2280,333.1800,0.012170        (workload)

Along the row at y = 333.18 um, the band's first row over the lanes, the
VSS rail rises steadily from x = 318 um to a peak near 366 um and falls
back to zero at 418 um. So the rail is fed from its two ends only across
lane 3, and the same shape, smaller, repeats over lane 4 (8.8 mV at
500 um). Over the other lanes the row stays near 2 mV. The load on it is a
few buffers of a few microwatts each, so this is a gap in the grid's
connections rather than a power hotspot. It sets the top's VSS figure in
every run. The fix belongs in the top's grid script and was not made here.

What the solver does unexpectedly
---------------------------------

Two things in ``analyze_power_grid`` gave wrong figures on the way:

* With ``-allow_reuse`` the solver returns the first case's solution for
  every later case. Our first run reported 240 mW and the same drop for
  all cases, and the script stopped on its check of
  the drawn power: ``the partial solve on VDD drew 240.00 mW, not the
  83.28 mW given``. Every case is now solved afresh.
* With the kit's AO Liberty read into the session, the lane's VDD drop
  was 71.8 mV for the same instance powers that give 2.75 mV with no
  Liberty or with the INVBUF Liberty only. We did not find the cause. The
  grid script now reads no Liberty. ``flow/cqe/ir_early.tcl`` runs inside
  the flow's session with every Liberty loaded, so ``top-ir-early-1`` may
  carry the same error. It has not been checked again.

Checks and what was not checked
-------------------------------

The report refuses an activity folder whose digest differs from the
netlists and bench, or in which ``core_clk`` or ``axil_clk`` does not run
at its period (the stopped-clocks case in ``tests/cases/power_report``
failed with ``core_clk has 1 rising edge in the idle window, not the 2000
of a 941 ps clock``). A missing SPEF stops it at once. An idle window in which
every clock net follows ``core_clk`` (the ``power_ratio`` case's activity)
failed on the idle limit at 0.659 of full load, in 23 minutes.

The voltage that the solver gives for a lane instance is a single node for
all of the lane's pins on a rail, not the worst of them, so the top's share
at the lane is not the worst pin. The simulation has no delays, so glitch
power is missing from the busy windows. SRAM power rests on the
specification's figures, not on a model of the macros.
