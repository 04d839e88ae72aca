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
# Each rail's bumps stand on a 50 um pitch, centred on its own 16 um M9 straps, with VDD 25 um
# from VSS in both directions. A bump is a 16 um pad, given by five points 4 um apart along the
# middle of the strap beneath it. The die's west edge has no VSS strap within reach of a bump, so
# VSS has eight columns of bumps and VDD nine.
[power]
sources.VDD = [
  ["M9", 31.08, 30.28], ["M9", 31.08, 34.28], ["M9", 31.08, 38.28], ["M9", 31.08, 42.28], ["M9", 31.08, 46.28],
  ["M9", 31.08, 80.28], ["M9", 31.08, 84.28], ["M9", 31.08, 88.28], ["M9", 31.08, 92.28], ["M9", 31.08, 96.28],
  ["M9", 31.08, 130.28], ["M9", 31.08, 134.28], ["M9", 31.08, 138.28], ["M9", 31.08, 142.28], ["M9", 31.08, 146.28],
  ["M9", 31.08, 180.28], ["M9", 31.08, 184.28], ["M9", 31.08, 188.28], ["M9", 31.08, 192.28], ["M9", 31.08, 196.28],
  ["M9", 31.08, 230.28], ["M9", 31.08, 234.28], ["M9", 31.08, 238.28], ["M9", 31.08, 242.28], ["M9", 31.08, 246.28],
  ["M9", 31.08, 280.28], ["M9", 31.08, 284.28], ["M9", 31.08, 288.28], ["M9", 31.08, 292.28], ["M9", 31.08, 296.28],
  ["M9", 31.08, 330.28], ["M9", 31.08, 334.28], ["M9", 31.08, 338.28], ["M9", 31.08, 342.28], ["M9", 31.08, 346.28],
  ["M9", 31.08, 380.28], ["M9", 31.08, 384.28], ["M9", 31.08, 388.28], ["M9", 31.08, 392.28], ["M9", 31.08, 396.28],
  ["M9", 81.08, 30.28], ["M9", 81.08, 34.28], ["M9", 81.08, 38.28], ["M9", 81.08, 42.28], ["M9", 81.08, 46.28],
  ["M9", 81.08, 80.28], ["M9", 81.08, 84.28], ["M9", 81.08, 88.28], ["M9", 81.08, 92.28], ["M9", 81.08, 96.28],
  ["M9", 81.08, 130.28], ["M9", 81.08, 134.28], ["M9", 81.08, 138.28], ["M9", 81.08, 142.28], ["M9", 81.08, 146.28],
  ["M9", 81.08, 180.28], ["M9", 81.08, 184.28], ["M9", 81.08, 188.28], ["M9", 81.08, 192.28], ["M9", 81.08, 196.28],
  ["M9", 81.08, 230.28], ["M9", 81.08, 234.28], ["M9", 81.08, 238.28], ["M9", 81.08, 242.28], ["M9", 81.08, 246.28],
  ["M9", 81.08, 280.28], ["M9", 81.08, 284.28], ["M9", 81.08, 288.28], ["M9", 81.08, 292.28], ["M9", 81.08, 296.28],
  ["M9", 81.08, 330.28], ["M9", 81.08, 334.28], ["M9", 81.08, 338.28], ["M9", 81.08, 342.28], ["M9", 81.08, 346.28],
  ["M9", 81.08, 380.28], ["M9", 81.08, 384.28], ["M9", 81.08, 388.28], ["M9", 81.08, 392.28], ["M9", 81.08, 396.28],
  ["M9", 131.08, 30.28], ["M9", 131.08, 34.28], ["M9", 131.08, 38.28], ["M9", 131.08, 42.28], ["M9", 131.08, 46.28],
  ["M9", 131.08, 80.28], ["M9", 131.08, 84.28], ["M9", 131.08, 88.28], ["M9", 131.08, 92.28], ["M9", 131.08, 96.28],
  ["M9", 131.08, 130.28], ["M9", 131.08, 134.28], ["M9", 131.08, 138.28], ["M9", 131.08, 142.28], ["M9", 131.08, 146.28],
  ["M9", 131.08, 180.28], ["M9", 131.08, 184.28], ["M9", 131.08, 188.28], ["M9", 131.08, 192.28], ["M9", 131.08, 196.28],
  ["M9", 131.08, 230.28], ["M9", 131.08, 234.28], ["M9", 131.08, 238.28], ["M9", 131.08, 242.28], ["M9", 131.08, 246.28],
  ["M9", 131.08, 280.28], ["M9", 131.08, 284.28], ["M9", 131.08, 288.28], ["M9", 131.08, 292.28], ["M9", 131.08, 296.28],
  ["M9", 131.08, 330.28], ["M9", 131.08, 334.28], ["M9", 131.08, 338.28], ["M9", 131.08, 342.28], ["M9", 131.08, 346.28],
  ["M9", 131.08, 380.28], ["M9", 131.08, 384.28], ["M9", 131.08, 388.28], ["M9", 131.08, 392.28], ["M9", 131.08, 396.28],
  ["M9", 181.08, 30.28], ["M9", 181.08, 34.28], ["M9", 181.08, 38.28], ["M9", 181.08, 42.28], ["M9", 181.08, 46.28],
  ["M9", 181.08, 80.28], ["M9", 181.08, 84.28], ["M9", 181.08, 88.28], ["M9", 181.08, 92.28], ["M9", 181.08, 96.28],
  ["M9", 181.08, 130.28], ["M9", 181.08, 134.28], ["M9", 181.08, 138.28], ["M9", 181.08, 142.28], ["M9", 181.08, 146.28],
  ["M9", 181.08, 180.28], ["M9", 181.08, 184.28], ["M9", 181.08, 188.28], ["M9", 181.08, 192.28], ["M9", 181.08, 196.28],
  ["M9", 181.08, 230.28], ["M9", 181.08, 234.28], ["M9", 181.08, 238.28], ["M9", 181.08, 242.28], ["M9", 181.08, 246.28],
  ["M9", 181.08, 280.28], ["M9", 181.08, 284.28], ["M9", 181.08, 288.28], ["M9", 181.08, 292.28], ["M9", 181.08, 296.28],
  ["M9", 181.08, 330.28], ["M9", 181.08, 334.28], ["M9", 181.08, 338.28], ["M9", 181.08, 342.28], ["M9", 181.08, 346.28],
  ["M9", 181.08, 380.28], ["M9", 181.08, 384.28], ["M9", 181.08, 388.28], ["M9", 181.08, 392.28], ["M9", 181.08, 396.28],
  ["M9", 231.08, 30.28], ["M9", 231.08, 34.28], ["M9", 231.08, 38.28], ["M9", 231.08, 42.28], ["M9", 231.08, 46.28],
  ["M9", 231.08, 80.28], ["M9", 231.08, 84.28], ["M9", 231.08, 88.28], ["M9", 231.08, 92.28], ["M9", 231.08, 96.28],
  ["M9", 231.08, 130.28], ["M9", 231.08, 134.28], ["M9", 231.08, 138.28], ["M9", 231.08, 142.28], ["M9", 231.08, 146.28],
  ["M9", 231.08, 180.28], ["M9", 231.08, 184.28], ["M9", 231.08, 188.28], ["M9", 231.08, 192.28], ["M9", 231.08, 196.28],
  ["M9", 231.08, 230.28], ["M9", 231.08, 234.28], ["M9", 231.08, 238.28], ["M9", 231.08, 242.28], ["M9", 231.08, 246.28],
  ["M9", 231.08, 280.28], ["M9", 231.08, 284.28], ["M9", 231.08, 288.28], ["M9", 231.08, 292.28], ["M9", 231.08, 296.28],
  ["M9", 231.08, 330.28], ["M9", 231.08, 334.28], ["M9", 231.08, 338.28], ["M9", 231.08, 342.28], ["M9", 231.08, 346.28],
  ["M9", 231.08, 380.28], ["M9", 231.08, 384.28], ["M9", 231.08, 388.28], ["M9", 231.08, 392.28], ["M9", 231.08, 396.28],
  ["M9", 281.08, 30.28], ["M9", 281.08, 34.28], ["M9", 281.08, 38.28], ["M9", 281.08, 42.28], ["M9", 281.08, 46.28],
  ["M9", 281.08, 80.28], ["M9", 281.08, 84.28], ["M9", 281.08, 88.28], ["M9", 281.08, 92.28], ["M9", 281.08, 96.28],
  ["M9", 281.08, 130.28], ["M9", 281.08, 134.28], ["M9", 281.08, 138.28], ["M9", 281.08, 142.28], ["M9", 281.08, 146.28],
  ["M9", 281.08, 180.28], ["M9", 281.08, 184.28], ["M9", 281.08, 188.28], ["M9", 281.08, 192.28], ["M9", 281.08, 196.28],
  ["M9", 281.08, 230.28], ["M9", 281.08, 234.28], ["M9", 281.08, 238.28], ["M9", 281.08, 242.28], ["M9", 281.08, 246.28],
  ["M9", 281.08, 280.28], ["M9", 281.08, 284.28], ["M9", 281.08, 288.28], ["M9", 281.08, 292.28], ["M9", 281.08, 296.28],
  ["M9", 281.08, 330.28], ["M9", 281.08, 334.28], ["M9", 281.08, 338.28], ["M9", 281.08, 342.28], ["M9", 281.08, 346.28],
  ["M9", 281.08, 380.28], ["M9", 281.08, 384.28], ["M9", 281.08, 388.28], ["M9", 281.08, 392.28], ["M9", 281.08, 396.28],
  ["M9", 331.08, 30.28], ["M9", 331.08, 34.28], ["M9", 331.08, 38.28], ["M9", 331.08, 42.28], ["M9", 331.08, 46.28],
  ["M9", 331.08, 80.28], ["M9", 331.08, 84.28], ["M9", 331.08, 88.28], ["M9", 331.08, 92.28], ["M9", 331.08, 96.28],
  ["M9", 331.08, 130.28], ["M9", 331.08, 134.28], ["M9", 331.08, 138.28], ["M9", 331.08, 142.28], ["M9", 331.08, 146.28],
  ["M9", 331.08, 180.28], ["M9", 331.08, 184.28], ["M9", 331.08, 188.28], ["M9", 331.08, 192.28], ["M9", 331.08, 196.28],
  ["M9", 331.08, 230.28], ["M9", 331.08, 234.28], ["M9", 331.08, 238.28], ["M9", 331.08, 242.28], ["M9", 331.08, 246.28],
  ["M9", 331.08, 280.28], ["M9", 331.08, 284.28], ["M9", 331.08, 288.28], ["M9", 331.08, 292.28], ["M9", 331.08, 296.28],
  ["M9", 331.08, 330.28], ["M9", 331.08, 334.28], ["M9", 331.08, 338.28], ["M9", 331.08, 342.28], ["M9", 331.08, 346.28],
  ["M9", 331.08, 380.28], ["M9", 331.08, 384.28], ["M9", 331.08, 388.28], ["M9", 331.08, 392.28], ["M9", 331.08, 396.28],
  ["M9", 381.08, 30.28], ["M9", 381.08, 34.28], ["M9", 381.08, 38.28], ["M9", 381.08, 42.28], ["M9", 381.08, 46.28],
  ["M9", 381.08, 80.28], ["M9", 381.08, 84.28], ["M9", 381.08, 88.28], ["M9", 381.08, 92.28], ["M9", 381.08, 96.28],
  ["M9", 381.08, 130.28], ["M9", 381.08, 134.28], ["M9", 381.08, 138.28], ["M9", 381.08, 142.28], ["M9", 381.08, 146.28],
  ["M9", 381.08, 180.28], ["M9", 381.08, 184.28], ["M9", 381.08, 188.28], ["M9", 381.08, 192.28], ["M9", 381.08, 196.28],
  ["M9", 381.08, 230.28], ["M9", 381.08, 234.28], ["M9", 381.08, 238.28], ["M9", 381.08, 242.28], ["M9", 381.08, 246.28],
  ["M9", 381.08, 280.28], ["M9", 381.08, 284.28], ["M9", 381.08, 288.28], ["M9", 381.08, 292.28], ["M9", 381.08, 296.28],
  ["M9", 381.08, 330.28], ["M9", 381.08, 334.28], ["M9", 381.08, 338.28], ["M9", 381.08, 342.28], ["M9", 381.08, 346.28],
  ["M9", 381.08, 380.28], ["M9", 381.08, 384.28], ["M9", 381.08, 388.28], ["M9", 381.08, 392.28], ["M9", 381.08, 396.28],
  ["M9", 431.08, 30.28], ["M9", 431.08, 34.28], ["M9", 431.08, 38.28], ["M9", 431.08, 42.28], ["M9", 431.08, 46.28],
  ["M9", 431.08, 80.28], ["M9", 431.08, 84.28], ["M9", 431.08, 88.28], ["M9", 431.08, 92.28], ["M9", 431.08, 96.28],
  ["M9", 431.08, 130.28], ["M9", 431.08, 134.28], ["M9", 431.08, 138.28], ["M9", 431.08, 142.28], ["M9", 431.08, 146.28],
  ["M9", 431.08, 180.28], ["M9", 431.08, 184.28], ["M9", 431.08, 188.28], ["M9", 431.08, 192.28], ["M9", 431.08, 196.28],
  ["M9", 431.08, 230.28], ["M9", 431.08, 234.28], ["M9", 431.08, 238.28], ["M9", 431.08, 242.28], ["M9", 431.08, 246.28],
  ["M9", 431.08, 280.28], ["M9", 431.08, 284.28], ["M9", 431.08, 288.28], ["M9", 431.08, 292.28], ["M9", 431.08, 296.28],
  ["M9", 431.08, 330.28], ["M9", 431.08, 334.28], ["M9", 431.08, 338.28], ["M9", 431.08, 342.28], ["M9", 431.08, 346.28],
  ["M9", 431.08, 380.28], ["M9", 431.08, 384.28], ["M9", 431.08, 388.28], ["M9", 431.08, 392.28], ["M9", 431.08, 396.28],
]
sources.VSS = [
  ["M9", 56.08, 5.28], ["M9", 56.08, 9.28], ["M9", 56.08, 13.28], ["M9", 56.08, 17.28], ["M9", 56.08, 21.28],
  ["M9", 56.08, 55.28], ["M9", 56.08, 59.28], ["M9", 56.08, 63.28], ["M9", 56.08, 67.28], ["M9", 56.08, 71.28],
  ["M9", 56.08, 105.28], ["M9", 56.08, 109.28], ["M9", 56.08, 113.28], ["M9", 56.08, 117.28], ["M9", 56.08, 121.28],
  ["M9", 56.08, 155.28], ["M9", 56.08, 159.28], ["M9", 56.08, 163.28], ["M9", 56.08, 167.28], ["M9", 56.08, 171.28],
  ["M9", 56.08, 205.28], ["M9", 56.08, 209.28], ["M9", 56.08, 213.28], ["M9", 56.08, 217.28], ["M9", 56.08, 221.28],
  ["M9", 56.08, 255.28], ["M9", 56.08, 259.28], ["M9", 56.08, 263.28], ["M9", 56.08, 267.28], ["M9", 56.08, 271.28],
  ["M9", 56.08, 305.28], ["M9", 56.08, 309.28], ["M9", 56.08, 313.28], ["M9", 56.08, 317.28], ["M9", 56.08, 321.28],
  ["M9", 56.08, 355.28], ["M9", 56.08, 359.28], ["M9", 56.08, 363.28], ["M9", 56.08, 367.28], ["M9", 56.08, 371.28],
  ["M9", 56.08, 405.28], ["M9", 56.08, 409.28], ["M9", 56.08, 413.28], ["M9", 56.08, 415.71], ["M9", 56.08, 415.71],
  ["M9", 106.08, 5.28], ["M9", 106.08, 9.28], ["M9", 106.08, 13.28], ["M9", 106.08, 17.28], ["M9", 106.08, 21.28],
  ["M9", 106.08, 55.28], ["M9", 106.08, 59.28], ["M9", 106.08, 63.28], ["M9", 106.08, 67.28], ["M9", 106.08, 71.28],
  ["M9", 106.08, 105.28], ["M9", 106.08, 109.28], ["M9", 106.08, 113.28], ["M9", 106.08, 117.28], ["M9", 106.08, 121.28],
  ["M9", 106.08, 155.28], ["M9", 106.08, 159.28], ["M9", 106.08, 163.28], ["M9", 106.08, 167.28], ["M9", 106.08, 171.28],
  ["M9", 106.08, 205.28], ["M9", 106.08, 209.28], ["M9", 106.08, 213.28], ["M9", 106.08, 217.28], ["M9", 106.08, 221.28],
  ["M9", 106.08, 255.28], ["M9", 106.08, 259.28], ["M9", 106.08, 263.28], ["M9", 106.08, 267.28], ["M9", 106.08, 271.28],
  ["M9", 106.08, 305.28], ["M9", 106.08, 309.28], ["M9", 106.08, 313.28], ["M9", 106.08, 317.28], ["M9", 106.08, 321.28],
  ["M9", 106.08, 355.28], ["M9", 106.08, 359.28], ["M9", 106.08, 363.28], ["M9", 106.08, 367.28], ["M9", 106.08, 371.28],
  ["M9", 106.08, 405.28], ["M9", 106.08, 409.28], ["M9", 106.08, 413.28], ["M9", 106.08, 415.71], ["M9", 106.08, 415.71],
  ["M9", 156.08, 5.28], ["M9", 156.08, 9.28], ["M9", 156.08, 13.28], ["M9", 156.08, 17.28], ["M9", 156.08, 21.28],
  ["M9", 156.08, 55.28], ["M9", 156.08, 59.28], ["M9", 156.08, 63.28], ["M9", 156.08, 67.28], ["M9", 156.08, 71.28],
  ["M9", 156.08, 105.28], ["M9", 156.08, 109.28], ["M9", 156.08, 113.28], ["M9", 156.08, 117.28], ["M9", 156.08, 121.28],
  ["M9", 156.08, 155.28], ["M9", 156.08, 159.28], ["M9", 156.08, 163.28], ["M9", 156.08, 167.28], ["M9", 156.08, 171.28],
  ["M9", 156.08, 205.28], ["M9", 156.08, 209.28], ["M9", 156.08, 213.28], ["M9", 156.08, 217.28], ["M9", 156.08, 221.28],
  ["M9", 156.08, 255.28], ["M9", 156.08, 259.28], ["M9", 156.08, 263.28], ["M9", 156.08, 267.28], ["M9", 156.08, 271.28],
  ["M9", 156.08, 305.28], ["M9", 156.08, 309.28], ["M9", 156.08, 313.28], ["M9", 156.08, 317.28], ["M9", 156.08, 321.28],
  ["M9", 156.08, 355.28], ["M9", 156.08, 359.28], ["M9", 156.08, 363.28], ["M9", 156.08, 367.28], ["M9", 156.08, 371.28],
  ["M9", 156.08, 405.28], ["M9", 156.08, 409.28], ["M9", 156.08, 413.28], ["M9", 156.08, 415.71], ["M9", 156.08, 415.71],
  ["M9", 206.08, 5.28], ["M9", 206.08, 9.28], ["M9", 206.08, 13.28], ["M9", 206.08, 17.28], ["M9", 206.08, 21.28],
  ["M9", 206.08, 55.28], ["M9", 206.08, 59.28], ["M9", 206.08, 63.28], ["M9", 206.08, 67.28], ["M9", 206.08, 71.28],
  ["M9", 206.08, 105.28], ["M9", 206.08, 109.28], ["M9", 206.08, 113.28], ["M9", 206.08, 117.28], ["M9", 206.08, 121.28],
  ["M9", 206.08, 155.28], ["M9", 206.08, 159.28], ["M9", 206.08, 163.28], ["M9", 206.08, 167.28], ["M9", 206.08, 171.28],
  ["M9", 206.08, 205.28], ["M9", 206.08, 209.28], ["M9", 206.08, 213.28], ["M9", 206.08, 217.28], ["M9", 206.08, 221.28],
  ["M9", 206.08, 255.28], ["M9", 206.08, 259.28], ["M9", 206.08, 263.28], ["M9", 206.08, 267.28], ["M9", 206.08, 271.28],
  ["M9", 206.08, 305.28], ["M9", 206.08, 309.28], ["M9", 206.08, 313.28], ["M9", 206.08, 317.28], ["M9", 206.08, 321.28],
  ["M9", 206.08, 355.28], ["M9", 206.08, 359.28], ["M9", 206.08, 363.28], ["M9", 206.08, 367.28], ["M9", 206.08, 371.28],
  ["M9", 206.08, 405.28], ["M9", 206.08, 409.28], ["M9", 206.08, 413.28], ["M9", 206.08, 415.71], ["M9", 206.08, 415.71],
  ["M9", 256.08, 5.28], ["M9", 256.08, 9.28], ["M9", 256.08, 13.28], ["M9", 256.08, 17.28], ["M9", 256.08, 21.28],
  ["M9", 256.08, 55.28], ["M9", 256.08, 59.28], ["M9", 256.08, 63.28], ["M9", 256.08, 67.28], ["M9", 256.08, 71.28],
  ["M9", 256.08, 105.28], ["M9", 256.08, 109.28], ["M9", 256.08, 113.28], ["M9", 256.08, 117.28], ["M9", 256.08, 121.28],
  ["M9", 256.08, 155.28], ["M9", 256.08, 159.28], ["M9", 256.08, 163.28], ["M9", 256.08, 167.28], ["M9", 256.08, 171.28],
  ["M9", 256.08, 205.28], ["M9", 256.08, 209.28], ["M9", 256.08, 213.28], ["M9", 256.08, 217.28], ["M9", 256.08, 221.28],
  ["M9", 256.08, 255.28], ["M9", 256.08, 259.28], ["M9", 256.08, 263.28], ["M9", 256.08, 267.28], ["M9", 256.08, 271.28],
  ["M9", 256.08, 305.28], ["M9", 256.08, 309.28], ["M9", 256.08, 313.28], ["M9", 256.08, 317.28], ["M9", 256.08, 321.28],
  ["M9", 256.08, 355.28], ["M9", 256.08, 359.28], ["M9", 256.08, 363.28], ["M9", 256.08, 367.28], ["M9", 256.08, 371.28],
  ["M9", 256.08, 405.28], ["M9", 256.08, 409.28], ["M9", 256.08, 413.28], ["M9", 256.08, 415.71], ["M9", 256.08, 415.71],
  ["M9", 306.08, 5.28], ["M9", 306.08, 9.28], ["M9", 306.08, 13.28], ["M9", 306.08, 17.28], ["M9", 306.08, 21.28],
  ["M9", 306.08, 55.28], ["M9", 306.08, 59.28], ["M9", 306.08, 63.28], ["M9", 306.08, 67.28], ["M9", 306.08, 71.28],
  ["M9", 306.08, 105.28], ["M9", 306.08, 109.28], ["M9", 306.08, 113.28], ["M9", 306.08, 117.28], ["M9", 306.08, 121.28],
  ["M9", 306.08, 155.28], ["M9", 306.08, 159.28], ["M9", 306.08, 163.28], ["M9", 306.08, 167.28], ["M9", 306.08, 171.28],
  ["M9", 306.08, 205.28], ["M9", 306.08, 209.28], ["M9", 306.08, 213.28], ["M9", 306.08, 217.28], ["M9", 306.08, 221.28],
  ["M9", 306.08, 255.28], ["M9", 306.08, 259.28], ["M9", 306.08, 263.28], ["M9", 306.08, 267.28], ["M9", 306.08, 271.28],
  ["M9", 306.08, 305.28], ["M9", 306.08, 309.28], ["M9", 306.08, 313.28], ["M9", 306.08, 317.28], ["M9", 306.08, 321.28],
  ["M9", 306.08, 355.28], ["M9", 306.08, 359.28], ["M9", 306.08, 363.28], ["M9", 306.08, 367.28], ["M9", 306.08, 371.28],
  ["M9", 306.08, 405.28], ["M9", 306.08, 409.28], ["M9", 306.08, 413.28], ["M9", 306.08, 415.71], ["M9", 306.08, 415.71],
  ["M9", 356.08, 5.28], ["M9", 356.08, 9.28], ["M9", 356.08, 13.28], ["M9", 356.08, 17.28], ["M9", 356.08, 21.28],
  ["M9", 356.08, 55.28], ["M9", 356.08, 59.28], ["M9", 356.08, 63.28], ["M9", 356.08, 67.28], ["M9", 356.08, 71.28],
  ["M9", 356.08, 105.28], ["M9", 356.08, 109.28], ["M9", 356.08, 113.28], ["M9", 356.08, 117.28], ["M9", 356.08, 121.28],
  ["M9", 356.08, 155.28], ["M9", 356.08, 159.28], ["M9", 356.08, 163.28], ["M9", 356.08, 167.28], ["M9", 356.08, 171.28],
  ["M9", 356.08, 205.28], ["M9", 356.08, 209.28], ["M9", 356.08, 213.28], ["M9", 356.08, 217.28], ["M9", 356.08, 221.28],
  ["M9", 356.08, 255.28], ["M9", 356.08, 259.28], ["M9", 356.08, 263.28], ["M9", 356.08, 267.28], ["M9", 356.08, 271.28],
  ["M9", 356.08, 305.28], ["M9", 356.08, 309.28], ["M9", 356.08, 313.28], ["M9", 356.08, 317.28], ["M9", 356.08, 321.28],
  ["M9", 356.08, 355.28], ["M9", 356.08, 359.28], ["M9", 356.08, 363.28], ["M9", 356.08, 367.28], ["M9", 356.08, 371.28],
  ["M9", 356.08, 405.28], ["M9", 356.08, 409.28], ["M9", 356.08, 413.28], ["M9", 356.08, 415.71], ["M9", 356.08, 415.71],
  ["M9", 406.08, 5.28], ["M9", 406.08, 9.28], ["M9", 406.08, 13.28], ["M9", 406.08, 17.28], ["M9", 406.08, 21.28],
  ["M9", 406.08, 55.28], ["M9", 406.08, 59.28], ["M9", 406.08, 63.28], ["M9", 406.08, 67.28], ["M9", 406.08, 71.28],
  ["M9", 406.08, 105.28], ["M9", 406.08, 109.28], ["M9", 406.08, 113.28], ["M9", 406.08, 117.28], ["M9", 406.08, 121.28],
  ["M9", 406.08, 155.28], ["M9", 406.08, 159.28], ["M9", 406.08, 163.28], ["M9", 406.08, 167.28], ["M9", 406.08, 171.28],
  ["M9", 406.08, 205.28], ["M9", 406.08, 209.28], ["M9", 406.08, 213.28], ["M9", 406.08, 217.28], ["M9", 406.08, 221.28],
  ["M9", 406.08, 255.28], ["M9", 406.08, 259.28], ["M9", 406.08, 263.28], ["M9", 406.08, 267.28], ["M9", 406.08, 271.28],
  ["M9", 406.08, 305.28], ["M9", 406.08, 309.28], ["M9", 406.08, 313.28], ["M9", 406.08, 317.28], ["M9", 406.08, 321.28],
  ["M9", 406.08, 355.28], ["M9", 406.08, 359.28], ["M9", 406.08, 363.28], ["M9", 406.08, 367.28], ["M9", 406.08, 371.28],
  ["M9", 406.08, 405.28], ["M9", 406.08, 409.28], ["M9", 406.08, 413.28], ["M9", 406.08, 415.71], ["M9", 406.08, 415.71],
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
