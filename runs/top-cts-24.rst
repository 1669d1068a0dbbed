top-cts-24: a new top with the synthesis and tree step of f80884c, stopped at global route
==========================================================================================

``make top-final`` from synthesis in a new work folder (``build/t14`` under
the cache folder), commit ``f80884c``: the top's synthesis without
read-port register merging (``-nordff``, run ``rtl-top-2``) and the tree
step's leaf split by slew and by distance from the driver, in both
directions (``flow/cqe/clock_leaves.tcl``). Everything else as in
``top-cts-23``.

What it gained
--------------

- The synthesis has no unnamed flip-flop (8,045 flip-flops against 8,047),
  and ``signoff run --only rtl`` on this build's tree database passes,
  7 of 7 items (``rtl-top-2``).
- The tree step split 312 clock pins on 65 nets off to 106 leaf buffers
  (49 in ``top-cts-23``).

Why it was stopped
------------------

After the tree and its repair: setup -10.5 ps, hold +9.8 ps, 46,316 cells.
After global routing the flow's repair read setup -104.0 ps at first
(-10.5 ps after 180 iterations) and then hold -131.3 ps on 2,283
endpoints, and its hold repair had reached -95.6 ps after 40 iterations
in 30 minutes. The run was stopped there.

A timing session of the tree database with the flow's global route
(``estimate_parasitics -global_routing``) gave hold -108.1 ps at FF, every
one of the 40 worst endpoints in ``u_axil_regs``, and -35 ps at most on
core_clk. The path of ``u_axil_regs/blowup_root[10]``:

.. code-block:: text

   launch  clkbuf_0_axil_root_clk_regs (321,333) -> clkbuf_1_0_0 (322,333)
           -> wire11799 -> clkbuf_leaf_10                      CLK at 302.4 ps
   capture clkbuf_0_axil_root_clk_regs (321,333) -> clkbuf_1_1_0 (418,185)
           140.5 ps -> wire11800 (329,333) 210.6 ps -> clkbuf_leaf_6
                                                               CLK at 659.6 ps
   slack -92.4 ps, behind 12 hold buffers that the tree step's repair had
   already added on the data path

The AXI4-Lite register tree has its sinks in two places: the register file
at x 316 to 403 um, y 340 to 393 um, and a few near the AXI4-Lite pins at
x 418 um, y 86 to 111 um. The tree builder put the branch buffer
``clkbuf_1_1_0`` between them, 245 um from the register-file leaves that
it drives, and the repair's wire buffer carries the clock back: one branch
of the same cluster runs about 360 ps later than the other at FF. In
``top-cts-23`` the same tree stood along x 418 um (root at y 238 um,
branches at 298 and 179 um) and closed hold at global route. The new
synthesis changed the placement enough to move the root buffer to the
register file; the leaf split is not on this path.

What follows
------------

This build is not routed. The top of this session is the routed
``top-route-5`` database (build ``t13``) with the ECO round of ``6a8faf4``
and ``f80884c``. Before the next top build the tree step needs a guard
against a branch buffer placed far from the sinks that it drives (its
clock leaves' box), or the AXI4-Lite tree built in two parts.

A probe on this build's tree database (after the tree step's repair) moved
every clock buffer that stood over 60 um from its sinks' centre and nearer
to it than its driver, two of them ``clkbuf_1_1_0_axil_root_clk_regs`` and
``clkbuf_regs_9_axil_clk``, then routed globally: hold fell to -382.7 ps at
FF, on the AXI4-Lite request slices, because the repair's hold buffers had
been sized for the old branch. A guard must act before the repair.
