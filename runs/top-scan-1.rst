top-scan-1: the top's chains by clock branch, with lock-up latches
==================================================================

Placement stages 3_1 to 3_3 of the top by hand with ORFS, from the
floorplan in the build folder ``t8`` and the lane views of ``lane-eco-1``,
on two threads. One copy ran with the stitch of ``flow/cqe/scan_stitch.tcl`` as it stood before this
run (``before``), the other with the new stitch (``base``). Both were then
given the checks of ``flow/cqe/check_placed.tcl``, and the new netlist went
through ``scripts/scan_shift``.

Cause
-----

The old stitch sorted the flops by location, but ORFS skips the placement
of the stage that runs it when every pin is already placed, and the
floorplan places ours::

   All pins are placed. Skipping global placement without IOs

Every cell still stood at one point, so the chains came out in database
order. That order follows the modules, so the wire was not far off, but
the chains crossed clock branches 28 times with no lock-up latch, and each
crossing is a shift path that hold repair must pad for the skew between
the two branches. The same line is in the log of the top's own build.

Fix
---

The stitch now places the design coarsely itself (37 s with the stitch),
names each flop's branch by the nearest ``clock_ctrl`` gate above it, takes
each branch in stripes, visits the branches west to east and cuts the
sequence into four equal chains. A ``DLLx1`` latch on the clock of the
flop before it is inserted at each change of branch::

   Scan: chains of 1989/1990/1990/1990 flops over 22 clock branches, 21 lock-up latches

The placed checks in ``shift`` mode now trace each chain through buffers
and latches, and fail on a flop off the chains, a change of branch without
a latch, a latch on the wrong branch and chains out of balance.

Results
-------

Chain wire is taken on the 3_3 placement. The net figure is the half
perimeter of every net that feeds an SI, a latch or a ``scan_out`` pin,
functional loads included. The link figure adds up the distances between
consecutive chain elements and the pins.

=================================  =================  =================
figure                             before             top-scan-1
=================================  =================  =================
chain lengths (flops)              1989/1990/1990/    1989/1990/1990/
                                   1990               1990
branch crossings                   28                 21
lock-up latches                    0                  21
chain net wire (um)                56,489             52,251
chain link length (um)             31,613             26,980
top cells after 3_3                36,958             36,890
placed setup WNS, func (ps)        -382.0             -468.7
placed setup TNS, func (ps)        -4,008.9           -31,923.7
placed checks, func                pass               pass
placed checks, shift               28 failures        pass
=================================  =================  =================

The 28 failures of the old chains in ``shift`` are the new latch check,
one for each crossing::

   FAIL: scan chain 0 passes from u_axil_regs/write_strobe\[3\]$_DFFE_PP_ to
   u_cfg_bus/gen_stage\[0\].addr\[0\]$_DFF_P_ on another clock branch without
   a lock-up latch

The netlist of the new 3_3 placement, with six copies of the lane's
netlist, shifts in Verilator (compile 388 s, simulation 15 s, 7.3 GB). The
top's chains keep their lengths through the latches, so no latch adds a
shift stage::

   scan_shift: PASS cqe 28 chains of 1989/1990/1990/1990/2740/2740/2740/2741/...
               flops (73725 scan flops, 21 lock-up latches), pattern intact

Timing-driven placement upsized one latch (``scan_lockup_2_0``) to
``DLLx2`` and buffered two latch outputs. Both chain ends lie in the band,
within 60 um of the north edge.

The placed slack is worse, and its worst endpoints differ. With the new
chains the worst are the SE pins of ``u_axil_regs`` (``scan_en`` against
``axil_clk``, -468.7 ps), and with the old ones the D pins of
``u_clock_ctrl/lane_enable``. Both are figures of global placement with
ideal clocks, before ``scan_en`` is buffered, and the later stages were not
run.

Checks seen to fail
-------------------

``tests/cases/top_checks/damage_scan.tcl`` takes ``scan_lockup_1_0`` out
and opens one SI halfway along chain 2. The ``shift`` checks of the damaged
database fail with::

   FAIL: scan chain 1 passes from u_clock_ctrl/lane_rst_n\[4\]$_DFF_P_ to
   u_dealer/gen_stage\[2\].u_stage/out_valid$_SDFF_PP0_ on another clock
   branch without a lock-up latch
   FAIL: scan chain 2 has a break after 996 elements
   FAIL: 5969 of 7959 scan flops are on the chains
   FAIL: 3 of 20 lock-up latches are off the chains

The open SI also fails ``check_setup``.
``tests/cases/scan_shift/lockup_latch.v`` fails in both simulators on its
chain 1, whose latch never opens, and finds its chain 0 with 3 flops
through a good latch.

Not run
-------

Detailed placement, the clock tree, hold repair and routing were not run
with the new chains, so the hold buffers that the latches are meant to
save are not measured. No sign-off check was run on this placement.

Both copies ran ``flow/cqe/place.tcl`` as it stood in the working tree at
the time, with changes that were not yet committed, so part of the
difference in placed slack may come from there.
