# checks of the hand-off views against the final layouts, netlists and shift simulation
# Run after make views. Every check runs even after another has failed, and the summary then fails
# on each failed or missing result.
VIEWS_CHECK ?= build/views_check
VIEW_LANE = $(VIEWS)/iris_lane
VIEW_TOP = $(VIEWS)/iris_vpu

# The top on the lane's views must agree with flat timing within 6 ps. Both sessions read the view
# SDC of their corner, so both count each budget from the same register, and what remains comes from
# the lane's model arcs (0.7 ps on the TR11 views).
VIEW_TOLERANCE_PS ?= 6

VIEW_CHECKS = fresh timing sdc liberty_top liberty_lane lef_lane lef_top chains scan
VIEW_ESTIMATES = timing liberty_top liberty_lane

# every view that the checks read, and the hashes of the sources each level's views were written from
VIEW_FILES = $(foreach level,iris_lane iris_vpu,$(addprefix $(VIEWS)/$(level)/$(level),.lef .v .spef \
  $(foreach corner,SS TT FF,_$(corner).lib) _scan_chains.txt _spares.txt _rcx.spef) \
  $(call view_sdc_files,$(level)))
VIEW_MANIFESTS = $(VIEW_LANE)/sources.sha256 $(VIEW_TOP)/sources.sha256

# The checks run again when the content of a view, of a source of the views or of a check changes,
# and not otherwise.
VIEW_CHECK_INPUTS = $(VIEW_FILES) $(VIEW_MANIFESTS) $(LANE_VIEW_SOURCES) $(TOP_VIEW_SOURCES) $(LANE_RESULTS)/6_final.odb \
  views.mk checks/view_timing.tcl checks/view_pins.tcl checks/view_sdc_timing.tcl checks/views_check.py checks/content.py \
  $(wildcard constraints/*.sdc) \
  tools/sim.mk tests/scan/iris_vpu_scan_tb.sv

# $(call view_timing,SETUP,CORNER,LANE_LIB,ROWS): worst slack of the top on the lane's view, or flat
define view_timing
	-$(call layout_script,checks/view_timing.tcl,$(basename $(4)).log,SETUP=$(1) CORNER=$(2) LANE_LIB=$(3) \
	  SDC=$(VIEW_TOP)/iris_vpu_func_$(2).sdc TOP_NETLIST=$(VIEW_TOP)/iris_vpu.v TOP_SPEF=$(VIEW_TOP)/iris_vpu.spef \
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

# each view SDC against the project's constraints, port by port, in a session of its corner alone
# Both sessions load the corner as the view's pins were picked, so both time the same pins and must
# agree to 0.01 ps, ten times the rounding of the written slacks. Another pin moved some slacks by as
# little as 0.04 ps, so the limit must stay below that.
# The helper's sessions take one to three minutes each, so TT is checked only on request
# (VIEW_SDC_CORNERS="SS TT FF").
VIEW_SDC_TOLERANCE_PS ?= 0.01
VIEW_SDC_CORNERS ?= SS FF
VIEW_SDC_RUNS = $(foreach level,iris_lane iris_vpu,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_SDC_CORNERS), \
  $(level).$(mode).view.$(corner) $(level).$(mode).project.$(corner))))
VIEW_SDC_ROWS = $(addprefix $(VIEWS_CHECK)/sdc/,$(addsuffix .rows,$(VIEW_SDC_RUNS)))
VIEW_SDC_FILES = $(foreach level,iris_lane iris_vpu,$(call view_sdc_files,$(level)))

# a run's name is LEVEL.MODE.CONSTRAINTS.CORNER
view_sdc_run = $(word $(1),$(subst ., ,$*))
view_sdc_file.view = $(VIEWS)/$(call view_sdc_run,1)/$(call view_sdc_run,1)_$(call view_sdc_run,2)_$(call view_sdc_run,4).sdc
view_sdc_file.project = constraints/$(call view_sdc_run,1)_$(call view_sdc_run,2).sdc
$(VIEWS_CHECK)/sdc/%.rows:
	@mkdir -p $(@D)
	$(call timer_script,checks/view_sdc_timing.tcl,$(basename $@).log,LEVEL=$(call view_sdc_run,1) MODE=$(call view_sdc_run,2) \
	  CONSTRAINTS=$(call view_sdc_run,3) CORNER=$(call view_sdc_run,4) $(view_layout.$(call view_sdc_run,1)) \
	  SPEF=$(VIEWS)/$(call view_sdc_run,1)/$(call view_sdc_run,1)_rcx.spef SDC=$(view_sdc_file.$(call view_sdc_run,3)) ROWS=$@)

# $(call view_sdc_check,ROWS,SDC_FILES,RESULT,CORNERS)
view_sdc_check = python3 checks/views_check.py sdc $(1) $(addprefix --sdc ,$(2)) $(addprefix --corner ,$(4)) \
  --tolerance $(VIEW_SDC_TOLERANCE_PS) -o $(3)

$(VIEWS_CHECK).inputs: FORCE
	$(call hash_files,$(VIEW_CHECK_INPUTS))

$(VIEWS_CHECK)/passed: $(VIEWS_CHECK).inputs
	rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	-python3 checks/views_check.py fresh $(addprefix --manifest ,$(VIEW_MANIFESTS)) $(addprefix --view ,$(VIEW_FILES)) \
	  -o $(VIEWS_CHECK)/fresh.result

	$(call view_timing,views,SS,$(VIEW_LANE)/iris_lane_SS.lib,$(VIEWS_CHECK)/timing_views_SS.rows)
	$(call view_timing,views,FF,$(VIEW_LANE)/iris_lane_FF.lib,$(VIEWS_CHECK)/timing_views_FF.rows)
	$(call view_timing,flat,SS,,$(VIEWS_CHECK)/timing_flat_SS.rows)
	$(call view_timing,flat,FF,,$(VIEWS_CHECK)/timing_flat_FF.rows)
	-python3 checks/views_check.py timing $(VIEW_TIMING_ROWS) --tolerance $(VIEW_TOLERANCE_PS) -o $(VIEWS_CHECK)/timing.result

	-$(MAKE) --no-print-directory -k -j 4 THREADS=1 $(VIEW_SDC_ROWS)
	-$(call view_sdc_check,$(VIEW_SDC_ROWS),$(VIEW_SDC_FILES),$(VIEWS_CHECK)/sdc.result,$(VIEW_SDC_CORNERS))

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
	  $(addprefix --estimate ,$(VIEW_ESTIMATES)) > $(VIEWS_CHECK)/summary.txt; status=$$?; cat $(VIEWS_CHECK)/summary.txt; exit $$status
	touch $@

views-check: $(VIEWS_CHECK)/passed
	@echo "views-check: $(VIEWS_CHECK)/summary.txt passed"

# each check must fail on one bad input: a lane view of the wrong corner, an FF view with the slow
# clock-to-output, a pin moved by one track, a chain one flop short, a missing session, a view SDC
# that still calls the helper, a view SDC whose pins were picked at another corner and views written
# from another layout
# Each case changes one thing in a copy of the checked views.
VIEW_SELFTEST = $(VIEWS_CHECK)/selftest

# $(call view_must_fail,CASE,COMMAND,MESSAGE)
define view_must_fail
	@if $(2) > $(VIEW_SELFTEST)/$(1).log 2>&1; then echo "views-check-selftest: $(1) went unnoticed"; exit 1; fi
	@grep -m2 -E "$(3)" $(VIEW_SELFTEST)/$(1).log || { \
	  echo "views-check-selftest: $(1) failed for another reason"; tail -5 $(VIEW_SELFTEST)/$(1).log; exit 1; }
endef

views-check-selftest:
	@for check in fresh timing sdc liberty_lane lef_lane chains scan; do grep -q "^ok " $(VIEWS_CHECK)/$$check.result || { \
	  echo "views-check-selftest: $(VIEWS_CHECK)/$$check.result has not passed, run views-check first"; exit 1; }; done
	rm -rf $(VIEW_SELFTEST) && mkdir -p $(VIEW_SELFTEST)

	$(call view_timing,views,FF,$(VIEW_LANE)/iris_lane_SS.lib,$(VIEW_SELFTEST)/wrong_corner_views_FF.rows)
	$(call view_must_fail,wrong_corner,python3 checks/views_check.py timing $(VIEW_SELFTEST)/wrong_corner_views_FF.rows \
	  $(VIEWS_CHECK)/timing_flat_FF.rows --tolerance $(VIEW_TOLERANCE_PS) -o $(VIEW_SELFTEST)/wrong_corner.result,FAIL hold .* against)
	sed 's/-clock clk -reference_pin \[get_pins {[^}]*}\]/{*}[at_mean_arrival clk]/' \
	  $(VIEW_LANE)/iris_lane_func_SS.sdc > $(VIEW_SELFTEST)/iris_lane_func_SS.sdc
	$(call view_must_fail,helper_left,$(call view_sdc_check,$(filter $(VIEWS_CHECK)/sdc/iris_lane.func.%,$(VIEW_SDC_ROWS)), \
	  $(VIEW_SELFTEST)/iris_lane_func_SS.sdc,$(VIEW_SELFTEST)/helper_left.result,$(VIEW_SDC_CORNERS)),names at_mean_arrival)

	sed '1s/ FF/ SS/g' $(VIEW_LANE)/iris_lane_func_FF.sdc > $(VIEW_SELFTEST)/iris_lane_func_SS.sdc
	$(call timer_script,checks/view_sdc_timing.tcl,$(VIEW_SELFTEST)/other_corner_view.log,LEVEL=iris_lane MODE=func \
	  CONSTRAINTS=view CORNER=SS $(view_layout.iris_lane) SPEF=$(VIEW_LANE)/iris_lane_rcx.spef \
	  SDC=$(VIEW_SELFTEST)/iris_lane_func_SS.sdc ROWS=$(VIEW_SELFTEST)/other_corner_view.rows)
	$(call view_must_fail,other_corner,$(call view_sdc_check,$(VIEW_SELFTEST)/other_corner_view.rows \
	  $(VIEWS_CHECK)/sdc/iris_lane.func.project.SS.rows,$(VIEW_SELFTEST)/iris_lane_func_SS.sdc, \
	  $(VIEW_SELFTEST)/other_corner.result,SS),FAIL iris_lane func SS (setup|hold): .* against)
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
	awk 'NR == 1 { $$1 = sprintf("%064d", 0) } { print }' $(VIEW_LANE)/sources.sha256 > $(VIEW_SELFTEST)/sources.sha256
	$(call view_must_fail,stale_view,python3 checks/views_check.py fresh --manifest $(VIEW_SELFTEST)/sources.sha256 \
	  -o $(VIEW_SELFTEST)/stale_view.result,6_final.gds has changed since the views)
	@echo "views-check-selftest: pass (the checks failed on all nine)"

.PHONY: views-check views-check-selftest
