# Port timing of the func mode

set port_clocks {clk_core 800 clk_reg 5000}

# Hold the scan controls low and leave the reset pins without a hold check, as
# the func mode does, because the models describe that mode alone
set held_ports {scan_mode scan_en}
set reset_ports {rst_core_n rst_reg_n}

# Apply the clocks, the mode and the sign-off derates
# Every port is timed from its clock pin with zero external delay and no
# uncertainty, so that each figure is the port's own requirement or arrival.
proc port_constraints {} {
    dict for {clock period} $::port_clocks {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    # Cut the paths that a port would start on the other clock, because each
    # port belongs to one clock and the crossings are timed inside the block.
    set_clock_groups -asynchronous -group clk_core -group clk_reg
    set_case_analysis 0 [get_ports $::held_ports]
    set_false_path -hold -from [get_ports $::reset_ports]

    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
    if {[llength $macros]} {
        set_timing_derate -early 0.90 -cell_delay $macros
        set_timing_derate -late 1.10 -cell_delay $macros
    }
}

# List the signal ports by direction
proc port_names {direction} {
    set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
    set names {}
    foreach port $ports {
        set name [get_full_name $port]
        if {![dict exists $::port_clocks $name] && $name ni $::held_ports && $name ni {VDD VSS}} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# Measure every signal port against each clock in turn
# Returns rows {port clock figure transition value}. Setup and hold are the
# input's requirements against the clock pin, late and early the output's
# arrival after it, and late_slew and early_slew its transition.
proc measure_ports {} {
    set inputs [port_names input]
    set outputs [port_names output]
    set rows {}
    dict for {clock period} $::port_clocks {
        set_input_delay 0 -clock $clock [get_ports $inputs]
        set_output_delay 0 -clock $clock [get_ports $outputs]
        foreach name $inputs {
            set port [get_ports $name]
            foreach edge {rise fall} {
                set slack [get_property $port slack_max_$edge]
                if {[string is double -strict $slack] && abs($slack) < 1e20} {
                    lappend rows [list $name $clock setup $edge [expr {$period - $slack}]]
                }
                set slack [get_property $port slack_min_$edge]
                if {[string is double -strict $slack] && abs($slack) < 1e20} {
                    lappend rows [list $name $clock hold $edge [expr {-$slack}]]
                }
            }
        }
        foreach name $outputs {
            set port [get_ports $name]
            foreach edge {rise fall} {
                set slack [get_property $port slack_max_$edge]
                if {[string is double -strict $slack] && abs($slack) < 1e20} {
                    lappend rows [list $name $clock late $edge [expr {$period - $slack}]]
                    lappend rows [list $name $clock late_slew $edge [get_property $port slew_max_$edge]]
                }
                set slack [get_property $port slack_min_$edge]
                if {[string is double -strict $slack] && abs($slack) < 1e20} {
                    lappend rows [list $name $clock early $edge $slack]
                    lappend rows [list $name $clock early_slew $edge [get_property $port slew_min_$edge]]
                }
            }
        }
    }
    return $rows
}
