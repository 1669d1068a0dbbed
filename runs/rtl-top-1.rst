rtl-top-1: the top's RTL comparison on the new synthesis
========================================================

``signoff run --only rtl`` with a scratch copy of ``signoff/cqe.toml`` whose
files point at the synthesis and the tree database of ``top-cts-15`` (the
first build without the fsm pass), 2.5 minutes. A first attempt with only
the synthesis path changed compared against the old routed netlist and is
not counted.

.. code-block:: text

   FAIL  rtl  5 of 6 items passed, 147 s
     fail registers: 213 of 8109 registers' next states differ from the RTL: u_axil_regs.base_terms[0], ...
     note: 2 registers of the RTL have no partner: axil_bresp[0], axil_bresp[1]
     note: 113 registers of the final netlist have no partner: clone_1_u_axil_regs._2919_, scan_lockup_0_0, ...
     note: every difference comes through those registers

Every output now matches, and ``write_state`` keeps its two bits, so the
failure of ``top-signoff-1`` (the fsm pass folding ``axil_bresp`` into a
four-bit state) is gone. What is left is ``axil_bresp`` itself. It is
OKAY or SLVERR, so its low bit is constant: synthesis dropped that flop and
kept the high one under the register file's name, while the RTL names the
register after the top-level port, and the check could not pair them. The
213 registers that differ are those whose next state depends on it through
the write path.

The register file now holds one ``write_error`` flop and drives
``axil_bresp`` from it (commit after ``1a883e1``). The bench passes all 12
runs with it. The routed top of this session was built before the change,
so the rtl check waits for the next top synthesis. The lock-up latches and
the cloned clock gate appear as registers only in the netlist and are not
among the differences.
