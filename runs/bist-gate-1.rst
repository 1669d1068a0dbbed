bist-gate-1: memory BIST on the final netlists
==============================================

``scripts/bist_gate`` ran the memory BIST from AXI4-Lite on the top's
netlist after ``top-eco-2`` with the lane's netlist after ``lane-eco-1`` in
all six lane slots, in Verilator with the kit's cells and no delays. The
three macros were simulated with the models in ``sim/faults``, which write
whole words (the kit's fakeram models OR a write into the old word) and can
hold one cell of one instance at a fixed value. Each run resets both domains
from a random power-up state (seed 1), with ``axil_clk`` at half the
``core_clk`` rate and scan inputs at 0, reads ID, CONFIG and STATUS, enables
the BIST_DONE interrupt, writes BIST to CTRL and counts ``core_clk`` cycles
from the write's handshake to ``irq``.

.. code-block:: sh

   scripts/bist_gate build/top/results/asap7/cqe/eco2/6_final.v \
     build/lane/results/asap7/cqe_lane/eco/6_final.v --build build/bist-gate-1

Results
-------

One build served the clean run and the three fault cases of
``tests/cases/bist_gate``. STATUS read 0x00000008 (BIST_BUSY alone) after
the CTRL write in every run, and IRQ_STATUS read 0x00000004 at the end.

=========================  ==================================  ======  ===========  ===========  ======
run                        planted fault                       cycles  STATUS       BIST_RESULT  result
=========================  ==================================  ======  ===========  ===========  ======
clean                      none                                2582    0x00000010   0x00000000   pass
challenge_store_lane_5     lane 5 challenge store, word 0x03,  2582    0x00000030   0x00800000   pass
                           bit 117 stuck at 1
operation_store_lane_0     lane 0 operation store, word 0xff,  2582    0x00000030   0x00000004   pass
                           bit 30 stuck at 1
trace_bank_1_lane_2        lane 2 trace bank 1, word 0x9c,     2582    0x00000030   0x00000200   pass
                           bit 41 stuck at 0
=========================  ==================================  ======  ===========  ===========  ======

Each fault sets exactly bit 4l + m of BIST_RESULT (bit 23, bit 2 and bit 9).
The BIST takes 22 cycles more than the 2,560 accesses of the March C-, for
the command's crossing to the core, the configuration write to the lanes and
the result's way back to IRQ_STATUS. The same four runs were repeated on the
same binary from random starts with seeds 2 and 3, from all zeros and from
all ones, with the same cycles and register values.

.. code-block:: text

   STUCK bist_gate_tb.dut.gen_lane[2].u_lane.u_trace/u_bank1/u_ram address 156 bit 41 value 0
   WRITE 004 00000002 0 at core cycle 63
   READ 008 00000008 0 at core cycle 67
   IRQ 1 at core cycle 2639
   CYCLES 2582 from core cycle 57 to 2639
   READ 008 00000030 0 at core cycle 2643
   READ 014 00000200 0 at core cycle 2647

Time and memory
---------------

============================  ========  ===========
step                          time      peak memory
============================  ========  ===========
Verilator, one thread         814 s     7.1 GB
C++ build, two jobs           270 s     0.5 GB a job
each simulation               3 to 4 s  0.1 GB
whole run                     18 min    7.4 GB
============================  ========  ===========

An earlier build ran Verilator with ``--binary``, which keeps its 7.3 GB
while make compiles, and went over 10 GB with two compile jobs. It was
stopped, and the script now runs Verilator and make one after the other.
The first complete build printed -58 cycles for every run, because the bench
printed the count at the edge where ``irq`` rose, half a cycle before its
falling-edge watcher recorded it. The register values were the same as
above. The bench now times ``irq`` after every ``axil_clk`` edge.

Failing inputs
--------------

``tests/cases/bist_gate/negative/wrong_lane.toml`` plants the lane 2 fault
and expects it in lane 3. The run fails with ``BIST_RESULT 00000200, not
00002000``. A missing lane netlist fails before the build, and so does a
model set without the two other macros. A binary built from other netlists
is refused by ``--reuse``. A watchdog of 2,000 core cycles ends both runs
with ``TIMEOUT``, and a one-second time-out stops the simulation. On a
small stand-in for the top, the kit-style models in ``sim/models`` left the
fault unplanted and the run failed for it.

Not checked
-----------

These runs have no delays and two states, so they say nothing about timing
or unknown values, which the reset simulation covers. Only stuck-at cells
were planted, one per run, and trace bank 0 had none. Coupling and address
faults were not tried. The doc gives no upper bound on the BIST length, so
only the lower bound of 2,560 cycles is checked. From a random start the
logs show ``irq`` high until the first clock edge, because the kit's flops
with asynchronous reset are modelled on the reset's edge and there is none
at time zero. The bench judges nothing before the resets.
