# Iksano-ROI build

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
NUM_CORES := 8

FLOW_WORK := $(abspath $(FLOW_BUILD))
RESULTS := $(FLOW_WORK)/results/asap7/iksano_roi/base
LOGS := $(FLOW_WORK)/logs/asap7/iksano_roi/base
FLOORPLAN_SCRIPTS := flow/config.mk flow/rc.tcl flow/outline.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pin_order.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/post_global_place.tcl flow/scan_stitch.tcl flow/trace.tcl
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin. Synthesis must not map flops to scan flops, while
# placement may size the scan flops that the swap brings in.
STOCK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(STOCK_DONT_USE) SDF*
PLACE_DONT_USE := $(STOCK_DONT_USE) SDFL*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" $(FLOW_ARGS)

.PHONY: all synth floorplan place ci-place check-floorplan check-floorplan-broken report-place clean-flow

all: place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# Synthesis
$(RESULTS)/1_synth.odb: $(RTL_FILES) $(wildcard design.json) constraints/iksano_roi_func.sdc
	@echo "== synth: $(words $(RTL_FILES)) RTL files"
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	cp $(RESULTS)/1_2_yosys.v $(FLOW_WORK)/synth.v

# Floorplan, macros, pins, taps, power grid and scan swap
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	@echo "== floorplan"
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-floorplan

# Global placement and scan stitching
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	@echo "== global placement"
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $@ $(FLOW_WORK)/global_placed.odb

# Repair and detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	@echo "== detailed placement"
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $@ $(FLOW_WORK)/placed.odb

# Floorplan and scan targets on the placed database
CHECK = openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(RESULTS)/3_place.odb
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_ODB=$< $(CHECK)

# Show that the check fails on a copy with a pin moved south and a bank turned
# on its side: make check-floorplan-broken
check-floorplan-broken: $(RESULTS)/3_place.odb
	mkdir -p $(FLOW_WORK)-broken
	CHECK_ODB=$< BROKEN_ODB=$(FLOW_WORK)-broken/placed.odb openroad -no_init -exit scripts/break_floorplan.tcl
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
report-place: $(RESULTS)/3_place.odb
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" RUN_SCRIPT=$(abspath flow/report_place.tcl) \
		RUN_LOG_NAME_STEM=report_place run

clean-flow:
	rm -rf $(FLOW_WORK)
