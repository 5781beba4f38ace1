# Synthesis, layout and equivalence commands

LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit

# procedures that the layout scripts call where OpenROAD has no command of its own
export LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)

# synthesis
SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk flow/unit_counts.py $(FLOW_SDC) $(RTL_LIST) $(RTL_FILES)

$(FLOW_NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@echo "synthesis: $(words $(RTL_FILES)) sources, $(THREADS) threads"
	@start=$$(date +%s); \
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_FILES=$(RTL_LIST) SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_MACRO_LEFS="$(MACRO_LEFS)" TECH_LEFS="$(TECH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" gatesyn tools/synth.tcl > $(LOGS)/synth.log 2>&1 \
	    || { tail -30 $(LOGS)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
	@grep -E "FLOW-040|Warning" $(LOGS)/synth.log || true
	@python3 flow/unit_counts.py $@ $(SLOW_LIB) $(SYNTH_DIR)/unit_counts.rpt

# equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one level down. Scan outputs come off both sides, and scan_en is held at 0.
EQUIV_DIR = $(realpath $(FLOW_DIR))/equiv
comma := ,
space := $(subst ,, )
EQUIV_INPUTS := tools/tools.mk tools/equiv_netlist.py $(RTL_LIST) $(RTL_FILES)

$(FLOW_DIR)/equiv.ok: $(STAMPS)/equiv.hash
	@rm -rf $(EQUIV_DIR) $@
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: placed netlist against the RTL"
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@gatesyn ref --top $(TOP) --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt \
	    -o $(EQUIV_DIR)/in/ref.v -f $(RTL_LIST) > $(LOGS)/equiv_ref.log 2>&1 || { tail -20 $(LOGS)/equiv_ref.log; exit 1; }
	@python3 tools/equiv_netlist.py $(FLOW_DIR)/6_place.v $(EQUIV_DIR)/in/net.v scan_out
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(abspath $(MACRO_LIBS)),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'hclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(EQUIV_DIR)/job.yaml
	@start=$$(date +%s); \
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; cd - > /dev/null; \
	echo "equiv $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt; \
	tail -5 $(EQUIV_DIR)/run.log; \
	if [ $$status -ne 0 ]; then echo "equivalence: not proved (exit $$status)"; exit 1; fi
	@touch $@

# simulator for the checks
# Each run takes a file list with the kit's cell models and defines, compiles and runs at once in four states,
# and exits non-zero on an error.
CHECK_SIMULATE = poppy sim --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS)

# the project's synthesis, layout, simulation and equivalence tools must be installed
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is missing"; exit 1; }; \
	done
	@echo "tools: synthesis, layout, simulation and equivalence tools found"
