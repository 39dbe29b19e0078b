# Iksano-ROI routed timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# Read the extracted parasitics into each corner
# One read for all corners leaves the fast corner a few ps off sign-off. The
# SPEF goes in before the constraints, because the port budgets take their
# reference register from the clock arrivals when the SDC is read.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the mode's constraints as sign-off does, with the tree built and the
# test controls held
set mode $::env(REPORT_MODE)
unset -nocomplain ::env(FLOW_TEST_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/iksano_roi_$mode.sdc
set_propagated_clock [all_clocks]
puts "Routed timing in $mode"

# Report slack, the tree and the worst paths
source $::env(FLOW_SCRIPTS)/clock_report.tcl
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_checks -path_delay max -corner slow -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
