include = ["signoff/cqe.limits.toml", "signoff/cqe.feeds.toml"]
design = "designs/cqe.json"

# axil_clk is core_clk divided by two outside the block, with its rising
# edges on every other core_clk edge at our pins, and the SDC times the two
# together (doc/integration.rst).
related_clocks = [["core_clk", "axil_clk"]]

# At 36,000 cells and six lanes the mutation proofs run out of time at the
# default time-outs: mutant 26 (a lane gate held open, which changes no
# port) stayed undecided after a minute (run top-signoff-2).
patience = 5

[files]
synth = "build/top/results/asap7/cqe/base/1_2_yosys.v"
odb = "build/top/results/asap7/cqe/eco2/6_final.odb"
gds = "build/top/results/asap7/cqe/eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cqe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqe.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "cqe_lane"
lef = "build/lane/views/cqe_lane.lef"
gds = "build/lane/views/cqe_lane.gds"
lib = { slow = "build/lane/views/cqe_lane_slow.lib", typical = "build/lane/views/cqe_lane_typical.lib", fast = "build/lane/views/cqe_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets beyond the specification's functional ones: the same budgets
# in scan shift, the scan ports, and the drivers of clocks, resets and test
# inputs.
[[timing.port]]
name = "*_clk"
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "trace_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "quot_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.850]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The tester uses scan_in and scan_out only in shift mode, so their
# functional budget is 10%.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.094]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.094]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# Responses are only OKAY (0) or SLVERR (2), and no register has a bit 31
# (doc/interface.rst, register map), so these outputs are tied.
# Lock-up latches where a scan chain passes from one clock branch to the
# next (flow/cqe/scan_stitch.tcl, doc/clocking.rst)
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches between the clock branches on the top's scan chains, open only while the clock is low"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]", "axil_rdata[31]"]
reason = "bit 0 of OKAY and SLVERR is 0, and no register uses bit 31"

# Both resets are asserted asynchronously and released through their own
# synchronizers in clock_ctrl (three stages for the core, two for
# AXI4-Lite, and the core reset's copy in the AXI4-Lite domain).
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_ctrl.u_core_axil_sync.chain", "u_clock_ctrl.u_core_sync.chain"]
reason = "core reset, released by the core and AXI4-Lite synchronizers"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_clock_ctrl.u_axil_sync.chain"]
reason = "AXI4-Lite reset, released by its synchronizer"
