# Iksano-ROI build

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
NUM_CORES := 8

FLOW_WORK := $(abspath $(FLOW_BUILD))
RESULTS := $(FLOW_WORK)/results/asap7/iksano_roi/base
FLOORPLAN_SCRIPTS := flow/config.mk flow/rc.tcl flow/outline.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pin_order.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/post_global_place.tcl flow/scan_stitch.tcl flow/trace.tcl
CTS_SCRIPTS := flow/pre_cts.tcl flow/post_cts.tcl flow/clock_report.tcl
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin. Synthesis maps no flop to a scan flop, and no cell
# to SLVT, which took 35% of the cells when it was allowed and may take at most
# 28%. Placement may size the scan flops and use SLVT where repair needs it.
STOCK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(STOCK_DONT_USE) SDF* *_ASAP7_75t_SL
PLACE_DONT_USE := $(STOCK_DONT_USE) SDFL*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" $(FLOW_ARGS)

.PHONY: all synth floorplan place cts global-route route final report-route ci ci-function ci-place ci-early bench model-test stage-slack check-floorplan check-floorplan-broken report-place clean-flow FORCE

all: place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(FLOW_WORK)/final.gds

# Stage inputs by content
# Each stamp holds a hash of a stage's own inputs and is rewritten only when
# the hash changes, so a fresh checkout with new file dates reuses the stages
# that a kept build folder already holds.
STAMPS := $(FLOW_WORK)/stamps
SYNTH_INPUTS := $(RTL_FILES) design.json constraints/iksano_roi_func.sdc Makefile flow/config.mk flow/synth_keep.tcl
FLOORPLAN_INPUTS := $(FLOORPLAN_SCRIPTS) constraints/iksano_roi_func.sdc
PLACE_INPUTS := $(PLACE_SCRIPTS) flow/config.mk
CTS_INPUTS := $(CTS_SCRIPTS) flow/config.mk constraints/iksano_roi_func.sdc
ROUTE_INPUTS := flow/config.mk
FINAL_INPUTS := flow/config.mk

define stamp
	@mkdir -p $(STAMPS)
	@cat $(1) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== inputs changed: $(notdir $@)"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.sha: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(STAMPS)/place.sha: FORCE
	$(call stamp,$(PLACE_INPUTS))

$(STAMPS)/cts.sha: FORCE
	$(call stamp,$(CTS_INPUTS))

$(STAMPS)/route.sha: FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(STAMPS)/final.sha: FORCE
	$(call stamp,$(FINAL_INPUTS))

FORCE:

# Synthesis
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	@echo "== synth: $(words $(RTL_FILES)) RTL files"
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	cp $(RESULTS)/1_2_yosys.v $(FLOW_WORK)/synth.v

# Floorplan, macros, pins, taps, power grid and scan swap
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	@echo "== floorplan"
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-floorplan

# Global placement and scan stitching
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	@echo "== global placement"
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $@ $(FLOW_WORK)/global_placed.odb

# Repair and detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	@echo "== detailed placement"
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $@ $(FLOW_WORK)/placed.odb

# Clock tree and timing repair on the built tree
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	@echo "== clock tree"
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-cts
	cp $@ $(FLOW_WORK)/cts.odb

# Global routing and repair on its parasitics
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	@echo "== global routing"
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-5_1_grt
	cp $@ $(FLOW_WORK)/global_routed.odb

# Detailed routing and filler cells
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	@echo "== detailed routing"
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $@ $(FLOW_WORK)/routed.odb

# Final database, netlist, SPEF and GDS
$(FLOW_WORK)/final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	@echo "== final database and GDS"
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-finish do-gds
	cp $(RESULTS)/6_final.odb $(FLOW_WORK)/final.odb
	cp $(RESULTS)/6_final.gds $@

# Timing at each corner and mode, the clock tree and a picture of the routed block
report-route: | $(FLOW_WORK)/final.gds
	for mode in func shift; do \
		$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" RUN_SCRIPT=$(abspath flow/report_route.tcl) \
			REPORT_MODE=$$mode RUN_LOG_NAME_STEM=report_route_$$mode run || exit 1; \
	done
	PICTURE_ODB=$(FLOW_WORK)/final.odb PICTURE_PNG=$(FLOW_WORK)/routed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/route_picture.tcl

# Reports read the placed database as it is, and never rebuild it
$(RESULTS)/placed.exists:
	@test -f $(RESULTS)/3_place.odb || { echo "no placed database: run make place first"; exit 1; }

.PHONY: $(RESULTS)/placed.exists

# Floorplan and scan targets on the placed database
CHECK = openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(RESULTS)/placed.exists
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_ODB=$(RESULTS)/3_place.odb $(CHECK)

# Show that the check fails on a copy with a pin moved south and a bank turned
# on its side: make check-floorplan-broken
check-floorplan-broken: $(RESULTS)/placed.exists
	mkdir -p $(FLOW_WORK)-broken
	CHECK_ODB=$(RESULTS)/3_place.odb BROKEN_ODB=$(FLOW_WORK)-broken/placed.odb openroad -no_init -exit scripts/break_floorplan.tcl
	@if FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_ODB=$(FLOW_WORK)-broken/placed.odb $(CHECK); then \
		echo "check_floorplan passed a broken floorplan"; exit 1; \
	else \
		echo "check_floorplan failed on the broken copy, as it must"; \
	fi

# Continuous integration: synthesis to global placement, then the checks
ci-place: $(RESULTS)/3_3_place_gp.odb
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_ODB=$< $(CHECK)
	for mode in func shift; do \
		$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" RUN_SCRIPT=$(abspath flow/ci_checks.tcl) \
			CI_MODE=$$mode RUN_LOG_NAME_STEM=ci_checks_$$mode run || exit 1; \
	done

# Placement figures and a congestion estimate
report-place: $(RESULTS)/placed.exists
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" RUN_SCRIPT=$(abspath flow/report_place.tcl) \
		RUN_LOG_NAME_STEM=report_place run

# Small picture of the placed layout for the README
doc/placed.png: $(RESULTS)/placed.exists
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_PNG=$(FLOW_WORK)/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_picture.tcl
	convert $(FLOW_WORK)/placed.png -resize 700x $@

# Worst setup slack of each arithmetic stage on the placed database
stage-slack: $(RESULTS)/placed.exists
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" RUN_SCRIPT=$(abspath flow/stage_slack.tcl) \
		STAGE_ODB=$(RESULTS)/3_place.odb STAGE_SDC=$(RESULTS)/3_place.sdc RUN_LOG_NAME_STEM=stage_slack run

# Register fanout on the placed database
fanout: $(RESULTS)/placed.exists
	FANOUT_ODB=$(RESULTS)/3_place.odb openroad -no_init -exit scripts/fanout.tcl

# Function checks in signoff
SIGNOFF = signoff run signoff/iksano_roi.toml -j $(NUM_CORES)

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

model-test:
	python3 model/test_model.py

# Constraints and taps on the globally placed database
ci-early: ci-place
	$(SIGNOFF) --early $(FLOW_WORK)/global_placed.odb --out build/signoff/ci-early

# The test command of continuous integration
ci:
	@passed=0; failed=0; \
	for target in model-test ci-function ci-place ci-early; do \
		echo "== ci: $$target"; \
		if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== ci: $$target failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(FLOW_WORK)
