# Tool commands of the flow

SYNTHESIS_EXE := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
EQUIVALENCE_EXE := eqcheck

# Layout steps that need the router's own commands, which the flow's hooks source
export LAYOUT_PROCS := $(abspath tools/layout_procs.tcl)

# Synthesis of $(LEVEL) into $(SYNTH_DIR)
define synthesize
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(LEVEL) \
	SYNTH_OUT=$(abspath $(SYNTH_DIR)) \
	SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
	SYNTH_BLACKBOXES='$(BLACKBOXES)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_CLOCK_GATE='$(CLOCK_GATE)' \
	SYNTH_GATE_MAX_BITS='$(SYNTH_GATE_MAX_BITS)' \
	SYNTH_RESETS='$(RESETS)' \
	SYNTH_SDC=$(abspath $(SDC)) \
	SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	SYNTH_RTL='$(abspath $(RTL))' \
	$(SYNTHESIS_EXE) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
endef

# Stages of the layout flow, run by the stock make flow on the layout tool
define layout_flow
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
	  -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(LEVEL_NAME)/config.mk) \
	  WORK_HOME=$(abspath $(FLOW_WORK)) \
	  SDC_FILE=$(abspath $(FLOW_SDC)) \
	  OPENROAD_EXE=$(LAYOUT_EXE) \
	  NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	  $(1)
endef

# A layout script on one database: $(1) script, $(2) database, $(3) log
define layout_script
	LAYOUT_DB=$(abspath $(2)) \
	LAYOUT_SDC=$(abspath $(STAGE_SDC)) \
	LAYOUT_LIBS='$(STAGE_LIBS) $(MACRO_LIBS)' \
	LAYOUT_RCX=$(PLATFORM_DIR)/rcx_patterns.rules \
	LAYOUT_DESIGN=$(LEVEL) \
	LAYOUT_RC=$(PLATFORM_DIR)/setRC.tcl \
	LAYOUT_OUT=$(abspath $(B)) \
	LAYOUT_STAGE=$(STAGE_NAME) \
	LAYOUT_LAYERS=$(ROUTING_LAYERS) \
	$(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES) $(1) 2>&1 | tee $(3)
endef

# Equivalence of a layout's netlist and the RTL, with scan held off:
# $(1) database, $(2) folder
define prove_equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTHESIS_EXE) ref --top $(LEVEL) -I rtl \
	  $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  $(foreach box,$(BLACKBOXES),--blackbox $(box)) \
	  --remove-port scan_out --findings $(2)/in/ref.findings \
	  -o $(2)/in/ref.v $(RTL) 2>&1 | tee $(2)/ref.log
	cp -r $(SYNTH_DIR)/hints $(2)/in/hints
	EQUIV_NETLIST=$(abspath $(2))/in/net.v \
	  $(call layout_script,tools/equiv_netlist.tcl,$(1),$(2)/netlist.log)
	LEVEL=$(LEVEL) \
	EQUIV_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	EQUIV_THREADS=$(NUM_CORES) \
	  tclsh tools/equiv_job.tcl > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQUIVALENCE_EXE) --config job.yaml 2>&1 | tee eqcheck.log
endef
