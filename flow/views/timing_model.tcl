# Timing model figures of one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set views_scripts [file dirname [info script]]
source $views_scripts/parasitics.tcl
source $views_scripts/ports.tcl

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
port_constraints

# Measure every port over the table points
# Each output load needs the extraction read again, because a load set after
# read_spef is timed with the reduced parasitics of the earlier load.
set clock_slews {10 30 60 90}
set data_slews {5 10 20 40 80 120 160}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set inputs [port_names input]
set outputs [port_names output]
set channel [open $::env(VIEWS_FIGURES) w]
puts $channel [join {port clock figure transition clock_slew index value} "\t"]
foreach data_slew $data_slews load $loads {
    set_load $load [get_ports $outputs]
    set_input_transition $data_slew [get_ports $inputs]
    read_block_spef $::env(VIEWS_SPEF)

    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew [get_ports [dict keys $port_clocks]]
        set rows [measure_ports]
        foreach row $rows {
            lassign $row port clock figure edge value
            set index [expr {$figure in {setup hold} ? $data_slew : $load}]
            puts $channel [join [list $port $clock $figure $edge $clock_slew $index [format %.4f $value]] "\t"]
        }
        puts "views: $corner, [llength $rows] figures at clock slew $clock_slew ps, data slew $data_slew ps, load $load fF"
    }
}
close $channel
puts "views: wrote $::env(VIEWS_FIGURES)"

# Write the model skeleton
# write_timing_model leaves out the derates, writes a single clock-to-output arc
# from the late path and sets its loads after the extraction, so only its
# ports, bus types and clock insertion are kept.
set_input_transition 0 [get_ports [dict keys $port_clocks]]
set skeleton $::env(VIEWS_SKELETON)
write_timing_model -library_name iksano_roi_$corner -cell_name iksano_roi $skeleton
puts "views: wrote $skeleton"
