export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/sim.mk

LANE_RTL ?= $(sort $(wildcard rtl/iris_lane.sv rtl/lane_*.sv rtl/iris_sram_256x64.sv rtl/iris_clock_gate.sv))
LANE_BUILD ?= build/iris_lane
LANE_CONFIG ?= flow/iris_lane/config.mk
LANE_RESULTS = $(LANE_BUILD)/flow/results/asap7/iris_lane/base
LANE_REPORTS = $(LANE_BUILD)/flow/reports/asap7/iris_lane/base
LANE_DEF ?= $(LANE_RESULTS)/3_place.def
VIEWS ?= build/views

.PHONY: lane-synth lane-floorplan lane-place lane-check-floorplan lane-check-sdc lane-early lane-equiv lane-picture lane-ci top-synth FORCE

# Each stage keeps a hash of its inputs beside its output and runs again only when that hash
# changes, whatever the file dates say.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call hash_files,FILES): the same for files that the target reads but never builds
define hash_files
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new 2>&1 || true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(LANE_BUILD)/synth.inputs: $(LANE_RTL) tools/synth.tcl constraints/iris_lane_func.sdc FORCE
	$(hash_inputs)

$(LANE_BUILD)/synth/iris_lane.v: $(LANE_BUILD)/synth.inputs
	$(call synthesize,iris_lane,$(LANE_BUILD)/synth,constraints/iris_lane_func.sdc,$(LANE_RTL))

lane-synth: $(LANE_BUILD)/synth/iris_lane.v

# floorplan: macros, scan flops, taps and power grid
$(LANE_BUILD)/floorplan.inputs: $(LANE_BUILD)/synth/iris_lane.v constraints/iris_lane_func.sdc $(LANE_CONFIG) $(wildcard flow/iris_lane/floorplan_*.tcl) FORCE
	$(hash_inputs)

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_BUILD)/floorplan.inputs
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_BUILD)/synth/iris_lane.v $(LANE_RESULTS)/1_2_yosys.v
	cp constraints/iris_lane_func.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(call flow,$(LANE_CONFIG),$(LANE_BUILD)/flow,do-1_synth do-floorplan)

lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb

# placement, through detailed placement
$(LANE_BUILD)/place.inputs: $(LANE_RESULTS)/2_floorplan.odb $(LANE_CONFIG) $(wildcard flow/iris_lane/place_*.tcl) flow/place_spares.tcl flow/iris_lane/spares.txt FORCE
	$(hash_inputs)

$(LANE_RESULTS)/3_place.def: $(LANE_BUILD)/place.inputs
	$(call flow,$(LANE_CONFIG),$(LANE_BUILD)/flow,do-place)
	$(lane_check_sdc)

lane-place: $(LANE_RESULTS)/3_place.def

# the placed database comes with the DEF, and the top's placed views read it
$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_place.def ;

# every query of each mode's constraints matches, and every endpoint is timed
define lane_check_sdc
	$(foreach mode,func shift capture,
	$(call layout_script,flow/iris_lane/check_constraints.tcl,$(LANE_BUILD)/check_sdc_$(mode).log,DEF=$(LANE_DEF) SDC=constraints/iris_lane_$(mode).sdc REPORT=$(LANE_BUILD)/check_sdc_$(mode).rpt))
endef

lane-check-sdc: $(LANE_DEF)
	$(lane_check_sdc)

# floorplan and scan targets on the placed lane
lane-check-floorplan: $(LANE_DEF)
	$(call layout_script,flow/iris_lane/check_floorplan.tcl,$(LANE_BUILD)/check_floorplan.log,DEF=$(LANE_DEF) CONFIG=$(LANE_CONFIG))
	grep -E "^(ok|FAIL) " $(LANE_BUILD)/check_floorplan.log

# sign-off's constraint and tap checks on the placed lane
lane-early: $(LANE_DEF)
	signoff run -j $(THREADS) signoff/iris_lane.toml --early $(LANE_DEF)

# equivalence of the placed netlist with the RTL
lane-equiv: $(LANE_DEF)
	$(call equivalence,$(LANE_BUILD)/equiv,iris_lane,$(LANE_RESULTS)/3_place.v,$(LANE_BUILD)/synth/stages,$(LANE_RTL))

# the placed lane drawn by OpenROAD
lane-picture: $(LANE_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(LANE_DEF) PICTURE=$(LANE_BUILD)/iris_lane.png \
	  openroad -exit -no_splash -threads $(THREADS) flow/iris_lane/picture.tcl > $(LANE_BUILD)/picture.log 2>&1

lane-ci: lane-place lane-check-floorplan lane-early lane-equiv

# clock tree, with timing repaired at both corners
$(LANE_BUILD)/cts.inputs: $(LANE_RESULTS)/3_place.def $(LANE_CONFIG) constraints/iris_lane_func.sdc $(wildcard flow/iris_lane/cts_*.tcl) FORCE
	$(hash_inputs)

$(LANE_RESULTS)/4_cts.odb: $(LANE_BUILD)/cts.inputs
	$(call flow,$(LANE_CONFIG),$(LANE_BUILD)/flow,do-cts BACK_END=1)

lane-cts: $(LANE_RESULTS)/4_cts.odb

# global routing, with timing repaired on its wires
$(LANE_BUILD)/grt.inputs: $(LANE_RESULTS)/4_cts.odb $(LANE_CONFIG) $(wildcard flow/iris_lane/route_*.tcl) FORCE
	$(hash_inputs)

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_BUILD)/grt.inputs
	$(call flow,$(LANE_CONFIG),$(LANE_BUILD)/flow,do-5_1_grt BACK_END=1)

lane-grt: $(LANE_RESULTS)/5_1_grt.odb

# detailed routing, then fill
$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(call flow,$(LANE_CONFIG),$(LANE_BUILD)/flow,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc BACK_END=1)

lane-route: $(LANE_RESULTS)/5_route.odb

# final database, netlist, extraction and report
$(LANE_BUILD)/final.inputs: $(LANE_RESULTS)/5_route.odb $(LANE_CONFIG) $(wildcard flow/iris_lane/final_*.tcl) FORCE
	$(hash_inputs)

$(LANE_RESULTS)/6_final.def: $(LANE_BUILD)/final.inputs
	$(call flow,$(LANE_CONFIG),$(LANE_BUILD)/flow,do-finish BACK_END=1)

lane-final: $(LANE_RESULTS)/6_final.def

# the layout merged with the cells' GDS
$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.def
	$(call flow,$(LANE_CONFIG),$(LANE_BUILD)/flow,do-gds BACK_END=1)

lane-gds: $(LANE_RESULTS)/6_final.gds

# the lane's abstract from the final database and its extraction, one corner a session
LANE_ABSTRACT ?= $(LANE_BUILD)/abstract
LANE_FINAL_VIEWS = ODB=$(LANE_RESULTS)/6_final.odb SPEF=$(LANE_RESULTS)/6_final.spef SDC=$(LANE_ABSTRACT)/iris_lane_views.sdc OUT_DIR=$(LANE_ABSTRACT)

$(LANE_BUILD)/abstract.inputs: $(LANE_RESULTS)/6_final.def constraints/iris_lane_func.sdc flow/iris_lane/final_views.tcl FORCE
	$(hash_inputs)

$(LANE_ABSTRACT)/iris_lane.lef: $(LANE_BUILD)/abstract.inputs
	mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_case_analysis constraints/iris_lane_func.sdc > $(@D)/iris_lane_views.sdc
	$(call layout_script,flow/iris_lane/final_views.tcl,$(@D)/views_SS.log,CORNER=SS $(LANE_FINAL_VIEWS) LEF=$@)
	$(call layout_script,flow/iris_lane/final_views.tcl,$(@D)/views_TT.log,CORNER=TT $(LANE_FINAL_VIEWS))
	$(call layout_script,flow/iris_lane/final_views.tcl,$(@D)/views_FF.log,CORNER=FF $(LANE_FINAL_VIEWS))

$(addprefix $(LANE_ABSTRACT)/iris_lane_,SS.lib TT.lib FF.lib): $(LANE_ABSTRACT)/iris_lane.lef ;

lane-abstract: $(LANE_ABSTRACT)/iris_lane.lef

# the whole sign-off of the final lane
# Its runs only judge, so their thread count is free of the flow's, which is pinned for repeatable
# layouts.
# RELEASE=1 applies the release bars, under which nothing may be open. Each run compares the
# committed views with those just built, so the views are made first.
SIGNOFF_THREADS ?= 8
SIGNOFF_OPTIONS = $(if $(RELEASE),--release)

lane-signoff: $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.gds $(VIEWS)/iris_lane/iris_lane.gds
	signoff run -j $(SIGNOFF_THREADS) signoff/iris_lane.toml $(SIGNOFF_OPTIONS)

.PHONY: lane-cts lane-grt lane-route lane-final lane-gds lane-abstract lane-signoff

# the lane's abstract from its placed database, one corner a session
# A second corner in the session would give every arc the slow clock-to-output, and the driving
# cell of the lane's constraints would be counted into every arc. The test controls are left free,
# so that one view serves every mode and keeps the arcs of the scan outputs.
TOP_BUILD ?= build/iris_vpu
LANE_VIEWS ?= $(TOP_BUILD)/lane_views
LANE_ABSTRACT_ODB ?= $(LANE_RESULTS)/3_place.odb

$(LANE_VIEWS)/views.inputs: $(LANE_ABSTRACT_ODB) constraints/iris_lane_func.sdc flow/iris_vpu/lane_views.tcl FORCE
	$(hash_inputs)

$(LANE_VIEWS)/iris_lane.lef: $(LANE_VIEWS)/views.inputs
	grep -v -e set_driving_cell -e set_case_analysis constraints/iris_lane_func.sdc > $(@D)/iris_lane_views.sdc
	$(call layout_script,flow/iris_vpu/lane_views.tcl,$(@D)/views_SS.log,CORNER=SS ODB=$(LANE_ABSTRACT_ODB) SDC=$(@D)/iris_lane_views.sdc OUT_DIR=$(@D) LEF=$@)
	$(call layout_script,flow/iris_vpu/lane_views.tcl,$(@D)/views_TT.log,CORNER=TT ODB=$(LANE_ABSTRACT_ODB) SDC=$(@D)/iris_lane_views.sdc OUT_DIR=$(@D))
	$(call layout_script,flow/iris_vpu/lane_views.tcl,$(@D)/views_FF.log,CORNER=FF ODB=$(LANE_ABSTRACT_ODB) SDC=$(@D)/iris_lane_views.sdc OUT_DIR=$(@D))

$(LANE_VIEWS)/iris_lane_SS.lib $(LANE_VIEWS)/iris_lane_TT.lib $(LANE_VIEWS)/iris_lane_FF.lib: $(LANE_VIEWS)/iris_lane.lef

top-lane-abstract: $(LANE_VIEWS)/iris_lane.lef

# the top's own logic, with the lanes as black boxes timed by their slow view
TOP_RTL ?= $(sort $(wildcard rtl/iris_*.sv))
TOP_CONFIG ?= flow/iris_vpu/config.mk
TOP_RESULTS = $(TOP_BUILD)/flow/results/asap7/iris_vpu/base
TOP_DEF ?= $(TOP_RESULTS)/3_place.def

$(TOP_BUILD)/synth.inputs: $(TOP_RTL) tools/synth.tcl constraints/iris_vpu_func.sdc $(LANE_VIEWS)/iris_lane_SS.lib FORCE
	$(hash_inputs)

$(TOP_BUILD)/synth/iris_vpu.v: export BLOCK_LIBERTY = $(abspath $(LANE_VIEWS)/iris_lane_SS.lib)
$(TOP_BUILD)/synth/iris_vpu.v: $(TOP_BUILD)/synth.inputs
	$(call synthesize,iris_vpu,$(TOP_BUILD)/synth,constraints/iris_vpu_func.sdc,$(TOP_RTL),iris_lane)

top-synth: $(TOP_BUILD)/synth/iris_vpu.v

# floorplan: lanes, scan flops, taps and power grid
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth/iris_vpu.v $(LANE_VIEWS)/iris_lane.lef constraints/iris_vpu_func.sdc $(TOP_CONFIG) $(wildcard flow/iris_vpu/floorplan_*.tcl) FORCE
	$(hash_inputs)

$(TOP_RESULTS)/2_floorplan.odb: export LANE_VIEWS := $(abspath $(LANE_VIEWS))
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/iris_vpu.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/iris_vpu_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call flow,$(TOP_CONFIG),$(TOP_BUILD)/flow,do-1_synth do-floorplan)

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# placement, through detailed placement
$(TOP_BUILD)/place.inputs: $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) $(wildcard flow/iris_vpu/place_*.tcl) flow/place_spares.tcl flow/iris_vpu/spares.txt FORCE
	$(hash_inputs)

$(TOP_DEF): export LANE_VIEWS := $(abspath $(LANE_VIEWS))
$(TOP_DEF): $(TOP_BUILD)/place.inputs
	$(call flow,$(TOP_CONFIG),$(TOP_BUILD)/flow,do-place)

top-place: $(TOP_DEF)

# floorplan and scan targets on the placed top
top-check-floorplan: $(TOP_DEF)
	$(call layout_script,flow/iris_vpu/check_floorplan.tcl,$(TOP_BUILD)/check_floorplan.log,DEF=$(TOP_DEF) CONFIG=$(TOP_CONFIG) LANE_LEF=$(LANE_VIEWS)/iris_lane.lef)
	grep -E "^(ok|FAIL) " $(TOP_BUILD)/check_floorplan.log

# sign-off's constraint and tap checks on the placed top
top-early: $(TOP_DEF)
	signoff run -j $(THREADS) signoff/iris_vpu.toml --early $(TOP_DEF)

# the placed top drawn by OpenROAD
top-picture: $(TOP_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DEF) LANE_LEF=$(LANE_VIEWS)/iris_lane.lef PICTURE=$(TOP_BUILD)/iris_vpu.png \
	  openroad -exit -no_splash -threads $(THREADS) flow/iris_vpu/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# the routed top, and its supply mesh over the south-west corner (make top-back-pictures)
top-pictures: $(TOP_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen DEF=$< LANE_LEF=$(LANE_VIEWS)/iris_lane.lef PICTURE=$(TOP_BUILD)/iris_vpu_routed.png \
	  openroad -exit -no_splash -threads $(THREADS) flow/iris_vpu/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$< LANE_LEF=$(LANE_VIEWS)/iris_lane.lef PICTURE=$(TOP_BUILD)/iris_vpu_grid.png \
	  openroad -exit -no_splash -threads $(THREADS) flow/iris_vpu/picture_grid.tcl > $(TOP_BUILD)/picture_grid.log 2>&1

top-ci: top-place top-check-floorplan top-early

# the top's scan links between the core and ring clock domains, each of which adds two endpoints to
# the exceptions that sign-off counts (make top-back-chain-crossings for the final top)
TOP_CHAIN_MAPS ?= views/iris_vpu/iris_vpu_scan_chains.txt

top-chain-crossings: $(TOP_RESULTS)/6_final.def
	$(call layout_script,checks/chain_domains.tcl,$(TOP_BUILD)/chain_domains.log,LANE_LIB=$(LANE_VIEWS)/iris_lane_SS.lib ODB=$(TOP_RESULTS)/6_final.odb SDC=constraints/iris_vpu_func.sdc OUT=$(TOP_BUILD)/chain_domains.txt)
	python3 checks/chain_crossings.py $(TOP_BUILD)/chain_domains.txt $(TOP_CHAIN_MAPS)

.PHONY: top-chain-crossings

.PHONY: top-lane-abstract top-floorplan top-place top-check-floorplan top-early top-picture top-pictures top-ci

# clock tree, with timing repaired at both corners
$(TOP_BUILD)/cts.inputs: $(TOP_DEF) $(TOP_CONFIG) $(addprefix constraints/iris_vpu_,func.sdc shift.sdc capture.sdc) $(wildcard flow/iris_vpu/cts_*.tcl) FORCE
	$(hash_inputs)

$(TOP_RESULTS)/4_cts.odb: export LANE_VIEWS := $(abspath $(LANE_VIEWS))
$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/cts.inputs
	$(call flow,$(TOP_CONFIG),$(TOP_BUILD)/flow,do-cts BACK_END=1)

top-cts: $(TOP_RESULTS)/4_cts.odb

# global routing, with timing repaired on its wires
$(TOP_BUILD)/grt.inputs: $(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) $(addprefix constraints/iris_vpu_,shift.sdc capture.sdc) $(wildcard flow/iris_vpu/route_*.tcl) flow/iris_vpu/cts_modes.tcl tools/route_quiet.tcl FORCE
	$(hash_inputs)

$(TOP_RESULTS)/5_1_grt.odb: export LANE_VIEWS := $(abspath $(LANE_VIEWS))
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_BUILD)/grt.inputs
	$(call flow,$(TOP_CONFIG),$(TOP_BUILD)/flow,do-5_1_grt BACK_END=1)

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# detailed routing, then fill
$(TOP_RESULTS)/5_route.odb: export LANE_VIEWS := $(abspath $(LANE_VIEWS))
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call flow,$(TOP_CONFIG),$(TOP_BUILD)/flow,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc BACK_END=1)

top-route: $(TOP_RESULTS)/5_route.odb

# final database, netlist, extraction and report
$(TOP_BUILD)/final.inputs: $(TOP_RESULTS)/5_route.odb $(TOP_CONFIG) $(wildcard flow/iris_vpu/final_*.tcl) FORCE
	$(hash_inputs)

$(TOP_RESULTS)/6_final.def: export LANE_VIEWS := $(abspath $(LANE_VIEWS))
$(TOP_RESULTS)/6_final.def: $(TOP_BUILD)/final.inputs
	$(call flow,$(TOP_CONFIG),$(TOP_BUILD)/flow,do-finish BACK_END=1)

top-final: $(TOP_RESULTS)/6_final.def

# the layout merged with the cells' and the lanes' GDS
# The lane's GDS is no prerequisite, so that this never starts the lane's back end.
$(TOP_RESULTS)/6_final.gds: export LANE_VIEWS := $(abspath $(LANE_VIEWS))
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def
	$(call flow,$(TOP_CONFIG),$(TOP_BUILD)/flow,do-gds BACK_END=1)

top-gds: $(TOP_RESULTS)/6_final.gds

# the whole sign-off of the final top
top-signoff: $(TOP_BUILD)/synth/iris_vpu.v $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds $(VIEWS)/iris_vpu/iris_vpu.gds
	signoff run -j $(SIGNOFF_THREADS) signoff/iris_vpu.toml -D build=$(TOP_BUILD) $(SIGNOFF_OPTIONS)

# the top's back end on the lane's final views
# It runs from synthesis on in a build folder of its own, so that CI keeps the placed views. The
# views are copied in once the lane's abstract has been made, and the inner make takes them as made,
# so that the rule for placed views never writes over them.
TOP_FINAL_BUILD ?= build/iris_vpu_final
TOP_FINAL_VIEWS = $(abspath $(TOP_FINAL_BUILD))/lane_views
TOP_FINAL_RESULTS = $(TOP_FINAL_BUILD)/flow/results/asap7/iris_vpu/base

LANE_VIEW_COPIES = $(LANE_ABSTRACT)/iris_lane.lef $(addprefix $(LANE_ABSTRACT)/iris_lane_,SS.lib TT.lib FF.lib)

$(TOP_FINAL_BUILD)/lane_views.inputs: $(LANE_VIEW_COPIES) FORCE
	$(hash_inputs)

$(TOP_FINAL_BUILD)/lane_views.copied: $(TOP_FINAL_BUILD)/lane_views.inputs
	mkdir -p $(TOP_FINAL_VIEWS)
	cp $(LANE_VIEW_COPIES) $(TOP_FINAL_VIEWS)
	touch $@

top-final-views: $(TOP_FINAL_BUILD)/lane_views.copied

# The GDS merge reads the lane's GDS, which the lane's views already need.
top-back-%: $(TOP_FINAL_BUILD)/lane_views.copied $(LANE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory top-$* TOP_BUILD=$(TOP_FINAL_BUILD) LANE_VIEWS=$(TOP_FINAL_VIEWS) -o $(TOP_FINAL_VIEWS)/iris_lane.lef

.PHONY: top-cts top-grt top-route top-final top-gds top-signoff top-final-views

# the kit's DRC deck on windows of the top's supply mesh, a quick look ahead of sign-off's full run
DRC_WINDOWS ?= 0,0,60,60 200,180,260,240 391,357,451,417

drc-windows:
	python3 checks/drc_windows.py $(TOP_RESULTS)/6_final.gds --top iris_vpu \
	  --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc $(addprefix --window ,$(DRC_WINDOWS)) -o $(TOP_BUILD)/drc_windows

.PHONY: drc-windows

PYTHON_EXE ?= python3

# hand-off views of both levels: layout, abstract, timing views per corner, netlist, extraction,
# constraints, chain map and spare-cell map
# Each level's views are written again when the content of a source changes, and each folder keeps
# the hashes of the sources it was written from (sources.sha256).
TOP_VIEW_FILES = ODB=$(TOP_FINAL_RESULTS)/6_final.odb SPEF=$(TOP_FINAL_RESULTS)/6_final.spef \
  SDC=$(@D)/iris_vpu_views.sdc LANE_VIEWS=$(TOP_FINAL_VIEWS) OUT_DIR=$(@D)
VIEW_SDC_INPUTS = flow/view_sdc.tcl flow/view_sdc.py flow/view_corner.tcl flow/view_parasitics.tcl
LANE_VIEW_SOURCES = $(addprefix $(LANE_RESULTS)/6_final.,gds odb def v spef) $(LANE_RESULTS)/scan_chains.txt \
  $(LANE_ABSTRACT)/iris_lane.lef $(addprefix $(LANE_ABSTRACT)/iris_lane_,SS.lib TT.lib FF.lib) \
  $(addprefix constraints/iris_lane_,func.sdc shift.sdc capture.sdc) $(VIEW_SDC_INPUTS) flow/spare_map.tcl flow/spare_change.tcl
TOP_VIEW_SOURCES = $(addprefix $(TOP_FINAL_RESULTS)/6_final.,gds odb def v spef) $(TOP_FINAL_RESULTS)/scan_chains.txt \
  $(LANE_RESULTS)/scan_chains.txt $(TOP_FINAL_VIEWS)/iris_lane.lef $(addprefix $(TOP_FINAL_VIEWS)/iris_lane_,SS.lib TT.lib FF.lib) \
  $(addprefix constraints/iris_vpu_,func.sdc shift.sdc capture.sdc) flow/iris_vpu/final_views.tcl flow/chain_map.py \
  $(VIEW_SDC_INPUTS) flow/spare_map.tcl flow/spare_change.tcl

# $(call timer_script,SCRIPT,LOG,VARIABLES): one session of OpenROAD's timer, which sign-off runs
# The router's timer picked other registers than sign-off on the same layout and extraction, so the
# mean arrivals of the view SDCs are measured, and checked, in OpenROAD.
TIMER ?= openroad
define timer_script
	env $(3) $(TIMER) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { grep -E "^(FAIL|Error)" $(2) || tail -20 $(2); exit 1; }
endef

# view SDCs: the constraints of each mode as plain SDC, one file for each corner
# Each mean clock arrival is written out as the register clock pin that the helper picks with that
# corner alone loaded, on an extraction with the kit's via resistances, as sign-off times it. The
# register moves from corner to corner, so one pin for several corners misses some of them.
VIEW_MODES = func shift capture
VIEW_CORNERS = SS TT FF
view_sdc_files = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(mode)_$(corner).sdc))
view_layout.iris_lane = DEF=$(LANE_RESULTS)/6_final.def
view_layout.iris_vpu = DEF=$(TOP_FINAL_RESULTS)/6_final.def LANE_LEF=$(TOP_FINAL_VIEWS)/iris_lane.lef LANE_VIEWS=$(TOP_FINAL_VIEWS)

# $(call view_sdcs,LEVEL): the extraction, then every mode and corner, four sessions at a time
define view_sdcs
	$(call timer_script,flow/view_parasitics.tcl,$(@D)/$(1)_rcx.log,$(view_layout.$(1)) SPEF=$(@D)/$(1)_rcx.spef)
	$(MAKE) --no-print-directory -j 4 THREADS=1 $(call view_sdc_files,$(1))
endef

# a view SDC's name is LEVEL_MODE_CORNER.sdc
view_sdc_level = $(notdir $(*D))
view_sdc_part = $(word $(1),$(subst _, ,$(patsubst $(view_sdc_level)_%,%,$(*F))))
$(VIEWS)/%.sdc:
	$(call timer_script,flow/view_sdc.tcl,$(basename $@)_sdc.log,CORNER=$(call view_sdc_part,2) \
	  SDC=constraints/$(view_sdc_level)_$(call view_sdc_part,1).sdc $(view_layout.$(view_sdc_level)) \
	  SPEF=$(@D)/$(view_sdc_level)_rcx.spef REFERENCES=$(basename $@).references)
	python3 flow/view_sdc.py constraints/$(view_sdc_level)_$(call view_sdc_part,1).sdc $(basename $@).references \
	  --corner $(call view_sdc_part,2) -o $@
	rm $(basename $@).references

# $(call view_headers,LEVEL,GENERATOR,NAME): the abstract and timing views named with their generator
define view_headers
	$(call view_header,$(@D)/$(1).lef,# written by $(2) from the final $(3) (make views))
	$(foreach corner,SS TT FF,
	$(call view_header,$(@D)/$(1)_$(corner).lib,/* written by $(2) from the final $(3) and its extraction at $(corner) (make views) */))
endef

# $(call spare_map,LEVEL,ODB,NAME): every spare cell's place, island and state, for metal-only changes
define spare_map
	$(call layout_script,flow/spare_map.tcl,$(VIEWS)/$(1)_spare_map.log,ODB=$(2) MAP=$(@D)/$(1)_spares.txt)
	sed -i '1i # written by flow/spare_map.tcl from the final $(3) (make views)' $(@D)/$(1)_spares.txt
endef

# Only the files that have a rule are prerequisites, so that make -j never looks for the others
# before the stage that writes them has run.
$(VIEWS)/iris_lane.inputs: $(LANE_RESULTS)/6_final.gds $(LANE_ABSTRACT)/iris_lane.lef FORCE
	$(call hash_files,$(LANE_VIEW_SOURCES))

$(VIEWS)/iris_vpu.inputs: $(TOP_FINAL_RESULTS)/6_final.gds FORCE
	$(call hash_files,$(TOP_VIEW_SOURCES))

$(VIEWS)/iris_lane/iris_lane.gds: $(VIEWS)/iris_lane.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(LANE_RESULTS)/6_final.gds $@
	cp $(LANE_ABSTRACT)/iris_lane.lef $(addprefix $(LANE_ABSTRACT)/iris_lane_,SS.lib TT.lib FF.lib) $(@D)
	cp $(LANE_RESULTS)/6_final.v $(@D)/iris_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(@D)/iris_lane.spef
	cp $(LANE_RESULTS)/scan_chains.txt $(@D)/iris_lane_scan_chains.txt
	$(call view_sdcs,iris_lane)
	$(call view_headers,iris_lane,flow/iris_lane/final_views.tcl,lane)
	sed -i '1i # written by flow/iris_lane/place_scan_chains.tcl at placement (make views)' $(@D)/iris_lane_scan_chains.txt
	$(call spare_map,iris_lane,$(LANE_RESULTS)/6_final.odb,lane)
	cp $< $(@D)/sources.sha256

$(VIEWS)/iris_vpu/iris_vpu.gds: $(VIEWS)/iris_vpu.inputs
	rm -rf $(@D) && mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_case_analysis constraints/iris_vpu_func.sdc > $(@D)/iris_vpu_views.sdc
	$(call layout_script,flow/iris_vpu/final_views.tcl,$(@D)/views_SS.log,CORNER=SS $(TOP_VIEW_FILES) LEF=$(@D)/iris_vpu.lef)
	$(call layout_script,flow/iris_vpu/final_views.tcl,$(@D)/views_TT.log,CORNER=TT $(TOP_VIEW_FILES))
	$(call layout_script,flow/iris_vpu/final_views.tcl,$(@D)/views_FF.log,CORNER=FF $(TOP_VIEW_FILES))
	rm $(@D)/iris_vpu_views.sdc
	cp $(TOP_FINAL_RESULTS)/6_final.v $(@D)/iris_vpu.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(@D)/iris_vpu.spef
	python3 flow/chain_map.py $(TOP_FINAL_RESULTS)/scan_chains.txt $(LANE_RESULTS)/scan_chains.txt $(@D)/iris_vpu_scan_chains.txt
	$(call spare_map,iris_vpu,$(TOP_FINAL_RESULTS)/6_final.odb,top)
	$(call view_sdcs,iris_vpu)
	$(call view_headers,iris_vpu,flow/iris_vpu/final_views.tcl,top)
	cp $(TOP_FINAL_RESULTS)/6_final.gds $@
	cp $< $(@D)/sources.sha256

views: $(VIEWS)/iris_lane/iris_lane.gds $(VIEWS)/iris_vpu/iris_vpu.gds
	ls -l $(VIEWS)/iris_lane $(VIEWS)/iris_vpu

# the small views kept in the repository, which sign-off compares with the ones just built
# Netlists, extraction and GDS stay build products.
COMMITTED_VIEWS = views
COMMITTED_VIEW_FILES = $(foreach level,iris_lane iris_vpu,$(level)/$(level).lef \
  $(foreach corner,SS TT FF,$(level)/$(level)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(level)/$(level)_$(mode)_$(corner).sdc)) \
  $(level)/$(level)_scan_chains.txt $(level)/$(level)_spares.txt)

views-commit: views
	mkdir -p $(COMMITTED_VIEWS)/iris_lane $(COMMITTED_VIEWS)/iris_vpu
	cd $(VIEWS) && cp --parents $(COMMITTED_VIEW_FILES) $(abspath $(COMMITTED_VIEWS))
	git status --short $(COMMITTED_VIEWS)

.PHONY: views views-commit

# the test command: sources, bench and mutants at both levels, the four-state reset check, both levels
# through placement and the scan simulation on the placed netlists
# The parts are independent but for the lane's placement, which the top's views need, so .ci/run
# starts them side by side (make -j). Sign-off's function runs take FUNCTION_THREADS each, so that
# four of them and one flow fill the machine without crowding it.
FUNCTION_THREADS ?= 3
LEVELS = iris_lane iris_vpu

.PHONY: ci ci-function bump-map-check model

ci-function: $(foreach level,$(LEVELS),ci-checks-$(level) ci-mutants-$(level))

ci-checks-%:
	signoff run -j $(FUNCTION_THREADS) signoff/$*.toml --only lock,design,bench --out build/signoff/ci_$*

ci-mutants-%:
	signoff run -j $(FUNCTION_THREADS) signoff/$*.toml --only mutants --out build/signoff/ci_$*_mutants

# the top's sign-off configuration holds the bump map as its generator writes it
bump-map-check:
	python3 flow/iris_vpu/bump_map.py signoff/iris_vpu.toml --check

ci: ci-function bump-map-check xcheck lane-ci top-ci scan-sim

# the scan simulation reads the placed netlists and chain maps
# Any other stage is only read, so that a run on the final netlists never starts the flow.
scan-sim scan-sim-selftest: $(if $(filter 3_place,$(SCAN_STAGE)),$(LANE_DEF) $(TOP_DEF))

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi model

# project checks across both levels: flat timing, clock tree figures and SLVT share
# Each level is read at its final stage once that exists, else as placed. FLAT_STAGE=place, cts or
# final sets both levels. Clocks are propagated only where both levels have their tree.
FLAT_LANE_STAGE ?= $(or $(FLAT_STAGE),$(if $(wildcard $(LANE_RESULTS)/6_final.spef),final,place))
FLAT_TOP_STAGE ?= $(or $(FLAT_STAGE),$(if $(wildcard $(TOP_RESULTS)/6_final.spef),final,place))
FLAT_DIR ?= build/flat/$(FLAT_LANE_STAGE)-$(FLAT_TOP_STAGE)
FLAT_LANE_NETLIST ?= $(if $(filter final,$(FLAT_LANE_STAGE)),$(LANE_RESULTS)/6_final.v,$(FLAT_DIR)/iris_lane_$(FLAT_LANE_STAGE).v)
FLAT_TOP_NETLIST ?= $(if $(filter final,$(FLAT_TOP_STAGE)),$(TOP_RESULTS)/6_final.v,$(FLAT_DIR)/iris_vpu_$(FLAT_TOP_STAGE).v)
FLAT_LANE_SPEF ?= $(if $(filter final,$(FLAT_LANE_STAGE)),$(LANE_RESULTS)/6_final.spef,$(FLAT_DIR)/iris_lane_$(FLAT_LANE_STAGE).spef)
FLAT_TOP_SPEF ?= $(if $(filter final,$(FLAT_TOP_STAGE)),$(TOP_RESULTS)/6_final.spef,$(FLAT_DIR)/iris_vpu_$(FLAT_TOP_STAGE).spef)
FLAT_CLOCKS ?= $(if $(filter place,$(FLAT_LANE_STAGE) $(FLAT_TOP_STAGE)),ideal,propagated)
# accept only to test the clock check on a layout without a tree
IDEAL_CLOCKS ?= fail

# netlist and estimated wires of a level before routing, from its placed or clock tree database
# The checks only read the layouts and never start a stage of the flow, so a missing database
# fails here.
flat_database = $(if $(filter cts,$(1)),4_cts,3_place).odb
FLAT_LANE_ESTIMATE = $(FLAT_DIR)/iris_lane_$(FLAT_LANE_STAGE)
FLAT_TOP_ESTIMATE = $(FLAT_DIR)/iris_vpu_$(FLAT_TOP_STAGE)

define flat_inputs
	mkdir -p $(FLAT_DIR)
	$(if $(filter $(FLAT_LANE_ESTIMATE).spef,$(FLAT_LANE_SPEF)),$(call layout_script,checks/estimated_level.tcl,$(FLAT_LANE_ESTIMATE).log,ODB=$(LANE_RESULTS)/$(call flat_database,$(FLAT_LANE_STAGE)) SPEF=$(FLAT_LANE_ESTIMATE).spef NETLIST=$(FLAT_LANE_ESTIMATE).v))
	$(if $(filter $(FLAT_TOP_ESTIMATE).spef,$(FLAT_TOP_SPEF)),$(call layout_script,checks/estimated_level.tcl,$(FLAT_TOP_ESTIMATE).log,ODB=$(TOP_RESULTS)/$(call flat_database,$(FLAT_TOP_STAGE)) SPEF=$(FLAT_TOP_ESTIMATE).spef NETLIST=$(FLAT_TOP_ESTIMATE).v))
endef

# $(call flat_session,SCRIPT,MODE,CORNER): one session of the whole block, with its rows in FLAT_DIR
# A failed session leaves no rows, and the table fails on that after the other sessions have run.
define flat_session
	-$(call layout_script,$(1),$(FLAT_DIR)/$(basename $(notdir $(1)))_$(2)_$(3).log,MODE=$(2) CORNER=$(3) \
	  SDC=constraints/iris_vpu_$(2).sdc CLOCKS=$(FLAT_CLOCKS) IDEAL_CLOCKS=$(IDEAL_CLOCKS) \
	  LANE_STAGE=$(FLAT_LANE_STAGE) TOP_STAGE=$(FLAT_TOP_STAGE) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  ROWS=$(FLAT_DIR)/$(basename $(notdir $(1)))_$(2)_$(3).rows)
endef

FLAT_TIMING_SESSIONS = func_SS func_FF shift_SS shift_FF capture_SS capture_FF
define flat_timing_sessions
	$(foreach session,$(FLAT_TIMING_SESSIONS),
	$(call flat_session,checks/flat_timing.tcl,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))))
endef

CLOCK_CHECK_SESSIONS = func_SS shift_SS shift_FF
define clock_check_sessions
	$(foreach session,$(CLOCK_CHECK_SESSIONS),
	$(call flat_session,checks/clock_check.tcl,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))))
endef

# setup and hold of the whole block in every mode at both corners
flat-timing:
	$(flat_inputs)
	rm -f $(FLAT_DIR)/flat_timing_*.rows*
	$(flat_timing_sessions)
	python3 checks/table.py $(foreach session,$(FLAT_TIMING_SESSIONS),$(FLAT_DIR)/flat_timing_$(session).rows)

# insertion delay and skew in func, group edges and hold in shift
clock-check:
	$(flat_inputs)
	rm -f $(FLAT_DIR)/clock_check_*.rows*
	$(clock_check_sessions)
	python3 checks/table.py $(foreach session,$(CLOCK_CHECK_SESSIONS),$(FLAT_DIR)/clock_check_$(session).rows)

# SLVT share of each level's last netlist
SLVT_LANE_NETLIST ?= $(firstword $(wildcard $(LANE_RESULTS)/6_final.v) $(LANE_RESULTS)/3_place.v)
SLVT_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.v) $(TOP_RESULTS)/3_place.v)

slvt-share:
	python3 checks/slvt_share.py --lane $(SLVT_LANE_NETLIST) --top $(SLVT_TOP_NETLIST)

# outline, die area and utilization of each level's final layout
UTIL_DIR ?= build/utilization

utilization:
	mkdir -p $(UTIL_DIR)
	$(call layout_script,checks/utilization.tcl,$(UTIL_DIR)/iris_lane.log,ODB=$(LANE_RESULTS)/6_final.odb ROWS=$(UTIL_DIR)/iris_lane.rows)
	$(call layout_script,checks/utilization.tcl,$(UTIL_DIR)/iris_vpu.log,ODB=$(TOP_RESULTS)/6_final.odb ROWS=$(UTIL_DIR)/iris_vpu.rows)
	cat $(UTIL_DIR)/iris_lane.rows; tail -1 $(UTIL_DIR)/iris_vpu.rows

# the lane's floorplan, with no cell placed yet, must fail
utilization-selftest:
	mkdir -p $(UTIL_DIR)
	@if env ODB=$(LANE_RESULTS)/2_floorplan.odb ROWS=$(UTIL_DIR)/unplaced.rows $(PNR) -exit -no_splash -threads $(THREADS) \
	  checks/utilization.tcl > $(UTIL_DIR)/unplaced.log 2>&1; then echo "utilization-selftest: unplaced cells went unnoticed"; exit 1; fi
	@grep -m1 "cells are not placed" $(UTIL_DIR)/unplaced.log
	@echo "utilization-selftest: pass (the check failed on the unplaced floorplan)"

.PHONY: flat-timing clock-check slvt-share utilization utilization-selftest

# spare cells of each final layout against its plan: present, at their islands, fixed, tied,
# unloaded and outside the chains, with every placeable point within 25 um of an island
# The top's final layout is the one in its final build folder, whatever TOP_BUILD names.
SPARE_DIR ?= build/spares
SPARE_TOP_RESULTS = $(TOP_FINAL_BUILD)/flow/results/asap7/iris_vpu/base
SPARE_LANE_PLAN = PLAN=flow/iris_lane/spares.txt CHAIN_MAP=$(LANE_RESULTS)/scan_chains.txt
SPARE_TOP_PLAN = PLAN=flow/iris_vpu/spares.txt CHAIN_MAP=$(SPARE_TOP_RESULTS)/scan_chains.txt

spare-cells:
	mkdir -p $(SPARE_DIR)
	$(call layout_script,checks/spare_cells.tcl,$(SPARE_DIR)/iris_lane.log,ODB=$(LANE_RESULTS)/6_final.odb $(SPARE_LANE_PLAN))
	$(call layout_script,checks/spare_cells.tcl,$(SPARE_DIR)/iris_vpu.log,ODB=$(SPARE_TOP_RESULTS)/6_final.odb $(SPARE_TOP_PLAN))
	grep -h -E "^(ok|iris_)" $(SPARE_DIR)/iris_lane.log $(SPARE_DIR)/iris_vpu.log

# The check must fail on the lane with one island removed, with one spare input left floating, with
# a taken spare left tied, with no untaken AOI21 near the south-west corner and on an unreadable
# change file. It must pass on a copy of the top in which one spare has taken over a gate's nets.
SPARE_SELFTEST = $(SPARE_DIR)/selftest

# $(call spare_must_fail,CASE,VARIABLES,MESSAGE)
define spare_must_fail
	@if env $(2) $(PNR) -exit -no_splash -threads $(THREADS) checks/spare_cells.tcl > $(SPARE_SELFTEST)/$(1).log 2>&1; then \
	  echo "spare-cells-selftest: $(1) went unnoticed"; exit 1; fi
	@grep -m3 -E "$(3)" $(SPARE_SELFTEST)/$(1).log || { \
	  echo "spare-cells-selftest: $(1) failed for another reason"; tail -5 $(SPARE_SELFTEST)/$(1).log; exit 1; }
endef

spare-cells-selftest:
	@grep -q "^ok iris_lane" $(SPARE_DIR)/iris_lane.log && grep -q "^ok iris_vpu" $(SPARE_DIR)/iris_vpu.log || { \
	  echo "spare-cells-selftest: $(SPARE_DIR)/iris_lane.log or iris_vpu.log has not passed, run spare-cells first"; exit 1; }
	rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)
	$(call layout_script,tests/cases/spare_island_removed.tcl,$(SPARE_SELFTEST)/island_removed_case.log, \
	  ODB=$(LANE_RESULTS)/6_final.odb ISLAND=c2r2 OUT=$(SPARE_SELFTEST)/island_removed.odb)
	$(call spare_must_fail,island_removed,ODB=$(SPARE_SELFTEST)/island_removed.odb $(SPARE_LANE_PLAN),spare_c2r2_.* is missing|lies .* from the nearest whole island)
	$(call layout_script,tests/cases/spare_input_floating.tcl,$(SPARE_SELFTEST)/input_floating_case.log, \
	  ODB=$(LANE_RESULTS)/6_final.odb SPARE=spare_c1r0_06 PIN=A OUT=$(SPARE_SELFTEST)/input_floating.odb)
	$(call spare_must_fail,input_floating,ODB=$(SPARE_SELFTEST)/input_floating.odb $(SPARE_LANE_PLAN),spare_c1r0_06/A is floating)
	$(call spare_must_fail,taken_tied,ODB=$(LANE_RESULTS)/6_final.odb $(SPARE_LANE_PLAN) \
	  CHANGE=tests/cases/spare_change_tied.txt,spare_c1r0_06 is listed as taken but (A is tied|Y drives nothing))
	$(call spare_must_fail,aoi21_taken,ODB=$(LANE_RESULTS)/6_final.odb $(SPARE_LANE_PLAN) \
	  CHANGE=tests/cases/spare_change_aoi21.txt,from the nearest untaken AOI21x1_ASAP7_75t_R)
	$(call spare_must_fail,change_unreadable,ODB=$(LANE_RESULTS)/6_final.odb $(SPARE_LANE_PLAN) \
	  CHANGE=tests/cases/spare_change_unreadable.txt,line 3: unreadable line)
	$(call layout_script,tests/cases/spare_take.tcl,$(SPARE_SELFTEST)/in_use_case.log, \
	  ODB=$(SPARE_TOP_RESULTS)/6_final.odb SPARE=spare_c9r1_20 OUT=$(SPARE_SELFTEST)/in_use.odb)
	$(call layout_script,checks/spare_cells.tcl,$(SPARE_SELFTEST)/in_use.log, \
	  ODB=$(SPARE_SELFTEST)/in_use.odb $(SPARE_TOP_PLAN) CHANGE=tests/cases/spare_change_in_use.txt)
	@grep -E "^iris_vpu: taken by .*spare_c9r1_20" $(SPARE_SELFTEST)/in_use.log && grep "^ok iris_vpu" $(SPARE_SELFTEST)/in_use.log
	@echo "spare-cells-selftest: pass (the check failed on all five and passed on the spare in use)"

# both final layouts with the spare islands marked
spare-pictures:
	mkdir -p $(SPARE_DIR)
	QT_QPA_PLATFORM=offscreen DEF=$(LANE_RESULTS)/6_final.def MACRO_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  RESOLUTION=0.2 PICTURE=$(SPARE_DIR)/iris_lane_spares.png \
	  openroad -exit -no_splash -threads $(THREADS) flow/spare_picture.tcl > $(SPARE_DIR)/picture_lane.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(SPARE_TOP_RESULTS)/6_final.def MACRO_LEFS=$(TOP_FINAL_VIEWS)/iris_lane.lef \
	  RESOLUTION=0.25 PICTURE=$(SPARE_DIR)/iris_vpu_spares.png \
	  openroad -exit -no_splash -threads $(THREADS) flow/spare_picture.tcl > $(SPARE_DIR)/picture_top.log 2>&1

.PHONY: spare-cells spare-cells-selftest spare-pictures

# static IR drop of both final levels at 1.25 times each mode's peak, added per rail
# The lane's sessions run first, because the top takes the current that each lane draws at its pins.
# A failed session leaves no rows, and the sum fails on that after the other sessions have run.
IR_DIR ?= build/ir
IR_ACTIVITY ?= checks/ir_activity.tsv
IR_LANE_FILES = ODB=$(LANE_RESULTS)/6_final.odb SPEF=$(LANE_RESULTS)/6_final.spef
IR_TOP_FILES = ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_RESULTS)/6_final.spef \
  LANE_LIB=$(LANE_VIEWS)/iris_lane_SS.lib LANE_PINS=$(IR_DIR)/work/lane_$(2)

# $(call ir_session,LEVEL,MODE,BUMPS,ROWS): one level in one mode
define ir_session
	-$(call layout_script,checks/ir_drop.tcl,$(basename $(4)).log,LEVEL=$(1) MODE=$(2) \
	  SDC=constraints/iris_$(if $(filter lane,$(1)),lane,vpu)_$(2).sdc ACTIVITY=$(IR_ACTIVITY) \
	  $(if $(filter lane,$(1)),$(IR_LANE_FILES),$(IR_TOP_FILES)) BUMPS=$(3) WORK=$(dir $(4))work ROWS=$(4))
endef

IR_SESSIONS = lane_func lane_shift top_func top_shift
define ir_sessions
	$(foreach session,$(IR_SESSIONS),
	$(call ir_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(IR_DIR)/bumps,$(IR_DIR)/$(session).rows))
endef

ir-drop:
	rm -rf $(IR_DIR)/*.rows* $(IR_DIR)/work
	mkdir -p $(IR_DIR)
	python3 checks/ir_drop.py sources signoff/iris_vpu.toml -o $(IR_DIR)/bumps
	sha256sum $(LANE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb > $(IR_DIR)/layouts.sha256
	$(ir_sessions)
	python3 checks/ir_drop.py sum $(foreach session,$(IR_SESSIONS),$(IR_DIR)/$(session).rows)

# the sum must pass on rows within the limits and fail on each bad input below, and cutting the
# top's sources to one bump must raise its drop
# The rows within the limits are the measured ones with every drop set to 6 mV in the lane and 3 mV
# at the top, so that each failure comes from the one change made to them.
IR_SELFTEST = $(IR_DIR)/selftest
IR_GOOD_ROWS = $(foreach session,$(IR_SESSIONS),$(IR_SELFTEST)/good_$(session).rows)

# $(call ir_must_fail,CASE,ROWS,MESSAGE)
define ir_must_fail
	@if python3 checks/ir_drop.py sum $(2) > $(IR_SELFTEST)/$(1).log; then \
	  echo "ir-drop-selftest: $(1) went unnoticed"; exit 1; fi
	@grep -E "$(3)" $(IR_SELFTEST)/$(1).log || { \
	  echo "ir-drop-selftest: $(1) failed for another reason"; cat $(IR_SELFTEST)/$(1).log; exit 1; }
endef

ir-drop-selftest:
	@for session in $(IR_SESSIONS); do test -s $(IR_DIR)/$$session.rows || { \
	  echo "ir-drop-selftest: $(IR_DIR)/$$session.rows is missing, run ir-drop first"; exit 1; }; done
	rm -rf $(IR_SELFTEST) && mkdir -p $(IR_SELFTEST)
	for session in $(IR_SESSIONS); do \
	  awk -F'\t' -v OFS='\t' 'FNR > 1 && $$1 == "lane" { $$4 = "6.00" } FNR > 1 && $$1 == "top" { $$4 = "3.00" } { print }' \
	    $(IR_DIR)/$$session.rows > $(IR_SELFTEST)/good_$$session.rows; done
	python3 checks/ir_drop.py sum $(IR_GOOD_ROWS) > $(IR_SELFTEST)/good.log || { \
	  echo "ir-drop-selftest: the sum failed on rows within the limits"; cat $(IR_SELFTEST)/good.log; exit 1; }
	awk -F'\t' -v OFS='\t' '$$3 == "VDD" { $$4 = "13.00" } { print }' $(IR_SELFTEST)/good_lane_func.rows > $(IR_SELFTEST)/lane_over.rows
	$(call ir_must_fail,lane_over,$(subst good_lane_func,lane_over,$(IR_GOOD_ROWS)),func VDD: .* lane 2.06% against 2%)
	awk -F'\t' -v OFS='\t' '$$3 == "VSS" { $$4 = "7.00" } { print }' $(IR_SELFTEST)/good_top_shift.rows > $(IR_SELFTEST)/top_over.rows
	$(call ir_must_fail,top_over,$(subst good_top_shift,top_over,$(IR_GOOD_ROWS)),shift VSS: .* top 1.11% against 1%)
	awk -F'\t' -v OFS='\t' '$$3 == "VSS" { $$4 = "n/a" } { print }' $(IR_SELFTEST)/good_top_func.rows > $(IR_SELFTEST)/unread.rows
	$(call ir_must_fail,unread,$(subst good_top_func,unread,$(IR_GOOD_ROWS)),unparsed row)
	$(call ir_must_fail,missing,$(subst good_top_func,missing,$(IR_GOOD_ROWS)),no result in .*missing.rows)
	python3 checks/ir_drop.py sources signoff/iris_vpu.toml -o $(IR_SELFTEST)/bumps --bumps 1
	$(call ir_session,top,func,$(IR_SELFTEST)/bumps,$(IR_SELFTEST)/one_bump.rows)
	$(call ir_must_fail,one_bump,$(subst good_top_func,one_bump,$(IR_GOOD_ROWS)),func VDD: .* top [0-9.]+% against 1%)
	@awk -F'\t' 'FNR == 1 { file++ } $$3 == "VDD" { drop[file] = $$4 } \
	  END { printf "top func VDD: %s mV from every bump, %s mV from one\n", drop[1], drop[2]; exit !(drop[2] > 5 * drop[1]) }' \
	  $(IR_DIR)/top_func.rows $(IR_SELFTEST)/one_bump.rows || { \
	  echo "ir-drop-selftest: one bump left the drop nearly as it was"; exit 1; }
	@echo "ir-drop-selftest: pass (rows within the limits passed, and the sum failed on all five)"

# register activity of the FMA stream, from a dump of every register in the bench's workload run
WORKLOAD_VCD ?= $(SIM_BUILD)/workload.vcd
WORKLOAD_LOG ?= $(SIM_BUILD)/workload.log

ir-activity: workload-dump
	python3 checks/ir_drop.py activity $(WORKLOAD_VCD) --log $(WORKLOAD_LOG) \
	  --lane $(LANE_RESULTS)/6_final.v --top $(TOP_RESULTS)/6_final.v -o $(IR_ACTIVITY)

.PHONY: ir-drop ir-drop-selftest ir-activity

# every level to GDS and through its sign-off, then the project's checks on the final layouts
.PHONY: signoff signoff-levels

# The top's sign-off reads the lane's finished run, so it starts once that has passed, while the
# top's back end runs beside the lane's sign-off (make -j 2 signoff).
signoff-levels: lane-signoff top-back-gds
	$(MAKE) --no-print-directory top-back-signoff

signoff: signoff-levels
	$(MAKE) --no-print-directory flat-timing clock-check slvt-share ir-drop utilization spare-cells TOP_BUILD=$(TOP_FINAL_BUILD) FLAT_STAGE=final
	$(MAKE) --no-print-directory scan-sim TOP_BUILD=$(TOP_FINAL_BUILD) SCAN_STAGE=6_final
	$(MAKE) --no-print-directory reset-test-gates

# hand-off reports
include reports.mk

# checks of the hand-off views
include views.mk
