lane-gds-1: first routed lane and its views
===========================================

The lane went from the ``lane-gpl-3`` placement to a routed GDS and its
hand-off views with the new stages of the Makefile (``lane-detail``,
``lane-cts``, ``lane-route``, ``lane-gds``, ``lane-views``, all under
``make lane-final``). Their settings are in ``flow/cqe_lane/finish.mk``,
which reads ``config.mk``, so that they leave the stages up to global
placement alone. Two stops on the way changed the clock-tree step, and the
figures below are from the run that went through.

Placement repair
----------------

Setup repair on the legal placement (``place_repair.tcl``) left
-34.7 ps, inside the goal of -47 ps. Every failing endpoint was an SE pin
fed from ``scan_en``. The register paths met with 70 ps to spare at SS with
ideal clocks, so no path goes back to the RTL from this run. The worst of
them ends in the extension unit's accumulators:

.. code-block:: text

   u_ext/first_weight[9]$_SDFF_PN0_/QN   68.9   (SS, ideal clock)
   u_ext/_246_/Y (INVx3, fanout 17)       114.8
   .../place6629/Y (BUFx3, fanout 15)      211.7
   .../_738_/Y (NAND2x1, 17.3 fF)          384.1   product bit select, long wire
   compressor levels 0-1, segment adder    779.7
   .../segments[17]$_SDFF_PP0_/D           811.9   slack 70.3

The weight register is decoded once in ``lane_ext`` and its select net
reaches all 72 bits of the four accumulators, which puts 270 ps of wire and
fanout ahead of the adder. It meets, but it is the first path to watch.

Clock tree
----------

The first tree (stopped) met every register path, but repair then worked
on the ``scan_en`` paths alone:

.. code-block:: text

   Lane cts_built: WNS -198.2 ps, TNS -311553.4 ps, worst hold -103.3 ps, 3068 endpoints over 5%
   scan_en   u_deal/_10390_/SE   -198.2

Of the 3,068 endpoints, 92 were SE pins of clock gates, whose clock arrives
150 ps ahead of the registers, and the rest SE pins of scan flops. Repair
ran for ten minutes at about -98 ps without progress. The flow leaves
``scan_en`` free so that the shift paths get hold repair, but the signal
only switches between shift and capture, with the 5 ns scan clock on the
lane's clock pin. ``cts_post.tcl`` now gives it two core_clk periods for
setup and keeps its hold edge, after the SDC is read again with the tree
built. Sign-off holds ``scan_en`` constant in both modes, so this changes
nothing there. With it the tree met setup at once.

The second tree (kept for its figures, then stopped) showed the SRAM clock
pins. Hung on the nearest leaf of the register tree, the pin of trace
bank 0 was 76 um from its leaf driver, because the registers beside it are
all behind clock gates. Its slew was 144 ps at TT and 151 ps at SS, against
the 60 ps that sign-off allows at TT, and its latency was 435 ps. Each SRAM
clock pin now gets a BUFx4f of its own beside the macro, driven from that
leaf, and the tree buffers every 60 um (``CTS_BUF_DISTANCE``). The SRAM pins
then left the list of slow pins. What remains above 60 ps at TT are inputs
of leaf buffers (54 of 11,715 tree pins, the worst 91 ps), no register or
SRAM clock pin.

Hold repair added 13,110 buffers, 14% of the cells. Most of them sit on the
scan chains. The chains are stitched by location, so one link often joins
flops behind different clock gates, and the skew between those branches is
larger than a flop's clock-to-output at FF.

Routing
-------

Global routing needed six extra iterations to clear its overflow and then
ended with none. Usage was 20.6% overall, 43% on M3 and 27% on M2. Timing
after its repair was met at SS (+0.1 ps) with 9.4 ps of hold at FF.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          3745031        770324           20.57%             0 /  0 /  0
   Lane routed_global: WNS 0.1 ps, TNS 0.0 ps, worst hold 9.4 ps, 0 endpoints over 5%, 95103 cells, 1.9% SLVT

Detailed routing took 78 minutes on 8 cores and 27 GB. It fell from 14,812
violations after the first pass to 8 after the fifth, and ended at 64
iterations with two it could not clear:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:bank_read_data\[0\] inst:u_trace/u_bank1/u_ram
     bbox = (17.1280, 284.6880) - (17.1520, 284.7360) on Layer M4
   violation type: Metal Spacing
     srcs: net:program_read_data\[0\] inst:u_ext/u_challenge/u_ram
     bbox = (8.7680, 200.6880) - (8.8190, 200.7360) on Layer M4

Both are at the lowest pin of one macro, on M4 next to the obstruction of
the macro below it. ``macros.tcl`` stacks the column with no gap, so the
wire that leaves bit 0 of trace bank 0 and of the operation store has no
room for M4 spacing. The fix is a gap of one or two rows between the macros
of the column, which moves the floorplan and so waits for the next rebuild.

Figures
-------

=============================  =============  ============  ==========  =============
figure                         global place   detailed      tree        global route
=============================  =============  ============  ==========  =============
WNS at SS                      -191.5 ps      -34.7 ps      +7.7 ps     +0.1 ps
TNS at SS                      -577,521 ps    -15,003 ps    0           0
endpoints over 5%              4,456          0             0           0
worst hold (FF)                -4.1 ps        -3.8 ps       +9.1 ps     +9.4 ps
cells                          79,970         80,009        94,753      95,103
cell area                      11,679 um2     11,690 um2    13,008 um2  13,034 um2
SLVT share                                    2.0%          1.9%        1.9%
=============================  =============  ============  ==========  =============

Cell area grew 11.6% from the scanned netlist (12,093 um2) to routing,
inside the 15% that the outline allows. The routed lane holds 95,103 cells
against the 58,000 of its limits, a miss that comes from synthesis and
stays listed.

Sign-off timing
---------------

``signoff run signoff/cqe_lane.toml --only timing`` on the final database
(extracted afresh, both modes, SS, TT and FF):

.. code-block:: text

   PASS  clocks       10 of 10 items passed
   FAIL  slack        30 of 36 items passed
     fail hold/func/FF: -0.008834 ns (at least 0), cfg_addr[1] to cfg_addr_in[1]$_DFFE_PP_/D; 3 of 20892 endpoints miss
   FAIL  sdc          12 of 20 items passed
     fail input_delay/func: cfg_addr[0], ... no [[timing.port]] gives input_ns
   figures: period_ns=0.941 setup_slack_ns=0.02164 hold_slack_ns=-0.008834

Setup meets at every corner with 21.6 ps to spare, and the clock checks
(tree, clock-pin slew, port registers against the mean) pass. Hold misses
on three input ports at FF by at most 8.8 ps, and by 1.3 ps at SS. The flow
repaired them to its 10 ps margin on estimated parasitics, so extraction
took about 19 ps from these port paths. The ``sdc`` items fail because the
lane's limits hold no ``[[timing.port]]`` entry, which is for the limits
file to give.

Views
-----

``make lane-views`` wrote ``build/lane/views/``: the LEF abstract, a
Liberty view for each of slow, typical and fast (each in a session with
that corner's libraries alone, from the final SDC without its
``set_driving_cell`` lines), and copies of the final netlist, SPEF, SDC and
GDS. The top's defaults in ``flow/cqe/top.mk`` and ``flow/cqe/config.mk``
now point there. At SS the view gives ``gath_data`` a clock-to-output of
473 ps into 1.4 fF, most of it the lane's 400 ps of clock insertion.

Not checked
-----------

The routed database was built from the RTL as committed, before the later
change to ``lane_evaluator`` and ``lane_term_queue``, so the next
``make lane-final`` starts again at synthesis. The finishing stages were
run with make's ``-o`` on the placed database to keep that change out of
this run. No full sign-off was run, so DRC and LVS of the GDS, routing, the grid and
the lane's IR drop were not checked here. The scan-enable multicycle lives in the tree step's hook,
not yet in the flow branch of ``cqe_lane.func.sdc``, because an edit there
rebuilds the lane from synthesis.
