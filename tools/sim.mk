SIM := poppy
SIM_THREADS := 1
SIM_BUILD ?= build/sim
SIM_PERIOD_NS ?= 1.176

BENCH_MODEL := model/iris_fp32.sv model/iris_int.sv model/iris_vpu_model.sv
BENCH_DESIGN ?= $(sort $(wildcard sim/*.sv)) $(sort $(wildcard rtl/*.sv))
BENCH_RUNS ?= workload:1 fp:2 int:3 loads:4 load_early:5 completion:6 reset_core:7 reset_ring:8 stress:9 ring:10 cases:11 banks:12

# $(call SIM_RUN,FILE_LIST,TOP,SEED,PLUSARGS,LOG): passes on exit 0 with BENCH PASS as the last line of the log, messages in LOG.err
SIM_RUN = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) +period_ns=$(SIM_PERIOD_NS) > $(5) 2> $(5).err \
  && grep -v '^- ' $(5) | tail -1 | grep -qx "BENCH PASS"

.PHONY: bench-sim xcheck xcheck-selftest

# every bench run in the four-state simulator
bench-sim:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(BENCH_MODEL) $(BENCH_DESIGN) tb/iris_vpu_tb.sv > $(SIM_BUILD)/bench.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(SIM_BUILD)/bench_$$test.log; \
	  start=$$(date +%s%N); \
	  if $(call SIM_RUN,$(SIM_BUILD)/bench.f,iris_vpu_tb,$$seed,+test=$$test +seed=$$seed,$$log); then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-12s %-5s %6d ms  %s\n' $$test $$result $$(( ($$(date +%s%N) - start) / 1000000 )) "$$(grep -h '^run ' $$log)"; \
	done; \
	exit $$failed

# no control output unknown after reset, from an unknown start
xcheck:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(BENCH_DESIGN) tb/iris_vpu_xcheck_tb.sv > $(SIM_BUILD)/xcheck.f
	@$(call SIM_RUN,$(SIM_BUILD)/xcheck.f,iris_vpu_xcheck_tb,1,,$(SIM_BUILD)/xcheck.log) \
	  || { tail -20 $(SIM_BUILD)/xcheck.log; exit 1; }
	@echo "xcheck: pass"

# the same check with the core reset left unknown must fail
xcheck-selftest:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(BENCH_DESIGN) tb/iris_vpu_xcheck_tb.sv > $(SIM_BUILD)/xcheck.f
	@if $(call SIM_RUN,$(SIM_BUILD)/xcheck.f,iris_vpu_xcheck_tb,1,+bad_reset,$(SIM_BUILD)/xcheck_bad.log); then \
	  echo "xcheck-selftest: an unknown reset went unnoticed"; exit 1; fi
	@grep -m3 "xcheck at" $(SIM_BUILD)/xcheck_bad.log
	@echo "xcheck-selftest: pass (the check failed on the unknown reset)"

# scan shift through every chain of the netlists, with the groups' test clocks staggered
# SCAN_STAGE=6_final takes the routed netlists. The kit models the regular threshold only, so the
# low and super-low cells run on renamed run-time copies of the same models.
SCAN_BUILD ?= build/scan
SCAN_STAGE ?= 3_place
SCAN_SEED ?= 1
SCAN_LANE_NETLIST ?= $(LANE_RESULTS)/$(SCAN_STAGE).v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/$(SCAN_STAGE).v
SCAN_LANE_MAP ?= $(LANE_RESULTS)/scan_chains.txt
SCAN_TOP_MAP ?= $(TOP_RESULTS)/scan_chains.txt
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

define scan_models
	@for file in $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_LANE_MAP) $(SCAN_TOP_MAP); do \
	  test -f $$file || { echo "scan: $$file is missing"; exit 1; }; done
	@mkdir -p $(SCAN_BUILD)/cells
	@cat $(CELL_MODELS)/asap7sc7p5t_*.v > $(SCAN_BUILD)/cells/asap7_R.v
	@for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(SCAN_BUILD)/cells/asap7_R.v > $(SCAN_BUILD)/cells/asap7_$$vt.v; done
endef

# $(call scan_list,LANE_NETLIST,FILE_LIST)
scan_list = printf '%s\n' $(foreach vt,R L SL,$(SCAN_BUILD)/cells/asap7_$(vt).v) $(CELL_MODELS)/empty.v sim/fakeram_256x64.sv \
  $(1) $(SCAN_TOP_NETLIST) tests/scan/iris_vpu_scan_tb.sv > $(2)

# $(call scan_run,FILE_LIST,LANE_MAP,LOG)
scan_run = $(call SIM_RUN,$(1),iris_vpu_scan_tb,$(SCAN_SEED),-nospecify +top_map=$(SCAN_TOP_MAP) +lane_map=$(2),$(3))

.PHONY: scan-sim scan-sim-selftest

scan-sim:
	$(scan_models)
	@$(call scan_list,$(SCAN_LANE_NETLIST),$(SCAN_BUILD)/scan.f)
	@$(call scan_run,$(SCAN_BUILD)/scan.f,$(SCAN_LANE_MAP),$(SCAN_BUILD)/scan.log) \
	  || { grep -m10 -E "^ERROR|^BENCH|chain map" $(SCAN_BUILD)/scan.log; tail -5 $(SCAN_BUILD)/scan.log.err; exit 1; }
	@grep -E "^(flush|run)" $(SCAN_BUILD)/scan.log
	@echo "scan-sim: pass ($(SCAN_STAGE) netlists)"

# a chain map with one length wrong, then a lane netlist with one scan input open, must both fail
scan-sim-selftest:
	$(scan_models)
	@awk '$$1 == "chain" && $$2 == 1 { $$5++ } { print }' $(SCAN_LANE_MAP) > $(SCAN_BUILD)/bad_length_chains.txt
	@$(call scan_list,$(SCAN_LANE_NETLIST),$(SCAN_BUILD)/scan.f)
	@if $(call scan_run,$(SCAN_BUILD)/scan.f,$(SCAN_BUILD)/bad_length_chains.txt,$(SCAN_BUILD)/bad_length.log); then \
	  echo "scan-sim-selftest: a wrong chain length went unnoticed"; exit 1; fi
	@grep -m1 "scan_out [01] after .* expected" $(SCAN_BUILD)/bad_length.log
	@tclsh tests/cases/break_chain.tcl $(SCAN_LANE_NETLIST) $(SCAN_LANE_MAP) 2 100 $(SCAN_BUILD)/open_input_lane.v
	@$(call scan_list,$(SCAN_BUILD)/open_input_lane.v,$(SCAN_BUILD)/open_input.f)
	@if $(call scan_run,$(SCAN_BUILD)/open_input.f,$(SCAN_LANE_MAP),$(SCAN_BUILD)/open_input.log); then \
	  echo "scan-sim-selftest: an open scan input went unnoticed"; exit 1; fi
	@grep -m1 "scan_out unknown after" $(SCAN_BUILD)/open_input.log
	@echo "scan-sim-selftest: pass (the simulation failed on both)"

# every register of the workload run dumped, for the activity of the drop analysis
.PHONY: workload-dump

workload-dump:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(BENCH_MODEL) $(BENCH_DESIGN) tb/iris_vpu_tb.sv > $(SIM_BUILD)/bench.f
	@$(call SIM_RUN,$(SIM_BUILD)/bench.f,iris_vpu_tb,1,+test=workload +seed=1 -vcd $(SIM_BUILD)/workload.vcd +vcd_arrays,$(SIM_BUILD)/workload.log) \
	  || { tail -20 $(SIM_BUILD)/workload.log; exit 1; }
	@echo "workload-dump: $(SIM_BUILD)/workload.vcd"
