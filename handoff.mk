# Yecla-LRR hand-off views and their checks

# The pins stage reads the pin order, so a newer pin order redoes it and every later stage.
PIN_ORDER := flow/pin_order.txt
$(FLOW_DIR)/2_pins.odb: $(PIN_ORDER)

# hand-off views: abstract, netlist and parasitics, then constraints by mode and a timing view of each corner in
# a session of its own
HANDOFF := $(FLOW_DIR)/handoff$(VIEW_SET)
export FLOW_HANDOFF := $(HANDOFF)
VIEW_CORNERS := slow fast
# A path that starts at the root, or a sourced file, would tie the constraints to this machine.
MACHINE_PATH := (^|[[:space:]{"[])/[[:alnum:]_.]|^[[:space:]]*source[[:space:]]

$(eval $(call stamp,handoff$(VIEW_SET),$(LAYOUT_SCRIPTS) flow/handoff.tcl flow/timing_view.tcl constraints/shift.sdc constraints/reset_withdrawal.sdc $(FLOW_EXTRA_SDC),$(FLOW_DIR)/$(FINAL).odb))
$(HANDOFF)/handoff.ok: $(STAMPS)/handoff$(VIEW_SET).hash
	@rm -rf $(HANDOFF)
	$(call layout,handoff)
	@for corner in $(VIEW_CORNERS); do \
	    echo "layout: timing view, $$corner corner"; \
	    VIEW_CORNER=$$corner $(LAYOUT) flow/timing_view.tcl > $(LOGS)/timing_view_$$corner.log 2>&1 \
	        || { tail -30 $(LOGS)/timing_view_$$corner.log; exit 1; }; \
	done
	@if grep -n -E '$(MACHINE_PATH)' $(HANDOFF)/*.sdc; then echo "handoff: the constraints above name a path"; exit 1; fi
	@ls $(HANDOFF)
	@touch $@

handoff: $(FLOW_DIR)/$(TOP)$(VIEW_SET).gds $(HANDOFF)/handoff.ok

# checks of the hand-off views
.PHONY: check-views check-views-bad check-view-pins check-view-pins-bad check-view-timing check-view-timing-bad \
	check-view-gds check-view-gds-bad check-view-supply check-view-supply-bad check-view-arcs check-view-arcs-bad

check-views: check-view-pins check-view-timing check-view-arcs check-view-gds check-view-supply
check-views-bad: check-view-pins-bad check-view-timing-bad check-view-arcs-bad check-view-gds-bad check-view-supply-bad

# pins of the abstract and the routed layout against the netlist and the pin order
VIEW_DEF ?= $(FLOW_DIR)/$(FINAL).def
VIEW_ORDER ?= $(PIN_ORDER)
check-view-pins:
	@python3 checks/view_pins.py --lef $(HANDOFF)/$(TOP).lef --def $(VIEW_DEF) --netlist $(HANDOFF)/$(TOP).v \
	    --order $(VIEW_ORDER)

check-view-pins-bad:
	$(call expect_failure,check-view-pins,check-view-pins VIEW_ORDER=tests/cases/pin_order_swapped.txt,^FAIL abstract west)

# each timing view against the flat block at its corner
VIEW_MODELS ?= $(HANDOFF)
VIEW_TIMING = $(CHECKS)/view_timing
check-view-timing:
	@mkdir -p $(VIEW_TIMING)
	@for corner in $(VIEW_CORNERS); do \
	    for step in flat model; do \
	        echo "view timing: $$corner corner, $$step"; \
	        VIEW_CORNER=$$corner VIEW_STEP=$$step VIEW_HANDOFF=$(HANDOFF) VIEW_MODEL=$(VIEW_MODELS)/$(TOP)_$$corner.lib \
	            VIEW_REPORT=$(VIEW_TIMING)/$$corner.rpt sta -no_init -no_splash -threads $(CHECK_THREADS) -exit \
	            checks/view_timing.tcl > $(VIEW_TIMING)/$$corner.$$step.log 2>&1; status=$$?; \
	        grep -E '^(PASS|FAIL) |^view timing' $(VIEW_TIMING)/$$corner.$$step.log; \
	        if [ $$status -ne 0 ]; then \
	            grep -q FAIL $(VIEW_TIMING)/$$corner.$$step.log || { tail -5 $(VIEW_TIMING)/$$corner.$$step.log; echo "view timing: session stopped"; }; \
	            exit 1; \
	        fi; \
	    done; \
	done

# arcs of the core reset's withdrawal in each timing view
VIEW_ARC_MODELS ?= $(foreach corner,$(VIEW_CORNERS),$(VIEW_MODELS)/$(TOP)_$(corner).lib)
check-view-arcs:
	@python3 checks/view_arcs.py compare --lib $(VIEW_ARC_MODELS)

check-view-arcs-bad:
	@mkdir -p $(CHECKS)/view_arcs_bad
	@python3 checks/view_arcs.py strip --lib $(HANDOFF)/$(TOP)_slow.lib --output $(CHECKS)/view_arcs_bad/$(TOP)_slow.lib
	$(call expect_failure,check-view-arcs,check-view-arcs VIEW_ARC_MODELS=$(CHECKS)/view_arcs_bad/$(TOP)_slow.lib,^FAIL .*cand_ready has no arc from core_rst_n)

# The bad view is the slow one written from constraints without the aging derate.
VIEW_BAD = $(CHECKS)/view_timing_bad
check-view-timing-bad:
	@mkdir -p $(VIEW_BAD) $(LOGS)
	@echo "layout: timing view, slow corner, without aging"
	@VIEW_CORNER=slow VIEW_FUNC_SDC=tests/cases/func_no_aging.sdc VIEW_OUT=$(VIEW_BAD) \
	    $(LAYOUT) flow/timing_view.tcl > $(LOGS)/timing_view_bad.log 2>&1 || { tail -30 $(LOGS)/timing_view_bad.log; exit 1; }
	$(call expect_failure,check-view-timing,check-view-timing VIEW_CORNERS=slow VIEW_MODELS=$(VIEW_BAD) VIEW_TIMING=$(VIEW_BAD),^FAIL aging)

# outline and pins of the GDS against the abstract
VIEW_LEF ?= $(HANDOFF)/$(TOP).lef
VIEW_PYTHON := $(or $(PYTHON_EXE),python3)
check-view-gds:
	@$(VIEW_PYTHON) checks/view_gds.py compare --gds $(FLOW_DIR)/$(TOP).gds --lef $(VIEW_LEF)

check-view-gds-bad:
	@mkdir -p $(CHECKS)/view_gds_bad
	@$(VIEW_PYTHON) checks/view_gds.py move-pin --lef $(HANDOFF)/$(TOP).lef --pin cand_valid \
	    --output $(CHECKS)/view_gds_bad/$(TOP).lef
	$(call expect_failure,check-view-gds,check-view-gds VIEW_LEF=$(CHECKS)/view_gds_bad/$(TOP).lef,^FAIL cand_valid)

# netlist with supply pins against the routed layout and the hand-off netlist
VIEW_SUPPLY ?= $(HANDOFF)/$(TOP)_supply.v
check-view-supply:
	@python3 checks/view_supply.py compare --supply $(VIEW_SUPPLY) --netlist $(HANDOFF)/$(TOP).v --def $(VIEW_DEF) \
	    --lef $(TECH_LEFS) $(MACRO_LEFS)

# The bad netlist has the VNB pin of one cell on VDD.
check-view-supply-bad:
	@mkdir -p $(CHECKS)/view_supply_bad
	@python3 checks/view_supply.py break --netlist $(HANDOFF)/$(TOP)_supply.v \
	    --output $(CHECKS)/view_supply_bad/$(TOP)_supply.v
	$(call expect_failure,check-view-supply,check-view-supply VIEW_SUPPLY=$(CHECKS)/view_supply_bad/$(TOP)_supply.v,^FAIL supply pins)
