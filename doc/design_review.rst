Design review
=============

The plan came with two sets of review findings, each a concrete case
worked through the requirements and the plan. Each finding below has the
case that broke the plan, what was changed, and the test or run that shows
the change works. Test names are runs of the
top-level testbench (``tb/runs.txt``) or flow runs recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With n = 8 and blowup 4 in natural order the successor of row i is
       row i + 4, and a table indexed by row mod 4 gives the wrong zerofier,
       because x^n - 1 is constant over a coset.
     - serious
     - Rows are sent coset by coset, the successor is the next row of the
       same coset, the table is indexed by coset, and each coset's row 0 is
       sent again after its last row.
     - run ``blowup`` (b = 1, 4, 16 against the bench model); worked example
       in the interface specification
   * - R2
     - With a one-row deal buffer the successor copy stalls the deal: about
       42 cycles per lane-row at L = 8 against 34.
     - serious
     - Two-row (8-beat) deal buffer per lane, with credits kept in the
       dealer.
     - runs ``workload`` (all 6 lanes) and ``fewer_lanes`` (5 lanes), each
       34.000 lane cycles per row against a bar of 34.0
   * - R3
     - Gather stages clocked from parked lanes' gated branches stop the
       output when only lanes 0 and 1 are busy.
     - serious
     - The band trunk is gated only when the block is idle, the stages run
       on occupancy gates, and a lane gate feeds only its lane.
     - run ``partial`` completes with correct quotients; on the routed
       netlists two busy lanes of six draw 34.3% of full-load cell power
       (``power-ratio-8``; 34.3% again on the mended top, ``power-ratio-9``)
   * - R4
     - L = 6 and 1024 rows: padding in the short last round misdeals the
       successor and the wrap row.
     - serious
     - The short round is dealt over m/8 lanes without padding, the wrap row
       goes only to the lane holding row n - 1, and the deal carries own
       and successor flags.
     - run ``short`` (1, 3, 5 and 6 lanes, with short last rounds and
       wrap rows)
   * - R5
     - The 256x128 macro has no write mask, so four 32-bit loads leave only
       the last coefficient.
     - serious
     - The lane stages coefficients 0 to 2 and writes the word with
       coefficient 3.
     - run ``challenges`` with distinct random challenge powers
   * - R6
     - Parked lanes have no clock for loads, BIST or reset.
     - serious
     - A lane gate opens for a pending configuration write, for BIST and
       through core reset plus the reset chain.
     - runs ``bist`` (loads and BIST from idle) and ``resets``, and
       ``scripts/reset_xcheck``
   * - R7
     - Karatsuba with modular pre-adds gives negative integer terms, and an
       unsigned accumulator wraps.
     - serious
     - Two's-complement accumulators, signed row-end reduction, and a term
       limit of BASE_TERMS + 24 EXT_TERMS <= 582 with larger jobs refused.
     - run ``limits``: every coefficient at p - 1 at the limit, and the
       refusal above it
   * - R8
     - A lane sized from pre-scan synthesis misses 54% utilization, and a
       fixed height breaks the 1.6:1 die.
     - serious
     - The lane is sized from the scanned netlist plus the growth measured
       to routing (10%, against the plan's first 15%) and the outline is
       solved for 1.6:1 for each LANES.
     - ``scripts/lane_outline.py`` on the routed lane: 53.5% in run
       ``lane-final-3`` (52.1% at 15% in ``lane-final-2``); die ratio 1.599
   * - R9
     - Stage flops at the top clocked ahead of the lane's internal insertion
       fail hold on about 2,500 lane inputs at FF.
     - serious
     - Stages are balanced against the lane's insertion delay from its
       timing view, and lane ports get minimum delays. The lane gates take
       their clock from a spine of their own from the root gate, so each
       lane pin leads the stage registers beside it.
     - lane SDC minimum delays; runs ``top-cts-1`` (taps on the trunk,
       -119 ps of hold into the lanes at FF) and ``top-cts-5`` (spine,
       +4.5 ps before repair); flat timing ``flat-timing-1``: +107.2 ps at
       SS and +30.7 ps at FF, top wires from global routing; on the routed
       top after its first ECO round ``flat-timing-2``: +101.3 ps at SS and
       +25.7 ps at FF; on the final top ``flat-timing-5``: hold into the
       lanes +98.6 ps at SS and +27.0 ps at FF; on the delivered top
       ``flat-timing-11``: hold +10.4 ps at SS and +4.8 ps at FF over the
       whole block, after 911 hold buffers in the ECO rounds
       (``top-eco-9``); on the mended top ``flat-timing-12``: the same
       +10.4 ps and +4.8 ps after 760 hold buffers (``top-eco-10``)
   * - R10
     - With alternating bumps the top's drop is about 2.3% average against a
       1.6% share.
     - serious
     - The IR limit is split lane 0.3%, top 2.1%, with a wide, dense M8/M9
       mesh checked against the real bump map before routing. After the
       routed runs the split was moved to lane 0.4%, top 2.0%, with the
       total of 2.4% unchanged.
     - early grid run ``top-ir-early-1`` (1.78% VDD, 2.40% VSS, an
       estimate before routing); ``signoff ir`` on the lane
       (``lane-signoff-1``, ``lane-signoff-3``): 0.35% against the first
       0.3% share, within the 0.4% share that replaced it; on the routed
       top: 1.72% on VSS and 0.60% on VDD with the top's own power
       (``top-signoff-1``), 1.73% and 1.07% with the lanes' power as well
       (``top-signoff-3``), within both the first 2.1% and the present 2.0%;
       on the old top's final databases the lane 0.342% (``lane-signoff-5``)
       and the top 1.45% on VSS and 1.04% on VDD with the lanes' power
       (``top-signoff-5``); on the older top of ``top-eco-4`` 2.87% on VSS
       (``top-signoff-8``), over the share, from the first row above the
       lanes, whose lower rail the band's straps did not reach; with the
       rows stopped one row higher than the lanes' grid halo, on the
       top of ``top-eco-5`` 0.864% on VSS and 1.044% on VDD with the
       lanes' power (``top-signoff-9``), 0.865% and 1.044% on the
       tops of ``top-eco-6`` (``top-signoff-10``), ``top-eco-8``
       (``top-signoff-11``) and release 1.0's ``top-eco-9``
       (``top-signoff-12``), and 1.043% and 0.864% on the mended
       ``top-eco-10`` (``top-signoff-14``); at 1.25 times full load
       1.648% on VDD and 1.560% on VSS, top and lane together
       (``power-report-8``, an estimate)
   * - R11
     - A lane gate that resets closed keeps the lane's synchronous reset
       from landing.
     - minor
     - Folded into R6.
     - as R6

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The number form of trace elements was not stated, and a Montgomery
       multiply-add gives 6/2^32 + 4 instead of 10 for a = 2, b = 3, c = 4
       in plain form.
     - serious
     - The interface fixes Montgomery form for trace elements and evaluator
       constants, canonical form for challenge powers and the table, and
       removes the factor 2^32 in the final Montgomery multiply by the
       inverse zerofier.
     - model case ``transition`` in run ``challenges``: a product
       constraint next_c - a * b on a trace that satisfies it gives zero
       quotients only when rows are read in Montgomery form
   * - S2
     - The evaluator had no source of constants, so next_a - a - b or a
       plain product cannot be compiled.
     - serious
     - A 16-entry constant store in each lane, loaded like the other
       stores, selectable as operand b or c by two bits of the operation
       word.
     - model case ``transition`` in run ``challenges`` (next_a - b,
       next_b - a - b and next_c - a * b with constants 1, -1 and 0), and
       random constant operands in every run
   * - S3
     - A core reset while the gather token waits at an empty stage: the
       stage's occupancy gate is closed and the root gate closes as the
       sequencer returns to idle, so old state survives the reset.
     - serious
     - The root gate, every occupancy gate and every lane gate are held open
       through core reset plus the reset chain, and the root gate also opens
       for configuration writes and BIST.
     - run ``resets``: core reset with the gather order waiting at lane 3
       and its stage empty, then a job on 2 lanes

Faults found after release 1.0
------------------------------

Three faults of the AXI4-Lite side were found in release 1.0 by working
cases through the RTL after its layout. They are mended in the RTL, and
the top must be laid out again to carry the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - START (or BIST) taken at the pins 1 or 2 core cycles before
       ``core_rst_n`` falls. The pin slices are cleared only by
       ``axil_rst_n``, so the write waits in them through the core reset,
       and after the release the register file starts a job (BUSY 1) or a
       BIST that the host never started. A LOAD_DATA held the same way is
       written after the reset.
     - serious
     - A write held in the slices or the register file when the core reset
       begins is marked and carried out after the release without its
       command. START, BIST and LOAD_DATA are also refused while the core
       reset is seen on ``axil_clk``.
     - run ``resets``: START and BIST in four presentations with the reset
       falling from 3 cycles before to 7 after, and LOAD_DATA during BIST
       with a core reset around it; also on the synthesized and routed
       netlists of ``top-eco-10`` (sign-off's ``gatesim``,
       ``top-signoff-13`` and ``top-signoff-14``)
   * - A2
     - ``core_rst_n`` falls in the middle of an ``axil_clk`` cycle while a
       read is presented. The readies fall at once through the core reset
       synchronizer, so with wire delay the host can see the read taken
       while the slice does not, and the bus hangs until ``axil_rst_n``.
       The same signal reaches D pins of ``axil_clk`` registers.
     - serious
     - The synchronizer output is registered once more on ``axil_clk``
       (``core_reset_axil``), and the slave takes only that copy, so its
       readies fall at the first ``axil_clk`` edge after ``core_rst_n``
       falls.
     - an edge monitor in every bench run, run ``resets`` with the reset
       falling 0.47, 1.04 and 1.41 ns into an ``axil_clk`` cycle, and
       ``scripts/reset_xcheck`` (on the routed netlists of ``top-eco-10``
       in ``project-checks-7``)
   * - A3
     - STATUS read 2,582 core cycles after a BIST write returns BIST_BUSY 0
       with BIST_DONE 0, so a host that takes BIST_FAIL from the read in
       which BIST_BUSY falls sees a pass.
     - moderate
     - BIST_BUSY reads high until the BIST event toggle has landed, as
       BUSY already did for DONE.
     - run ``bist``: STATUS polled back to back across the end of BIST at
       every phase; also on the routed netlist of ``top-eco-10``
       (``top-signoff-13`` and ``top-signoff-14``)
   * - A4
     - With the core reset copy registered, a release whose first
       synchronizer stage misses its edge kept the readies low for 5
       ``axil_clk`` cycles, because the ``open`` register also waited for
       the copy.
     - minor
     - ``open`` waits for the AXI4-Lite reset only, and the copy gates the
       readies directly: at most 4 cycles again.
     - simulation of the top with a stand-in lane and a forced synchronizer
       stage, not in the repository; the bench releases 0.1 ns after an
       edge and cannot reach this case
   * - A5
     - A job or BIST that ends at the first ``core_clk`` edge after
       ``core_rst_n`` falls sets DONE or BIST_DONE, since the core side
       enters reset one edge later and the AXI4-Lite side sees it later
       still.
     - minor
     - None in the RTL. The interface states it beside the end-of-job case.
     - the same simulation (ends 232 to 938 ps after the fall)
   * - A6
     - A BIST that ends during an AXI4-Lite reset owes BIST_DONE to the
       fresh registers, and a core reset that begins before the AXI4-Lite
       reset ends clears the event, so BIST_DONE never sets. Release 1.0
       behaves the same.
     - minor
     - None in the RTL. The interface states that such a result is lost.
     - the same simulation
