# Iksano-ROI functional ECO

ECO_WORK := $(abspath build/eco)

.PHONY: eco-rtl

# Apply the specification's second revision to a copy of the register file
eco-rtl: $(ECO_RTL_DIR)/register_file.v

$(ECO_RTL_DIR)/register_file.v: rtl/register_file.v eco/register_file.patch
	@mkdir -p $(dir $@)
	cp rtl/register_file.v $@.new
	patch --quiet --batch "$$(cd $(dir $@) && pwd -P)/$(notdir $@).new" < eco/register_file.patch
	mv $@.new $@

# Stage inputs by content
ECO_PLACE_INPUTS := eco/place.tcl eco/error_irq.tcl

$(STAMPS)/eco_place.sha: FORCE
	$(call stamp,$(ECO_PLACE_INPUTS),$(PLACE_DONT_USE))

ECO_ORFS = $(ORFS) FLOW_VARIANT=eco VERILOG_FILES="$(abspath $(DESIGN_FILES))"
ECO_LINES := ^(ECO|ERROR|Error|\[ERROR)

# Edits, placement and global routing on the release layout
$(ECO_WORK)/placed.odb: $(FLOW_WORK)/final.gds $(STAMPS)/eco_place.sha
	@echo "== ECO: edits, placement and global routing"
	@mkdir -p $(ECO_WORK)
	@$(ECO_ORFS) RUN_SCRIPT=$(abspath eco/place.tcl) RUN_LOG_NAME_STEM=eco_place \
		ECO_INPUT_ODB=$(FLOW_WORK)/final.odb ECO_OUTPUT_ODB=$@.new ECO_EDITS=$(abspath eco/error_irq.tcl) \
		ECO_CHANGES=$(ECO_WORK)/changes.txt run > $(ECO_WORK)/place.log 2>&1; status=$$?; \
	grep -E '$(ECO_LINES)' $(ECO_WORK)/place.log; test $$status -eq 0
	mv $@.new $@

# Hold and setup of the new and changed paths on the global route estimate,
# in both modes at FF and SS, before any detailed routing
ECO_SCAN_PINS := u_register_file/error_irq_enable$$_SDFFE_PP0P_/SI u_register_file/write_control$$_SDFF_PP0_/SI
ECO_HOLD_LIMIT_FF := 8
ECO_HOLD_LIMIT_SS := 0
ECO_TIMING = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	ECO_CHANGES=$(ECO_WORK)/changes.txt ECO_SCAN_PINS='$(ECO_SCAN_PINS)' openroad -no_init -no_splash -threads 2 -exit

# Run the four sessions side by side, then show and judge each
# $(1) database, $(2) log folder, $(3) core period, $(4) extraction folder
define eco_timing
	@mkdir -p $(2)
	@for mode in func shift; do \
		for corner in FF SS; do \
			ECO_MODE=$$mode ECO_CORNER=$$corner ECO_HOLD_LIMIT=$$(test $$corner = FF && echo $(ECO_HOLD_LIMIT_FF) || echo $(ECO_HOLD_LIMIT_SS)) \
				ECO_ODB=$(1) ECO_SPEF=$(if $(4),$(4)/$$corner.spef) CORE_PERIOD=$(3) $(ECO_TIMING) eco/timing.tcl > $(2)/$${mode}_$$corner.log 2>&1 & \
		done; \
	done; \
	wait; \
	failed=0; \
	for mode in func shift; do \
		for corner in FF SS; do \
			grep -E '^(ERROR|Error|\[ERROR)|^ECO-TIMING .*(FAIL|PASS|on )' $(2)/$${mode}_$$corner.log; \
			tail -1 $(2)/$${mode}_$$corner.log | grep -q '^ECO-TIMING .*: PASS' || failed=1; \
		done; \
	done; \
	test $$failed -eq 0
endef

$(ECO_WORK)/placed.timing: $(ECO_WORK)/placed.odb eco/timing.tcl
	@echo "== ECO: timing of the new and changed paths on the global route"
	$(call eco_timing,$<,$(ECO_WORK)/timing,$(CORE_PERIOD_iksano_roi_1250),)
	touch $@

# Detailed routing of the new and changed nets, and the fill put back
$(STAMPS)/eco_route.sha: FORCE
	$(call stamp,eco/route.tcl eco/check_route.tcl,$(PLACE_DONT_USE) $(ECO_ROUTE_ROUNDS))

# Each round routes from the placed database, and a check of the routed
# block as sign-off's routing check does it adds the held net of each marker
# to the next round
ECO_ROUTE_ROUNDS := 3

$(ECO_WORK)/routed.odb: $(ECO_WORK)/placed.odb $(ECO_WORK)/placed.timing $(STAMPS)/eco_route.sha
	@echo "== ECO: detailed routing"
	@rm -f $(ECO_WORK)/extra_nets.txt; touch $(ECO_WORK)/extra_nets.txt; \
	for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
		echo "== ECO: routing round $$round"; \
		$(ECO_ORFS) RUN_SCRIPT=$(abspath eco/route.tcl) RUN_LOG_NAME_STEM=eco_route_$$round \
			ECO_INPUT_ODB=$< ECO_OUTPUT_ODB=$@.new ECO_CHANGES=$(ECO_WORK)/changes.txt ECO_EXTRA_NETS=$(ECO_WORK)/extra_nets.txt \
			ECO_REROUTED=$(ECO_WORK)/rerouted.txt ECO_DRC_REPORT=$(ECO_WORK)/route_drc.rpt run > $(ECO_WORK)/route_$$round.log 2>&1; status=$$?; \
		grep -E '$(ECO_LINES)|DRT-0199' $(ECO_WORK)/route_$$round.log | grep -v '^ECO routes .* again'; \
		test $$status -eq 0 || exit 1; \
		ECO_ODB=$@.new ECO_REROUTED=$(ECO_WORK)/rerouted.txt ECO_EXTRA_NETS=$(ECO_WORK)/extra_nets.txt ECO_ROUND=$$round \
			ECO_CHECK_REPORT=$(ECO_WORK)/route_check_$$round.rpt \
			openroad -no_init -no_splash -threads $(NUM_CORES) -exit eco/check_route.tcl > $(ECO_WORK)/route_check_$$round.log 2>&1; status=$$?; \
		grep -E '$(ECO_LINES)' $(ECO_WORK)/route_check_$$round.log | grep -v 'in the next round'; \
		test $$status -eq 0 && break; \
		test $$status -eq 2 && test $$round -lt $(ECO_ROUTE_ROUNDS) || { echo "ERROR: markers remain next to the routed nets"; exit 1; }; \
	done
	mv $@.new $@

# Final database, netlist, SPEF and GDS of the patched layout
ECO_RESULTS := $(FLOW_WORK)/results/asap7/iksano_roi/eco

$(ECO_WORK)/final.gds: $(ECO_WORK)/routed.odb $(STAMPS)/final.sha
	@echo "== ECO: final database and GDS"
	@mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-finish do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_WORK)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $@

# Start of the frozen check, a copy of the release layout that no ECO step
# writes
$(ECO_WORK)/start.odb: $(FLOW_WORK)/final.gds
	@mkdir -p $(ECO_WORK)
	cp $(FLOW_WORK)/final.odb $@

# Synthesis of the changed RTL, which equivalence compares with the patched
# layout
$(STAMPS)/eco_synth.sha: FORCE
	$(call stamp,$(DESIGN_FILES) constraints/iksano_roi_func.sdc flow/config.mk flow/synth_keep.tcl,$(SYNTH_DONT_USE) $(PLACE_PERIOD))

$(ECO_WORK)/synth.v: $(ECO_RTL_DIR)/register_file.v $(STAMPS)/eco_synth.sha
	@echo "== ECO: synthesis of the changed RTL"
	$(ECO_ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth
	CORE_PERIOD=$(PLACE_PERIOD) $(ECO_ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	cp $(ECO_RESULTS)/1_2_yosys.v $@

eco-patch: $(ECO_WORK)/final.gds $(ECO_WORK)/start.odb $(ECO_WORK)/synth.v

.PHONY: eco-patch

# Hold and setup of the new and changed paths on sign-off's extraction
eco-timing: post-route-database
	@echo "== eco-timing: $(GRADE), $(POST_ROUTE_CHECK_ODB)"
	$(call eco_timing,$(abspath $(POST_ROUTE_CHECK_ODB)),$(POST_ROUTE_BUILD)/eco_timing_$(GRADE),$(CORE_PERIOD),$(abspath $(POST_ROUTE_SIGNOFF_SPEF)))

.PHONY: eco-timing

# Show that the routing step's check stops on a routed copy with the new
# register's output net open
eco-route-broken: $(ECO_WORK)/routed.odb
	@ECO_INPUT_ODB=$< ECO_OUTPUT_ODB=$(ECO_WORK)/broken.odb openroad -no_init -exit eco/break_route.tcl > $(ECO_WORK)/broken.log 2>&1 || \
		{ grep -E '$(ECO_LINES)' $(ECO_WORK)/broken.log; exit 1; }
	@grep -E '$(ECO_LINES)' $(ECO_WORK)/broken.log
	@ECO_CHECK_ONLY=1 ECO_INPUT_ODB=$(ECO_WORK)/broken.odb ECO_OUTPUT_ODB=$(ECO_WORK)/broken_checked.odb ECO_CHANGES=$(ECO_WORK)/changes.txt \
		ECO_DRC_REPORT=$(ECO_WORK)/route_drc.rpt openroad -no_init -exit eco/route.tcl > $(ECO_WORK)/broken_check.log 2>&1; status=$$?; \
	grep -E '$(ECO_LINES)' $(ECO_WORK)/broken_check.log; \
	if [ $$status -ne 0 ] && grep -q '^ERROR: .*no wire after routing' $(ECO_WORK)/broken_check.log; then \
		echo "the routing check stopped on the open net, as it must"; \
	else \
		echo "the routing check passed a copy with an open net"; exit 1; \
	fi

.PHONY: eco-route-broken

# Show that the timing check fails where a changed path misses its limits,
# here with a hold limit of 40 ps at FF and a core period of 400 ps
eco-timing-broken: post-route-database
	@$(MAKE) --no-print-directory eco-timing ECO_HOLD_LIMIT_FF=40 CORE_PERIOD=400 \
		POST_ROUTE_BUILD=$(POST_ROUTE_BUILD)/broken > $(POST_ROUTE_BUILD)/eco_timing_broken.log 2>&1; \
	grep -E '^ECO-TIMING .*(FAIL|PASS)' $(POST_ROUTE_BUILD)/eco_timing_broken.log | head -20; \
	if grep -q '^ECO-TIMING func FF: FAIL' $(POST_ROUTE_BUILD)/eco_timing_broken.log \
			&& grep -q '^ECO-TIMING func SS: FAIL' $(POST_ROUTE_BUILD)/eco_timing_broken.log; then \
		echo "eco-timing failed on the 40 ps hold limit and the 400 ps period, as it must"; \
	else \
		echo "eco-timing passed a 40 ps hold limit or a 400 ps period"; exit 1; \
	fi

.PHONY: eco-timing-broken
