include = "signoff/cqe_lane.limits.toml"
design = "designs/cqe_lane.json"

# The flow's build folder; -D lane=... judges another build of the lane.
[vars]
lane = "build/lane"

[files]
synth = "$lane/results/asap7/cqe_lane/base/1_2_yosys.v"
odb = "$lane/results/asap7/cqe_lane/eco/6_final.odb"
gds = "$lane/results/asap7/cqe_lane/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cqe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqe_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lane ports: registered at the pins on both sides, so each gets half the
# period, with the top's clock-to-output and capture register as the hold
# margins.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# In shift the ports get half of the 5 ns scan period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Quotient coefficients are canonical and below 2^31, so bit 31 of each of
# the four coefficients is driven by a tie cell (doc/interface.rst, number
# forms).
[[allow]]
what = "constant_output"
names = ["gath_data[31]", "gath_data[63]", "gath_data[95]", "gath_data[127]"]
reason = "bit 31 of each canonical quotient coefficient is always 0"
