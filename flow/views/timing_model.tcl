# Timing model of one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] parasitics.tcl]

# Load exactly one corner, because a session with several gives the fast model
# the slow clock-to-output
set corner $::env(CORNERS)
if {[llength $corner] != 1 || $corner ni {slow fast}} {
    puts "ERROR: one corner, slow or fast, must be loaded, not '$corner'"
    exit 1
}
set database $::env(VIEWS_ODB)
read_db $database
puts "views: read $database at $corner"

# Read the block extraction before the constraints, so that the port budgets
# take their reference register from the routed clock tree
read_block_spef $::env(VIEWS_SPEF)

# Read the functional constraints as sign-off does, with the tree built and
# the test controls held
unset -nocomplain ::env(FLOW_TEST_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
puts "views: constraints $::env(VIEWS_SDC)"

# Write the model
set model $::env(VIEWS_LIBERTY)
write_timing_model -library_name iksano_roi_$corner -cell_name iksano_roi $model
puts "views: wrote $model"
