axil-reset-1: the AXI4-Lite side under core reset, on the RTL
=============================================================

Three faults of release 1.0's AXI4-Lite side (rows A1 to A3 of
``doc/design_review.rst``) were mended in the RTL (``0585c7f``) and
tested in the top-level bench (``88eb343``). Runs in this record are on
the RTL only; the top has not been laid out with the mend.

Cause and fix
-------------

The pin slices (``u_aw_slice``, ``u_w_slice``, ``u_ar_slice``) are cleared
by ``axil_rst_n`` only, and the register file held their readies low while
the core reset synchronizer's output on ``axil_clk`` was low. That output
is cleared asynchronously, so the readies fell between ``axil_clk`` edges,
and a request taken into a slice just before the core reset stayed there
through it and was carried out after the release. The fix registers the
synchronizer's output once more (``core_reset_axil`` in ``clock_ctrl``),
feeds only that copy to the register file, and marks a write held in the
slices or the register file when the core reset begins (``write_void``),
so that it is answered without its START, BIST or LOAD_DATA. STATUS's
BIST_BUSY is held until the BIST event toggle has landed.

Bench, before and after
-----------------------

The new bench of ``88eb343`` was run by ``signoff run signoff/cqe.toml
--only bench`` on the RTL of ``c9c9a17`` (release 1.0) and on ``794e86d``:

.. code-block:: text

   c9c9a17  FAIL  bench  15 of 17 items passed, 222 s
     fail run/test=bist: STATUS 00000002 read 1291 axil cycles after the BIST write,
          after: BIST polled every 3 axil cycles from 1251: BIST_BUSY to 1290, BIST_DONE from 1293
     fail run/test=resets: AXI4-Lite outputs moved 0.943 ns after an axil_clk edge (000 0 0 0)
   794e86d  PASS  bench  17 of 17 items passed, 151 s   (lock and design pass too)

The bench stops at its first failures. With the failure cap raised on
1.0's RTL, the edge monitor gave 357 lines, and the directed checks 39:
START and BIST taken 0 or 1 core cycles before the fall in all four
presentations and both phases (status 00000011 or 00000008 after the
reset), LOAD_DATA taken 0 or 1 cycles before (written after the reset),
and the three mid-cycle resets (requests taken after the reset, not at
the first edge).

Before the bench was changed, the released bench on ``0585c7f`` failed
only ``resets``, on its old check that the readies are low at every
``axil_clk`` edge while ``core_rst_n`` is low (``bench-1``, "an AXI4-Lite
ready is high during reset"): the readies now fall at the first edge after
the fall, not at once.

Review of the fix
-----------------

A simulation of the top with a stand-in lane (outside the repository)
swept the core reset's fall in 235 ps steps over every stage of the write
path, with split writes, reads, both resets in either order and BIST ends
around the reset. On ``0585c7f`` every case kept the interface's rules but
one: with the copy register and the ``open`` register both in the release
path, a release whose first synchronizer stage misses its edge (forced in
the simulation) kept ``axil_arready`` low at 5 ``axil_clk`` edges, 7,578 ps
after the release against 4 x 1,882 = 7,528 ps. ``0f37a1c`` lets ``open``
wait for the AXI4-Lite reset only (3 edges after a normal release, 4 after
a missed stage). The same simulation found two cases that the interface
now states (rows A5 and A6). The bench passes on ``0f37a1c`` (``bench-3``:
lock, design and bench, 17 of 17, 168 s).

Four-state reset simulation
---------------------------

``scripts/reset_xcheck`` on ``0585c7f`` failed the same way (core: 6
violations in 582 cycles, "axil_awready is 1, not low while a reset is
active" at the first edge). Its check now samples ``core_rst_n`` at each
``axil_clk`` edge (``794e86d``): it passes on the mended RTL (0 violations
in 1,730 cycles, 24 minutes) and fails on a copy whose readies ignore the
core reset copy (core: 6 violations).

Not covered
-----------

A START or BIST whose address or data was taken before the core reset
ended and whose other half was taken after the release must be dropped,
and the same command written next must act. On the RTL of ``c9c9a17``,
with the failure cap raised and the edge monitor off, all 32 such writes
ran ("address and data taken on both sides of the release: ran, status
00000011"); on ``0f37a1c`` the 24 such writes are dropped. A copy whose
``write_void`` never clears fails on the command written next ("the START
written next left status 00000010"). The bench does not fail if the count
of such writes falls to zero, and it does not run the follow-up job to its
end.

The netlist runs of the bench (``gatesim``) were not run: the ``resets``
run now simulates 114 us instead of 43 us.
