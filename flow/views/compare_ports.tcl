# Port timing of the block or of its model

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set views_scripts [file dirname [info script]]
source $views_scripts/parasitics.tcl
source $views_scripts/ports.tcl

set side $::env(VIEWS_COMPARE_SIDE)
set table $::env(VIEWS_COMPARE_TABLE)
if {$side eq "block"} {
    # Load the routed block
    read_db $::env(VIEWS_ODB)
} else {
    # Wrap the model in a top with the block's own port declarations
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEWS_LEF)
    read_liberty $::env(VIEWS_LIBERTY)
    set channel [open $::env(VIEWS_NETLIST)]
    set header ""
    while {[gets $channel line] >= 0 && ![regexp {^\s*wire\s} $line]} {
        append header $line "\n"
    }
    close $channel
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;} $header]
    set names [lmap declaration $declarations {string trim [lindex [split [string trim $declaration ";"]] end]}]
    set connections [join [lmap name $names {format ".%s(%s)" $name $name}] ",\n    "]
    set wrapper [file join [file dirname $table] wrapper_[file rootname [file tail $table]].v]
    set channel [open $wrapper w]
    puts $channel "module iksano_roi_wrapper ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  iksano_roi block (\n    $connections);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design iksano_roi_wrapper
}
puts "views: $side side loaded"

# Drive and load the ports
# The data inputs get the sign-off driver and the outputs its load. The clock
# pins get a clock buffer, as a parent's tree will drive them, because a timer
# sees a pin of the model as one lumped capacitance and so reads a weak
# driver's edge late into a pin that sits behind a long wire in the block.
port_constraints
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports [concat [port_names input] $held_ports]]
set_driving_cell -lib_cell BUFx12_ASAP7_75t_L -pin Y [get_ports [dict keys $port_clocks]]
set_load 5 [get_ports [port_names output]]

# Keep the derates off the model's own arcs, because they already hold the
# block's derates
if {$side eq "model"} {
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */iksano_roi]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */iksano_roi]
}

# Read the extraction after the loads, which it would otherwise time wrongly
if {$side eq "block"} {
    read_block_spef $::env(VIEWS_SPEF)
}

# Measure and write every port's figures
set rows [measure_ports]
set channel [open $table w]
puts $channel [join {port clock figure transition value} "\t"]
foreach direction {input output} {
    foreach name [port_names $direction] {
        puts $channel [join [list $name - $direction - -] "\t"]
    }
}
foreach name $held_ports {
    puts $channel [join [list $name - held - -] "\t"]
}
foreach row $rows {
    lassign $row port clock figure edge value
    puts $channel [join [list $port $clock $figure $edge [format %.2f $value]] "\t"]
}
close $channel
puts "views: [llength [port_names input]] inputs and [llength [port_names output]] outputs measured, [llength $rows] figures in $table"
