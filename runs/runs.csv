run,date,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cells,area um2,note
lane-gpl-1,2026-12-25,cqe_lane,global placement,-215.3,-18292.7,-4.4,0.0997,,65983,8574.0,lane RTL with a stand-in lane_ext; misses are all in the stand-in
top-gpl-1,2026-12-25,top,global placement,-167.4,-10317.1,,0.099,,44244,6140.6,top RTL with a stand-in lane abstract; fails check_setup on 1366 zinv_unit registers
lane-gpl-2,2026-12-25,cqe_lane,global placement (stopped),,,,,,90411,12429.1,full lane RTL; check_setup found 2116 unconstrained endpoints behind four clock gates with ENA tied high
lane-gpl-3,2026-12-25,cqe_lane,global placement,-191.5,-577521.2,-4.1,0.0997,,79970,11679.2,opt_hier in synthesis; every miss over 5% is scan_en to SE before its tree is built; worst register path +68 ps
lane-gds-1,2026-12-25,cqe_lane,GDS and views,21.6,0.0,-8.8,0,2,95103,13033.9,signoff timing: setup met at every corner; hold -8.8 ps at FF on three cfg_addr inputs; two M4 spacing markers at stacked macro pins
top-gpl-2,2026-12-25,top,global placement,-325.3,-8142.9,,0.1,,37216,5753.5,six lanes on a stand-in from the lane's clock-tree database; channels closed; keep-out clear; check_setup fails only on 31 registers of zinv entry 16 (RTL)
top-cts-1,2026-12-25,top,clock tree and repair,-248.2,-7476.6,-147.6,,,55250,,stand-in views; lane gates on the gather gates' nets; 7396 hold buffers; gather gate enable from gath_valid misses in the RTL
top-ir-early-1,2026-12-25,top,detailed placement,,,,,,,,early static drop at the bumps' feed points: VDD 2.84% and VSS 3.92% under the keep-out; with the strip under it kept clear VDD 1.78% and VSS 2.40% (estimates)
top-cts-2,2026-12-25,top,clock tree and repair,-328.4,-27798.8,-151.4,,,50873,7068.8,routed lane's views with the lane clock pin narrowed to 24 nm; 4021 hold buffers; worst path trace_tvalid to a skid clock-gate enable
top-route-1,2026-12-25,top,global route (stopped),-328.4,-27798.8,-151.4,34765,,50873,7068.8,routed lane views; no convergence after 30 rounds; overflow at the keep-out passage and the AXI4-Lite channel below it; lane core_clk pin 48 nm on M5 has no access point
top-cts-3,2026-12-25,top,clock tree (stopped),-641.0,-75852.8,-278.3,,,39237,,trial with the AXI4-Lite bus in channel 3; hold repair stopped at RSZ-0060 after 9036 buffers; lanes balanced within 84 ps of hold
lane-final-2,2026-12-25,cqe_lane,detailed route,0.0,0.0,7.5,0,2,98961,13468.9,frozen RTL; sized 96.3 x 338.0 um for 6 lanes; no path over 5% after detailed placement; cell area grew 9.2% against the 15% allowed
top-cts-4,2026-12-26,top,clock tree (stopped),-254.2,-18028.2,-859.8,,,39287,,lane spine and the first gate-enable changes; first configuration stage gate enabled by the arbiter's issue; scan_en multicycle also applied to axil_clk endpoints (hold -860 ps); stopped during repair
top-gpl-3,2026-12-26,top,global placement (failed),,,,,,,,axil_regs in an exclusive region above channel 3; GPL-0305 divergence; dropped
top-cts-5,2026-12-26,top,global route,-48.9,-182.6,10.0,0,,42377,6438.3,gate enables from registers and the lane spine on lane-gds-1 views; global route without overflow
lane-final-3,2026-12-26,cqe_lane,GDS and views,7.7,0.0,9.6,0,0,96512,13281.9,frozen RTL sized with 10% growth: 94.608 x 331.560 um; macro gap and 24 nm clock pin; 53.5% utilization routed; no routing marker; figures at global route
top-cts-6,2026-12-26,top,global route,-107.8,-534.6,7.1,0,,45405,,first run on the lane-final-3 abstract (views from its clock-tree database); -36.8 ps after the tree; after global route trace_tvalid to ready_q and the lane gate enables miss
top-cts-7,2026-12-26,top,clock tree,-213.3,-235.6,-111.7,,,43939,,trace_tvalid cone of six levels moved to the pin; split the accept register from its counters
top-cts-8,2026-12-26,top,clock tree,-472.6,-3806.5,-101.5,,,43662,,all trace_rx control moved to the pins; took the core reset and job state across the band
top-cts-9,2026-12-26,top,clock tree (stopped),-248.4,,,,,,,enable drivers of the tap gates moved two levels back including shared ones; reset hold fanout ended at one tap
top-cts-10,2026-12-26,top,clock tree,-64.1,-320.4,9.8,,,45066,,ready register decoded from registers; three-level trace_tvalid cone and exclusive enable drivers moved; continued to routing on the final lane views
lane-signoff-1,2026-12-26,cqe_lane,sign-off,35.1,,-1.1,,,,13282,21 checks pass; ir 0.35% against 0.3%; slew at FF on 14 pins; hold -1.1 ps on 3 endpoints; routing check killed for memory
lane-signoff-2,2026-12-26,cqe_lane,sign-off (design structure routing),,,,,0,,,design structure and routing pass on the committed bench and configuration
flat-timing-1,2026-12-26,top with lanes,flat timing (top at global route),-144.9,-669.7,-20.5,,,,,top of top-cts-10 with wires from global routing and six routed lanes of lane-final-3; hold into the lanes +107.2 ps at SS and +30.7 ps at FF
power-ratio-1,2026-12-26,top with lanes,power ratios (top after the tree),,,,,,,,idle 0.9% and partial 34.3% of 211.9 mW standard-cell power at TT; top wires estimated from placement
top-route-2,2026-12-26,top,GDS and views,-135.0,,-14.3,0,0,48518,,top-cts-10 routed on the lane-final-3 views; detailed routing converged to no marker in 2 h 17 min; sign-off timing parts: setup at the outer taps' gate enables; slew at the axil_clk mux
top-signoff-1,2026-12-26,top,sign-off (all but drc),-135.0,,-14.3,,0,48518,6889.1,20 checks pass incl. ir 1.72% and power 13.5 mW; rtl fails on the recoded AXI4-Lite state machine; levels fails on the lane
lane-eco-1,2026-12-26,cqe_lane,ECO (Vt swaps),35.1,,4.3,,0,96512,13281.9,ten clock cells to SLVT fix hold at FF; slew 327.7 ps on 12 pins stays
lane-signoff-3,2026-12-26,cqe_lane,sign-off,35.1,,4.3,,0,96512,13281.9,25 checks pass; ir 0.35% and FF slew on 12 pins open; recorded
top-eco-1,2026-12-26,top,ECO round 1 routed,-89.4,,-6.9,0,0,50730,,gate enable inverters; scan mux repeaters; leaf and port buffers; 2018 hold buffers; every net rerouted after DRT-1231
flat-timing-2,2026-12-26,top with lanes,flat timing (routed),-89.4,-506.2,-6.9,,,,,top-eco-1 with lane-eco-1; hold into the lanes +101.3 ps at SS and +25.7 ps at FF; out of the lanes -3.4 ps at FF
scan-shift-top-1,2026-12-26,top with lanes,scan shift,,,,,,,,28 chains and 73725 flops intact in Verilator; 340 s compile and 13 s run
top-signoff-2,2026-12-26,top,sign-off,-89.4,,-6.9,,0,50730,,22 checks pass incl. drc and lvs on top-eco-1; clock pin slew passes; recorded
top-eco-2,2026-12-26,top,ECO round 2 routed,-91.1,,0,0,0,51017,,port_last delayed; test_mode buffered at its pin; 265 hold buffers; hold passes; first route pass as long as a full route
top-signoff-3,2026-12-26,top,sign-off (timing layout power),-91.1,,0,,0,51017,,setup misses on 3 endpoints; clocks pass; slew over on 7 pins; recorded for its checks
flat-timing-3,2026-12-26,top with lanes,flat timing (routed),-91.1,-217.6,-2.6,,,,,top-eco-2 with lane-eco-1; hold into the lanes +102.2 ps at SS and +26.4 ps at FF; out of the lanes -2.6 ps at FF
power-ratio-2,2026-12-26,top with lanes,power ratios (routed),,,,,,,,idle 0.9% and partial 34.3% of 213.0 mW standard-cell power at TT; top-eco-2 and lane-eco-1 with their SPEF
top-signoff-4,2026-12-26,top,sign-off (timing layout power),-91.1,,6.1,,0,51017,,top-eco-2 after the final report renamed two cloned names; 16 checks pass incl. clocks lvs routing ir power; slack and electrical open; recorded; drc passed before the rename
handoff-1,2026-12-26,both,hand-off views,,,,,,,,18 views and the pin map pass on lane-eco-1 and top-eco-2; one SPEF corner; the abstracts obstruct the keep-out
top-scan-1,2026-12-26,top,global placement (scan),-468.7,-31924,,,,36890,,chains stitched by clock branch with 21 lock-up latches on a first coarse placement; the old stitch had kept database order (28 crossings); 28 chains shift in Verilator
bist-gate-1,2026-12-26,top with lanes,memory BIST (gate level),,,,,,,,clean run passes in 2582 cycles; stuck bits in a trace bank (lane 2) a challenge store (lane 5) and an operation store (lane 0) each flagged at their lane and memory; top-eco-2 with lane-eco-1
mut-top-1,2026-12-26,top,mutants,,,,,,,,24 of 30 caught (bar 26) at patience 5; coverage passes; survivors 1 12 14 17 26 28
mut-top-2,2026-12-26,top,mutants,,,,,,,,24 of 30 at patience 30; the proofs of the two gate-enable survivors still undecided
top-cts-11,2026-12-26,top,global route (trial),-132.0,-441.1,-18.2,0,,47982,,ECO fixes moved into placement and the tree on the top-cts-10 netlist: lane gate enables +239.9 ps; mux input slew 24.4 ps; no clock pin over 50 ps; port skew 32.3 ps; stage gate enables of taps 5 and 0 still miss
power-report-1,2026-12-26,top with lanes,power and IR of three runs,,,,,,,,workload 239.7 mW (213.1 cells 26.6 SRAM estimate); partial 0.343; idle 0.009; drop at 1.25x top at worst lane plus lane: VDD 1.65% VSS 1.56% against 3%; top-eco-2 with lane-eco-1
flat-timing-4,2026-12-26,top with lanes,flat timing against views,,,,,,,,the lane views take clock-to-output from the late path and checks at 0 ps slew: hold out of the lanes at FF reads up to 14.1 ps better than flat and setup into them up to 82 ps; top repair now derates the lanes early arcs by a further 6%
top-cts-14,2026-12-26,top,clock tree,0.9,0,-152.9,,,45666,6697.5,new netlist ab0f04f; stage gate enable copies; 93 scan branches and 92 latches; hold repair stopped (RSZ-0064) on a latch between axil and core branches
top-cts-15,2026-12-26,top,clock tree,0.9,0,-108.6,,,45660,,as top-cts-14 with latch paths between the clocks left out of the flow repair; AXI4-Lite slice into axil_regs -108.6 ps at FF through a cloned gate
rtl-top-1,2026-12-26,top,rtl comparison,,,,,,,,top-cts-15 netlist: outputs all match; 213 registers differ through axil_bresp whose constant low bit synthesis dropped; register file changed to a one-bit write_error
top-route-3,2026-12-26,top,global route,-58.5,-418.0,5.9,0,,49820,,ab0f04f netlist; worst path the reset hold decode into tap 0 gather gate; detailed route stopped after its first pass (15781 markers) in favour of top-route-4
top-cts-16,2026-12-26,top,clock tree,1.7,0,-15.2,,,46781,6802.4,7152451 netlist; reset hold chained along the taps; write response from one register
top-route-4,2026-12-26,top,global route,-3.6,-3.6,7.9,0,,49716,7034.7,no overflow; one path trace_tvalid into accept_q; detailed route started
lane-eco-2,2026-12-26,cqe_lane,ECO (slew buffers),35.1,,4.3,,10,,,two nets split onto BUFx4f: FF slew +33.7 ps margin; route in a held DEF left 10 corner-spacing markers that only sign-off saw
lane-eco-3,2026-12-26,cqe_lane,ECO (slew buffers) failed,,,,,,,,four rounds of rerouting neighbours left 10 9 18 26 markers against held wiring; not taken into the flow
lane-signoff-4,2026-12-26,cqe_lane,sign-off,35.1,,4.3,,0,96512,13282,27 checks pass under the new limits incl. ir 0.342%; electrical open on the FF slew of one u_deal net; recorded
top-route-4,2026-12-26,top,detailed route,,,,0,0,,,detailed routing converged to no marker in 1 h 20 min at 8 threads (15.1 GB); final report and GDS started
top-route-4,2026-12-26,top,routed (final report),-24.8,,-3.2,0,0,,,extracted func timing before the ECO: SS setup -24.8 ps on data paths (root_enable; gather stage 0); FF hold -3.2 ps; scan inputs timed in func -159.1 ps
lane-eco-4,2026-12-27,cqe_lane,ECO (Vt swaps and slew buffers) routed,35.1,,4.8,,0,96514,13282,two slew buffers routed by the router in the repair's own database; no marker after 5 passes in 1 h 22 min at 4 threads (26.4 GB); every mode and corner passes setup hold and slew
lane-signoff-5,2026-12-27,cqe_lane,sign-off,35.1,,4.8,,0,96514,13282,SIGNOFF PASS: 28 checks pass; ir 0.342%; slew worst 291.8 ps against 320; recorded
top-eco-3,2026-12-27,top,ECO (repair and full reroute; Vt swaps),4.0,,0.8,,0,,,eco1: 602 hold buffers and setup repair then every net rerouted after DRT-1231 (1 h 18 min at 8 threads 14.4 GB); eco2: three capture clock buffers to SLVT for one FF hold miss (-4.86 to +0.77 ps); lock-up latch transfers between axil_clk and core_clk false in the func SDC
handoff-2,2026-12-27,both,hand-off views,,,,,,,,18 views and the pin map pass on lane-eco-4 and top-eco-3 (eco2)
bist-gate-2,2026-12-27,top with lanes,memory BIST (gate level),,,,,,,,clean run passes in 2584 cycles; stuck bits in a trace bank (lane 2) a challenge store (lane 5) and an operation store (lane 0) each flagged at their lane and memory; top-eco-3 with lane-eco-4
reset-xcheck-1,2026-12-27,top with lanes,four-state reset (gate level),,,,,,,,FAIL: trace_tready unknown after reset (922 violations in 582 cycles); the request/taken toggles between u_axil_regs and u_job_seq never load a constant in reset
flat-timing-5,2026-12-27,top with lanes,flat timing,-21.2,-21.2,0.8,,,,,func SS setup -21.2 ps on lane 5's reset input; hold out of the lanes +13.4 ps at FF; shift passes; top-eco-3 with lane-eco-4
power-ratio-3,2026-12-27,top with lanes,power ratios (routed),,,,,,,,idle 0.9% and partial 34.3% of 213.1 mW standard-cell power at TT; top-eco-3 and lane-eco-4 with their SPEF
power-report-2,2026-12-27,top with lanes,power and IR of three runs,,,,,,,,workload 238.9 mW (213.1 cells 25.8 SRAM estimate); partial 0.343; idle 0.009; drop at 1.25x VDD 1.65% VSS 1.56% against 3%; top-eco-3 with lane-eco-4
top-signoff-6,2026-12-27,top,sign-off timing group (partial),4.0,,0.8,,,,,lock-up latch crossings bounded: constrained passes; exceptions still counts those four lines as matching no path; clocks fails; not recorded
top-signoff-5,2026-12-27,top,sign-off,4.0,,0.8,,0,50389,,SIGNOFF FAIL: 23 pass incl. slack drc lvs routing equiv gatesim ir 1.45% levels; clocks (port skew 51.1 ps and clock-pin slew on 32 pins) constrained and exceptions fail; electrical rtl mutants open; recorded
top-cts-17,2026-12-27,top,clock tree,,,-426.9,,,,,copied clock gates merged back after the tree; their registers' clock 577 ps later; stopped in hold repair
top-cts-18,2026-12-27,top,global route,-80.5,,,,,,,registers of split clock gates moved to the largest group before the tree (no copy); tap 0 lane gate enable behind seven repair buffers; stopped
top-cts-19,2026-12-27,top,global route,-55.2,,,,,,,moves limited to 100 um; lane gate enable inverters ahead of repair buffers; trace_tvalid to ready_q across 320 um; detailed route stopped
top-cts-20,2026-12-27,top,clock tree,-110.0,-110.0,-67.6,,,48374,,trace_tvalid cone in gates (20 cells) at the pin; gates before trace_tready 300 um east; stopped in global route
top-cts-21,2026-12-27,top,clock tree,,,,,,,,repair margins 20 ps setup 15 ps hold: hold repair put in 9049 buffers without moving its worst endpoint; RSZ-0060
top-cts-22,2026-12-27,top,global route,-41.4,-42.0,-15.6,0,,49108,,margins back (hold 10 ps); accept_q at the pin reached ready_q through the receiver's counters and back; detailed route stopped after 40 minutes
top-cts-23,2026-12-27,top,global route,-2.6,-3.2,0.7,0,,48464,,trace cone halfway between the pin and the receiver's counters; lane-input setup margin 25 ps in repair; taken to detailed route
top-route-5,2026-12-27,top,detailed route and extraction,-14.4,,-23.1,,0,,,top-cts-23 routed at 12 threads in 50.6 min (16.8 GB) to no marker; func SS setup -14.4 ps on 13 endpoints; FF hold -23.1 ps on 110 (lane 5 deal_data inputs); before ECO
reset-xcheck-2,2026-12-27,top with lanes,four-state reset (gate level),,,,,,,,PASS: 0 violations in 1730 cycles (both core axil) on top-route-5's routed netlist before ECO with lane-eco-4; the request toggles clear in core reset (f800937)
top-signoff-7,2026-12-27,top,sign-off parts (partial),,,,,,,,on top-route-5 before ECO: exceptions and constrained pass; clocks fails clock-pin slew only (56 pins at TT; port registers pass); rtl 236 registers (load_select named apart); electrical 171 slew pins at SS; not recorded
rtl-top-2,2026-12-27,top,rtl comparison,,,,,,,,cause of the 236-register miss: proc_rom made the write decode a ROM and memory_dff merged a write address register copy into it (unnamed u_axil_regs._2910_); top synthesis with -nordff; rtl PASS on the t14 clock-tree database
top-cts-24,2026-12-27,top,global route (stopped),-10.5,,-131.3,,,46316,,f80884c: synthesis -nordff (rtl passes on the tree database) and 2-D leaf split by slew and distance (106 leaf buffers); an AXI4-Lite tree branch buffer 245 um from its leaves gave hold -108 ps at FF at global route; stopped in hold repair
top-eco-4,2026-12-27,top,ECO repair with reroute and Vt swaps,13.3,,0.5,,0,,,top-route-5 with eco1 (71 leaf buffers; 79 slew and 824 hold buffers; full reroute at 12 threads in 63 min to no marker) and eco2 (8 Vt swaps: hold; setup -3.8 to +13.3 ps; slew); func SS setup +13.3 ps and FF hold +0.5 ps; one pin over 0.32 ns slew at SS
clock-figures-1,2026-12-27,top,clock figures (timing sessions),,,,,,,,make clock-figures on top-eco-4: 0 of 8126 clock pins over 60 ps at TT (worst 35.1 ps); core_clk insertion at SS 562.8 to 798.0 ps
top-signoff-8,2026-12-27,top,whole sign-off (recorded),13.3,,0.5,,0,49438,6999.6,SIGNOFF FAIL on top-eco-4: 24 pass; ir VSS 2.87% (first band row's lower rail barely tied to the grid) and levels (lane run older than axil_regs.sv) fail; rtl mutants electrical open; clocks pass (35.1 ps TT slew)
lane-signoff-6,2026-12-27,cqe_lane,whole sign-off (recorded),,,,,,,,"SIGNOFF PASS (28 checks) on lane-eco-4, repeated because lane-signoff-5 predates a change to rtl/top/axil_regs.sv that the lane run reads; the top's levels check then passes (partial run)"
project-checks-2,2026-12-27,top with lanes,project checks on the delivered databases,,,,,,,,make project-checks on top-eco-4 and lane-eco-4: all pass but flat_timing (FF hold -2.1 ps on 8 lane 5 inputs)
flat-timing-6,2026-12-27,top with lanes,flat timing (routed),1.7,,-2.1,,,,,top-eco-4 with six lanes of lane-eco-4: SS passes in both modes; FF hold -2.1 ps on 8 lane 5 deal_data_in endpoints
handoff-3,2026-12-27,top with lanes,hand-off views,,,,,,,,make handoff (with -o on the two abstracts) on top-eco-4 and lane-eco-4: every view present and checked; manifest in build/handoff
power-ratio-4,2026-12-27,top with lanes,power ratios (routed),,,,,,,,idle 0.9% and partial 34.4% of 213.1 mW standard-cell power at TT; top-eco-4 and lane-eco-4 with their SPEF
power-report-3,2026-12-27,top with lanes,power and IR of three runs,,,,,,,,workload 239.0 mW (213.1 cells 25.8 SRAM estimate); combined drop at 1.25x VDD 1.65% VSS 1.56% against 3%; the top's own worst VSS node 2.91% (workload) and 2.69% (idle) on the first band row's rail; top-eco-4 with lane-eco-4
mut-top-3,2026-12-27,top,mutants,,,,,,,,24 of 30 at patience 200 (scratch configuration); each proof still runs under prlimit --cpu=20 and the two gate-enable proofs end undecided with empty logs
top-route-6,2026-12-27,top,detailed route and extraction,-3.7,,-13.7,0,0,48834,,"a07ee64..e828dc9: first band row on the grid, detour guard (2 AXI4-Lite buffers moved), 22% route reserve; DRT 55.4 min to no marker; before ECO: SS setup -3.7 ps (6 endpoints), FF hold -13.7 ps (6), 136 slew pins at SS; partial sign-off: rtl passes, ir VDD 1.04% VSS 0.86%"
top-eco-5,2026-12-27,top,ECO repair with reroute and Vt swaps,19.9,,3.4,,0,49458,,top-route-6 with eco1 (7 leaf buffers; 67 slew and 516 hold buffers; full reroute at 12 threads in 50.6 min to no marker) and eco2 (1 hold and 8 slew Vt swaps); flow extraction: SS setup +19.9 ps and FF hold +3.4 ps; three pins over 0.32 ns slew at SS
handoff-4,2026-12-27,top with lanes,hand-off views,,,,,,,,make handoff (with -o on the two abstracts) on top-eco-5 and lane-eco-4: 18 views and the pin map pass; a first start without -o began rebuilding the lane's floorplan and placement in the cache (stamps with another work path) and was stopped at the lane's tree step; the lane's final databases and views were not touched
clock-figures-2,2026-12-27,top,clock figures,,,,,,,,"make clock-figures on top-eco-5: core_clk SS insertion 584.3 to 831.0 ps (mean 656.9); port registers core -39.3/+84.0 ps and axil -45.7/+153.4 ps about their means at SS; clock-pin slew 56.1 ps at TT, 0 of 8123 over 60 ps"
flat-timing-7,2026-12-27,top with lanes,flat timing,19.9,,3.4,,,,,top-eco-5 with six copies of lane-eco-4: func SS setup +19.9 ps hold +10.4 ps; func FF hold +3.4 ps; shift passes; PASS
project-checks-3,2026-12-27,top with lanes,project checks,,,,,,,,make project-checks in three groups on top-eco-5 and lane-eco-4: all ten pass (BIST with three planted faults; reset 0 violations; scan shift both levels; SLVT 1.0% top and 1.8% lane; outline; flat timing; power ratios; power report)
bist-gate-4,2026-12-27,top with lanes,memory BIST (gate level),,,,,,,,PASS on top-eco-5: clean run 2584 core cycles BIST_RESULT 0; three planted faults reported at their lane and memory
power-ratio-5,2026-12-27,top with lanes,power ratios (routed),,,,,,,,idle 0.9% and partial 34.3% of 212.9 mW standard-cell power on top-eco-5
power-report-4,2026-12-27,top with lanes,power and IR of three runs,,,,,,,,workload 238.8 mW (213.0 cells 25.8 SRAM estimate); top's own drop 0.926% VDD 0.843% VSS; combined at 1.25x 1.65% VDD 1.56% VSS
top-signoff-9,2026-12-27,top,whole sign-off (recorded),19.9,,3.4,,0,49458,6996.2,SIGNOFF FAIL on top-eco-5: 26 pass incl. slack ir (VDD 1.04% VSS 0.86%) rtl equiv gatesim lvs drc levels; clocks fails on port skew (8 late port registers); electrical (3 slew pins) and mutants (tool:) open; a first start was OOM-killed and does not count
ci-8,2026-12-27,both,CI from a clean clone,,,,,,,,.ci/run at 9730379 with an empty HOME beside the top's sign-off: 7 passed 0 failed in about 20 minutes
top-eco-6,2026-12-28,top,ECO repair with reroute and Vt swaps,15.4,,1.1,,0,49753,,top-route-6 with eco1 (ports edit: 3 clock pins moved up their branch incl. the W slice's repeater onto the axil root net and 89 delay buffers; 68 long-wire repeaters; 8 leaf buffers; 16 slew and 738 hold buffers; full reroute at 12 threads in 48.2 min to no marker) and eco2 (3 slew Vt swaps); flow extraction: port registers -22.8/+21.4 ps core and -24.8/+35.6 ps axil about their means at SS; no pin over 0.32 ns
clock-figures-3,2026-12-28,top,clock figures,,,,,,,,"make clock-figures on top-eco-6: port registers core -22.8/+21.4 ps and axil -24.8/+35.6 ps about their means at SS; clock-pin slew 40.9 ps at TT, 0 of 8123 over 60 ps"
handoff-5,2026-12-28,top with lanes,hand-off views,,,,,,,,make handoff (with -o on the two abstracts) on top-eco-6 and lane-eco-4: 18 views and the pin map pass
top-signoff-10,2026-12-28,top,whole sign-off (recorded),15.4,,1.1,,0,49753,7025.1,SIGNOFF OPEN on top-eco-6: 28 pass incl. clocks (port skew 43.1 ps core against 47.05) electrical (worst slew 319.7 ps against 320) slack ir (VDD 1.04% VSS 0.86%) rtl equiv gatesim lvs drc levels; open: mutants (tool: row)
flat-timing-8,2026-12-28,top with lanes,flat timing,15.4,,1.1,,,,,top-eco-6 with six copies of lane-eco-4: func SS setup +15.4 ps hold +10.4 ps; func FF hold +1.1 ps; shift SS setup +237.2 ps and FF hold +1.1 ps; PASS
bist-gate-5,2026-12-28,top with lanes,memory BIST (gate level),,,,,,,,PASS on top-eco-6: clean run 2584 core cycles BIST_RESULT 0; three planted faults reported at their lane and memory
power-ratio-6,2026-12-28,top with lanes,power ratios (routed),,,,,,,,idle 0.9% and partial 34.4% of 213.0 mW standard-cell power on top-eco-6
power-report-5,2026-12-28,top with lanes,power and IR of three runs,,,,,,,,workload 238.9 mW (213.1 cells 25.8 SRAM estimate) on top-eco-6; top's own drop 0.926% VDD 0.843% VSS; combined at 1.25x 1.65% VDD 1.56% VSS
project-checks-4,2026-12-28,top with lanes,project checks,,,,,,,,make project-checks in three groups on top-eco-6 and lane-eco-4 (the first beside top-signoff-10): all ten pass (BIST with three planted faults; reset 0 violations in 1730 cycles; scan shift both levels; SLVT 1.2% top and 1.8% lane; outline; flat timing; power ratios; power report)
ci-9,2026-12-28,both,CI from a clean clone,,,,,,,,.ci/run at 048690e with an empty HOME beside the project checks: 7 passed 0 failed in about 21 minutes
top-eco-7,2026-12-28,top,ECO repair with reroute (stopped in the swap round),6.2,,0.3,,0,,,lane input pins added to the long-wire repeater edit (68581c5; 178 repeaters 119 on lane pins; 740 hold buffers; reroute 56.8 min to no marker): lane pins over 320 ps from 35 to 7 but two deal stage D pins at 483 and 373 ps whose drivers have no SLVT variant; not delivered; commit reverted (0e4471c)
ci-10,2026-12-28,both,CI from a clean clone,,,,,,,,.ci/run at 70593db with an empty HOME: 7 passed 0 failed in about 25 minutes
mut-top-4,2026-12-28,top,mutants,,,,,,,,signoff 1.6d at patience 5: 24 of 30 (bar 26); the two gate survivors now also get a pdr proof under prlimit --cpu=107 and it ends undecided with an empty log; same six survivors
mut-top-5,2026-12-28,top,mutants,,,,,,,,signoff 1.6d at patience 60 (scratch configuration): 24 of 30; the pdr proofs still run under --cpu=107 and the first proofs under --cpu=20; same six survivors
flat-timing-9,2026-12-28,top with lanes,flat timing (edge slew check),15.4,,10.4,,,,,new slew check on the nets across the lanes' edges on top-eco-6 (func SS alone): FAIL with 32 leaf pins over 320 ps (worst 554.6 ps at lane 0's hold17401/A behind scan_in[1]); setup and hold as flat-timing-8
top-eco-8,2026-12-28,top,ECO repair with two reroutes and Vt swaps,15.1,,8.0,,0,50055,,top-route-6 with eco1 (lane input repeaters as top-eco-7: 178 repeaters; 740 hold buffers; reroute 54.9 min) and the new eco1b on eco1's extracted wires (40 repeaters 30 on lane pins; 134 hold buffers; three incremental route tries stopped on DRT-1231 at scan pins; full reroute 52.7 min to no marker); eco2 found nothing to swap; flow extraction: SS setup +15.12 ps and FF hold +7.96 ps; one lane input over 320 ps (lane 1 scan_in[1] 368.0 ps)
clock-figures-4,2026-12-28,top,clock figures,,,,,,,,top-eco-8 with lane-eco-4 views: core_clk port registers -27.6/+18.6 ps and axil_clk -24.0/+35.0 ps about their means at SS; clock-pin slew worst 43.6 ps at TT; 97 gates
flat-timing-10,2026-12-28,top with lanes,flat timing,12.9,,4.8,,,,,top-eco-8 with six copies of lane-eco-4: func SS setup +12.9 ps hold +10.4 ps; FF hold +4.8 ps; shift passes timing; FAIL on edge slew at SS in both modes: 2 pins over 320 ps (lane 1 hold17401/A 368.6 ps behind scan_in[1]; lane 5 hold19912/A 320.5 ps)
top-signoff-11,2026-12-28,top,whole sign-off (recorded),15.1,,6.6,,0,50055,,SIGNOFF OPEN on top-eco-8 (commit 96f6076): 28 pass; open: mutants (tool row); worst slew 305.6 ps at input852/Y; port skew core_clk 40.6 ps (47.05) axil_clk 30.2 ps (94.1); IR VDD 1.044% VSS 0.865%; drc 0
bist-gate-6,2026-12-28,top with lanes,memory BIST (gate level),,,,,,,,PASS on top-eco-8: clean run 2584 core cycles BIST_RESULT 0; three planted faults reported at their lane and memory
power-ratio-7,2026-12-28,top with lanes,power ratios (routed),,,,,,,,idle 0.9% and partial 34.4% of 213.1 mW standard-cell power on top-eco-8
power-report-6,2026-12-28,top with lanes,power and IR of three runs,,,,,,,,workload 238.9 mW (213.1 cells 25.8 SRAM estimate) on top-eco-8; top's own drop 0.926% VDD 0.843% VSS; combined at 1.25x 1.65% VDD 1.56% VSS
project-checks-5,2026-12-28,top with lanes,project checks,,,,,,,,make project-checks in three groups on top-eco-8 and lane-eco-4: nine pass (BIST with three planted faults; reset 0 violations in 1730 cycles; scan shift both levels with 28 top chains; SLVT 1.5% top and 1.8% lane; outline; power ratios; power report); flat_timing fails on its edge slew check (2 pins over 320 ps; flat-timing-10)
handoff-6,2026-12-28,top with lanes,hand-off views,,,,,,,,make handoff (with -o on the two abstracts) on top-eco-8 and lane-eco-4: 18 views and the pin map pass
ci-11,2026-12-28,both,CI from a clean clone,,,,,,,,.ci/run at 95fc83a with an empty HOME beside the release build's lane ECO: 7 passed 0 failed in about 26 minutes
release-build-1,2026-12-28,cqe_lane,clean checkout through the lane's detailed route and base GDS (in progress),,,,,,,,make lane-cts at 19de4e4 then make lane-route and lane-route-gds at 96f6076 in a clean clone with an empty build folder: the detailed route's violation counts equal lane-final-3's pass for pass (9102 1015 563 9 1 1 0); make signoff started on the same folder and goes on
ci-12,2026-12-28,both,CI from a clean clone,,,,,,,,.ci/run at aeeb4fd with an empty HOME on a new machine with an empty build cache: 7 passed 0 failed in about 21 minutes; top mutants 24 of 30 again with signoff 1.6d (same six survivors)
release-build-2,2026-12-28,cqe_lane,clean clone at aeeb4fd through make lane-final (empty build folder on a new machine),35.1,,4.8,,0,96514,,repeats the delivered lane exactly: detailed route passes 9102 1015 563 9 1 1 0 and the ECO timing table of lane-eco-4 line for line; 4 h 36 min; make top-final started beside it
lane-signoff-7,2026-12-28,cqe_lane,whole sign-off (recorded),35.1,,4.8,,0,96514,,SIGNOFF PASS on release-build-2's lane (27 passed); recorded figures equal lane-signoff-6's so runs/signoff.csv is unchanged; 28 min at -j 8
mut-top-6,2026-12-28,top,mutants,,,,,,,,signoff 1.6d retried on the tool: row (--only mutants -j 2 at ec4f1ff; 27 min): 24 of 30 (bar 26) with the same six survivors; the proofs still run under prlimit --cpu=20 and the two gate survivors' pdr proofs under --cpu=107
top-eco-9,2026-12-28,top,ECO repair with two reroutes and Vt swaps (clean rebuild),15.9,,7.1,,0,50303,,release-build-2's top (repeats top-route-6) with eco1 as top-eco-8 (178 repeaters 119 on lane pins; 740 hold buffers; reroute 56.3 min to no marker) and eco1b at a repeater bound of 250 ps (255 repeaters 110 on lane pins incl. lane 1 scan_in[1] and lane 5 deal_data[148]; 171 hold buffers; full reroute 58.9 min to no marker); eco2 found nothing to swap; flow extraction SS setup +15.89 ps FF hold +7.14 ps; no pin over 0.32 ns
flat-timing-11,2026-12-28,top with lanes,flat timing,12.3,,4.8,,,,,top-eco-9 with six copies of the rebuilt lane: func SS setup +12.3 ps hold +10.4 ps; FF hold +4.8 ps; shift SS setup +237.9 ps; edge slew 308.9 ps at SS and 246.2 ps at FF with none over 320 ps; PASS
clock-figures-5,2026-12-28,top,clock figures,,,,,,,,make clock-figures on top-eco-9: core_clk port registers -25.1/+16.4 ps and axil_clk -23.6/+34.7 ps about their means at SS; AXI4-Lite lead 107.6 ps; clock-pin slew worst 43.8 ps at TT; 97 gates
handoff-7,2026-12-28,top with lanes,hand-off views,,,,,,,,make handoff (with -o on the two abstracts) on top-eco-9 and the rebuilt lane: 18 views and the pin map pass
lane-signoff-8,2026-12-28,cqe_lane,whole sign-off (recorded),35.1,,4.8,,0,96514,,SIGNOFF PASS in make signoff (release-signoff-1) on release-build-2's lane with the lock beside the clone: 28 passed; figures equal lane-signoff-6
top-signoff-12,2026-12-28,top,whole sign-off (recorded),15.9,,5.1,,0,50303,,SIGNOFF OPEN in make signoff (release-signoff-1) on top-eco-9: 28 pass; open: mutants (tool: row; 24 of 30); worst slew 302.6 ps; port skew core_clk 39.3 ps (47.05) axil_clk 29.3 ps (94.1); IR VDD 1.044% VSS 0.865%; drc passes
bist-gate-7,2026-12-28,top with lanes,memory BIST (gate level),,,,,,,,PASS on top-eco-9: clean run 2584 core cycles BIST_RESULT 0; three planted faults reported at their lane and memory
power-ratio-8,2026-12-28,top with lanes,power ratios (routed),,,,,,,,idle 0.9% and partial 34.3% of 213.2 mW standard-cell power on top-eco-9
power-report-7,2026-12-28,top with lanes,power and IR of three runs,,,,,,,,workload 239.0 mW (213.2 cells 25.8 SRAM estimate) on top-eco-9; top's own drop 0.926% VDD 0.843% VSS; combined at 1.25x 1.649% VDD 1.560% VSS
project-checks-6,2026-12-28,top with lanes,project checks,,,,,,,,in make signoff (release-signoff-1) on top-eco-9 and release-build-2's lane: all ten pass (flat timing with edge slew 308.9 ps; BIST with three planted faults; reset 0 violations in 1730 cycles; scan shift both levels; SLVT 2.0% top 1.8% lane; outline; power ratios; power report)
release-signoff-1,2026-12-28,both,make signoff SIGNOFF_RECORD=--record on the clean rebuild,15.9,,5.1,,0,,,clean clone at f8a8709 with stages up to date: 12 steps three at a time in 112 min; lane SIGNOFF PASS (lane-signoff-8); top SIGNOFF OPEN on mutants only (top-signoff-12); ten project checks pass (project-checks-6); its tally counted the top's OPEN as passed (fixed in 53a8d62)
lane-release-1,2026-12-28,cqe_lane,release run,35.1,,4.8,,0,96514,,signoff run --release on release-build-2's lane at f8a8709: SIGNOFF PASS with 29 checks incl. record (26 of 26 figures within 2%); 41 min at -j 4; not run at the top (mutants open)
ci-13,2026-12-28,both,CI from a clean clone,,,,,,,,.ci/run at 53a8d62 with an empty HOME beside the lane's release run: 7 passed 0 failed in about 21 minutes; top mutants 24 of 30 (tool: row)
axil-reset-1,2026-12-30,top,RTL bench and four-state reset,,,,,,,,AXI4-Lite side under core reset (0585c7f 0f37a1c): new bench fails on c9c9a17's RTL (bist: BIST_BUSY 0 with BIST_DONE 0 at 1291 axil cycles; resets: outputs moved 0.943 ns after an axil edge) and passes 17 of 17 on 0f37a1c (bench-3); reset_xcheck passes 0 violations in 1730 cycles; top not laid out with the mend
mut-top-8,2026-12-30,top,coverage and mutants on the RTL,,,,,,,,signoff 1.6d --only coverage mutants -j 2 on 0f37a1c (AXI4-Lite core reset mend): coverage passes; mutants 24 of 30 with the same six survivors (1 11 13 16 25 27) and one proved equivalent; pdr proofs again under prlimit --cpu=107 and --cpu=20; 34 min
mut-top-9,2026-12-30,top,coverage and mutants on the RTL,,,,,,,,signoff 1.6d --only coverage mutants -j 2 on 4816749 with the tool: row tried again: coverage passes; mutants 24 of 30 with the same six survivors (1 11 13 16 25 27) and one proved equivalent; pdr proofs again under prlimit --cpu=107 and --cpu=20; 37 min
axil-build-1,2026-12-30,both,lane-final and top-final for the AXI4-Lite mend,,,,,,,,"lane repeated lane-eco-4 exactly (ECO table line for line); lane-signoff-9 SIGNOFF PASS 28 checks with lane-signoff-8's figures; top routed globally with no overflow at WNS +0.3 ps; gatesim-top-1: 12 synthesized-netlist runs pass, final netlist not yet built"
lane-signoff-9,2026-12-30,cqe_lane,whole sign-off (recorded),35.1,,4.8,,0,96514,,signoff run signoff/cqe_lane.toml -j 4 --record on axil-build-1's lane (repeats lane-eco-4): SIGNOFF PASS 28 passed; figures equal lane-signoff-8 so signoff.csv unchanged; 97 min
gatesim-top-1,2026-12-30,top,synthesized netlist bench,,,,,,,,signoff run signoff/cqe.toml --only gatesim on axil-build-1's top synthesis: 12 synthesized-netlist runs pass from the four starting states incl. resets; the final-netlist item errs (no final netlist yet) so the check is not passed
top-eco-10,2026-12-30,top,ECO repair with two reroutes and Vt swaps (AXI4-Lite mend),11.7,,7.1,,0,,,axil-build-1's top: detailed route 2 h 07 min to no marker; eco1 at 290 ps (192 repeaters 112 on lane pins; 660 hold buffers; reroute 1 h 50 min to no marker); eco1b at 250 ps (185 repeaters 66 on lane pins; 100 hold buffers; reroute 2 h 14 min to no marker); eco2 no timing swap and 3 slew swaps (worst after 314.9 ps); flow extraction SS setup +11.69 ps FF hold +7.05 ps; views at 20:33
flat-timing-12,2026-12-30,top with lanes,flat timing,11.7,,4.8,,,,,top-eco-10 with six copies of axil-build-1's lane: func SS setup +11.7 ps hold +10.4 ps; FF hold +4.8 ps; shift SS setup +245.5 ps; edge slew 291.4 ps at SS and 245.2 ps at FF with none over 320 ps; PASS
power-ratio-9,2026-12-30,top with lanes,power ratios (routed),,,,,,,,idle 0.9% and partial 34.3% of 212.7 mW standard-cell power on top-eco-10
clock-figures-6,2026-12-30,top,clock figures,,,,,,,,make clock-figures on top-eco-10: core_clk port registers -30.5/+25.9 ps and axil_clk -22.0/+41.5 ps about their means at SS; AXI4-Lite lead 102.2 ps; clock-pin slew worst 34.2 ps at TT; 97 gates
handoff-8,2026-12-30,top with lanes,hand-off views,,,,,,,,make handoff on top-eco-10 and axil-build-1's lane: 18 views and the pin map pass
power-report-8,2026-12-30,top with lanes,power and IR of three runs,,,,,,,,workload 238.6 mW (212.7 cells 25.8 SRAM estimate) on top-eco-10; top's own drop 0.926% VDD 0.843% VSS; combined at 1.25x 1.648% VDD 1.560% VSS
project-checks-7,2026-12-30,top with lanes,project checks,,,,,,,,make project-checks SIGNOFF_JOBS=2 on top-eco-10 and axil-build-1's lane beside top-signoff-13: all ten pass (flat timing with edge slew 291.4 ps; BIST with three planted faults in 2584 core cycles; reset 0 violations in 1730 cycles; scan shift both levels; SLVT 1.6% top 1.8% lane; outline; power ratios; power report)
top-signoff-13,2026-12-30,top,whole sign-off (recorded),11.7,,6.2,,0,,,SIGNOFF FAIL on top-eco-10: 27 pass; levels fails (lane-signoff-9 was written with --out elsewhere so no lane run judged the lane GDS); mutants open 24 of 30; lanes' power left out (13.1 mW) so figures not committed to signoff.csv; drc 8324 s
lane-signoff-10,2026-12-31,cqe_lane,whole sign-off (recorded),35.1,,4.8,,0,96514,,signoff run signoff/cqe_lane.toml -j 8 --record in its default folder build/signoff/cqe_lane on axil-build-1's lane: SIGNOFF PASS 28 passed (drc 2293 s; 80 min); figures equal lane-signoff-8 so signoff.csv unchanged; the run that the top's levels check reads
top-signoff-14,2026-12-31,top,whole sign-off (recorded),11.7,,6.2,,0,47210,,SIGNOFF OPEN on top-eco-10 after lane-signoff-10 in the default folder: 28 pass incl. levels; open: mutants (tool: row; 24 of 30 same six survivors); worst slew 314.9 ps; port skew core_clk 38.7 ps (47.05) axil_clk 34.6 ps (94.1) at SS; IR VDD 1.043% VSS 0.864%; power 256.8 mW; drc 9025 s
