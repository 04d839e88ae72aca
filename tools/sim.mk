SIM := poppy
SIM_THREADS := 1
SIM_BUILD ?= build/sim
SIM_PERIOD_NS ?= 1.176

BENCH_MODEL := model/iris_fp32.sv model/iris_int.sv model/iris_vpu_model.sv
BENCH_DESIGN ?= $(sort $(wildcard sim/*.sv)) $(sort $(wildcard rtl/*.sv))
BENCH_RUNS ?= workload:1 fp:2 int:3 loads:4 load_early:5 completion:6 reset_test_mode,reset_core:7 reset_ring:8 stress:9 ring:10 cases:11 banks:12 \
  load_bank_reads:13 load_rate:14 shift_reset:15 load_behind_result:16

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

# $(call cell_models,DIR)
define cell_models
	@mkdir -p $(1)/cells
	@cat $(CELL_MODELS)/asap7sc7p5t_*.v > $(1)/cells/asap7_R.v
	@for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(1)/cells/asap7_R.v > $(1)/cells/asap7_$$vt.v; done
endef

define scan_models
	@for file in $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_LANE_MAP) $(SCAN_TOP_MAP); do \
	  test -f $$file || { echo "scan: $$file is missing"; exit 1; }; done
	$(call cell_models,$(SCAN_BUILD))
endef

# $(call scan_list,LANE_NETLIST,FILE_LIST)
scan_list = printf '%s\n' $(foreach vt,R L SL,$(SCAN_BUILD)/cells/asap7_$(vt).v) $(CELL_MODELS)/empty.v sim/fakeram_256x64.sv \
  $(1) $(SCAN_TOP_NETLIST) tests/scan/iris_vpu_scan_tb.sv > $(2)

# $(call scan_run,FILE_LIST,LANE_MAP,LOG,PLUSARGS)
scan_run = $(call SIM_RUN,$(1),iris_vpu_scan_tb,$(SCAN_SEED),-nospecify +top_map=$(SCAN_TOP_MAP) +lane_map=$(2) $(4),$(3))

.PHONY: scan-sim scan-sim-selftest

scan-sim:
	$(scan_models)
	@$(call scan_list,$(SCAN_LANE_NETLIST),$(SCAN_BUILD)/scan.f)
	@$(call scan_run,$(SCAN_BUILD)/scan.f,$(SCAN_LANE_MAP),$(SCAN_BUILD)/scan.log) \
	  || { grep -m10 -E "^ERROR|^BENCH|chain map" $(SCAN_BUILD)/scan.log; tail -5 $(SCAN_BUILD)/scan.log.err; exit 1; }
	@grep -E "^(flush|run)" $(SCAN_BUILD)/scan.log
	@echo "scan-sim: pass ($(SCAN_STAGE) netlists)"

# a chain map with one length wrong, a lane netlist with one scan input open, and scan_en changed in a
# shift period must each fail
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
	@if $(call scan_run,$(SCAN_BUILD)/scan.f,$(SCAN_LANE_MAP),$(SCAN_BUILD)/enable_in_shift.log,+enable_in_shift); then \
	  echo "scan-sim-selftest: scan_en changed in a shift period unnoticed"; exit 1; fi
	@grep -m1 "scan_en changes in a period in which groups 1111 pulse" $(SCAN_BUILD)/enable_in_shift.log
	@echo "scan-sim-selftest: pass (the simulation failed on all three)"

# every register of the workload run dumped, for the activity of the drop analysis
.PHONY: workload-dump

workload-dump:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(BENCH_MODEL) $(BENCH_DESIGN) tb/iris_vpu_tb.sv > $(SIM_BUILD)/bench.f
	@$(call SIM_RUN,$(SIM_BUILD)/bench.f,iris_vpu_tb,1,+test=workload +seed=1 -vcd $(SIM_BUILD)/workload.vcd +vcd_arrays,$(SIM_BUILD)/workload.log) \
	  || { tail -20 $(SIM_BUILD)/workload.log; exit 1; }
	@echo "workload-dump: $(SIM_BUILD)/workload.vcd"

# short test-mode core resets in mid-traffic, nine seeds
# The base targets run the release 1.1 reset unit, or a top netlist built from it, and pass only
# when the test catches that fault: at least one seed fails on an assertion or a bench check, and
# every seed ran to its end.
RESET_BUILD ?= build/reset_test
RESET_SEEDS ?= 1 2 3 4 5 6 7 8 9
RESET_BASE_CLKRST ?= flow/iris_vpu/base/iris_clkrst.sv
RESET_GATES_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
RESET_GATES_BASE_NETLIST ?= $(TOP_BASE_RESULTS)/6_final.v

# $(call reset_seeds,FILE_LIST,LOG_PREFIX,OPTIONS): one line a seed, the failed seeds left in $$failed
reset_seeds = failed=; \
  for seed in $(RESET_SEEDS); do \
    log=$(2)_$$seed.log; start=$$(date +%s%N); \
    if $(call SIM_RUN,$(1),iris_vpu_tb,$$seed,$(3) +test=reset_test_mode +seed=$$seed,$$log); then result=pass; else result=FAIL; failed="$$failed $$seed"; fi; \
    printf 'seed %d  %-4s %7d ms  %s\n' $$seed $$result $$(( ($$(date +%s%N) - start) / 1000000 )) "$$(grep -h '^run ' $$log)"; \
  done

# $(call reset_all_pass,NAME)
reset_all_pass = if [ -n "$$failed" ]; then echo "$(1): seeds$$failed failed"; exit 1; fi; echo "$(1): pass (seeds $(RESET_SEEDS))"

# $(call reset_caught,NAME,LOG_PREFIX)
reset_caught = if [ -z "$$failed" ]; then echo "$(1): every seed passed on the faulty design"; exit 1; fi; \
  for seed in $$failed; do \
    log=$(2)_$$seed.log; \
    grep -v '^- ' $$log | tail -1 | grep -q '^BENCH ' || { echo "$(1): seed $$seed did not run to its end"; tail -3 $$log.err; exit 1; }; \
    first=$$(grep -m1 -E '^(ERROR: .*\[ProcAssertFail\]|BENCH FAIL)' $$log); \
    [ -n "$$first" ] || { echo "$(1): seed $$seed failed with no assertion or bench error"; exit 1; }; \
    echo "seed $$seed: $$first"; \
  done; \
  echo "$(1): pass (seeds$$failed failed on the faulty design)"

# $(call reset_gates_list,NETLIST,FILE_LIST)
reset_gates_list = printf '%s\n' $(foreach vt,R L SL,$(RESET_BUILD)/cells/asap7_$(vt).v) $(CELL_MODELS)/empty.v sim/fakeram_256x64.sv \
  $(BENCH_MODEL) $(LANE_RTL) $(1) tb/iris_vpu_tb.sv > $(2)

.PHONY: reset-test reset-test-base reset-test-gates reset-test-gates-base

reset-test:
	@mkdir -p $(RESET_BUILD)
	@printf '%s\n' $(BENCH_MODEL) $(BENCH_DESIGN) tb/iris_vpu_tb.sv > $(RESET_BUILD)/rtl.f
	@$(call reset_seeds,$(RESET_BUILD)/rtl.f,$(RESET_BUILD)/rtl,); \
	$(call reset_all_pass,reset-test)

reset-test-base:
	@mkdir -p $(RESET_BUILD)
	@test -f $(RESET_BASE_CLKRST) || { echo "reset-test-base: $(RESET_BASE_CLKRST) is missing"; exit 1; }
	@printf '%s\n' $(BENCH_MODEL) $(patsubst rtl/iris_clkrst.sv,$(RESET_BASE_CLKRST),$(BENCH_DESIGN)) tb/iris_vpu_tb.sv > $(RESET_BUILD)/base.f
	@grep -qx '$(RESET_BASE_CLKRST)' $(RESET_BUILD)/base.f && ! grep -qx 'rtl/iris_clkrst.sv' $(RESET_BUILD)/base.f \
	  || { echo "reset-test-base: the file list does not take the release 1.1 reset unit"; exit 1; }
	@$(call reset_seeds,$(RESET_BUILD)/base.f,$(RESET_BUILD)/base,); \
	$(call reset_caught,reset-test-base,$(RESET_BUILD)/base)

# the top as a netlist and the lanes from their RTL, so that only the lanes' assertions remain
reset-test-gates:
	@test -n "$(RESET_GATES_NETLIST)" || { echo "reset-test-gates: set RESET_GATES_NETLIST to a top netlist"; exit 1; }
	@test -f $(RESET_GATES_NETLIST) || { echo "reset-test-gates: $(RESET_GATES_NETLIST) is missing"; exit 1; }
	$(call cell_models,$(RESET_BUILD))
	@$(call reset_gates_list,$(RESET_GATES_NETLIST),$(RESET_BUILD)/gates.f)
	@$(call reset_seeds,$(RESET_BUILD)/gates.f,$(RESET_BUILD)/gates,-nospecify); \
	$(call reset_all_pass,reset-test-gates)

reset-test-gates-base:
	@test -n "$(RESET_GATES_BASE_NETLIST)" || { echo "reset-test-gates-base: set RESET_GATES_BASE_NETLIST to the release 1.1 top netlist"; exit 1; }
	@test -f $(RESET_GATES_BASE_NETLIST) || { echo "reset-test-gates-base: $(RESET_GATES_BASE_NETLIST) is missing"; exit 1; }
	$(call cell_models,$(RESET_BUILD))
	@$(call reset_gates_list,$(RESET_GATES_BASE_NETLIST),$(RESET_BUILD)/gates_base.f)
	@$(call reset_seeds,$(RESET_BUILD)/gates_base.f,$(RESET_BUILD)/gates_base,-nospecify); \
	$(call reset_caught,reset-test-gates-base,$(RESET_BUILD)/gates_base)

# $(call release_bench,TARGET,COMMIT,BUILD,RUNS,RELEASE): each run of RUNS (test:seed:cause) on the RTL
# of COMMIT must fail there on its cause, in a run that reached its end or stopped on the assertion
define release_bench
	@git rev-parse -q --verify '$(2)^{commit}' > /dev/null \
	  || { echo "$(1): commit $(2) is missing"; exit 1; }
	@rm -rf $(3)
	@mkdir -p $(3)
	@git archive -o $(3)/rtl.tar $(2) rtl && tar -x -f $(3)/rtl.tar -C $(3) \
	  || { echo "$(1): the RTL of $(2) can't be written out"; exit 1; }
	@test -f $(3)/rtl/iris_vpu.sv || { echo "$(1): $(3)/rtl holds no top"; exit 1; }
	@printf '%s\n' $(BENCH_MODEL) $(sort $(wildcard sim/*.sv)) $$(ls $(3)/rtl/*.sv | sort) tb/iris_vpu_tb.sv > $(3)/bench.f
	@! grep -q '^rtl/' $(3)/bench.f || { echo "$(1): the file list takes the current RTL"; exit 1; }
	@failed=0; \
	for run in $(4); do \
	  test=$${run%%:*}; rest=$${run#*:}; seed=$${rest%%:*}; cause=$${rest#*:}; log=$(3)/bench_$$test.log; \
	  start=$$(date +%s%N); \
	  if $(call SIM_RUN,$(3)/bench.f,iris_vpu_tb,$$seed,+test=$$test +seed=$$seed,$$log); then \
	    echo "$$test: passed on the release $(5) RTL"; failed=1; continue; fi; \
	  time=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  ending='^BENCH '; \
	  case $$cause in \
	    load_wait) expected='^BENCH FAIL .*: load wait: ';; \
	    dispatch_rate) expected='^BENCH FAIL .*: dispatch rate: ';; \
	    *) expected='^ERROR: .*\[ProcAssertFail\]'; ending='^BENCH |\[ProcAssertFail\]';; \
	  esac; \
	  first=$$(grep -m1 -E '^(ERROR: |BENCH FAIL)' $$log); \
	  if ! printf '%s\n' "$$first" | grep -qE "$$expected"; then \
	    echo "$$test: failed on another cause than the $$cause: $${first:-no error in the log}"; failed=1; continue; fi; \
	  last=$$(grep -v '^- ' $$log | grep -v '^ ' | tail -1); \
	  if ! printf '%s\n' "$$last" | grep -qE "$$ending"; then \
	    echo "$$test: stopped before its end: $$last"; tail -3 $$log.err; failed=1; continue; fi; \
	  scope=$$(grep -m1 -A1 -E "$$expected" $$log | grep -o 'Scope: .*'); \
	  printf '%-18s fails as expected %7d ms  %s %s\n' $$test $$time "$$first" "$$scope"; \
	done; \
	if [ $$failed != 0 ]; then echo "$(1): a test did not fail as expected on the release $(5) RTL"; exit 1; fi; \
	echo "$(1): pass (each test failed on the release $(5) RTL on its own cause)"
endef

# the load wait, load dispatch rate and shift-from-traffic tests on the release 1.2 RTL, which must each
# fail there on their own cause: a bench error on the load wait, a bench error on the dispatch rate, and
# a failed design assertion
RELEASE_1_2 := cc1ea97
RELEASE_BUILD ?= build/release_1_2
RELEASE_RUNS := load_bank_reads:13:load_wait load_rate:14:dispatch_rate shift_reset:15:assertion

# the load behind a buffered result of a bank that is read in every cycle, on the release 1.3 RTL, where
# the load must outlast its wait bound
RELEASE_1_3 := 142e6bc
RELEASE_1_3_BUILD ?= build/release_1_3
RELEASE_1_3_RUNS := load_behind_result:16:load_wait

.PHONY: bench-release-1-2 bench-release-1-3

bench-release-1-2:
	$(call release_bench,bench-release-1-2,$(RELEASE_1_2),$(RELEASE_BUILD),$(RELEASE_RUNS),1.2)

bench-release-1-3:
	$(call release_bench,bench-release-1-3,$(RELEASE_1_3),$(RELEASE_1_3_BUILD),$(RELEASE_1_3_RUNS),1.3)
