handoff-1: hand-off views of the lane and the top
=================================================

``make handoff`` on the lane database of ``lane-eco-1`` and the top
database of ``top-eco-2``, with ``flow/handoff.mk`` read after the
Makefile. The level views in ``build/lane/views`` and ``build/top/views``
were current, so the two abstracts were given to make with ``-o`` and the
views were copied as they were. The four SDC sessions ran on one thread,
and the whole run took 3 minutes 14 seconds with a peak of 1.8 GB.

.. code-block:: text

   ok   cqe constraints func
   ok   cqe constraints shift
   ok   pin map doc/cqe_pins.inc
   handoff: 18 views listed in build/handoff/manifest.txt

=========  ======  =====  =======  ===========  =========  =========
level      layout  LEF    Liberty  netlist      SPEF       SDC
=========  ======  =====  =======  ===========  =========  =========
cqe_lane   1       1      3        1            1          2
cqe        1       1      3        1            1          2
=========  ======  =====  =======  ===========  =========  =========

The written SDC files differ from each level's ``6_final.sdc`` only where
sign-off differs from the flow: ``scan_en`` is held by case analysis where
the flow had a two-cycle setup on it, and the reference pins of the port
delays were chosen again on the routed tree.

``make handoff-faults`` then caught all ten planted faults in 1 minute 41
seconds. A run with ``HANDOFF_MODES=func`` left both ``shift`` files out and
failed as it should:

.. code-block:: text

   FAIL cqe_lane constraints shift: .../cqe_lane/cqe_lane.shift.sdc: no such file
   FAIL cqe constraints shift: .../cqe/cqe.shift.sdc: no such file
   handoff: 2 failed, 16 views passed, no manifest written

Left open: the abstracts obstruct the keep-out on every layer, since they
are written with bloated obstructions, and the written SDC files were not
used for timing.
