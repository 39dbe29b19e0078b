# Iksano-ROI build

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
NUM_CORES := 8

FLOW_WORK := $(abspath $(FLOW_BUILD))
RESULTS := $(FLOW_WORK)/results/asap7/iksano_roi/base
FLOORPLAN_SCRIPTS := flow/config.mk flow/rc.tcl flow/outline.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pin_order.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/post_global_place.tcl flow/scan_stitch.tcl flow/trace.tcl
CTS_SCRIPTS := flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/gated_subtree.tcl flow/balance_clock.tcl flow/clock_report.tcl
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

.PHONY: all synth floorplan place cts global-route route balance eco final report-route clock-estimate doc-picture signoff power-sources power-sources-broken ci ci-function ci-place ci-early bench model-test stage-slack check-floorplan check-floorplan-broken report-place clean-flow FORCE

all: place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(FLOW_WORK)/routed.odb
balance: $(FLOW_WORK)/balanced.odb
eco: $(FLOW_WORK)/eco_routed.odb
final: $(FLOW_WORK)/final.gds

# Stage inputs by content
# Each stamp holds a hash of a stage's own inputs and is rewritten only when
# the hash changes, so a fresh checkout with new file dates reuses the stages
# that a kept build folder already holds.
STAMPS := $(FLOW_WORK)/stamps
SYNTH_INPUTS := $(RTL_FILES) design.json constraints/iksano_roi_func.sdc flow/config.mk flow/synth_keep.tcl
FLOORPLAN_INPUTS := $(FLOORPLAN_SCRIPTS) constraints/iksano_roi_func.sdc
PLACE_INPUTS := $(PLACE_SCRIPTS) flow/config.mk
CTS_INPUTS := $(CTS_SCRIPTS) flow/config.mk constraints/iksano_roi_func.sdc
ROUTE_INPUTS := flow/config.mk flow/cts.mk flow/pre_global_route.tcl
BALANCE_INPUTS := flow/balance.mk flow/session.tcl flow/extract.tcl flow/recover_power.tcl flow/vt_balance.tcl flow/clock_swap.tcl \
	flow/stage_slack.tcl constraints/iksano_roi_func.sdc
ECO_INPUTS := flow/eco_route.tcl flow/eco_nets.tcl
FINAL_INPUTS := flow/config.mk flow/cts.mk

# Floorplan and placement period
# The floorplan and placement stages time the block at the 1.125 GHz grade's
# period, as release 1.2 did, and the clock tree stage repairs it at 800 ps.
# Synthesis writes the constraints that those stages read, so it gets the
# period too. Its mapping follows ABC_CLOCK_PERIOD_IN_PS alone, and gave the
# same netlist at 800 ps as release 1.2's at 888.88 ps.
# Placed at 800 ps, the block gave a tree whose leaves the tree stage spread
# over 139 ps before its balance (74 ps on release 1.2's placement), and
# 66.7 ps of estimated skew after it (run g1).
PLACE_PERIOD := 888.88

# The cell restrictions count as an input of every stage.
define stamp
	@mkdir -p $(STAMPS)
	@{ cat $(1); echo '$(2)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== inputs changed: $(notdir $@)"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_DONT_USE) $(PLACE_PERIOD))

$(STAMPS)/floorplan.sha: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PLACE_DONT_USE) $(PLACE_PERIOD))

$(STAMPS)/place.sha: FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_DONT_USE) $(PLACE_PERIOD))

$(STAMPS)/cts.sha: FORCE
	$(call stamp,$(CTS_INPUTS),$(PLACE_DONT_USE))

$(STAMPS)/route.sha: FORCE
	$(call stamp,$(ROUTE_INPUTS),$(PLACE_DONT_USE))

$(STAMPS)/balance.sha: FORCE
	$(call stamp,$(BALANCE_INPUTS),$(PLACE_DONT_USE))

$(STAMPS)/eco.sha: FORCE
	$(call stamp,$(ECO_INPUTS),$(PLACE_DONT_USE))

$(STAMPS)/final.sha: FORCE
	$(call stamp,$(FINAL_INPUTS),$(PLACE_DONT_USE))

FORCE:

# Synthesis
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	@echo "== synth: $(words $(RTL_FILES)) RTL files"
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth
	CORE_PERIOD=$(PLACE_PERIOD) $(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	cp $(RESULTS)/1_2_yosys.v $(FLOW_WORK)/synth.v

# Floorplan, macros, pins, taps, power grid and scan swap
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	@echo "== floorplan"
	CORE_PERIOD=$(PLACE_PERIOD) $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-floorplan

# Global placement and scan stitching
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	@echo "== global placement"
	CORE_PERIOD=$(PLACE_PERIOD) $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $@ $(FLOW_WORK)/global_placed.odb

# Repair and detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	@echo "== detailed placement"
	CORE_PERIOD=$(PLACE_PERIOD) $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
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
$(FLOW_WORK)/routed.odb: $(RESULTS)/5_1_grt.odb
	@echo "== detailed routing"
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

# Threshold swaps on the routed block
# The multiply stage's cells go to the highest threshold that keeps it above
# the recovery target, and the worst paths of the other stages go to SLVT
# until every stage lies within the spread limit of the multiply stage. The
# flavours share one footprint, so no wire moves, and the result replaces the
# routed database that the final step reads.
BALANCE_WORK := $(FLOW_WORK)/balance
include flow/balance.mk
BALANCE_CORES := 4
BALANCE_OPENROAD = openroad -no_init -no_splash -threads $(BALANCE_CORES) -exit
BALANCE_LINES := ^(RECOVER|BALANCE|Parasitics|ERROR|Error)|RCX-0045

$(FLOW_WORK)/balanced.odb: $(FLOW_WORK)/routed.odb $(STAMPS)/balance.sha
	@echo "== stage balance"
	@mkdir -p $(BALANCE_WORK)
	@EXTRACT_ODB=$< EXTRACT_SPEF_DIR=$(BALANCE_WORK)/parasitics \
		$(BALANCE_OPENROAD) flow/extract.tcl > $(BALANCE_WORK)/extract.log 2>&1; status=$$?; \
	grep -E '$(BALANCE_LINES)' $(BALANCE_WORK)/extract.log; test $$status -eq 0
	@RECOVER_STEP=swap RECOVER_CORNER=SS RECOVER_MODE=func RECOVER_INPUT_ODB=$< \
		RECOVER_OUTPUT_ODB=$(BALANCE_WORK)/recovered.odb RECOVER_SWAPS=$(BALANCE_WORK)/recovered_swaps.csv \
		RECOVER_SPEF_DIR=$(BALANCE_WORK)/parasitics RECOVER_STAGE_GROUPS=$(abspath flow/stage_slack.tcl) \
		RECOVER_TARGET=$(RECOVER_TARGET) RECOVER_SMALLEST_BATCH=32 RECOVER_HOLD_LIMIT=20 \
		$(BALANCE_OPENROAD) flow/recover_power.tcl > $(BALANCE_WORK)/recover.log 2>&1; status=$$?; \
	grep -E '$(BALANCE_LINES)' $(BALANCE_WORK)/recover.log; test $$status -eq 0
	@BALANCE_INPUT_ODB=$(BALANCE_WORK)/recovered.odb BALANCE_OUTPUT_ODB=$@.new BALANCE_SWAPS=$(BALANCE_WORK)/balance_swaps.csv \
		BALANCE_SPEF=$(BALANCE_WORK)/parasitics/SS.spef BALANCE_STAGE_GROUPS=$(abspath flow/stage_slack.tcl) \
		BALANCE_MARGIN=$(BALANCE_MARGIN) BALANCE_HOLD_GUARD=$(BALANCE_HOLD_GUARD) BALANCE_HOLD_MARGIN=$(BALANCE_HOLD_MARGIN) \
		BALANCE_FLOP_SETUP_GUARD=$(BALANCE_FLOP_SETUP_GUARD) BALANCE_SETUP_MARGIN=$(BALANCE_SETUP_MARGIN) BALANCE_SLVT_SHARE=$(BALANCE_SLVT_SHARE) BALANCE_ROUNDS=$(BALANCE_ROUNDS) \
		BALANCE_CLOCK_TARGET=$(BALANCE_CLOCK_TARGET) BALANCE_CLOCK_STEPS=$(BALANCE_CLOCK_STEPS) BALANCE_CLOCK_SLEW=$(BALANCE_CLOCK_SLEW) \
		BALANCE_CLOCK_SETUP_FLOOR=$(BALANCE_CLOCK_SETUP_FLOOR) BALANCE_CLOCK_HOLD_FLOOR=$(BALANCE_CLOCK_HOLD_FLOOR) \
		$(BALANCE_OPENROAD) flow/vt_balance.tcl > $(BALANCE_WORK)/balance.log 2>&1; status=$$?; \
	grep -E '$(BALANCE_LINES)' $(BALANCE_WORK)/balance.log; test $$status -eq 0
	cp $@.new $(RESULTS)/5_route.odb
	mv $@.new $@

# Routing ECO on the balanced block
# The listed nets are routed again where sign-off's routing check found a
# marker that the detailed router had not reported.
$(FLOW_WORK)/eco_routed.odb: $(FLOW_WORK)/balanced.odb $(STAMPS)/eco.sha
	@echo "== routing ECO"
	@$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=eco \
		ECO_INPUT_ODB=$(abspath $<) ECO_OUTPUT_ODB=$(abspath $@.new) ECO_NETS=$(abspath flow/eco_nets.tcl) \
		ECO_DRC_REPORT=$(FLOW_WORK)/eco_drc.rpt run > $(FLOW_WORK)/eco.log 2>&1; status=$$?; \
	grep -E '^(ECO|ERROR|Error)|DRT-0199' $(FLOW_WORK)/eco.log; test $$status -eq 0
	cp $@.new $(RESULTS)/5_route.odb
	mv $@.new $@

# Final database, netlist, SPEF and GDS
$(FLOW_WORK)/final.gds: $(FLOW_WORK)/eco_routed.odb $(STAMPS)/final.sha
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

# The layout picture of the README, drawn from the final database and scaled
# to 700 pixels wide by ImageMagick
doc-picture:
	@test -f $(FLOW_WORK)/final.odb || { echo "no final database at $(FLOW_WORK)/final.odb"; exit 1; }
	@command -v convert > /dev/null || { echo "doc-picture needs ImageMagick's convert"; exit 1; }
	PICTURE_ODB=$(FLOW_WORK)/final.odb PICTURE_PNG=$(FLOW_WORK)/routed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/route_picture.tcl
	convert $(FLOW_WORK)/routed.png -resize 700x doc/routed.png

# The tree stage's clock estimate against the extraction of the routed block
# before the clock step, with the clock wire figures that the tree stage uses
CLOCK_ESTIMATE_WIRE ?= layer M5
# It reads the databases as they are, and never rebuilds them.
clock-estimate:
	@test -f $(FLOW_WORK)/routed.odb || { echo "no routed database at $(FLOW_WORK)/routed.odb"; exit 1; }
	@test -f $(BALANCE_WORK)/parasitics/SS.spef || { echo "no extraction at $(BALANCE_WORK)/parasitics/SS.spef"; exit 1; }
	CLOCK_ESTIMATE_ODB=$(FLOW_WORK)/routed.odb CLOCK_ESTIMATE_SPEF=$(BALANCE_WORK)/parasitics/SS.spef \
		CLOCK_ESTIMATE_WIRE="$(CLOCK_ESTIMATE_WIRE)" CLOCK_ESTIMATE_TABLE=$(FLOW_WORK)/clock_estimate.tsv \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -exit scripts/clock_estimate.tcl > $(FLOW_WORK)/clock_estimate.log 2>&1; status=$$?; \
	grep -E '^(CLOCK-ESTIMATE|ERROR|Error)' $(FLOW_WORK)/clock_estimate.log; exit $$status

# Reports read the placed database as it is, and never rebuild it
$(RESULTS)/placed.exists:
	@test -f $(RESULTS)/3_place.odb || { echo "no placed database: run make place first"; exit 1; }

.PHONY: $(RESULTS)/placed.exists

# Floorplan and scan targets on the placed database
CHECK = openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(RESULTS)/placed.exists
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_ODB=$(RESULTS)/3_place.odb $(CHECK)

# Show that the check fails on a copy with a pin moved south, a bank turned on
# its side and dense M5 straps: make check-floorplan-broken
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

# Grades
# One layout, built for 800 ps, is signed off under the configuration of
# each grade. CORE_PERIOD gives the constraints the grade's core period in ps,
# and GRADE picks the grade of the checks that depend on it.
GRADES := iksano_roi iksano_roi_1250
CORE_PERIOD_iksano_roi := 888.88
CORE_PERIOD_iksano_roi_1250 := 800
GRADE ?= iksano_roi_1250
CORE_PERIOD = $(CORE_PERIOD_$(GRADE))

# Function checks in signoff
SIGNOFF = signoff run signoff/iksano_roi.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)
SIGNOFF_1250 = signoff run signoff/iksano_roi_1250.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(SIGNOFF_1250) --only lock,design,bench --out build/signoff/ci-function-1250

model-test:
	python3 model/test_model.py

# Constraints and taps on the globally placed database
ci-early: ci-place
	$(SIGNOFF) --early $(FLOW_WORK)/global_placed.odb --out build/signoff/ci-early
	$(SIGNOFF_1250) --early $(FLOW_WORK)/global_placed.odb --out build/signoff/ci-early-1250

# The test command of continuous integration
ci:
	@passed=0; failed=0; \
	for target in model-test ci-function ci-place ci-early; do \
		echo "== ci: $$target"; \
		if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== ci: $$target failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Supply feed points
# The feed points follow the M9 straps that the floorplan step draws, so the
# committed list must equal the one made from the grid.
power-sources: $(RESULTS)/2_floorplan.odb
	SOURCES_ODB=$(RESULTS)/2_floorplan.odb SOURCES_TOML=$(FLOW_WORK)/power.toml openroad -no_init -exit scripts/power_sources.tcl
	@cmp $(FLOW_WORK)/power.toml signoff/iksano_roi.power.toml || \
		{ echo "signoff/iksano_roi.power.toml differs from the grid in $(FLOW_WORK)/power.toml"; exit 1; }

# Show that the comparison fails against a list with one feed point moved
power-sources-broken: $(RESULTS)/2_floorplan.odb
	SOURCES_ODB=$(RESULTS)/2_floorplan.odb SOURCES_TOML=$(FLOW_WORK)/power.toml openroad -no_init -exit scripts/power_sources.tcl
	sed '0,/"M9", [0-9.]*,/s//"M9", 1.000,/' signoff/iksano_roi.power.toml > $(FLOW_WORK)/power_broken.toml
	@if cmp $(FLOW_WORK)/power.toml $(FLOW_WORK)/power_broken.toml; then \
		echo "the comparison passed a moved feed point"; exit 1; \
	else \
		echo "the comparison failed on the moved feed point, as it must"; \
	fi

# Power grid trial
# Rebuild the grid of flow/pdn.tcl on a routed database and solve it at the
# instance power of a sign-off run, fed at the committed points. The figures
# are the project's estimate, not sign-off's.
GRID_TRIAL_ODB ?= $(FLOW_WORK)/final.odb
GRID_TRIAL_PDN ?= $(abspath flow/pdn.tcl)
GRID_TRIAL_POWER ?= build/signoff/iksano_roi/power/instances.tsv
GRID_TRIAL_BUILD ?= build/grid

grid-trial:
	@mkdir -p $(GRID_TRIAL_BUILD)
	GRID_ODB=$(abspath $(GRID_TRIAL_ODB)) GRID_PDN=$(GRID_TRIAL_PDN) GRID_OUT=$(abspath $(GRID_TRIAL_BUILD)) \
		GRID_POWER=$(abspath $(GRID_TRIAL_POWER)) GRID_SOURCES=$(abspath signoff/iksano_roi.power.toml) \
		openroad -no_init -threads 4 -exit scripts/grid_trial.tcl > $(GRID_TRIAL_BUILD)/grid_trial.log 2>&1; status=$$?; \
	grep -E '^(GRID|ERROR|Error|Instance power)' $(GRID_TRIAL_BUILD)/grid_trial.log; \
	exit $$status

.PHONY: grid-trial

# Sign-off: the routed block, the signoff command in each grade, the own
# checks and the views
# The two grades are signed off side by side, each on half the threads. Pass
# SIGNOFF_ARGS=--record to renew runs/signoff.csv.
OWN_CHECKS := power-sources check-final slvt-share clock-skew scan-shift reset-x
GRADE_CHECKS := stage-table timing-correlation
SIGNOFF_JOBS = $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))

signoff: final
	@failed=""; \
	echo "== signoff: signoff run, both grades"; \
	mkdir -p build/signoff; \
	for grade in $(GRADES); do \
		signoff run signoff/$$grade.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff/$$grade.log 2>&1 & \
	done; \
	wait; \
	for grade in $(GRADES); do \
		echo "== signoff: $$grade"; \
		grep -E '^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF)' build/signoff/$$grade.log; \
		tail -1 build/signoff/$$grade.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$grade"; \
	done; \
	for target in $(OWN_CHECKS); do \
		echo "== signoff: $$target"; \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for grade in $(GRADES); do \
		for target in $(GRADE_CHECKS); do \
			echo "== signoff: $$target, $$grade"; \
			$(MAKE) --no-print-directory $$target GRADE=$$grade || failed="$$failed $$target-$$grade"; \
		done; \
	done; \
	echo "== signoff: views"; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "== signoff: failed:$$failed"; exit 1; fi; \
	echo "== signoff: both grades SIGNOFF PASS, and every own check passed"

clean-flow:
	rm -rf $(FLOW_WORK)

# Scan shift through every chain of the layout's netlist
SCANSIM := build/scansim
SCAN_DB ?= $(FLOW_WORK)/final.odb
SCAN_NETLIST ?= $(SCANSIM)/netlist.v

$(SCANSIM)/netlist.v: FORCE
	@mkdir -p $(SCANSIM)
	rm -f $@
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ openroad -no_init -threads 1 -exit scripts/scan_shift_netlist.tcl

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --build $(SCANSIM)/shift

# Show that the check fails on copies with an SI moved or tied, and an SE tied
scan-shift-broken: $(SCAN_NETLIST)
	for fault in si_moved si_tied se_tied; do \
		python3 scripts/scan_shift_break.py --netlist $(SCAN_NETLIST) --fault $$fault --build $(SCANSIM)/broken-$$fault || exit 1; \
	done

# Four-state reset simulation of the RTL
reset-x:
	python3 tb/reset/reset_x.py --build $(SCANSIM)/reset

# Show that the reset check fails on a copy of the RTL with a reset removed
reset-x-broken:
	python3 tb/reset/reset_x.py --broken --build $(SCANSIM)/reset-broken

.PHONY: scan-shift scan-shift-broken reset-x reset-x-broken

# Post-route checks on the final database
# The sign-off parasitics are read when that run is newer than the database,
# and the flow's SPEF otherwise. Each *-broken target passes only when its
# check reports the miss on a damaged copy of the database.
POST_ROUTE_ODB ?= $(FLOW_BUILD)/final.odb
POST_ROUTE_CHECK_ODB ?= $(POST_ROUTE_ODB)
POST_ROUTE_RESULTS ?= $(dir $(POST_ROUTE_ODB))results/asap7/iksano_roi/base
POST_ROUTE_FLOORPLAN ?= $(POST_ROUTE_RESULTS)/2_floorplan.odb
POST_ROUTE_FLOW_SPEF ?= $(POST_ROUTE_RESULTS)/6_final.spef
POST_ROUTE_SIGNOFF_SPEF ?= build/signoff/$(GRADE)/parasitics
POST_ROUTE_STAGE_GROUPS ?= flow/stage_slack.tcl
POST_ROUTE_BUILD := $(abspath build/postroute)
POST_ROUTE_TABLE ?= $(POST_ROUTE_BUILD)/stage_table_$(GRADE).csv
POST_ROUTE_CORES := 4
POST_ROUTE_LINES := ^(CLOCK|STAGE|ERROR|Error|\[ERROR|Parasitics|clock-skew|stage-table)

POST_ROUTE_OPENROAD = CORE_PERIOD=$(CORE_PERIOD) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(POST_ROUTE_CORES) -exit
POST_ROUTE_SESSION = POST_ROUTE_ODB=$(abspath $(POST_ROUTE_CHECK_ODB)) POST_ROUTE_SOURCE_ODB=$(abspath $(POST_ROUTE_ODB)) \
	POST_ROUTE_SIGNOFF_SPEF=$(abspath $(POST_ROUTE_SIGNOFF_SPEF)) POST_ROUTE_FLOW_SPEF=$(abspath $(POST_ROUTE_FLOW_SPEF)) \
	$(POST_ROUTE_OPENROAD)

.PHONY: post-route-database slvt-share slvt-share-broken clock-skew clock-skew-broken stage-table stage-table-broken check-final check-final-broken \
	timing-correlation timing-correlation-broken

post-route-database:
	@test -f $(POST_ROUTE_CHECK_ODB) || { echo "no final database at $(POST_ROUTE_CHECK_ODB)"; exit 1; }
	@mkdir -p $(POST_ROUTE_BUILD)

# SLVT share of the logic cells
slvt-share: post-route-database
	POST_ROUTE_ODB=$(POST_ROUTE_CHECK_ODB) openroad -no_init -exit scripts/post_route_vt.tcl

slvt-share-broken: post-route-database
	POST_ROUTE_ODB=$(POST_ROUTE_ODB) POST_ROUTE_SWAP_CELLS='*' POST_ROUTE_SWAP_FLAVOUR=SL \
		POST_ROUTE_BROKEN_ODB=$(POST_ROUTE_BUILD)/slvt.odb openroad -no_init -exit scripts/post_route_swap_vt.tcl
	@$(MAKE) --no-print-directory slvt-share POST_ROUTE_CHECK_ODB=$(POST_ROUTE_BUILD)/slvt.odb > $(POST_ROUTE_BUILD)/slvt_broken.log 2>&1; \
	grep '^slvt-share' $(POST_ROUTE_BUILD)/slvt_broken.log; \
	if grep -q '^slvt-share: FAIL, SLVT' $(POST_ROUTE_BUILD)/slvt_broken.log; then \
		echo "slvt-share failed on the SLVT copy, as it must"; \
	else \
		echo "slvt-share did not report the SLVT copy"; exit 1; \
	fi

# Skew, insertion and clock slew in each mode at SS, TT and FF
clock-skew: post-route-database
	@failed=0; \
	for mode in func shift; do \
		for corner in SS TT FF; do \
			log=$(POST_ROUTE_BUILD)/clock_$${mode}_$$corner.log; \
			POST_ROUTE_MODE=$$mode POST_ROUTE_CORNER=$$corner $(POST_ROUTE_SESSION) scripts/post_route_clock.tcl \
				> $$log 2>&1 || failed=1; \
			grep -E '$(POST_ROUTE_LINES)' $$log; \
		done; \
	done; \
	test $$failed -eq 0

clock-skew-broken: post-route-database
	POST_ROUTE_ODB=$(POST_ROUTE_ODB) POST_ROUTE_BROKEN_ODB=$(POST_ROUTE_BUILD)/clock.odb \
		openroad -no_init -exit scripts/post_route_break_clock.tcl
	@$(MAKE) --no-print-directory clock-skew POST_ROUTE_CHECK_ODB=$(POST_ROUTE_BUILD)/clock.odb > $(POST_ROUTE_BUILD)/clock_broken.log 2>&1; \
	grep -E '$(POST_ROUTE_LINES)' $(POST_ROUTE_BUILD)/clock_broken.log; \
	if grep -qE '^CLOCK clk_core .* skew .* FAIL$$' $(POST_ROUTE_BUILD)/clock_broken.log \
			&& grep -qE '^CLOCK clk_core .* TT +slew +register clock pins .* FAIL$$' $(POST_ROUTE_BUILD)/clock_broken.log \
			&& grep -qE '^CLOCK clk_core .* TT +slew +tree pins .* FAIL$$' $(POST_ROUTE_BUILD)/clock_broken.log \
			&& grep -qE '^CLOCK clk_core .* TT +slew +SRAM clock pins .* FAIL$$' $(POST_ROUTE_BUILD)/clock_broken.log; then \
		echo "clock-skew failed on the copy with a weak leaf, branch and SRAM clock buffer, as it must"; \
	else \
		echo "clock-skew did not report the weak leaf, branch and SRAM clock buffer"; exit 1; \
	fi

# Worst setup slack per arithmetic stage at SS in func
stage-table: post-route-database
	@rm -f $(POST_ROUTE_TABLE); \
	log=$(POST_ROUTE_BUILD)/stage_table.log; \
	POST_ROUTE_CORNER=SS POST_ROUTE_MODE=func POST_ROUTE_STAGE_GROUPS=$(abspath $(POST_ROUTE_STAGE_GROUPS)) \
		POST_ROUTE_TABLE=$(abspath $(POST_ROUTE_TABLE)) $(POST_ROUTE_SESSION) scripts/post_route_stages.tcl > $$log 2>&1; status=$$?; \
	grep -E '$(POST_ROUTE_LINES)' $$log; \
	test -f $(POST_ROUTE_TABLE) && cat $(POST_ROUTE_TABLE); \
	exit $$status

stage-table-broken: post-route-database
	POST_ROUTE_ODB=$(POST_ROUTE_ODB) POST_ROUTE_SWAP_CELLS='u_requantizer/*' POST_ROUTE_SWAP_FLAVOUR=R \
		POST_ROUTE_BROKEN_ODB=$(POST_ROUTE_BUILD)/stages.odb openroad -no_init -exit scripts/post_route_swap_vt.tcl
	@$(MAKE) --no-print-directory stage-table POST_ROUTE_CHECK_ODB=$(POST_ROUTE_BUILD)/stages.odb \
		POST_ROUTE_TABLE=$(POST_ROUTE_BUILD)/stage_table_broken.csv > $(POST_ROUTE_BUILD)/stage_broken.log 2>&1; \
	grep -E '$(POST_ROUTE_LINES)' $(POST_ROUTE_BUILD)/stage_broken.log; \
	if grep -q '^stage-table: FAIL, the stages are not balanced' $(POST_ROUTE_BUILD)/stage_broken.log; then \
		echo "stage-table failed on the copy with an RVT requantizer, as it must"; \
	else \
		echo "stage-table did not report the RVT requantizer"; exit 1; \
	fi

# Setup and hold WNS of the sessions against sign-off's, in each mode and corner
# The sessions read the final database and sign-off's own extraction as
# flow/session.tcl sets them up, one corner each, and the figures come from
# the report of the sign-off run that timed that database.
POST_ROUTE_SIGNOFF_REPORT ?= $(dir $(POST_ROUTE_SIGNOFF_SPEF))report.json
CORRELATION_TOLERANCE := 0.5
CORRELATION_ORDER ?= parasitics_first
CORRELATION_LOGS ?= $(POST_ROUTE_BUILD)/correlation_$(GRADE)

timing-correlation: post-route-database
	@rm -rf $(CORRELATION_LOGS); mkdir -p $(CORRELATION_LOGS); \
	failed=0; \
	for mode in func shift; do \
		for corner in SS TT FF; do \
			echo "timing-correlation: session at $$corner in $$mode"; \
			log=$(CORRELATION_LOGS)/$${mode}_$$corner.log; \
			POST_ROUTE_MODE=$$mode POST_ROUTE_CORNER=$$corner POST_ROUTE_ORDER=$(CORRELATION_ORDER) \
				POST_ROUTE_ODB=$(abspath $(POST_ROUTE_CHECK_ODB)) POST_ROUTE_SIGNOFF_SPEF=$(abspath $(POST_ROUTE_SIGNOFF_SPEF)) \
				$(POST_ROUTE_OPENROAD) scripts/post_route_correlation.tcl > $$log 2>&1 || failed=1; \
			grep -E '^(SESSION|ERROR|Error|\[ERROR)' $$log; \
		done; \
	done; \
	python3 scripts/timing_correlation.py --report $(POST_ROUTE_SIGNOFF_REPORT) --database $(POST_ROUTE_CHECK_ODB) \
		--logs $(CORRELATION_LOGS) --tolerance $(CORRELATION_TOLERANCE) || failed=1; \
	test $$failed -eq 0

# Read the constraints before the parasitics, as release 1.1 did, and pass
# only when the check reports the miss
timing-correlation-broken: post-route-database
	@$(MAKE) --no-print-directory timing-correlation CORRELATION_ORDER=constraints_first \
		CORRELATION_LOGS=$(POST_ROUTE_BUILD)/correlation_broken > $(POST_ROUTE_BUILD)/correlation_broken.log 2>&1; \
	grep -E '^(func|shift|timing-correlation: (FAIL|PASS|ERROR))' $(POST_ROUTE_BUILD)/correlation_broken.log; \
	if grep -qE '^(func|shift) .* FAIL$$' $(POST_ROUTE_BUILD)/correlation_broken.log \
			&& ! grep -q '^timing-correlation: ERROR' $(POST_ROUTE_BUILD)/correlation_broken.log; then \
		echo "timing-correlation failed on the sessions that read the constraints first, as it must"; \
	else \
		echo "timing-correlation did not report the sessions that read the constraints first"; exit 1; \
	fi

# Floorplan, scan and fanout targets on the final database
check-final: post-route-database
	@failed=0; \
	FLOORPLAN_ODB=$(POST_ROUTE_FLOORPLAN) CHECK_ODB=$(POST_ROUTE_CHECK_ODB) $(CHECK) || failed=1; \
	FANOUT_ODB=$(POST_ROUTE_CHECK_ODB) openroad -no_init -exit scripts/fanout.tcl || failed=1; \
	test $$failed -eq 0

# Move a pin south, turn a bank and add dense M5 straps on one copy, and give
# one register the loads of another on a second copy
check-final-broken: post-route-database
	CHECK_ODB=$(POST_ROUTE_ODB) BROKEN_ODB=$(POST_ROUTE_BUILD)/floorplan.odb openroad -no_init -exit scripts/break_floorplan.tcl
	POST_ROUTE_ODB=$(POST_ROUTE_ODB) POST_ROUTE_BROKEN_ODB=$(POST_ROUTE_BUILD)/fanout.odb \
		openroad -no_init -exit scripts/post_route_break_fanout.tcl
	@$(MAKE) --no-print-directory check-final POST_ROUTE_CHECK_ODB=$(POST_ROUTE_BUILD)/floorplan.odb > $(POST_ROUTE_BUILD)/floorplan_broken.log 2>&1; \
	$(MAKE) --no-print-directory check-final POST_ROUTE_CHECK_ODB=$(POST_ROUTE_BUILD)/fanout.odb > $(POST_ROUTE_BUILD)/fanout_broken.log 2>&1; \
	grep -E '^FAIL|check_floorplan:' $(POST_ROUTE_BUILD)/floorplan_broken.log; \
	grep -E 'fanout: (FAIL|PASS)' $(POST_ROUTE_BUILD)/fanout_broken.log; \
	if grep -q '^FAIL  pin_side' $(POST_ROUTE_BUILD)/floorplan_broken.log && grep -q '^FAIL  lower_straps' $(POST_ROUTE_BUILD)/floorplan_broken.log \
			&& grep -q '^fanout: FAIL' $(POST_ROUTE_BUILD)/fanout_broken.log; then \
		echo "check-final failed on the moved pin and on the merged loads, as it must"; \
	else \
		echo "check-final did not report both damaged copies"; exit 1; \
	fi

# Hand-off views
PYTHON_EXE ?= /opt/eda/bin/python
include flow/views.mk
