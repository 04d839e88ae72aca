# checks of the hand-off views against the final layouts, netlists and shift simulation
# Run after make views. Every check runs even after another has failed, and the summary then fails
# on each failed or missing result.
VIEWS_CHECK ?= build/views_check
VIEW_LANE = $(VIEWS)/iris_lane
VIEW_TOP = $(VIEWS)/iris_vpu

# The top on the lane's views must agree with flat timing within 6 ps. Hold inside a block has
# been seen 4 to 6 ps worse in flat timing than in the block alone, which no view can show, so a
# larger difference means that a view is stale or wrong.
VIEW_TOLERANCE_PS ?= 6

VIEW_CHECKS = fresh timing liberty_top liberty_lane lef_lane lef_top chains scan
VIEW_ESTIMATES = timing liberty_top liberty_lane

# each view against the file it was written or copied from
VIEW_SOURCES = $(VIEW_LANE)/iris_lane.lef:$(LANE_RESULTS)/6_final.odb \
  $(foreach corner,SS TT FF,$(VIEW_LANE)/iris_lane_$(corner).lib:$(LANE_RESULTS)/6_final.odb) \
  $(VIEW_LANE)/iris_lane.v:$(LANE_RESULTS)/6_final.v $(VIEW_LANE)/iris_lane.spef:$(LANE_RESULTS)/6_final.spef \
  $(VIEW_TOP)/iris_vpu.lef:$(TOP_FINAL_RESULTS)/6_final.odb \
  $(foreach corner,SS TT FF,$(VIEW_TOP)/iris_vpu_$(corner).lib:$(TOP_FINAL_RESULTS)/6_final.odb) \
  $(VIEW_TOP)/iris_vpu.v:$(TOP_FINAL_RESULTS)/6_final.v $(VIEW_TOP)/iris_vpu.spef:$(TOP_FINAL_RESULTS)/6_final.spef \
  $(VIEW_TOP)/iris_vpu_scan_chains.txt:$(TOP_FINAL_RESULTS)/scan_chains.txt

# $(call view_timing,SETUP,CORNER,LANE_LIB,ROWS): worst slack of the top on the lane's view, or flat
define view_timing
	-$(call layout_script,checks/view_timing.tcl,$(basename $(4)).log,SETUP=$(1) CORNER=$(2) LANE_LIB=$(3) \
	  SDC=$(VIEW_TOP)/iris_vpu_func.sdc TOP_NETLIST=$(VIEW_TOP)/iris_vpu.v TOP_SPEF=$(VIEW_TOP)/iris_vpu.spef \
	  LANE_NETLIST=$(VIEW_LANE)/iris_lane.v LANE_SPEF=$(VIEW_LANE)/iris_lane.spef ROWS=$(4))
endef

VIEW_TIMING_ROWS = $(foreach setup,views flat,$(foreach corner,SS FF,$(VIEWS_CHECK)/timing_$(setup)_$(corner).rows))

# $(call view_liberty,LEVEL,FF_VIEW,RESULT,CLOCKS)
view_liberty = python3 checks/views_check.py liberty --netlist $(VIEWS)/$(1)/$(1).v --module $(1) \
  $(addprefix --clock ,$(4)) --untimed 'scan_clk*' \
  --view $(VIEWS)/$(1)/$(1)_SS.lib --view $(VIEWS)/$(1)/$(1)_TT.lib --view $(2) -o $(3)

# $(call view_lef,LEF,PINS,LAYER,RESULT)
view_lef = python3 checks/views_check.py lef $(1) $(2) --supply-layer $(3) -o $(4)

# $(call view_chains,MAP,OUT_DIR,RESULT)
view_chains = python3 checks/views_check.py chains $(1) --top-netlist $(VIEW_TOP)/iris_vpu.v \
  --lane-netlist $(VIEW_LANE)/iris_lane.v --top-map $(2)/top_chains.txt --lane-map $(2)/lane_chains.txt -o $(3)

# $(call view_scan_sim,DIR): the shift simulation on the hand-off netlists, with the maps split from the block's
view_scan_sim = $(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(1)/scan SCAN_STAGE=6_final \
  SCAN_LANE_NETLIST=$(VIEW_LANE)/iris_lane.v SCAN_TOP_NETLIST=$(VIEW_TOP)/iris_vpu.v \
  SCAN_TOP_MAP=$(1)/top_chains.txt SCAN_LANE_MAP=$(1)/lane_chains.txt > $(1)/scan_sim.log 2>&1

views-check:
	rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	-python3 checks/views_check.py fresh $(VIEW_SOURCES) -o $(VIEWS_CHECK)/fresh.result

	$(call view_timing,views,SS,$(VIEW_LANE)/iris_lane_SS.lib,$(VIEWS_CHECK)/timing_views_SS.rows)
	$(call view_timing,views,FF,$(VIEW_LANE)/iris_lane_FF.lib,$(VIEWS_CHECK)/timing_views_FF.rows)
	$(call view_timing,flat,SS,,$(VIEWS_CHECK)/timing_flat_SS.rows)
	$(call view_timing,flat,FF,,$(VIEWS_CHECK)/timing_flat_FF.rows)
	-python3 checks/views_check.py timing $(VIEW_TIMING_ROWS) --tolerance $(VIEW_TOLERANCE_PS) -o $(VIEWS_CHECK)/timing.result

	-$(call view_liberty,iris_vpu,$(VIEW_TOP)/iris_vpu_FF.lib,$(VIEWS_CHECK)/liberty_top.result,clk ring_clk)
	-$(call view_liberty,iris_lane,$(VIEW_LANE)/iris_lane_FF.lib,$(VIEWS_CHECK)/liberty_lane.result,clk)

	-$(call layout_script,checks/view_pins.tcl,$(VIEWS_CHECK)/pins_lane.log,ODB=$(LANE_RESULTS)/6_final.odb ROWS=$(VIEWS_CHECK)/pins_lane.rows)
	-$(call view_lef,$(VIEW_LANE)/iris_lane.lef,$(VIEWS_CHECK)/pins_lane.rows,M6,$(VIEWS_CHECK)/lef_lane.result)
	-$(call layout_script,checks/view_pins.tcl,$(VIEWS_CHECK)/pins_top.log,ODB=$(TOP_FINAL_RESULTS)/6_final.odb ROWS=$(VIEWS_CHECK)/pins_top.rows)
	-$(call view_lef,$(VIEW_TOP)/iris_vpu.lef,$(VIEWS_CHECK)/pins_top.rows,M9,$(VIEWS_CHECK)/lef_top.result)

	-$(call view_chains,$(VIEW_TOP)/iris_vpu_scan_chains.txt,$(VIEWS_CHECK),$(VIEWS_CHECK)/chains.result)
	-$(call view_scan_sim,$(VIEWS_CHECK))
	-python3 checks/views_check.py scan-table $(VIEW_TOP)/iris_vpu_scan_chains.txt $(VIEWS_CHECK)/scan/scan.log \
	  -o $(VIEWS_CHECK)/scan.result

	python3 checks/views_check.py summary $(foreach check,$(VIEW_CHECKS),$(VIEWS_CHECK)/$(check).result) \
	  $(addprefix --estimate ,$(VIEW_ESTIMATES))

# each check must fail on one bad input: a lane view of the wrong corner, an FF view with the slow
# clock-to-output, a pin moved by one track, a chain one flop short, and a missing session
# Each case changes one thing in a copy of the checked views.
VIEW_SELFTEST = $(VIEWS_CHECK)/selftest

# $(call view_must_fail,CASE,COMMAND,MESSAGE)
define view_must_fail
	@if $(2) > $(VIEW_SELFTEST)/$(1).log 2>&1; then echo "views-check-selftest: $(1) went unnoticed"; exit 1; fi
	@grep -m2 -E "$(3)" $(VIEW_SELFTEST)/$(1).log || { \
	  echo "views-check-selftest: $(1) failed for another reason"; tail -5 $(VIEW_SELFTEST)/$(1).log; exit 1; }
endef

views-check-selftest:
	@for check in timing liberty_lane lef_lane chains scan; do grep -q "^ok " $(VIEWS_CHECK)/$$check.result || { \
	  echo "views-check-selftest: $(VIEWS_CHECK)/$$check.result has not passed, run views-check first"; exit 1; }; done
	rm -rf $(VIEW_SELFTEST) && mkdir -p $(VIEW_SELFTEST)

	$(call view_timing,views,FF,$(VIEW_LANE)/iris_lane_SS.lib,$(VIEW_SELFTEST)/wrong_corner_views_FF.rows)
	$(call view_must_fail,wrong_corner,python3 checks/views_check.py timing $(VIEW_SELFTEST)/wrong_corner_views_FF.rows \
	  $(VIEWS_CHECK)/timing_flat_FF.rows --tolerance $(VIEW_TOLERANCE_PS) -o $(VIEW_SELFTEST)/wrong_corner.result,FAIL hold .* against)
	$(call view_must_fail,missing_session,python3 checks/views_check.py timing $(VIEW_SELFTEST)/missing.rows \
	  $(VIEWS_CHECK)/timing_flat_FF.rows --tolerance $(VIEW_TOLERANCE_PS) -o $(VIEW_SELFTEST)/missing_session.result,no result in)

	sed 's/iris_lane_SS/iris_lane_FF/' $(VIEW_LANE)/iris_lane_SS.lib > $(VIEW_SELFTEST)/iris_lane_FF.lib
	$(call view_must_fail,slow_fast_view,$(call view_liberty,iris_lane,$(VIEW_SELFTEST)/iris_lane_FF.lib,$(VIEW_SELFTEST)/slow_fast_view.result,clk),not falling from SS to FF)

	awk '/^  PIN clk$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.144; $$4 += 0.144; pin = 0 } { print }' \
	  $(VIEW_LANE)/iris_lane.lef > $(VIEW_SELFTEST)/pin_moved.lef
	$(call view_must_fail,pin_moved,$(call view_lef,$(VIEW_SELFTEST)/pin_moved.lef,$(VIEWS_CHECK)/pins_lane.rows,M6,$(VIEW_SELFTEST)/pin_moved.result),clk: LEF)

	awk '$$1 == "chain" { keep = ($$2 == 9); if (keep) $$8 -= 1; last = "" } \
	  keep && /^  / { if (last != "") print last; last = $$0; next } { if (last != "") print last; last = ""; print }' \
	  $(VIEW_TOP)/iris_vpu_scan_chains.txt > $(VIEW_SELFTEST)/chain_short.txt
	$(call view_must_fail,chain_short,$(call view_chains,$(VIEW_SELFTEST)/chain_short.txt,$(VIEW_SELFTEST),$(VIEW_SELFTEST)/chain_short.result),chain 9: )
	$(call view_must_fail,chain_short_sim,$(call view_scan_sim,$(VIEW_SELFTEST)) || { \
	  grep -m1 "scan_out [01] after" $(VIEW_SELFTEST)/scan/scan.log; false; },scan_out [01] after .* expected)
	@echo "views-check-selftest: pass (the checks failed on all six)"

.PHONY: views-check views-check-selftest
