# Synthesis, layout and equivalence commands

LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit

# procedures that the layout scripts call where OpenROAD has no command of its own
export LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)

# synthesis
# gatesyn infers no clock gate below the RTL's instantiated gates when the whole block is built at once: its
# reset analysis does not follow the core reset out of the synchronizer (SEQ-011 counts none of those
# registers). Built alone, with its reset on a port, a unit gets them, so the setup and merge units are
# built first and the block is built with their netlists in place of their RTL, kept whole and written flat.
SYNTH_DIR := $(FLOW_DIR)/synth
UNIT_DIR := $(SYNTH_DIR)/units
SYNTH_GATING := -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits $(GATE_MIN_BITS) -max_bits $(GATE_MAX_BITS)
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk flow/unit_counts.py flow/unit_netlist.py $(FLOW_SDC) \
	$(foreach unit,$(SYNTH_UNITS),constraints/units/$(unit).sdc) $(RTL_LIST) $(RTL_FILES)
SYNTH_ENV = SYNTH_THREADS=$(THREADS) SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_MACRO_LEFS="$(MACRO_LEFS)" \
	TECH_LEFS="$(TECH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_GATING="$(SYNTH_GATING)"

define synth_unit
	@echo "synthesis: unit $(1)"
	@printf '%s\n' rtl/lrr_clock_gate.sv $(UNIT_RTL_$(1)) > $(UNIT_DIR)/$(1).f
	@$(SYNTH_ENV) SYNTH_TOP=$(1) SYNTH_OUT=$(UNIT_DIR)/$(1) SYNTH_FILES=$(UNIT_DIR)/$(1).f \
	    SYNTH_SDC=constraints/units/$(1).sdc SYNTH_KEEP= gatesyn tools/synth.tcl > $(LOGS)/synth_$(1).log 2>&1 \
	    || { tail -30 $(LOGS)/synth_$(1).log; exit 1; }
	@grep -E "SEQ-011|FLOW-040" $(LOGS)/synth_$(1).log
	@python3 flow/unit_netlist.py $(lastword $(UNIT_RTL_$(1))) $(UNIT_DIR)/$(1)/$(1).v $(UNIT_DIR)/$(1).v

endef

$(FLOW_NETLIST): $(STAMPS)/synth.hash
	@rm -rf $(UNIT_DIR)
	@mkdir -p $(UNIT_DIR) $(LOGS)
	@date +%s > $(UNIT_DIR)/start
	$(foreach unit,$(SYNTH_UNITS),$(call synth_unit,$(unit)))
	@echo "synthesis: $(TOP) with the units' netlists"
	@printf '%s\n' $(filter-out $(foreach unit,$(SYNTH_UNITS),$(UNIT_RTL_$(unit))),$(RTL_FILES)) \
	    $(foreach unit,$(SYNTH_UNITS),$(UNIT_DIR)/$(unit).v) > $(UNIT_DIR)/$(TOP).f
	@$(SYNTH_ENV) SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_FILES=$(UNIT_DIR)/$(TOP).f SYNTH_SDC=$(FLOW_SDC) \
	    SYNTH_KEEP="$(SYNTH_UNITS)" gatesyn tools/synth.tcl > $(LOGS)/synth.log 2>&1 \
	    || { tail -30 $(LOGS)/synth.log; exit 1; }
	@echo "synth $$(( $$(date +%s) - $$(cat $(UNIT_DIR)/start) )) s" >> $(LOGS)/times.txt
	@grep -E "FLOW-040|SEQ-011|Warning" $(LOGS)/synth.log || true
	@python3 flow/unit_counts.py $@ $(SLOW_LIB) $(SYNTH_DIR)/unit_counts.rpt

# equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so each proof runs in the real folder
# with its inputs one level down. Each unit built apart is proved against its RTL with its own hints. The
# placed netlist is then proved against a reference in which the units' netlists stand in for their RTL, with
# the block's hints. Proved in one step against the RTL alone, with the block's hints only, the search had
# no answer after 45 minutes. Scan outputs come off both sides, and scan_en is held at 0.
EQUIV_DIR = $(realpath $(FLOW_DIR))/equiv
comma := ,
space := $(subst ,, )
EQUIV_INPUTS := tools/tools.mk tools/equiv_netlist.py $(RTL_LIST) $(RTL_FILES)
EQUIV_LIBS = $(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(abspath $(MACRO_LIBS)),'$(lib)'))

# Prove one design: folder, top, clocks, reference file list, candidate netlist, hint folders.
define prove_equal
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	@echo "equivalence: $(2) against its reference"
	@gatesyn ref --top $(2) --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	    $(if $(filter $(TOP),$(2)),--remove-port scan_out) --findings $(EQUIV_DIR)/$(1)/in/findings.txt \
	    -o $(EQUIV_DIR)/$(1)/in/ref.v -f $(4) > $(LOGS)/equiv_ref_$(1).log 2>&1 \
	    || { tail -20 $(LOGS)/equiv_ref_$(1).log; exit 1; }
	@$(if $(filter $(TOP),$(2)),python3 tools/equiv_netlist.py $(5) $(EQUIV_DIR)/$(1)/in/net.v scan_out,cp $(5) $(EQUIV_DIR)/$(1)/in/net.v)
	@$(foreach hints,$(6),cp -r $(hints) $(EQUIV_DIR)/$(1)/in/$(notdir $(hints));)
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(2)'" \
	    "verilog_design2_top: '$(2)'" \
	    "liberty_files: [$(EQUIV_LIBS)]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(3),'$(clock)'))]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: [$(subst $(space),$(comma) ,$(foreach hints,$(6),'in/$(notdir $(hints))'))]" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(EQUIV_DIR)/$(1)/job.yaml
	@start=$$(date +%s); \
	cd $(EQUIV_DIR)/$(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; cd - > /dev/null; \
	echo "equiv $(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt; \
	tail -2 $(EQUIV_DIR)/$(1)/run.log | cut -c 1-240; \
	if [ $$status -ne 0 ]; then echo "equivalence: $(2) not proved (exit $$status)"; exit 1; fi

endef

unit_hints = $(UNIT_DIR)/$(1)/stages $(UNIT_DIR)/$(1)/hints
block_hints := $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints

$(FLOW_DIR)/equiv.ok: $(STAMPS)/equiv.hash
	@rm -rf $(EQUIV_DIR) $@
	$(foreach unit,$(SYNTH_UNITS),$(call prove_equal,$(unit),$(unit),clk,$(UNIT_DIR)/$(unit).f,$(UNIT_DIR)/$(unit)/$(unit).v,$(call unit_hints,$(unit))))
	$(call prove_equal,block,$(TOP),core_clk hclk,$(UNIT_DIR)/$(TOP).f,$(FLOW_DIR)/6_place.v,$(block_hints))
	@touch $@

# simulator for the checks
# Each run takes a file list with the kit's cell models and defines, compiles and runs at once in four states,
# and exits non-zero on an error.
CHECK_SIMULATE = poppy sim --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS)

# simulator for the power census's workload run on the synthesized netlist, from drawn register values
CENSUS_SIMULATE = poppy sim --timescale 1ns/1ps --seed 1 --threads $(THREADS) -initreg random:1

# the project's synthesis, layout, simulation and equivalence tools must be installed
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is missing"; exit 1; }; \
	done
	@echo "tools: synthesis, layout, simulation and equivalence tools found"
