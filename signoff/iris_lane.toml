include = "signoff/iris_lane.limits.toml"
design = "designs/iris_lane.json"

[files]
synth = "build/iris_lane/synth/iris_lane.v"
def = "build/iris_lane/flow/results/asap7/iris_lane/base/6_final.def"
gds = "build/iris_lane/flow/results/asap7/iris_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iris_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iris_lane_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/iris_lane_capture.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after placement"

# the lane's share of the band transport cycle, derived in the plan
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["iss_*", "ld_*", "rst", "cfg_rm*", "wb_*", "crd_*", "st_*"]
modes = ["func"]
input_ns = [0.0, 0.882]
output_ns = [0.0, 0.882]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's flops reset synchronously and its clock gates take scan_en, so test mode changes nothing inside the lane; the port keeps the lane's test interface the same as the top's"

# power of the sustained FMA workload, as the top's bench runs it through every lane
[power]
mode = "func"
workload = "+test=workload +seed=1"

# the views kept in the repository for integration, against those just built by make views
[[rebuilt]]
committed = "views/iris_lane/iris_lane.lef"
built = "build/views/iris_lane/iris_lane.lef"

[[rebuilt]]
committed = "views/iris_lane/iris_lane_*.lib"
built = "build/views/iris_lane/iris_lane_*.lib"

[[rebuilt]]
committed = "views/iris_lane/iris_lane_*.sdc"
built = "build/views/iris_lane/iris_lane_*.sdc"

[[rebuilt]]
committed = "views/iris_lane/iris_lane_scan_chains.txt"
built = "build/views/iris_lane/iris_lane_scan_chains.txt"

[[rebuilt]]
committed = "views/iris_lane/iris_lane_spares.txt"
built = "build/views/iris_lane/iris_lane_spares.txt"
