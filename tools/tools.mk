SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
THREADS := 4

# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,BLACK_BOXES)
define synthesize
	mkdir -p $(2)
	$(SYNTH) tools/synth.tcl $(1) $(2) $(3) "$(5)" $(4) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040" $(2)/synth.log
endef

# $(call flow,CONFIG,WORK_DIR,TARGETS): the layout flow's own make, with the router's executable
# Its stages run one after another, also under make -j, since each reads the one before.
define flow
	$(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
	  WORK_HOME=$(abspath $(2)) OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(THREADS) $(3)
endef

# $(call layout_script,SCRIPT,LOG,VARIABLES): one session of the router on a script
define layout_script
	env $(3) $(PNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { grep -E "^(FAIL|Error)" $(2) || tail -20 $(2); exit 1; }
endef

ASAP7_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SS := $(foreach vt,R L SL,$(wildcard $(addprefix $(ASAP7_LIBERTY)/asap7sc7p5t_,$(addsuffix _$(vt)VT_SS_nldm_*,AO INVBUF OA SIMPLE SEQ)))) \
  $(ASAP7_LIBERTY)/fakeram_256x64.lib
comma := ,

# $(call equivalence,WORK_DIR,TOP,NETLIST,STAGES,SOURCES): the netlist against the RTL, scan held off
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
define equivalence
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
	$(SYNTH) ref --top $(2) $(addprefix --lib ,$(LIBERTY_SS)) --remove-port scan_out \
	  --findings $(1)/ref/findings.txt -o $(1)/ref/$(2).v $(5) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	python3 tools/strip_ports.py $(3) $(1)/net/$(2).v scan_out
	cp -r $(4) $(1)/stages
	sed -e "s|TOP|$(2)|g" -e "s|LIBERTY|$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBERTY_SS),'$(lib)'))|" tools/equiv.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -3 $(1)/run.log
endef

# $(call view_header,FILE,LINE): a hand-off view with the router's own first line replaced by LINE
# The line names the tool and its build, which would differ between machines with the same layout.
define view_header
	sed -i -e '1i $(2)' -e '1{/^\(#\|\/\*\) generated-by: $(PNR) /d}' $(1)
endef
