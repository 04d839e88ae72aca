include = "signoff/iris_vpu.limits.toml"
design = "designs/iris_vpu.json"

# The placed top and its lane views serve the early checks. The final top is judged with
# -D build=build/iris_vpu_final, its own build folder with the views of the final lane.
[vars]
build = "build/iris_vpu"

[files]
synth = "$build/synth/iris_vpu.v"
def = "$build/flow/results/asap7/iris_vpu/base/6_final.def"
gds = "$build/flow/results/asap7/iris_vpu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iris_vpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iris_vpu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/iris_vpu_capture.sdc"]

# the lane, hardened, with the views that the top was laid out with
[[macro]]
name = "iris_lane"
lef = "$build/lane_views/iris_lane.lef"
gds = "build/iris_lane/flow/results/asap7/iris_lane/base/6_final.gds"
lib = { slow = "$build/lane_views/iris_lane_SS.lib", typical = "$build/lane_views/iris_lane_TT.lib", fast = "$build/lane_views/iris_lane_FF.lib" }

[[macro]]
name = "fakeram_256x64"

# bumps
# Each rail's bumps stand on a 50 um pitch, over the crossings of its own M8 and M9 straps, with VDD
# 25 um from VSS in both directions. A bump is a 16 um pad, given by five points 4 um apart along
# the M9 strap beneath it.
[power]
sources.VDD = [
  ["M9", 38.28, 30.28], ["M9", 38.28, 34.28], ["M9", 38.28, 38.28], ["M9", 38.28, 42.28], ["M9", 38.28, 46.28],
  ["M9", 38.28, 80.28], ["M9", 38.28, 84.28], ["M9", 38.28, 88.28], ["M9", 38.28, 92.28], ["M9", 38.28, 96.28],
  ["M9", 38.28, 130.28], ["M9", 38.28, 134.28], ["M9", 38.28, 138.28], ["M9", 38.28, 142.28], ["M9", 38.28, 146.28],
  ["M9", 38.28, 180.28], ["M9", 38.28, 184.28], ["M9", 38.28, 188.28], ["M9", 38.28, 192.28], ["M9", 38.28, 196.28],
  ["M9", 38.28, 230.28], ["M9", 38.28, 234.28], ["M9", 38.28, 238.28], ["M9", 38.28, 242.28], ["M9", 38.28, 246.28],
  ["M9", 38.28, 280.28], ["M9", 38.28, 284.28], ["M9", 38.28, 288.28], ["M9", 38.28, 292.28], ["M9", 38.28, 296.28],
  ["M9", 38.28, 330.28], ["M9", 38.28, 334.28], ["M9", 38.28, 338.28], ["M9", 38.28, 342.28], ["M9", 38.28, 346.28],
  ["M9", 38.28, 380.28], ["M9", 38.28, 384.28], ["M9", 38.28, 388.28], ["M9", 38.28, 392.28], ["M9", 38.28, 396.28],
  ["M9", 88.28, 30.28], ["M9", 88.28, 34.28], ["M9", 88.28, 38.28], ["M9", 88.28, 42.28], ["M9", 88.28, 46.28],
  ["M9", 88.28, 80.28], ["M9", 88.28, 84.28], ["M9", 88.28, 88.28], ["M9", 88.28, 92.28], ["M9", 88.28, 96.28],
  ["M9", 88.28, 130.28], ["M9", 88.28, 134.28], ["M9", 88.28, 138.28], ["M9", 88.28, 142.28], ["M9", 88.28, 146.28],
  ["M9", 88.28, 180.28], ["M9", 88.28, 184.28], ["M9", 88.28, 188.28], ["M9", 88.28, 192.28], ["M9", 88.28, 196.28],
  ["M9", 88.28, 230.28], ["M9", 88.28, 234.28], ["M9", 88.28, 238.28], ["M9", 88.28, 242.28], ["M9", 88.28, 246.28],
  ["M9", 88.28, 280.28], ["M9", 88.28, 284.28], ["M9", 88.28, 288.28], ["M9", 88.28, 292.28], ["M9", 88.28, 296.28],
  ["M9", 88.28, 330.28], ["M9", 88.28, 334.28], ["M9", 88.28, 338.28], ["M9", 88.28, 342.28], ["M9", 88.28, 346.28],
  ["M9", 88.28, 380.28], ["M9", 88.28, 384.28], ["M9", 88.28, 388.28], ["M9", 88.28, 392.28], ["M9", 88.28, 396.28],
  ["M9", 138.28, 30.28], ["M9", 138.28, 34.28], ["M9", 138.28, 38.28], ["M9", 138.28, 42.28], ["M9", 138.28, 46.28],
  ["M9", 138.28, 80.28], ["M9", 138.28, 84.28], ["M9", 138.28, 88.28], ["M9", 138.28, 92.28], ["M9", 138.28, 96.28],
  ["M9", 138.28, 130.28], ["M9", 138.28, 134.28], ["M9", 138.28, 138.28], ["M9", 138.28, 142.28], ["M9", 138.28, 146.28],
  ["M9", 138.28, 180.28], ["M9", 138.28, 184.28], ["M9", 138.28, 188.28], ["M9", 138.28, 192.28], ["M9", 138.28, 196.28],
  ["M9", 138.28, 230.28], ["M9", 138.28, 234.28], ["M9", 138.28, 238.28], ["M9", 138.28, 242.28], ["M9", 138.28, 246.28],
  ["M9", 138.28, 280.28], ["M9", 138.28, 284.28], ["M9", 138.28, 288.28], ["M9", 138.28, 292.28], ["M9", 138.28, 296.28],
  ["M9", 138.28, 330.28], ["M9", 138.28, 334.28], ["M9", 138.28, 338.28], ["M9", 138.28, 342.28], ["M9", 138.28, 346.28],
  ["M9", 138.28, 380.28], ["M9", 138.28, 384.28], ["M9", 138.28, 388.28], ["M9", 138.28, 392.28], ["M9", 138.28, 396.28],
  ["M9", 188.28, 30.28], ["M9", 188.28, 34.28], ["M9", 188.28, 38.28], ["M9", 188.28, 42.28], ["M9", 188.28, 46.28],
  ["M9", 188.28, 80.28], ["M9", 188.28, 84.28], ["M9", 188.28, 88.28], ["M9", 188.28, 92.28], ["M9", 188.28, 96.28],
  ["M9", 188.28, 130.28], ["M9", 188.28, 134.28], ["M9", 188.28, 138.28], ["M9", 188.28, 142.28], ["M9", 188.28, 146.28],
  ["M9", 188.28, 180.28], ["M9", 188.28, 184.28], ["M9", 188.28, 188.28], ["M9", 188.28, 192.28], ["M9", 188.28, 196.28],
  ["M9", 188.28, 230.28], ["M9", 188.28, 234.28], ["M9", 188.28, 238.28], ["M9", 188.28, 242.28], ["M9", 188.28, 246.28],
  ["M9", 188.28, 280.28], ["M9", 188.28, 284.28], ["M9", 188.28, 288.28], ["M9", 188.28, 292.28], ["M9", 188.28, 296.28],
  ["M9", 188.28, 330.28], ["M9", 188.28, 334.28], ["M9", 188.28, 338.28], ["M9", 188.28, 342.28], ["M9", 188.28, 346.28],
  ["M9", 188.28, 380.28], ["M9", 188.28, 384.28], ["M9", 188.28, 388.28], ["M9", 188.28, 392.28], ["M9", 188.28, 396.28],
  ["M9", 238.28, 30.28], ["M9", 238.28, 34.28], ["M9", 238.28, 38.28], ["M9", 238.28, 42.28], ["M9", 238.28, 46.28],
  ["M9", 238.28, 80.28], ["M9", 238.28, 84.28], ["M9", 238.28, 88.28], ["M9", 238.28, 92.28], ["M9", 238.28, 96.28],
  ["M9", 238.28, 130.28], ["M9", 238.28, 134.28], ["M9", 238.28, 138.28], ["M9", 238.28, 142.28], ["M9", 238.28, 146.28],
  ["M9", 238.28, 180.28], ["M9", 238.28, 184.28], ["M9", 238.28, 188.28], ["M9", 238.28, 192.28], ["M9", 238.28, 196.28],
  ["M9", 238.28, 230.28], ["M9", 238.28, 234.28], ["M9", 238.28, 238.28], ["M9", 238.28, 242.28], ["M9", 238.28, 246.28],
  ["M9", 238.28, 280.28], ["M9", 238.28, 284.28], ["M9", 238.28, 288.28], ["M9", 238.28, 292.28], ["M9", 238.28, 296.28],
  ["M9", 238.28, 330.28], ["M9", 238.28, 334.28], ["M9", 238.28, 338.28], ["M9", 238.28, 342.28], ["M9", 238.28, 346.28],
  ["M9", 238.28, 380.28], ["M9", 238.28, 384.28], ["M9", 238.28, 388.28], ["M9", 238.28, 392.28], ["M9", 238.28, 396.28],
  ["M9", 288.28, 30.28], ["M9", 288.28, 34.28], ["M9", 288.28, 38.28], ["M9", 288.28, 42.28], ["M9", 288.28, 46.28],
  ["M9", 288.28, 80.28], ["M9", 288.28, 84.28], ["M9", 288.28, 88.28], ["M9", 288.28, 92.28], ["M9", 288.28, 96.28],
  ["M9", 288.28, 130.28], ["M9", 288.28, 134.28], ["M9", 288.28, 138.28], ["M9", 288.28, 142.28], ["M9", 288.28, 146.28],
  ["M9", 288.28, 180.28], ["M9", 288.28, 184.28], ["M9", 288.28, 188.28], ["M9", 288.28, 192.28], ["M9", 288.28, 196.28],
  ["M9", 288.28, 230.28], ["M9", 288.28, 234.28], ["M9", 288.28, 238.28], ["M9", 288.28, 242.28], ["M9", 288.28, 246.28],
  ["M9", 288.28, 280.28], ["M9", 288.28, 284.28], ["M9", 288.28, 288.28], ["M9", 288.28, 292.28], ["M9", 288.28, 296.28],
  ["M9", 288.28, 330.28], ["M9", 288.28, 334.28], ["M9", 288.28, 338.28], ["M9", 288.28, 342.28], ["M9", 288.28, 346.28],
  ["M9", 288.28, 380.28], ["M9", 288.28, 384.28], ["M9", 288.28, 388.28], ["M9", 288.28, 392.28], ["M9", 288.28, 396.28],
  ["M9", 338.28, 30.28], ["M9", 338.28, 34.28], ["M9", 338.28, 38.28], ["M9", 338.28, 42.28], ["M9", 338.28, 46.28],
  ["M9", 338.28, 80.28], ["M9", 338.28, 84.28], ["M9", 338.28, 88.28], ["M9", 338.28, 92.28], ["M9", 338.28, 96.28],
  ["M9", 338.28, 130.28], ["M9", 338.28, 134.28], ["M9", 338.28, 138.28], ["M9", 338.28, 142.28], ["M9", 338.28, 146.28],
  ["M9", 338.28, 180.28], ["M9", 338.28, 184.28], ["M9", 338.28, 188.28], ["M9", 338.28, 192.28], ["M9", 338.28, 196.28],
  ["M9", 338.28, 230.28], ["M9", 338.28, 234.28], ["M9", 338.28, 238.28], ["M9", 338.28, 242.28], ["M9", 338.28, 246.28],
  ["M9", 338.28, 280.28], ["M9", 338.28, 284.28], ["M9", 338.28, 288.28], ["M9", 338.28, 292.28], ["M9", 338.28, 296.28],
  ["M9", 338.28, 330.28], ["M9", 338.28, 334.28], ["M9", 338.28, 338.28], ["M9", 338.28, 342.28], ["M9", 338.28, 346.28],
  ["M9", 338.28, 380.28], ["M9", 338.28, 384.28], ["M9", 338.28, 388.28], ["M9", 338.28, 392.28], ["M9", 338.28, 396.28],
  ["M9", 388.28, 30.28], ["M9", 388.28, 34.28], ["M9", 388.28, 38.28], ["M9", 388.28, 42.28], ["M9", 388.28, 46.28],
  ["M9", 388.28, 80.28], ["M9", 388.28, 84.28], ["M9", 388.28, 88.28], ["M9", 388.28, 92.28], ["M9", 388.28, 96.28],
  ["M9", 388.28, 130.28], ["M9", 388.28, 134.28], ["M9", 388.28, 138.28], ["M9", 388.28, 142.28], ["M9", 388.28, 146.28],
  ["M9", 388.28, 180.28], ["M9", 388.28, 184.28], ["M9", 388.28, 188.28], ["M9", 388.28, 192.28], ["M9", 388.28, 196.28],
  ["M9", 388.28, 230.28], ["M9", 388.28, 234.28], ["M9", 388.28, 238.28], ["M9", 388.28, 242.28], ["M9", 388.28, 246.28],
  ["M9", 388.28, 280.28], ["M9", 388.28, 284.28], ["M9", 388.28, 288.28], ["M9", 388.28, 292.28], ["M9", 388.28, 296.28],
  ["M9", 388.28, 330.28], ["M9", 388.28, 334.28], ["M9", 388.28, 338.28], ["M9", 388.28, 342.28], ["M9", 388.28, 346.28],
  ["M9", 388.28, 380.28], ["M9", 388.28, 384.28], ["M9", 388.28, 388.28], ["M9", 388.28, 392.28], ["M9", 388.28, 396.28],
  ["M9", 438.28, 30.28], ["M9", 438.28, 34.28], ["M9", 438.28, 38.28], ["M9", 438.28, 42.28], ["M9", 438.28, 46.28],
  ["M9", 438.28, 80.28], ["M9", 438.28, 84.28], ["M9", 438.28, 88.28], ["M9", 438.28, 92.28], ["M9", 438.28, 96.28],
  ["M9", 438.28, 130.28], ["M9", 438.28, 134.28], ["M9", 438.28, 138.28], ["M9", 438.28, 142.28], ["M9", 438.28, 146.28],
  ["M9", 438.28, 180.28], ["M9", 438.28, 184.28], ["M9", 438.28, 188.28], ["M9", 438.28, 192.28], ["M9", 438.28, 196.28],
  ["M9", 438.28, 230.28], ["M9", 438.28, 234.28], ["M9", 438.28, 238.28], ["M9", 438.28, 242.28], ["M9", 438.28, 246.28],
  ["M9", 438.28, 280.28], ["M9", 438.28, 284.28], ["M9", 438.28, 288.28], ["M9", 438.28, 292.28], ["M9", 438.28, 296.28],
  ["M9", 438.28, 330.28], ["M9", 438.28, 334.28], ["M9", 438.28, 338.28], ["M9", 438.28, 342.28], ["M9", 438.28, 346.28],
  ["M9", 438.28, 380.28], ["M9", 438.28, 384.28], ["M9", 438.28, 388.28], ["M9", 438.28, 392.28], ["M9", 438.28, 396.28],
]
sources.VSS = [
  ["M9", 13.28, 5.28], ["M9", 13.28, 9.28], ["M9", 13.28, 13.28], ["M9", 13.28, 17.28], ["M9", 13.28, 21.28],
  ["M9", 13.28, 55.28], ["M9", 13.28, 59.28], ["M9", 13.28, 63.28], ["M9", 13.28, 67.28], ["M9", 13.28, 71.28],
  ["M9", 13.28, 105.28], ["M9", 13.28, 109.28], ["M9", 13.28, 113.28], ["M9", 13.28, 117.28], ["M9", 13.28, 121.28],
  ["M9", 13.28, 155.28], ["M9", 13.28, 159.28], ["M9", 13.28, 163.28], ["M9", 13.28, 167.28], ["M9", 13.28, 171.28],
  ["M9", 13.28, 205.28], ["M9", 13.28, 209.28], ["M9", 13.28, 213.28], ["M9", 13.28, 217.28], ["M9", 13.28, 221.28],
  ["M9", 13.28, 255.28], ["M9", 13.28, 259.28], ["M9", 13.28, 263.28], ["M9", 13.28, 267.28], ["M9", 13.28, 271.28],
  ["M9", 13.28, 305.28], ["M9", 13.28, 309.28], ["M9", 13.28, 313.28], ["M9", 13.28, 317.28], ["M9", 13.28, 321.28],
  ["M9", 13.28, 355.28], ["M9", 13.28, 359.28], ["M9", 13.28, 363.28], ["M9", 13.28, 367.28], ["M9", 13.28, 371.28],
  ["M9", 13.28, 405.28], ["M9", 13.28, 409.28], ["M9", 13.28, 413.28], ["M9", 13.28, 415.71], ["M9", 13.28, 415.71],
  ["M9", 63.28, 5.28], ["M9", 63.28, 9.28], ["M9", 63.28, 13.28], ["M9", 63.28, 17.28], ["M9", 63.28, 21.28],
  ["M9", 63.28, 55.28], ["M9", 63.28, 59.28], ["M9", 63.28, 63.28], ["M9", 63.28, 67.28], ["M9", 63.28, 71.28],
  ["M9", 63.28, 105.28], ["M9", 63.28, 109.28], ["M9", 63.28, 113.28], ["M9", 63.28, 117.28], ["M9", 63.28, 121.28],
  ["M9", 63.28, 155.28], ["M9", 63.28, 159.28], ["M9", 63.28, 163.28], ["M9", 63.28, 167.28], ["M9", 63.28, 171.28],
  ["M9", 63.28, 205.28], ["M9", 63.28, 209.28], ["M9", 63.28, 213.28], ["M9", 63.28, 217.28], ["M9", 63.28, 221.28],
  ["M9", 63.28, 255.28], ["M9", 63.28, 259.28], ["M9", 63.28, 263.28], ["M9", 63.28, 267.28], ["M9", 63.28, 271.28],
  ["M9", 63.28, 305.28], ["M9", 63.28, 309.28], ["M9", 63.28, 313.28], ["M9", 63.28, 317.28], ["M9", 63.28, 321.28],
  ["M9", 63.28, 355.28], ["M9", 63.28, 359.28], ["M9", 63.28, 363.28], ["M9", 63.28, 367.28], ["M9", 63.28, 371.28],
  ["M9", 63.28, 405.28], ["M9", 63.28, 409.28], ["M9", 63.28, 413.28], ["M9", 63.28, 415.71], ["M9", 63.28, 415.71],
  ["M9", 113.28, 5.28], ["M9", 113.28, 9.28], ["M9", 113.28, 13.28], ["M9", 113.28, 17.28], ["M9", 113.28, 21.28],
  ["M9", 113.28, 55.28], ["M9", 113.28, 59.28], ["M9", 113.28, 63.28], ["M9", 113.28, 67.28], ["M9", 113.28, 71.28],
  ["M9", 113.28, 105.28], ["M9", 113.28, 109.28], ["M9", 113.28, 113.28], ["M9", 113.28, 117.28], ["M9", 113.28, 121.28],
  ["M9", 113.28, 155.28], ["M9", 113.28, 159.28], ["M9", 113.28, 163.28], ["M9", 113.28, 167.28], ["M9", 113.28, 171.28],
  ["M9", 113.28, 205.28], ["M9", 113.28, 209.28], ["M9", 113.28, 213.28], ["M9", 113.28, 217.28], ["M9", 113.28, 221.28],
  ["M9", 113.28, 255.28], ["M9", 113.28, 259.28], ["M9", 113.28, 263.28], ["M9", 113.28, 267.28], ["M9", 113.28, 271.28],
  ["M9", 113.28, 305.28], ["M9", 113.28, 309.28], ["M9", 113.28, 313.28], ["M9", 113.28, 317.28], ["M9", 113.28, 321.28],
  ["M9", 113.28, 355.28], ["M9", 113.28, 359.28], ["M9", 113.28, 363.28], ["M9", 113.28, 367.28], ["M9", 113.28, 371.28],
  ["M9", 113.28, 405.28], ["M9", 113.28, 409.28], ["M9", 113.28, 413.28], ["M9", 113.28, 415.71], ["M9", 113.28, 415.71],
  ["M9", 163.28, 5.28], ["M9", 163.28, 9.28], ["M9", 163.28, 13.28], ["M9", 163.28, 17.28], ["M9", 163.28, 21.28],
  ["M9", 163.28, 55.28], ["M9", 163.28, 59.28], ["M9", 163.28, 63.28], ["M9", 163.28, 67.28], ["M9", 163.28, 71.28],
  ["M9", 163.28, 105.28], ["M9", 163.28, 109.28], ["M9", 163.28, 113.28], ["M9", 163.28, 117.28], ["M9", 163.28, 121.28],
  ["M9", 163.28, 155.28], ["M9", 163.28, 159.28], ["M9", 163.28, 163.28], ["M9", 163.28, 167.28], ["M9", 163.28, 171.28],
  ["M9", 163.28, 205.28], ["M9", 163.28, 209.28], ["M9", 163.28, 213.28], ["M9", 163.28, 217.28], ["M9", 163.28, 221.28],
  ["M9", 163.28, 255.28], ["M9", 163.28, 259.28], ["M9", 163.28, 263.28], ["M9", 163.28, 267.28], ["M9", 163.28, 271.28],
  ["M9", 163.28, 305.28], ["M9", 163.28, 309.28], ["M9", 163.28, 313.28], ["M9", 163.28, 317.28], ["M9", 163.28, 321.28],
  ["M9", 163.28, 355.28], ["M9", 163.28, 359.28], ["M9", 163.28, 363.28], ["M9", 163.28, 367.28], ["M9", 163.28, 371.28],
  ["M9", 163.28, 405.28], ["M9", 163.28, 409.28], ["M9", 163.28, 413.28], ["M9", 163.28, 415.71], ["M9", 163.28, 415.71],
  ["M9", 213.28, 5.28], ["M9", 213.28, 9.28], ["M9", 213.28, 13.28], ["M9", 213.28, 17.28], ["M9", 213.28, 21.28],
  ["M9", 213.28, 55.28], ["M9", 213.28, 59.28], ["M9", 213.28, 63.28], ["M9", 213.28, 67.28], ["M9", 213.28, 71.28],
  ["M9", 213.28, 105.28], ["M9", 213.28, 109.28], ["M9", 213.28, 113.28], ["M9", 213.28, 117.28], ["M9", 213.28, 121.28],
  ["M9", 213.28, 155.28], ["M9", 213.28, 159.28], ["M9", 213.28, 163.28], ["M9", 213.28, 167.28], ["M9", 213.28, 171.28],
  ["M9", 213.28, 205.28], ["M9", 213.28, 209.28], ["M9", 213.28, 213.28], ["M9", 213.28, 217.28], ["M9", 213.28, 221.28],
  ["M9", 213.28, 255.28], ["M9", 213.28, 259.28], ["M9", 213.28, 263.28], ["M9", 213.28, 267.28], ["M9", 213.28, 271.28],
  ["M9", 213.28, 305.28], ["M9", 213.28, 309.28], ["M9", 213.28, 313.28], ["M9", 213.28, 317.28], ["M9", 213.28, 321.28],
  ["M9", 213.28, 355.28], ["M9", 213.28, 359.28], ["M9", 213.28, 363.28], ["M9", 213.28, 367.28], ["M9", 213.28, 371.28],
  ["M9", 213.28, 405.28], ["M9", 213.28, 409.28], ["M9", 213.28, 413.28], ["M9", 213.28, 415.71], ["M9", 213.28, 415.71],
  ["M9", 263.28, 5.28], ["M9", 263.28, 9.28], ["M9", 263.28, 13.28], ["M9", 263.28, 17.28], ["M9", 263.28, 21.28],
  ["M9", 263.28, 55.28], ["M9", 263.28, 59.28], ["M9", 263.28, 63.28], ["M9", 263.28, 67.28], ["M9", 263.28, 71.28],
  ["M9", 263.28, 105.28], ["M9", 263.28, 109.28], ["M9", 263.28, 113.28], ["M9", 263.28, 117.28], ["M9", 263.28, 121.28],
  ["M9", 263.28, 155.28], ["M9", 263.28, 159.28], ["M9", 263.28, 163.28], ["M9", 263.28, 167.28], ["M9", 263.28, 171.28],
  ["M9", 263.28, 205.28], ["M9", 263.28, 209.28], ["M9", 263.28, 213.28], ["M9", 263.28, 217.28], ["M9", 263.28, 221.28],
  ["M9", 263.28, 255.28], ["M9", 263.28, 259.28], ["M9", 263.28, 263.28], ["M9", 263.28, 267.28], ["M9", 263.28, 271.28],
  ["M9", 263.28, 305.28], ["M9", 263.28, 309.28], ["M9", 263.28, 313.28], ["M9", 263.28, 317.28], ["M9", 263.28, 321.28],
  ["M9", 263.28, 355.28], ["M9", 263.28, 359.28], ["M9", 263.28, 363.28], ["M9", 263.28, 367.28], ["M9", 263.28, 371.28],
  ["M9", 263.28, 405.28], ["M9", 263.28, 409.28], ["M9", 263.28, 413.28], ["M9", 263.28, 415.71], ["M9", 263.28, 415.71],
  ["M9", 313.28, 5.28], ["M9", 313.28, 9.28], ["M9", 313.28, 13.28], ["M9", 313.28, 17.28], ["M9", 313.28, 21.28],
  ["M9", 313.28, 55.28], ["M9", 313.28, 59.28], ["M9", 313.28, 63.28], ["M9", 313.28, 67.28], ["M9", 313.28, 71.28],
  ["M9", 313.28, 105.28], ["M9", 313.28, 109.28], ["M9", 313.28, 113.28], ["M9", 313.28, 117.28], ["M9", 313.28, 121.28],
  ["M9", 313.28, 155.28], ["M9", 313.28, 159.28], ["M9", 313.28, 163.28], ["M9", 313.28, 167.28], ["M9", 313.28, 171.28],
  ["M9", 313.28, 205.28], ["M9", 313.28, 209.28], ["M9", 313.28, 213.28], ["M9", 313.28, 217.28], ["M9", 313.28, 221.28],
  ["M9", 313.28, 255.28], ["M9", 313.28, 259.28], ["M9", 313.28, 263.28], ["M9", 313.28, 267.28], ["M9", 313.28, 271.28],
  ["M9", 313.28, 305.28], ["M9", 313.28, 309.28], ["M9", 313.28, 313.28], ["M9", 313.28, 317.28], ["M9", 313.28, 321.28],
  ["M9", 313.28, 355.28], ["M9", 313.28, 359.28], ["M9", 313.28, 363.28], ["M9", 313.28, 367.28], ["M9", 313.28, 371.28],
  ["M9", 313.28, 405.28], ["M9", 313.28, 409.28], ["M9", 313.28, 413.28], ["M9", 313.28, 415.71], ["M9", 313.28, 415.71],
  ["M9", 363.28, 5.28], ["M9", 363.28, 9.28], ["M9", 363.28, 13.28], ["M9", 363.28, 17.28], ["M9", 363.28, 21.28],
  ["M9", 363.28, 55.28], ["M9", 363.28, 59.28], ["M9", 363.28, 63.28], ["M9", 363.28, 67.28], ["M9", 363.28, 71.28],
  ["M9", 363.28, 105.28], ["M9", 363.28, 109.28], ["M9", 363.28, 113.28], ["M9", 363.28, 117.28], ["M9", 363.28, 121.28],
  ["M9", 363.28, 155.28], ["M9", 363.28, 159.28], ["M9", 363.28, 163.28], ["M9", 363.28, 167.28], ["M9", 363.28, 171.28],
  ["M9", 363.28, 205.28], ["M9", 363.28, 209.28], ["M9", 363.28, 213.28], ["M9", 363.28, 217.28], ["M9", 363.28, 221.28],
  ["M9", 363.28, 255.28], ["M9", 363.28, 259.28], ["M9", 363.28, 263.28], ["M9", 363.28, 267.28], ["M9", 363.28, 271.28],
  ["M9", 363.28, 305.28], ["M9", 363.28, 309.28], ["M9", 363.28, 313.28], ["M9", 363.28, 317.28], ["M9", 363.28, 321.28],
  ["M9", 363.28, 355.28], ["M9", 363.28, 359.28], ["M9", 363.28, 363.28], ["M9", 363.28, 367.28], ["M9", 363.28, 371.28],
  ["M9", 363.28, 405.28], ["M9", 363.28, 409.28], ["M9", 363.28, 413.28], ["M9", 363.28, 415.71], ["M9", 363.28, 415.71],
  ["M9", 413.28, 5.28], ["M9", 413.28, 9.28], ["M9", 413.28, 13.28], ["M9", 413.28, 17.28], ["M9", 413.28, 21.28],
  ["M9", 413.28, 55.28], ["M9", 413.28, 59.28], ["M9", 413.28, 63.28], ["M9", 413.28, 67.28], ["M9", 413.28, 71.28],
  ["M9", 413.28, 105.28], ["M9", 413.28, 109.28], ["M9", 413.28, 113.28], ["M9", 413.28, 117.28], ["M9", 413.28, 121.28],
  ["M9", 413.28, 155.28], ["M9", 413.28, 159.28], ["M9", 413.28, 163.28], ["M9", 413.28, 167.28], ["M9", 413.28, 171.28],
  ["M9", 413.28, 205.28], ["M9", 413.28, 209.28], ["M9", 413.28, 213.28], ["M9", 413.28, 217.28], ["M9", 413.28, 221.28],
  ["M9", 413.28, 255.28], ["M9", 413.28, 259.28], ["M9", 413.28, 263.28], ["M9", 413.28, 267.28], ["M9", 413.28, 271.28],
  ["M9", 413.28, 305.28], ["M9", 413.28, 309.28], ["M9", 413.28, 313.28], ["M9", 413.28, 317.28], ["M9", 413.28, 321.28],
  ["M9", 413.28, 355.28], ["M9", 413.28, 359.28], ["M9", 413.28, 363.28], ["M9", 413.28, 367.28], ["M9", 413.28, 371.28],
  ["M9", 413.28, 405.28], ["M9", 413.28, 409.28], ["M9", 413.28, 413.28], ["M9", 413.28, 415.71], ["M9", 413.28, 415.71],
]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchronizer on their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset pins act straight on the flops, driven by the tester against scan_clk0"

# core and ring handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_reset_request", "u_ring.ring_reset_ack", "u_ring.config_ack", "u_ring.status_request"]
to = ["u_ring.u_core_reset_sync.meta", "u_ring.u_ring_reset_ack_sync.meta", "u_ring.u_config_ack_sync.meta", "u_ring.u_status_request_sync.meta"]
reason = "core-domain reset request, acknowledges and status toggle into the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_reset_request", "u_ring.core_reset_ack", "u_ring.config_request", "u_ring.status_ack"]
to = ["u_ring.u_ring_reset_sync.meta", "u_ring.u_core_reset_ack_sync.meta", "u_ring.u_config_request_sync.meta", "u_ring.u_status_ack_sync.meta"]
reason = "ring-domain reset request, acknowledges and configuration toggle into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold"]
reason = "rounding mode held in the ring domain, taken by the core only after the synchronized configuration toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold"]
reason = "status copy held in the core domain, taken by the ring only after the synchronized status toggle changes"

# inputs that the block does not read
[[allow]]
what = "unread_input"
names = ["disp_op[7]", "disp_op[13]", "disp_op[14]", "disp_op[15]", "disp_op[40]", "disp_op[41]", "disp_op[42]", "disp_op[43]",
  "disp_op[44]", "disp_op[45]", "disp_op[46]", "disp_op[47]", "disp_op[48]", "disp_op[49]", "disp_op[50]", "disp_op[51]",
  "disp_op[52]", "disp_op[53]", "disp_op[54]", "disp_op[55]"]
reason = "reserved bits of the operation word, which the interface's field map says are ignored"

[[allow]]
what = "unread_input"
names = ["lsu_alloc_tag[0]", "lsu_alloc_tag[1]", "lsu_alloc_tag[2]", "lsu_alloc_tag[3]", "lsu_alloc_tag[4]", "lsu_alloc_tag[5]",
  "lsu_alloc_tag[6]", "lsu_alloc_tag[7]"]
reason = "allocations come in dispatch order, so the load queue pairs each with its oldest waiting load; the tag is compared with that load's only by a simulation assertion"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's chains after placement"
