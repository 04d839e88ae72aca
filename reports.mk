# hand-off reports of the final layouts: timing of each level and of the flat block in every mode at
# both corners, and the static drop of both levels
# Every session runs even after another has failed, and the summary then fails on the missing
# results, so that one run shows every section that could not be made.
REPORTS ?= build/reports
REPORT_TOP_BUILD ?= $(TOP_FINAL_BUILD)
REPORT_TOP_RESULTS = $(REPORT_TOP_BUILD)/flow/results/asap7/iris_vpu/base
REPORT_LANE_VIEWS ?= $(REPORT_TOP_BUILD)/lane_views
REPORT_TOP_STAMP ?= $(REPORT_TOP_BUILD)/final.inputs
REPORT_SESSIONS = func_SS func_FF shift_SS shift_FF capture_SS capture_FF
REPORT_LAYOUTS = $(LANE_RESULTS)/6_final.odb $(REPORT_TOP_RESULTS)/6_final.odb

# $(call report_session,LEVEL,MODE,CORNER,FILES): one level alone in one mode at one corner
define report_session
	-$(call layout_script,checks/timing_report.tcl,$(REPORTS)/$(1)/$(2)_$(3).log,LEVEL=$(1) MODE=$(2) CORNER=$(3) \
	  SDC=constraints/$(1)_$(2).sdc $(4) ROWS=$(REPORTS)/$(1)/$(2)_$(3).rows)
endef

report_lane_files = ODB=$(LANE_RESULTS)/6_final.odb SPEF=$(LANE_RESULTS)/6_final.spef
report_top_files = ODB=$(REPORT_TOP_RESULTS)/6_final.odb SPEF=$(REPORT_TOP_RESULTS)/6_final.spef \
  LANE_LIB=$(REPORT_LANE_VIEWS)/iris_lane_$(1).lib

define report_level_sessions
	$(foreach session,$(REPORT_SESSIONS),
	$(call report_session,iris_lane,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(report_lane_files)))
	$(foreach session,$(REPORT_SESSIONS),
	$(call report_session,iris_vpu,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(call report_top_files,$(word 2,$(subst _, ,$(session))))))
endef

# the flat block through the flat checks' own sessions, which also write the clock check's rows
define report_flat_sessions
	$(foreach session,$(REPORT_SESSIONS),
	$(call flat_session,checks/timing_report.tcl,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))))
endef

# The reports are made again when the content of a layout, view, constraint or script they read
# changes, and not otherwise.
REPORT_INPUTS = $(foreach results,$(LANE_RESULTS) $(REPORT_TOP_RESULTS),$(addprefix $(results)/6_final.,odb v spef)) \
  $(foreach corner,SS FF,$(REPORT_LANE_VIEWS)/iris_lane_$(corner).lib) $(wildcard constraints/*.sdc) \
  checks/timing_report.tcl checks/reports.py checks/content.py checks/flat_design.tcl checks/ir_drop.tcl checks/ir_drop.py \
  $(IR_ACTIVITY) signoff/iris_vpu.toml flow/iris_vpu/bump_map.py reports.mk

$(REPORTS).inputs: FORCE
	$(call hash_files,$(REPORT_INPUTS))

$(REPORTS)/passed: TOP_BUILD = $(REPORT_TOP_BUILD)
$(REPORTS)/passed: FLAT_STAGE = final
$(REPORTS)/passed: FLAT_DIR = $(REPORTS)/flat
$(REPORTS)/passed: $(REPORTS).inputs
	rm -rf $(addprefix $(REPORTS)/,iris_lane iris_vpu flat ir ir.rpt ir.tsv summary.txt passed)
	mkdir -p $(addprefix $(REPORTS)/,iris_lane iris_vpu flat ir)
	python3 checks/reports.py inputs --level iris_lane $(LANE_RESULTS) --level iris_vpu $(REPORT_TOP_RESULTS) \
	  --stamp $(LANE_BUILD)/final.inputs --stamp $(REPORT_TOP_STAMP) --stamp $(LANE_BUILD)/abstract.inputs \
	  $(foreach corner,SS FF,--view $(REPORT_LANE_VIEWS)/iris_lane_$(corner).lib=$(LANE_ABSTRACT)/iris_lane_$(corner).lib)
	$(report_level_sessions)
	$(report_flat_sessions)
	-$(MAKE) --no-print-directory ir-drop IR_DIR=$(REPORTS)/ir TOP_BUILD=$(REPORT_TOP_BUILD) > $(REPORTS)/ir/ir-drop.log 2>&1
	-python3 checks/reports.py ir $(REPORTS)/ir --bumps $(REPORTS)/ir/bumps --bump-config signoff/iris_vpu.toml \
	  --bump-generator flow/iris_vpu/bump_map.py --activity $(IR_ACTIVITY) $(addprefix --layout ,$(REPORT_LAYOUTS)) \
	  -o $(REPORTS)/ir.rpt
	python3 checks/reports.py summary $(REPORTS) --ir $(REPORTS)/ir.tsv $(addprefix --layout ,$(REPORT_LAYOUTS)) \
	  -o $(REPORTS)/summary.txt
	touch $@

reports: $(REPORTS)/passed
	@echo "reports: $(REPORTS)/summary.txt passed"

.PHONY: reports

# the reports must fail on each bad input below: a missing extraction, an unparsed row, an empty
# section, a report without whole paths, drop rows solved on other layouts and a level that is
# being rebuilt
# Each case changes one thing in a copy of the measured tables, and the copy as measured must pass.
REPORT_SELFTEST = $(REPORTS)/selftest
report_summary = python3 checks/reports.py summary $(1) --ir $(REPORTS)/ir.tsv $(addprefix --layout ,$(REPORT_LAYOUTS)) \
  -o $(1)/summary.txt

# $(call report_must_fail,CASE,COMMAND,MESSAGE)
define report_must_fail
	@if $(2) > $(REPORT_SELFTEST)/$(1).log 2>&1; then echo "reports-selftest: $(1) went unnoticed"; exit 1; fi
	@grep -E "$(3)" $(REPORT_SELFTEST)/$(1).log || { \
	  echo "reports-selftest: $(1) failed for another reason"; cat $(REPORT_SELFTEST)/$(1).log; exit 1; }
endef

# $(call report_copy,CASE)
define report_copy
	mkdir -p $(REPORT_SELFTEST)/$(1)
	cd $(REPORTS) && cp --parents $(foreach level,iris_lane iris_vpu flat,$(level)/*.tsv $(level)/*.rpt) $(abspath $(REPORT_SELFTEST)/$(1))
endef

reports-selftest:
	@test -e $(REPORTS)/passed || { echo "reports-selftest: $(REPORTS)/passed is missing, run reports first"; exit 1; }
	rm -rf $(REPORT_SELFTEST) && mkdir -p $(REPORT_SELFTEST)
	$(call report_copy,good)
	$(call report_summary,$(REPORT_SELFTEST)/good) > $(REPORT_SELFTEST)/good.log || { \
	  echo "reports-selftest: the summary failed on the measured reports"; cat $(REPORT_SELFTEST)/good.log; exit 1; }

	$(call report_copy,no_spef)
	rm $(REPORT_SELFTEST)/no_spef/iris_lane/func_SS.*
	$(call report_must_fail,no_spef_session,env LEVEL=iris_lane MODE=func CORNER=SS SDC=constraints/iris_lane_func.sdc \
	  ODB=$(LANE_RESULTS)/6_final.odb SPEF=$(REPORT_SELFTEST)/missing.spef ROWS=$(REPORT_SELFTEST)/no_spef/iris_lane/func_SS.rows \
	  $(PNR) -exit -no_splash -threads $(THREADS) checks/timing_report.tcl,missing.spef)
	$(call report_must_fail,no_spef,$(call report_summary,$(REPORT_SELFTEST)/no_spef),no result in .*iris_lane/func_SS.tsv)

	$(call report_copy,unparsed)
	awk -F'\t' -v OFS='\t' '$$4 == "port" && !done { $$NF = ""; sub(/\t$$/, ""); done = 1 } { print }' \
	  $(REPORTS)/flat/timing_report_func_SS.tsv > $(REPORT_SELFTEST)/unparsed/flat/timing_report_func_SS.tsv
	$(call report_must_fail,unparsed,$(call report_summary,$(REPORT_SELFTEST)/unparsed),unparsed row in .*timing_report_func_SS.tsv)

	$(call report_copy,empty)
	sed -i '/\tgroup\t/d' $(REPORT_SELFTEST)/empty/iris_vpu/shift_FF.tsv
	$(call report_must_fail,empty,$(call report_summary,$(REPORT_SELFTEST)/empty),no group rows in .*iris_vpu/shift_FF.tsv)

	$(call report_copy,no_paths)
	sed -i 's/slack (\(MET\|VIOLATED\))/slack/' $(REPORT_SELFTEST)/no_paths/iris_lane/capture_FF.rpt
	$(call report_must_fail,no_paths,$(call report_summary,$(REPORT_SELFTEST)/no_paths),no whole path in .*iris_lane/capture_FF.rpt)

	mkdir -p $(REPORT_SELFTEST)/stale_ir
	cp -r $(REPORTS)/ir/*.rows $(REPORTS)/ir/bumps $(REPORTS)/ir/layouts.sha256 $(REPORT_SELFTEST)/stale_ir
	awk 'NR == 2 { $$1 = sprintf("%064d", 0) } { print }' $(REPORTS)/ir/layouts.sha256 > $(REPORT_SELFTEST)/stale_ir/layouts.sha256
	$(call report_must_fail,stale_ir,python3 checks/reports.py ir $(REPORT_SELFTEST)/stale_ir \
	  --bumps $(REPORT_SELFTEST)/stale_ir/bumps --bump-config signoff/iris_vpu.toml --bump-generator flow/iris_vpu/bump_map.py \
	  --activity $(IR_ACTIVITY) $(addprefix --layout ,$(REPORT_LAYOUTS)) -o $(REPORT_SELFTEST)/stale_ir.rpt,solved on another .*iris_vpu.*6_final.odb)

	mkdir -p $(REPORT_SELFTEST)/rebuilding
	for file in 6_final.odb 6_final.v 6_final.spef 5_route.odb; do echo layout > $(REPORT_SELFTEST)/rebuilding/$$file; done
	cd $(REPORT_SELFTEST)/rebuilding && sha256sum 5_route.odb > final.inputs
	echo rerouted >> $(REPORT_SELFTEST)/rebuilding/5_route.odb
	$(call report_must_fail,rebuilding,sh -c 'cd $(REPORT_SELFTEST)/rebuilding && python3 $(abspath checks/reports.py) inputs \
	  --level iris_vpu . --stamp final.inputs',5_route.odb has changed since final.inputs .* being rebuilt)
	@echo "reports-selftest: pass (the measured reports passed, and the reports failed on all six)"

.PHONY: reports-selftest
