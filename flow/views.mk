# Hand-off views

VIEWS_ODB ?= $(FLOW_BUILD)/final.odb
VIEWS_GDS ?= $(FLOW_BUILD)/final.gds
VIEWS := $(abspath $(FLOW_BUILD)/views)
VIEWS_WORK := $(VIEWS)/work
VIEWS_CORES := 4
VIEWS_SPEF := $(VIEWS)/iksano_roi.spef
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_LINES := ^(views|check_|ERROR|Error|\[ERROR)
VIEWS_CORNER_ss := slow
VIEWS_CORNER_ff := fast

# Models that views-compare reads, by default those that views-write made
VIEWS_MODELS ?= $(VIEWS)
VIEWS_COMPARE_LIMIT := 3.0

VIEWS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(VIEWS_WORK) FLOW_VARIANT=base \
	NUM_CORES=$(VIEWS_CORES) VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(PLACE_DONT_USE)" \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(VIEWS) VIEWS_SPEF=$(VIEWS_SPEF)

# Run one flow session, keep its log and show its progress lines
# $(1) script, $(2) log name, $(3) variables
define views_session
	@echo "== views: $(2)"
	@$(VIEWS_ORFS) $(3) RUN_SCRIPT=$(abspath flow/views/$(1)) RUN_LOG_NAME_STEM=$(2) run \
		> $(VIEWS_WORK)/$(2).log 2>&1; status=$$?; \
	grep -E '$(VIEWS_LINES)' $(VIEWS_WORK)/$(2).log; \
	test $$status -eq 0 || { echo "views: $(2) failed, see $(VIEWS_WORK)/$(2).log"; exit 1; }
endef

.PHONY: views views-write views-check views-compare views-compare-broken views-broken views-model-ss views-model-ff views-compare-ss views-compare-ff

# Write the views, read them back and hold the models to the block
views: views-check
	@$(MAKE) --no-print-directory views-compare

# Views written from the final database
views-write:
	@test -f $(VIEWS_ODB) && test -f $(VIEWS_GDS) || { echo "views: no final database and GDS at $(VIEWS_ODB)"; exit 1; }
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS_WORK)

# Copy the layout
	cp $(VIEWS_ODB) $(VIEWS)/iksano_roi.odb
	cp $(VIEWS_GDS) $(VIEWS)/iksano_roi.gds

# Write the constraints of each grade with its core period in place of the
# default, and stop where a file holds no such line
	@for mode in func shift; do \
		grep -q '^set core_period 800$$' constraints/iksano_roi_$$mode.sdc || { echo "views: no default core period in constraints/iksano_roi_$$mode.sdc"; exit 1; }; \
		cp constraints/iksano_roi_$$mode.sdc $(VIEWS)/iksano_roi_1250_$$mode.sdc; \
		sed 's/^set core_period 800$$/set core_period $(CORE_PERIOD_iksano_roi)/' constraints/iksano_roi_$$mode.sdc > $(VIEWS)/iksano_roi_1125_$$mode.sdc; \
	done

# Copy the stage table of each grade, which make signoff writes
	@for grade in $(GRADES); do \
		table=$(POST_ROUTE_BUILD)/stage_table_$$grade.csv; \
		if [ -f $$table ]; then \
			cp $$table $(VIEWS)/; echo "views: copied $$table"; \
		else \
			echo "views: no stage table at $$table, run make stage-table GRADE=$$grade to add it"; \
		fi; \
	done

# Extract the routed block with the sign-off rules
	@echo "== views: extraction"
	@FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) \
		openroad -no_init -threads $(VIEWS_CORES) -exit flow/views/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1; status=$$?; \
	grep -E '$(VIEWS_LINES)|RCX-0045' $(VIEWS_WORK)/extract.log; test $$status -eq 0

# Name the SPEF for each corner
# The extraction rules hold one model, so one extraction serves every corner.
	for corner in ss tt ff; do cp $(VIEWS_SPEF) $(VIEWS)/iksano_roi_$$corner.spef; done

	$(call views_session,abstract.tcl,abstract,CORNERS=slow)

# Write the timing model of each corner, two sessions at a time
	@$(MAKE) --no-print-directory --output-sync=target -j2 views-model-ss views-model-ff

# Read each view back
views-check: views-write
	@echo "== views: read back"
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS)/iksano_roi.lef openroad -no_init -threads 1 -exit flow/views/check_lef.tcl
	for corner in ss ff; do \
		VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS)/iksano_roi.lef VIEWS_LIBERTY=$(VIEWS)/iksano_roi_func_$$corner.lib \
			openroad -no_init -threads 1 -exit flow/views/check_liberty.tcl || exit 1; \
	done
	$(call views_session,check_spef.tcl,check_spef,CORNERS=slow VIEWS_NETLIST=$(VIEWS)/iksano_roi.v)
	$(PYTHON_EXE) flow/views/check_gds.py $(VIEWS)/iksano_roi.gds $(VIEWS)/iksano_roi.lef
	@ls -l $(VIEWS) | grep -v ' work$$'

# Measure the block over the model's table points and write the model
views-model-ss views-model-ff: views-model-%:
	$(call views_session,timing_model.tcl,model_func_$*,CORNERS=$(VIEWS_CORNER_$*) \
		VIEWS_SKELETON=$(VIEWS_WORK)/skeleton_$*.lib VIEWS_FIGURES=$(VIEWS_WORK)/model_figures_$*.tsv)
	python3 flow/views/model_liberty.py $(VIEWS_WORK)/skeleton_$*.lib $(VIEWS_WORK)/model_figures_$*.tsv $(VIEWS)/iksano_roi_func_$*.lib

# Time every signal port of the block and of the model at each corner, and
# fail where the model is optimistic by more than the limit
views-compare:
	@test -f $(VIEWS_SPEF) || { echo "views: no extraction at $(VIEWS_SPEF), run make views first"; exit 1; }
	@for corner in ss ff; do \
		test -f $(VIEWS_MODELS)/iksano_roi_func_$$corner.lib || { echo "views: no model at $(VIEWS_MODELS)/iksano_roi_func_$$corner.lib"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_WORK)
	@$(MAKE) --no-print-directory --output-sync=target -k -j2 views-compare-ss views-compare-ff

views-compare-ss views-compare-ff: views-compare-%:
	$(call views_session,compare_ports.tcl,compare_block_$*,CORNERS=$(VIEWS_CORNER_$*) VIEWS_COMPARE_SIDE=block \
		VIEWS_COMPARE_TABLE=$(VIEWS_WORK)/compare_block_$*.tsv)
	$(call views_session,compare_ports.tcl,compare_model_$*,CORNERS=$(VIEWS_CORNER_$*) VIEWS_COMPARE_SIDE=model \
		VIEWS_COMPARE_TABLE=$(VIEWS_WORK)/compare_model_$*.tsv VIEWS_LIBERTY=$(VIEWS_MODELS)/iksano_roi_func_$*.lib \
		VIEWS_LEF=$(VIEWS_MODELS)/iksano_roi.lef VIEWS_NETLIST=$(VIEWS_MODELS)/iksano_roi.v)
	python3 flow/views/compare_ports.py $(VIEWS_WORK)/compare_block_$*.tsv $(VIEWS_WORK)/compare_model_$*.tsv \
		--corner $* --limit $(VIEWS_COMPARE_LIMIT) --report $(VIEWS_WORK)/compare_$*.tsv

# Show that the comparison fails on a model that is 4 ps optimistic in one
# hold figure and on a model without one port, starting from the tables of a
# passing views-compare
views-compare-broken:
	@test -f $(VIEWS_WORK)/compare_model_ss.tsv || { echo "views: no comparison in $(VIEWS_WORK), run make views-compare first"; exit 1; }
	python3 flow/views/compare_ports.py $(VIEWS_WORK)/compare_block_ss.tsv $(VIEWS_WORK)/compare_model_ss.tsv --corner ss > /dev/null \
		|| { echo "views: the last views-compare failed at SS, so it can't serve as the starting point"; exit 1; }
	awk -F '\t' -v OFS='\t' '!done && $$3 == "hold" {$$5 = $$5 - 4; done = 1} {print}' \
		$(VIEWS_WORK)/compare_model_ss.tsv > $(VIEWS_WORK)/compare_optimistic.tsv
	grep -v -P '^pix_tvalid\t' $(VIEWS_WORK)/compare_model_ss.tsv > $(VIEWS_WORK)/compare_port_missing.tsv
	@for broken in optimistic port_missing; do \
		if python3 flow/views/compare_ports.py $(VIEWS_WORK)/compare_block_ss.tsv $(VIEWS_WORK)/compare_$$broken.tsv --corner ss; then \
			echo "views: views-compare passed the $$broken model"; exit 1; \
		fi; \
		echo "views: views-compare failed on the $$broken model, as it must"; \
	done

# Show that the read-back fails on a truncated Liberty and on an abstract
# without one pin
views-broken:
	@test -f $(VIEWS)/iksano_roi_func_ss.lib || { echo "views: no views in $(VIEWS), run make views first"; exit 1; }
	head -c 100000 $(VIEWS)/iksano_roi_func_ss.lib > $(VIEWS_WORK)/truncated.lib
	awk '/^  PIN pix_tvalid$$/ {skip = 1} !skip {print} /^  END pix_tvalid$$/ {skip = 0}' $(VIEWS)/iksano_roi.lef > $(VIEWS_WORK)/pin_missing.lef
	@VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS)/iksano_roi.lef VIEWS_LIBERTY=$(VIEWS_WORK)/truncated.lib \
		openroad -no_init -threads 1 -exit flow/views/check_liberty.tcl > $(VIEWS_WORK)/truncated.log 2>&1; status=$$?; \
	grep -E '^check_liberty' $(VIEWS_WORK)/truncated.log; \
	if [ $$status -eq 0 ]; then echo "views: check_liberty passed a truncated Liberty"; exit 1; fi; \
	echo "views: check_liberty failed on the truncated Liberty, as it must"
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_WORK)/pin_missing.lef \
		openroad -no_init -threads 1 -exit flow/views/check_lef.tcl > $(VIEWS_WORK)/pin_missing.log 2>&1; status=$$?; \
	grep -E '^check_lef' $(VIEWS_WORK)/pin_missing.log; \
	if [ $$status -eq 0 ]; then echo "views: check_lef passed an abstract without pix_tvalid"; exit 1; fi; \
	echo "views: check_lef failed on the abstract without pix_tvalid, as it must"

# Outline and pins of the LEF against another release's LEF
# Give the other LEF as VIEWS_REFERENCE_LEF, for example release 1.2's,
# built from its own commit. Both grades and release 1.2 share one outline
# and one pin placement, so a parent can swap the views.
.PHONY: views-lef-compare views-lef-compare-broken

views-lef-compare:
	@test -n "$(VIEWS_REFERENCE_LEF)" || { echo "views: set VIEWS_REFERENCE_LEF to the LEF to compare with"; exit 1; }
	python3 scripts/compare_lef.py $(VIEWS)/iksano_roi.lef $(VIEWS_REFERENCE_LEF)

# Move one pin by two tracks in a copy, and pass only when the comparison fails
views-lef-compare-broken:
	@test -n "$(VIEWS_REFERENCE_LEF)" || { echo "views: set VIEWS_REFERENCE_LEF to the LEF to compare with"; exit 1; }
	@mkdir -p $(VIEWS_WORK)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); print(re.sub(r"(PIN map_rd_addr\[0\].*?RECT\s+)(\S+)", lambda m: m.group(1) + "%.3f" % (float(m.group(2)) - 0.192), text, count=1, flags=re.S), end="")' \
		$(VIEWS)/iksano_roi.lef > $(VIEWS_WORK)/moved_pin.lef
	@if python3 scripts/compare_lef.py $(VIEWS_WORK)/moved_pin.lef $(VIEWS_REFERENCE_LEF); then \
		echo "views-lef-compare passed a moved pin"; exit 1; \
	else \
		echo "views-lef-compare failed on the moved pin, as it must"; \
	fi
