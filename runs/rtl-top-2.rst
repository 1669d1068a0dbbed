rtl-top-2: the cause of the top's RTL comparison miss, and the synthesis fix
============================================================================

The RTL comparison of the new top (``top-signoff-7``, on the routed
``top-route-5`` database) failed on 236 registers. Its ``points.txt`` gave
``load_select`` as the one register that differs and the rest of the
register file as unmatched; among the netlist's registers with no RTL
partner were ``u_axil_regs._2910_`` and ``u_axil_regs._2907_`` to
``_2909_``.

What was read
-------------

- ``_2907_`` to ``_2909_`` are the clock gates that the synthesis script's
  ``clockgate`` pass makes from register enables, which the check proves as
  enables.
- ``_2910_`` is a flip-flop without a name in the synthesized netlist
  (``1_2_yosys.v``), with no reset, whose D input is
  ``aw_accept ? g(axil_awaddr[6:2], ...) : Q``: a register on a decode of
  the write address. The RTL has no such register; all twelve
  ``write_addr`` flops are also present. A second unnamed flip-flop,
  ``_5842_``, was in another module.
- Yosys alone on ``axil_regs.sv`` (``synth -flatten``, in a scratch folder)
  logs ``PROC_ROM: Converted 1 switch`` (the ``write_mapped`` case
  statement) and then ``MEMORY_DFF: Checking read port address ...: merged
  address FF to cell``. ``memory_map`` later builds the ROM with a register
  on its output. With ``synth -nordff`` the extra flip-flop is gone
  (six ``$_DFF_P_`` become five).

The top's synthesis now passes ``-nordff`` with ``-nofsm`` (both under
``CQE_SYNTH_KEEP_REGISTERS``, commit ``f80884c``). The lane's synthesis
does not set it, and its netlist rebuilt with the changed script is
identical to the bit.

Result
------

The new synthesis (build ``t14``) has no unnamed flip-flop (8,045
flip-flops against 8,047). ``signoff run --only rtl`` on its clock-tree
database (a scratch copy of ``signoff/cqe.toml`` with ``files.odb`` at
``4_1_cts.odb``), 164 s:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 164 s
     note: compared only with scan_en = 0
     note: not a full proof: 7 of 26529 compare points rest on 20000 random
           cycles (u_axil_regs.load_addr[11], u_cfg_bus.gen_stage[0].addr[11], ...)

The attributions of the earlier records (``rtl-top-1``: ``axil_bresp``'s
constant bit; the ``cqe:rtl`` row after ``top-signoff-5``: the copied clock
gates) each removed a real difference but not this one, which was present
in every top synthesis since the register file had its write decode.

A listing was also tried on the routed database that predates the fix
(``top-route-5``, which has ``_2910_``): a scratch copy of the
configuration with ``[[retimed]] registers = ["u_axil_regs.write_addr*"]``
and its reason. It still failed, on 228 registers, and now named
``shape_lanes``, ``shape_log_b`` and ``shape_log_n`` (12 RTL registers)
as without a partner, so the listing was not kept. The top delivered from
``top-route-5`` keeps this miss (row ``cqe:rtl``) until a top built with
the fix is routed.
