# Yecla-LRR build

SHELL := /bin/bash
TOP := yecla_lrr

# Results of placement depend on the thread count, so it stays fixed.
override THREADS := 8

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := build/flow
export FLOW_VIEWS := $(FLOW_DIR)/views
export FLOW_NETLIST := $(FLOW_DIR)/synth/$(TOP).v
export FLOW_SDC := constraints/func.sdc
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs

RTL_LIST := rtl/$(TOP).f
RTL_FILES = $(shell sed -e 's://.*::' $(RTL_LIST) 2>/dev/null)

# kit views
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEFS := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LIBS := $(foreach sram,$(SRAMS),$(FLOW_VIEWS)/$(sram).lib)
MACRO_LEFS := $(foreach sram,$(SRAMS),$(FLOW_VIEWS)/$(sram).lef)

# cells left out
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
# Enable flip-flops become sedfxtp under scan, which costs twice the delay of a plain scan flip-flop and a mux.
SYNTH_DONT_USE := sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# units built apart, each with the RTL files that only it reads
SYNTH_UNITS := lrr_setup lrr_merge
UNIT_RTL_lrr_setup := rtl/lrr_multiplier.sv rtl/lrr_divider.sv rtl/lrr_setup_start.sv rtl/lrr_setup.sv
UNIT_RTL_lrr_merge := rtl/lrr_merge.sv

# Inferred clock gates take register groups of 4 to 8 bits that share an enable.
GATE_MIN_BITS := 4
GATE_MAX_BITS := 8

# log patterns that stop the flow
SDC_UNMATCHED := STA-036[0-9]|does nothing: one of its lists is empty
UNCONSTRAINED := unconstrained endpoint

.PHONY: all views synth floorplan place report picture early equiv check-floorplan check-floorplan-bad \
	check-design-list check-units-input check-units-setup-merge check-units-setup-merge-bad signoff-design ci clean FORCE \
	spares clock groute decaps route eco gds handoff layout-picture signoff-targets signoff signoff-run fix
.DELETE_ON_ERROR:

all: report picture

include tools/tools.mk

# Write a content stamp. Its date moves only when the hash of the listed files changes, so a stage is redone
# when the content of its inputs changes and not when they are merely touched.
define stamp
$(STAMPS)/$(1).hash: $(3) FORCE
	@mkdir -p $(STAMPS)
	@{ echo "threads $(THREADS)"; sha256sum $(2) $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run one layout stage, keep its log and time, and stop on a constraint that matches nothing.
define layout
	@mkdir -p $(LOGS)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
	@if grep -E '$(SDC_UNMATCHED)' $(LOGS)/$(1).log; then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# SRAM views
$(eval $(call stamp,views,flow/sram_views.py))
$(FLOW_VIEWS)/views.ok: $(STAMPS)/views.hash
	@python3 flow/sram_views.py $(FLOW_VIEWS)
	@touch $@

views: $(FLOW_VIEWS)/views.ok

# synthesis, in tools/tools.mk
$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(FLOW_VIEWS)/views.ok))
synth: $(FLOW_NETLIST)

# layout stages
FLOW_COMMON := flow/setup.tcl $(FLOW_SDC)

$(eval $(call stamp,floorplan,$(FLOW_COMMON) flow/floorplan.tcl,$(FLOW_NETLIST) $(FLOW_VIEWS)/views.ok))
$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call layout,floorplan)
	@sed -n '/^Die derivation/,/^  die /p' $(LOGS)/floorplan.log

$(eval $(call stamp,pins,$(FLOW_COMMON) flow/pins.tcl flow/pin_order.txt,$(FLOW_DIR)/1_floorplan.odb))
$(FLOW_DIR)/2_pins.odb: $(STAMPS)/pins.hash
	$(call layout,pins)

$(eval $(call stamp,pdn,$(FLOW_COMMON) flow/pdn.tcl,$(FLOW_DIR)/2_pins.odb))
$(FLOW_DIR)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(call layout,pdn)

$(eval $(call stamp,scan_swap,$(FLOW_COMMON) flow/scan_swap.tcl,$(FLOW_DIR)/3_pdn.odb))
$(FLOW_DIR)/4_scan.odb: $(STAMPS)/scan_swap.hash
	$(call layout,scan_swap)
	@grep "^scan swap" $(LOGS)/scan_swap.log

$(eval $(call stamp,place,$(FLOW_COMMON) flow/place.tcl,$(FLOW_DIR)/4_scan.odb))
$(FLOW_DIR)/5_global.odb: $(STAMPS)/place.hash
	$(call layout,place)

$(eval $(call stamp,scan_stitch,$(FLOW_COMMON) flow/scan_stitch.tcl,$(FLOW_DIR)/5_global.odb))
$(FLOW_DIR)/6_place.odb: $(STAMPS)/scan_stitch.hash
	$(call layout,scan_stitch)
	@grep "^scan stitch" $(LOGS)/scan_stitch.log

$(FLOW_DIR)/6_place.def $(FLOW_DIR)/6_place.v: $(FLOW_DIR)/6_place.odb

# spare cells in free space, with no placed cell moved
$(eval $(call stamp,spares,$(FLOW_COMMON) flow/spares.tcl,$(FLOW_DIR)/6_place.odb))
$(FLOW_DIR)/6_spares.odb: $(STAMPS)/spares.hash
	$(call layout,spares)
	@grep "^spares: [0-9]" $(LOGS)/spares.log

floorplan: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/6_place.odb
spares: $(FLOW_DIR)/6_spares.odb

# placed timing, failing on an unconstrained endpoint
$(eval $(call stamp,report,$(FLOW_COMMON) flow/report.tcl,$(FLOW_DIR)/6_place.odb))
$(FLOW_DIR)/reports/placed_summary.txt: $(STAMPS)/report.hash
	$(call layout,report)
	@if grep -i '$(UNCONSTRAINED)' -A20 $(LOGS)/report.log; then echo "report: unconstrained endpoints"; exit 1; fi
	@cat $@

report: $(FLOW_DIR)/reports/placed_summary.txt

# picture of the placed layout, drawn by OpenROAD from the DEF
$(eval $(call stamp,picture,flow/picture.tcl,$(FLOW_DIR)/6_place.def))
$(FLOW_DIR)/reports/placed.png: $(STAMPS)/picture.hash
	@mkdir -p $(FLOW_DIR)/reports
	@start=$$(date +%s); \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_place.def PICTURE=$@ \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }; \
	echo "picture $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
	@echo "picture: $@"

picture: $(FLOW_DIR)/reports/placed.png

# clock trees and routing
LAYOUT_SCRIPTS := $(FLOW_COMMON) flow/corners.tcl tools/layout_hooks.tcl

$(eval $(call stamp,clock,$(LAYOUT_SCRIPTS) flow/clock.tcl,$(FLOW_DIR)/6_spares.odb))
$(FLOW_DIR)/7_clock.odb: $(STAMPS)/clock.hash
	$(call layout,clock)
	@grep -E "^clock:" $(LOGS)/clock.log

$(eval $(call stamp,groute,$(LAYOUT_SCRIPTS) flow/trunk_wiring.tcl flow/groute.tcl,$(FLOW_DIR)/7_clock.odb))
$(FLOW_DIR)/8_groute.odb: $(STAMPS)/groute.hash
	$(call layout,groute)
	@grep -E "^(global route|trunk wiring):" $(LOGS)/groute.log

$(FLOW_DIR)/8_groute.guide: $(FLOW_DIR)/8_groute.odb

# decoupling capacitors in free sites, after the last repair and before detailed routing
$(eval $(call stamp,decaps,$(LAYOUT_SCRIPTS) flow/decaps.tcl,$(FLOW_DIR)/8_groute.odb))
$(FLOW_DIR)/8_decaps.odb: $(STAMPS)/decaps.hash
	$(call layout,decaps)
	@grep -E "^decaps: [0-9]" $(LOGS)/decaps.log

$(eval $(call stamp,route,$(LAYOUT_SCRIPTS) flow/trunk_wiring.tcl flow/route.tcl checks/clock_trunks.py,$(FLOW_DIR)/8_decaps.odb))
$(FLOW_DIR)/8_route.odb: $(STAMPS)/route.hash
	$(call layout,route)
	@grep -E "^(detailed route|trunk wiring):" $(LOGS)/route.log

$(FLOW_DIR)/8_route.def $(FLOW_DIR)/8_route.v: $(FLOW_DIR)/8_route.odb

clock: $(FLOW_DIR)/7_clock.odb
groute: $(FLOW_DIR)/8_groute.odb
decaps: $(FLOW_DIR)/8_decaps.odb
route: $(FLOW_DIR)/8_route.odb

# ECO round on the routed layout, timed with the parasitics of an earlier sign-off (ECO_PARASITICS=FOLDER)
ECO_PARASITICS ?=
export ECO_PARASITICS
$(eval $(call stamp,eco,$(LAYOUT_SCRIPTS) flow/trunk_wiring.tcl flow/eco.tcl,$(FLOW_DIR)/8_route.odb $(wildcard $(ECO_PARASITICS)/*.spef)))
$(FLOW_DIR)/9_eco.odb: $(STAMPS)/eco.hash
	@if [ -z "$(ECO_PARASITICS)" ]; then echo "eco: give ECO_PARASITICS, the parasitics folder of a sign-off run"; exit 1; fi
	$(call layout,eco)
	@grep -E "^eco:" $(LOGS)/eco.log

$(FLOW_DIR)/9_eco.def $(FLOW_DIR)/9_eco.v: $(FLOW_DIR)/9_eco.odb

eco: $(FLOW_DIR)/9_eco.odb

# metal-only fix from spare cells on the routed layout
# The stage reconnects the spare cells that FIX_CELLS names, routes only the nets that it touches with every other
# wire held, and joins their wiring to the routed layout. FIX=1 makes its layout the final one, signed off with
# the configuration that SIGNOFF_CONFIG names and the constraints that FIX_SDC adds.
FIX ?=
export FIX_CELLS ?=
FIX_SDC ?=
export FIX_HOOKS := $(abspath tools/fix_hooks.tcl)
FIX_SCRIPTS := $(LAYOUT_SCRIPTS) tools/fix_hooks.tcl flow/fix.tcl flow/fix_splice.py flow/fix_load.tcl $(FIX_CELLS)
$(eval $(call stamp,fix,$(FIX_SCRIPTS),$(FLOW_DIR)/8_route.odb $(FLOW_DIR)/8_route.def))
$(FLOW_DIR)/10_fix.odb: $(STAMPS)/fix.hash
	@test -n "$(FIX_CELLS)" || { echo "fix: give FIX_CELLS, the script that names the fix's cells and connections"; exit 1; }
	$(call layout,fix)
	@grep -E "^fix:" $(LOGS)/fix.log
	@python3 flow/fix_splice.py --start $(FLOW_DIR)/8_route.def --patched $(FLOW_DIR)/10_fix_patched.def \
	    --routed $(FLOW_DIR)/10_fix_routed_nets.def --touched $(FLOW_DIR)/reports/fix_nets.txt \
	    --output $(FLOW_DIR)/10_fix.def --report $(FLOW_DIR)/reports/fix_splice.txt
	$(call layout,fix_load)
	@grep -E "^fix:" $(LOGS)/fix_load.log
	@rm -f $(FLOW_DIR)/10_fix_patched.def $(FLOW_DIR)/10_fix_routed_nets.def

$(FLOW_DIR)/10_fix.def $(FLOW_DIR)/10_fix.v: $(FLOW_DIR)/10_fix.odb

fix: $(FLOW_DIR)/10_fix.odb

# final layout: the fix's where FIX=1, the ECO round's where one is asked for
FINAL := $(if $(FIX),10_fix,$(if $(ECO_PARASITICS),9_eco,8_route))
export FLOW_FINAL := $(FINAL)
VIEW_SET := $(if $(FIX),_fix)
export FLOW_EXTRA_SDC := $(if $(FIX),$(FIX_SDC))

# GDS, streamed by KLayout from the final DEF with the cell and SRAM layouts
$(eval $(call stamp,gds$(VIEW_SET),flow/gds.py,$(FLOW_DIR)/$(FINAL).def))
$(FLOW_DIR)/$(TOP)$(VIEW_SET).gds: $(STAMPS)/gds$(VIEW_SET).hash
	@mkdir -p $(LOGS)
	@echo "gds: $(FINAL).def"
	@start=$$(date +%s); \
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/$(FINAL).def -rd gds_file=$@ > $(LOGS)/gds$(VIEW_SET).log 2>&1 \
	    || { tail -20 $(LOGS)/gds$(VIEW_SET).log; exit 1; }; \
	echo "gds$(VIEW_SET) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
	@grep "^gds:" $(LOGS)/gds$(VIEW_SET).log

gds: $(FLOW_DIR)/$(TOP)$(VIEW_SET).gds

include handoff.mk

# picture of the routed layout
$(eval $(call stamp,layout_picture$(VIEW_SET),flow/layout_picture.tcl,$(FLOW_DIR)/$(FINAL).def))
$(FLOW_DIR)/reports/layout$(VIEW_SET).png: $(STAMPS)/layout_picture$(VIEW_SET).hash
	@mkdir -p $(FLOW_DIR)/reports
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/$(FINAL).def PICTURE=$@ \
	    openroad -no_init -no_splash -exit flow/layout_picture.tcl > $(LOGS)/layout_picture$(VIEW_SET).log 2>&1 \
	    || { tail -20 $(LOGS)/layout_picture$(VIEW_SET).log; exit 1; }
	@echo "picture: $@"

layout-picture: $(FLOW_DIR)/reports/layout$(VIEW_SET).png

# whole sign-off
# Every stage is rebuilt as its inputs require, up to the GDS and the hand-off views. The sign-off command runs
# first, in the func and shift modes, and the project's own checks after it, with the parasitics that it
# extracted from the routed layout at each corner: estimated from the placement, the clock slew on the wide
# trunk wires read up to 0.11 ns low. A check target that does not exist stops the run at once.
# SIGNOFF_ARGS=--record writes runs/signoff.csv from the run, for the record check of later runs.
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := check-scan-shift check-reset-x check-clock-slew check-clock-trunks check-spare-cells check-aging check-face-hot \
	check-floorplan report-gate-enable check-reset-withdrawal \
	check-views

signoff-targets:
	@for target in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory -q $$target > /dev/null 2>&1; \
	    if [ $$? -eq 2 ]; then echo "sign-off: there is no make target $$target"; exit 1; fi; \
	done

# Each project check runs in a make of its own, so that one that fails still leaves the others to run; the
# target fails at the end if the sign-off or any of them failed. Without the extracted parasitics, as after a
# sign-off that stopped early, the checks that read them fail.
SIGNOFF_PARASITICS = $(FLOW_DIR)/signoff$(VIEW_SET)/parasitics
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

signoff: signoff-targets $(FLOW_DIR)/$(TOP)$(VIEW_SET).gds $(HANDOFF)/handoff.ok
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=$$?; \
	echo "sign-off: project checks on $(FINAL) with the parasitics in $(SIGNOFF_PARASITICS)"; \
	failed=""; \
	for target in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$target CHECK_SPEF_DIR=$(SIGNOFF_PARASITICS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off: project checks failed:$$failed"; exit 1; fi; \
	exit $$status

signoff-run:
	@mkdir -p $(LOGS)
	@echo "sign-off: $(FINAL) in the func and shift modes with $(SIGNOFF_CONFIG)"
	@start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) -D final=$(FINAL) -j $(THREADS) $(SIGNOFF_ARGS) --out $(FLOW_DIR)/signoff$(VIEW_SET) \
	    > $(LOGS)/signoff$(VIEW_SET).log 2>&1; \
	status=$$?; echo "signoff$(VIEW_SET) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt; \
	tail -40 $(LOGS)/signoff$(VIEW_SET).log; exit $$status

# constraints and taps on the placed layout
EARLY_INPUTS := signoff/$(TOP).toml signoff/$(TOP).limits.toml design.json constraints/func.sdc constraints/shift.sdc
$(eval $(call stamp,early,$(EARLY_INPUTS),$(FLOW_DIR)/6_place.def))
$(FLOW_DIR)/early.ok: $(STAMPS)/early.hash
	@rm -f $@
	@echo "sign-off, early: constraints and taps on the placed DEF"
	@start=$$(date +%s); \
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(FLOW_DIR)/6_place.def --out $(FLOW_DIR)/early > $(LOGS)/early.log 2>&1; \
	    status=$$?; echo "early $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt; tail -3 $(LOGS)/early.log; exit $$status
	@touch $@

early: $(FLOW_DIR)/early.ok

# equivalence, in tools/tools.mk
$(eval $(call stamp,equiv,$(EQUIV_INPUTS),$(FLOW_DIR)/6_place.v $(FLOW_NETLIST)))
equiv: $(FLOW_DIR)/equiv.ok

# floorplan check, and the same check seen to fail on a bad floorplan
FLOORPLAN_CHECK = checks/floorplan_check.py
check-floorplan: $(FLOW_DIR)/6_place.def
	@python3 $(FLOORPLAN_CHECK) --def $(FLOW_DIR)/6_place.def --flow flow

check-floorplan-bad:
	@mkdir -p $(LOGS)
	@echo "floorplan check on tests/cases/bad_floorplan.def, which must fail"
	@if python3 $(FLOORPLAN_CHECK) --def tests/cases/bad_floorplan.def --flow flow > $(LOGS)/bad_floorplan.log 2>&1; then \
	    cat $(LOGS)/bad_floorplan.log; echo "floorplan check passed a bad floorplan"; exit 1; fi
	@grep FAIL $(LOGS)/bad_floorplan.log
	@echo "floorplan check failed the bad floorplan, as it must"

# design and bench, isolated from other sign-off runs
check-design-list:
	@python3 checks/design_files.py

signoff-design: check-design-list
	@echo "sign-off of design, bench, coverage and mutants"
	@signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(FLOW_DIR)/signoff-design

# input unit benches, the event lead recovery bench and its bad inputs among them
check-units-input:
	@bash tests/units/input/run.sh

# setup and merge behind a stalled result sink, at LANES 4 and 5 in both simulators
check-units-setup-merge:
	@bash tests/units/setup_merge/run.sh

# The same bench on a setup whose closing switch waits for the next full set's job must fail, and fail by
# the hang rather than by a build error.
check-units-setup-merge-bad:
	@echo "check-units-setup-merge: on a bad input, which must fail"
	@if SED=tests/cases/setup_switch_waits_for_job.sed OUT=build/setup_merge_bad NO_SIM=1 LANES_LIST=4 \
	    bash tests/units/setup_merge/run.sh; then \
	    echo "check-units-setup-merge: the bad input passed"; exit 1; fi
	@grep -q "hang:" build/setup_merge_bad/verilator4.log || \
	    { echo "check-units-setup-merge: the bad input failed without a hang"; exit 1; }
	@echo "check-units-setup-merge: failed the bad input by a hang, as it must"

# The sign-off of design and bench comes last, so that a failing bench still leaves the layout results.
ci: check-design-list report picture equiv early check-floorplan check-floorplan-bad check-formal check-formal-bad \
	check-formal-fix check-formal-fix-bad check-fix-splice-bad check-units-input check-units-setup-merge \
	check-units-setup-merge-bad signoff-design
	@echo "ci: all steps passed"

clean:
	rm -rf $(FLOW_DIR)

FORCE:

# checks beside the sign-off
CHECKS := build/checks
CHECK_THREADS := 3
export CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CHECK_PAIRS := $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(mode):$(corner)))

.PHONY: report-clock-cost checks checks-bad check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-rtl check-reset-x-netlist \
	check-reset-x-bad check-clock-slew check-clock-slew-bad check-clock-trunks check-clock-trunks-bad check-spare-cells \
	check-spare-cells-bad check-aging check-aging-bad check-face-hot check-face-hot-bad check-scan-shift-gate-bad check-scan-shift-spare-bad report-gate-enable \
	check-fix-splice check-fix-splice-bad check-reset-withdrawal check-reset-withdrawal-bad \
	report-gate-enable-bad report-power-census

checks: check-scan-shift check-reset-x check-clock-slew check-clock-trunks check-aging check-face-hot check-reset-withdrawal
checks-bad: check-scan-shift-bad check-scan-shift-gate-bad check-scan-shift-spare-bad check-reset-x-bad check-clock-slew-bad check-clock-trunks-bad \
	check-reset-withdrawal-bad \
	check-spare-cells-bad check-aging-bad check-face-hot-bad report-gate-enable-bad check-fix-splice-bad

# Run a check on a bad input in a make of its own. It must fail, and its log must show the expected finding.
define expect_failure
	@mkdir -p $(CHECKS)/bad
	@echo "$(1): on a bad input, which must fail"
	@if $(MAKE) --no-print-directory $(2) > $(CHECKS)/bad/$(1).log 2>&1; then \
	    cat $(CHECKS)/bad/$(1).log; echo "$(1): passed a bad input"; exit 1; fi
	@grep -E '$(3)' $(CHECKS)/bad/$(1).log || { tail -20 $(CHECKS)/bad/$(1).log; echo "$(1): failed for another reason"; exit 1; }
	@echo "$(1): failed the bad input, as it must"
endef

# The layout checks read the routed DEF once it exists, with the clocks propagated through the tree. Until then
# they read the placed DEF, on which the timing checks keep the clocks ideal. CHECK_SPEF_DIR names a folder of
# CORNER.spef files, such as the sign-off's parasitics; without it the wires are estimated from the placement.
ROUTED_DEF = $(FLOW_DIR)/$(or $(FINAL),8_route).def
CHECK_DEF ?= $(if $(wildcard $(ROUTED_DEF)),$(ROUTED_DEF),$(FLOW_DIR)/6_place.def)
CHECK_CLOCKS ?= $(if $(wildcard $(ROUTED_DEF)),propagated,ideal)
export CHECK_SPEF_DIR

# scan shift of the stitched netlist, the routed one once it exists
ROUTED_NETLIST = $(FLOW_DIR)/$(or $(FINAL),8_route).v
SCAN_NETLIST ?= $(if $(wildcard $(ROUTED_NETLIST)),$(ROUTED_NETLIST),$(FLOW_DIR)/6_place.v)
SCAN_OUT ?= $(CHECKS)/scan_shift

check-scan-shift:
	@python3 checks/scan_shift.py prepare --netlist $(SCAN_NETLIST) --stitch-log $(LOGS)/scan_stitch.log --out $(SCAN_OUT)
	@set -o pipefail; $(CHECK_SIMULATE) -f $(SCAN_OUT)/files.f --top scan_shift_tb 2>&1 | tee $(SCAN_OUT)/sim.log \
	    | grep --line-buffered '^scan shift' || { tail -20 $(SCAN_OUT)/sim.log; echo "scan shift: FAIL simulation stopped"; exit 1; }
	@python3 checks/scan_shift.py judge --out $(SCAN_OUT) --log $(SCAN_OUT)/sim.log

SCAN_BAD := check-scan-shift SCAN_NETLIST=$(CHECKS)/scan_shift_bad/broken.v SCAN_OUT=$(CHECKS)/scan_shift_bad
check-scan-shift-bad:
	@python3 checks/scan_shift.py break --netlist $(SCAN_NETLIST) --output $(CHECKS)/scan_shift_bad/broken.v
	$(call expect_failure,check-scan-shift,$(SCAN_BAD),^FAIL chain)

# scan shift with a spare flip-flop's scan enable on scan_en
SCAN_SPARE_BAD := check-scan-shift SCAN_NETLIST=$(CHECKS)/scan_shift_spare_bad/spare.v SCAN_OUT=$(CHECKS)/scan_shift_spare_bad
check-scan-shift-spare-bad:
	@python3 checks/scan_shift.py spare-on-scan-en --netlist $(SCAN_NETLIST) --output $(CHECKS)/scan_shift_spare_bad/spare.v
	$(call expect_failure,check-scan-shift-spare,$(SCAN_SPARE_BAD),FAIL spare flip-flop)

# scan shift with the test enable of one inferred clock gate tied low, which stops its registers
SCAN_GATE_BAD := check-scan-shift SCAN_NETLIST=$(CHECKS)/scan_shift_gate_bad/tied.v SCAN_OUT=$(CHECKS)/scan_shift_gate_bad
check-scan-shift-gate-bad:
	@python3 checks/scan_shift.py tie-gate --netlist $(SCAN_NETLIST) --output $(CHECKS)/scan_shift_gate_bad/tied.v
	$(call expect_failure,check-scan-shift-gate,$(SCAN_GATE_BAD),^FAIL chain)

# control outputs after reset from an unknown state, in the RTL and the synthesized netlist; with FIX=1 in the
# fix's routed netlist
RESET_RTL ?= $(RTL_LIST)
RESET_NETLIST ?= $(if $(FIX),$(FLOW_DIR)/10_fix.v,$(FLOW_NETLIST))
RESET_OUT ?= $(CHECKS)/reset_x

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	@python3 checks/reset_x.py prepare --rtl $(RESET_RTL) --out $(RESET_OUT)/rtl
	@status=0; $(CHECK_SIMULATE) -f $(RESET_OUT)/rtl/files.f --top reset_x_tb > $(RESET_OUT)/rtl/sim.log 2>&1 || status=$$?; \
	    python3 checks/reset_x.py judge --log $(RESET_OUT)/rtl/sim.log --status $$status

check-reset-x-netlist:
	@python3 checks/reset_x.py prepare --netlist $(RESET_NETLIST) --out $(RESET_OUT)/netlist
	@status=0; $(CHECK_SIMULATE) -f $(RESET_OUT)/netlist/files.f --top reset_x_tb > $(RESET_OUT)/netlist/sim.log 2>&1 \
	    || status=$$?; python3 checks/reset_x.py judge --log $(RESET_OUT)/netlist/sim.log --status $$status

RESET_BAD := check-reset-x-netlist RESET_NETLIST=$(CHECKS)/reset_x_bad/no_reset.v RESET_OUT=$(CHECKS)/reset_x_bad
check-reset-x-bad:
	@python3 checks/reset_x.py strip --netlist $(RESET_NETLIST) --port res_valid --output $(CHECKS)/reset_x_bad/no_reset.v
	$(call expect_failure,check-reset-x,$(RESET_BAD),FAIL res_valid is x)

# clock pin slew at each corner and mode, always through the propagated tree
check-clock-slew:
	@CHECK_DEF=$(CHECK_DEF) CHECK_CLOCKS=propagated checks/run_sessions.sh checks/clock_slew.tcl $(CHECKS)/clock_slew $(CHECK_PAIRS)

SLEW_BAD := check-clock-slew CHECK_DEF=tests/cases/clock_slew_bad.def CHECK_SDC=tests/cases/clock_slew_bad.sdc \
	CHECK_PAIRS=func:ss_100C_1v60
check-clock-slew-bad:
	$(call expect_failure,check-clock-slew,$(SLEW_BAD),^FAIL core_clk)

# clock trunk and leaf layers on the routed layout
check-clock-trunks:
	@python3 checks/clock_trunks.py --def $(ROUTED_DEF) --macro-lef $(MACRO_LEFS) --report $(CHECKS)/clock_trunks.rpt

check-clock-trunks-bad:
	@python3 checks/clock_trunks.py --def tests/cases/clock_trunks_good.def --macro-lef $(MACRO_LEFS) \
	    --report $(CHECKS)/clock_trunks_good.rpt
	@python3 checks/clock_trunks.py --def tests/cases/clock_trunks_gate_on_rib.def --macro-lef $(MACRO_LEFS) \
	    --report $(CHECKS)/clock_trunks_gate_on_rib.rpt
	$(call expect_failure,check-clock-trunks,check-clock-trunks ROUTED_DEF=tests/cases/clock_trunks_bad.def,^FAIL core_clk trunk)
	$(call expect_failure,check-clock-trunks,check-clock-trunks ROUTED_DEF=tests/cases/clock_trunks_close.def,^FAIL met5 trunk)
	$(call expect_failure,check-clock-trunks,check-clock-trunks ROUTED_DEF=tests/cases/clock_trunks_signal_met5.def,^FAIL signal net)
	$(call expect_failure,check-clock-trunks,check-clock-trunks ROUTED_DEF=tests/cases/clock_trunks_nested_leaf_met4.def,^FAIL core_clk leaf nested_1)

# spare cell clusters within reach of every register
SPARE_LEF = $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
check-spare-cells:
	@python3 checks/spare_cells.py --def $(ROUTED_DEF) --lef $(SPARE_LEF) --report $(CHECKS)/spare_cells.rpt

check-spare-cells-bad:
	@python3 checks/spare_cells.py --def tests/cases/spare_cells_near.def --lef $(SPARE_LEF) \
	    --report $(CHECKS)/spare_cells_near.rpt
	$(call expect_failure,check-spare-cells,check-spare-cells ROUTED_DEF=tests/cases/spare_cells_far.def,^FAIL register)

# the fix's splice on a small case: it passes the case as given, and fails a net that moved outside the fix
SPLICE_CASE = --start tests/cases/fix_splice_start.def --routed tests/cases/fix_splice_routed.def \
	--touched tests/cases/fix_splice_touched.txt --output $(CHECKS)/splice/out.def --report $(CHECKS)/splice/report.txt
check-fix-splice:
	@mkdir -p $(CHECKS)/splice
	@python3 flow/fix_splice.py $(SPLICE_CASE) --patched $(SPLICE_PATCHED)

SPLICE_PATCHED ?= tests/cases/fix_splice_patched.def
check-fix-splice-bad: check-fix-splice
	$(call expect_failure,check-fix-splice,check-fix-splice SPLICE_PATCHED=tests/cases/fix_splice_moved.def,^FAIL net kept changed)

# the core reset's withdrawal of the stream handshakes, through the clears, at every corner
WITHDRAWAL_SDC ?= constraints/func.sdc constraints/reset_withdrawal.sdc
WITHDRAWAL_PAIRS ?= $(foreach corner,$(CHECK_CORNERS),func:$(corner))
WITHDRAWAL_OUT ?= $(CHECKS)/reset_withdrawal
check-reset-withdrawal:
	@CHECK_DEF=$(CHECK_DEF) CHECK_CLOCKS=$(CHECK_CLOCKS) CHECK_SDC="$(WITHDRAWAL_SDC)" \
	    checks/run_sessions.sh checks/reset_withdrawal.tcl $(WITHDRAWAL_OUT) $(WITHDRAWAL_PAIRS)

WITHDRAWAL_BAD := check-reset-withdrawal WITHDRAWAL_SDC="constraints/func.sdc tests/cases/reset_withdrawal_no_arcs.sdc" \
	WITHDRAWAL_PAIRS=func:ss_100C_1v60 WITHDRAWAL_OUT=$(CHECKS)/reset_withdrawal_bad
check-reset-withdrawal-bad:
	$(call expect_failure,check-reset-withdrawal,$(WITHDRAWAL_BAD),FAIL ss_100C_1v60: cand_ready: no path from core_rst_n)

# derates as the sign-off reads the constraints
check-aging:
	@CHECK_DEF=$(CHECK_DEF) CHECK_CLOCKS=$(CHECK_CLOCKS) checks/run_sessions.sh checks/aging.tcl $(CHECKS)/aging $(CHECK_PAIRS)

AGING_BAD := check-aging CHECK_SDC=tests/cases/func_no_aging.sdc CHECK_PAIRS=func:ss_100C_1v60
check-aging-bad:
	$(call expect_failure,check-aging,$(AGING_BAD),late on every cell and net: 1.05. expected 1.1025)

# setup and hold of the clock gate enables against each gate's own clock
GATE_ENABLE_OUT ?= $(CHECKS)/gate_enable
report-gate-enable:
	@CHECK_DEF=$(CHECK_DEF) CHECK_CLOCKS=$(CHECK_CLOCKS) checks/run_sessions.sh checks/gate_enable.tcl $(GATE_ENABLE_OUT) \
	    $(CHECK_PAIRS)

GATE_ENABLE_BAD := report-gate-enable CHECK_SDC=tests/cases/gate_enable_bad.sdc CHECK_PAIRS=func:ss_100C_1v60 \
	GATE_ENABLE_OUT=$(CHECKS)/gate_enable_bad
report-gate-enable-bad:
	$(call expect_failure,report-gate-enable,$(GATE_ENABLE_BAD),^FAIL inferred func ss_100C_1v60: .* setup worst -)

# power census: the groups and units of a release's sign-off power, its registers, and the gated bits and
# workload load fractions of this build's synthesized netlist, with an estimate of what the gates save.
# BEFORE names the flow folder of the release build to compare with.
CENSUS := $(CHECKS)/census
report-power-census:
	@test -n "$(BEFORE)" || { echo "report-power-census: set BEFORE to the flow folder of a release build"; exit 1; }
	@mkdir -p $(CENSUS)
	@python3 flow/power_census.py power --instances $(BEFORE)/signoff/power/instances.tsv \
	    --groups $(BEFORE)/signoff/power/clocks.log --report $(BEFORE)/signoff/report.json \
	    --netlist $(BEFORE)/8_route.v --limits signoff/yecla_lrr.limits.toml --out $(CENSUS)/power.json
	@python3 flow/power_census.py registers --netlist $(BEFORE)/synth/yecla_lrr.v --out $(CENSUS)/registers.json
	@python3 flow/power_census.py gates --netlist $(FLOW_NETLIST) --out $(CENSUS)/gates.json
	@python3 flow/power_census.py workload --netlist $(FLOW_NETLIST) --repo . \
	    --cell-models $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog \
	    --sram-models $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog \
	    --define +define+FUNCTIONAL --define +define+UNIT_DELAY= --out $(CENSUS)/workload \
	    --simulate "$(CENSUS_SIMULATE) --top census_top"
	@python3 flow/power_census.py estimate --gates $(CENSUS)/gates.json --loads $(CENSUS)/workload/loads.json \
	    --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	    --routed $(BEFORE)/8_route.v --instances $(BEFORE)/signoff/power/instances.tsv \
	    --new-netlist $(FLOW_NETLIST) --counts-before $(BEFORE)/synth/unit_counts.rpt \
	    --counts-after $(SYNTH_DIR)/unit_counts.rpt --out $(CENSUS)/estimate.json

# clock latency and spread, and the derate that the worst setup paths pay on unshared clock latency
report-clock-cost:
	@CHECK_DEF=$(CHECK_DEF) CHECK_CLOCKS=propagated checks/run_sessions.sh checks/clock_cost.tcl $(CHECKS)/clock_cost \
	    func:ss_100C_1v60 func:tt_025C_1v80 func:ff_n40C_1v95

# face register slack with the SRAM read at 13 times its typical delay
check-face-hot:
	@CHECK_DEF=$(CHECK_DEF) CHECK_CLOCKS=$(CHECK_CLOCKS) checks/run_sessions.sh checks/face_hot.tcl $(CHECKS)/face_hot \
	    func:ss_100C_1v60

check-face-hot-bad:
	$(call expect_failure,check-face-hot,check-face-hot CHECK_SDC=tests/cases/func_single_cycle_read.sdc,^FAIL u_)

# proofs that the bits which mutants left alive reach no output
FORMAL := build/formal
FORMAL_LANE_TASKS ?= lane0 lane1 lane2
FORMAL_SETUP_TASKS ?= design

.PHONY: check-formal check-formal-bad check-formal-lane check-formal-setup check-formal-fix check-formal-fix-bad \
	check-formal-fix-open

check-formal: check-formal-lane check-formal-setup

# Run the named tasks of a proof. Each one must end proved, and a counterexample, an error or a task
# that did not run fails the target.
define prove
	@mkdir -p $(FORMAL)
	@echo "formal: $(1), tasks $(2)"
	@sby -f -j 4 --prefix $(FORMAL)/$(1) tests/formal/$(1).sby $(2) > $(FORMAL)/$(1).log 2>&1; \
	    grep -E 'Assert failed|DONE \(' $(FORMAL)/$(1).log; \
	    for task in $(2); do \
	        grep -qF "$(1)_$$task] DONE (PASS" $(FORMAL)/$(1).log \
	            || { echo "FAIL $(1) $$task: not proved, see $(FORMAL)/$(1).log"; exit 1; }; \
	    done
	@echo "formal: $(1) proved"
endef

check-formal-lane:
	$(call prove,lane_ahead,$(FORMAL_LANE_TASKS))

check-formal-setup:
	$(call prove,setup_c0,$(FORMAL_SETUP_TASKS))

# event pairing of the input units: the RTL's, and the earlier releases' copies under tests/cases. The
# recovery bound for events of two beats (recovery_progress) is left out, because it does not close.
FORMAL_FIX_TASKS ?= pairing progress progress_single ready normal same_1_7 recovery recovery_any recovery_progress_single
check-formal-fix:
	$(call prove,event_pairing,$(FORMAL_FIX_TASKS))

# The recovery bound for events of two beats, which no engine has decided: a listed miss, kept out of make ci
# and stopped after 30 minutes
check-formal-fix-open:
	@mkdir -p $(FORMAL)
	@echo "formal: event_pairing, task recovery_progress"
	@timeout 1800 sby -f -j 1 --prefix $(FORMAL)/event_pairing_open tests/formal/event_pairing.sby recovery_progress \
	    > $(FORMAL)/event_pairing_open.log 2>&1; \
	    grep -qF "recovery_progress] DONE (PASS" $(FORMAL)/event_pairing_open.log \
	        || { echo "FAIL event_pairing recovery_progress: not proved, see $(FORMAL)/event_pairing_open.log"; exit 1; }
	@echo "formal: event_pairing recovery_progress proved"

# Release 1.6's units read the comparison's sign wrong once the hit stream is far enough ahead. Resets
# closer than the interface allows, with the sources going on, make the units of both 1.7 and the RTL
# pair wrongly, and release 1.7's lead never corrects a value that an upset left in it. After a core reset
# alone, the RTL drops a passed head below a lead of 3 that is not of the discarded event, which pairing
# allows only after such a reset. Each bound after an upset, one cycle or one event lower, is missed.
check-formal-fix-bad:
	$(call expect_failure,check-formal-fix-1-6,check-formal-fix FORMAL_FIX_TASKS=pairing_1_6,event_pairing_pairing_1_6\] DONE .FAIL)
	$(call expect_failure,check-formal-fix-close,check-formal-fix FORMAL_FIX_TASKS=pairing_close_resets,event_pairing_pairing_close_resets\] DONE .FAIL)
	$(call expect_failure,check-formal-fix-close-1-7,check-formal-fix FORMAL_FIX_TASKS=close_resets_1_7,event_pairing_close_resets_1_7\] DONE .FAIL)
	$(call expect_failure,check-formal-fix-passed-core-resets,check-formal-fix FORMAL_FIX_TASKS=passed_core_resets,Assert failed in event_pairing: decision_passed)
	$(call expect_failure,check-formal-fix-recovery-1-7,check-formal-fix FORMAL_FIX_TASKS=recovery_1_7,event_pairing_recovery_1_7\] DONE .FAIL)
	$(call expect_failure,check-formal-fix-short-cycles-single,check-formal-fix FORMAL_FIX_TASKS=short_cycles_single,Assert failed in event_pairing: bound_cycles)
	$(call expect_failure,check-formal-fix-short-cycles,check-formal-fix FORMAL_FIX_TASKS=short_cycles,Assert failed in event_pairing: bound_cycles)
	$(call expect_failure,check-formal-fix-short-events-single,check-formal-fix FORMAL_FIX_TASKS=short_events_single,Assert failed in event_pairing: bound_events)
	$(call expect_failure,check-formal-fix-short-events,check-formal-fix FORMAL_FIX_TASKS=short_events,Assert failed in event_pairing: bound_events)
	$(call expect_failure,check-formal-fix-short-hits-single,check-formal-fix FORMAL_FIX_TASKS=short_hits_single,Assert failed in event_pairing: bound_hits)
	$(call expect_failure,check-formal-fix-short-hits,check-formal-fix FORMAL_FIX_TASKS=short_hits,Assert failed in event_pairing: bound_hits)
	$(call expect_failure,check-formal-fix-short-candidates-single,check-formal-fix FORMAL_FIX_TASKS=short_candidates_single,Assert failed in event_pairing: bound_candidates)
	$(call expect_failure,check-formal-fix-short-candidates,check-formal-fix FORMAL_FIX_TASKS=short_candidates,Assert failed in event_pairing: bound_candidates)

# Lane 3 reaches 256 and so needs bit 8, scan_en at 1 runs an idle lane's clock, and a setup copy without
# the second half of c0 leaves the first half in place for the downdate.
check-formal-bad:
	$(call expect_failure,check-formal-lane,check-formal-lane FORMAL_LANE_TASKS=lane3,lane_ahead_lane3\] DONE .FAIL)
	$(call expect_failure,check-formal-lane,check-formal-lane FORMAL_LANE_TASKS=lane2_scan,lane_ahead_lane2_scan\] DONE .FAIL)
	@mkdir -p $(FORMAL)/cases
	@sed -f tests/cases/setup_c0_second_half_dropped.sed rtl/lrr_setup.sv > $(FORMAL)/cases/lrr_setup.sv
	@if cmp -s rtl/lrr_setup.sv $(FORMAL)/cases/lrr_setup.sv; then \
	    echo "check-formal-setup: tests/cases/setup_c0_second_half_dropped.sed no longer changes rtl/lrr_setup.sv"; exit 1; fi
	$(call expect_failure,check-formal-setup,check-formal-setup FORMAL_SETUP_TASKS=second_half_dropped,setup_c0_second_half_dropped\] DONE .FAIL)
