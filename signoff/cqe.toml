include = ["signoff/cqe.limits.toml", "signoff/cqe.feeds.toml"]
design = "designs/cqe.json"

[files]
synth = "build/top/results/asap7/cqe/base/1_2_yosys.v"
odb = "build/top/results/asap7/cqe/base/6_final.odb"
gds = "build/top/results/asap7/cqe/base/6_final.gds"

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
lef = "build/lane/results/asap7/cqe_lane/base/cqe_lane.lef"
gds = "build/lane/results/asap7/cqe_lane/base/6_final.gds"
lib = { slow = "build/lane/results/asap7/cqe_lane/base/cqe_lane_slow.lib", fast = "build/lane/results/asap7/cqe_lane/base/cqe_lane_fast.lib", typical = "build/lane/results/asap7/cqe_lane/base/cqe_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
