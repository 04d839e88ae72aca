{
 "top": "iris_lane",
 "files": [
  "rtl/iris_clock_gate.sv",
  "rtl/iris_lane.sv",
  "rtl/iris_sram_256x64.sv",
  "rtl/lane_alu.sv",
  "rtl/lane_arbiter.sv",
  "rtl/lane_bank_map.sv",
  "rtl/lane_compute_buffer.sv",
  "rtl/lane_fma.sv",
  "rtl/lane_fma_lzc.sv",
  "rtl/lane_fma_unpack.sv",
  "rtl/lane_issue.sv",
  "rtl/lane_load_buffer.sv",
  "rtl/lane_operand_queue.sv",
  "rtl/lane_regfile.sv",
  "rtl/lane_writeback.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "iris_vpu_tb",
  "files": [
   "rtl/iris_clkrst.sv",
   "rtl/iris_clock_mux.sv",
   "rtl/iris_cmpl.sv",
   "rtl/iris_dispatch.sv",
   "rtl/iris_issue.sv",
   "rtl/iris_ldst.sv",
   "rtl/iris_lq.sv",
   "rtl/iris_pib.sv",
   "rtl/iris_ring.sv",
   "rtl/iris_sync.sv",
   "rtl/iris_vpu.sv",
   "rtl/iris_vsa.sv",
   "model/iris_fp32.sv",
   "model/iris_int.sv",
   "model/iris_vpu_model.sv",
   "tb/iris_vpu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=fp +seed=2",
   "+test=int +seed=3",
   "+test=loads,load_rate +seed=4",
   "+test=load_early,load_bank_reads,load_behind_result +seed=5",
   "+test=completion +seed=6",
   "+test=reset_core +seed=7",
   "+test=reset_ring,shift_reset +seed=8",
   "+test=stress +seed=9",
   "+test=ring +seed=10",
   "+test=cases +seed=11",
   "+test=banks +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/iris_vpu_model.sv",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/iris_lane/config.mk",
  "sdc": [
   "constraints/iris_lane_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Partial Instruction Execution on Long SIMD Architectures"
  ]
 }
}