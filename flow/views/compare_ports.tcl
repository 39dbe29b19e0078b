# Port timing of the model against the block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] parasitics.tcl]

set side $::env(VIEWS_COMPARE_SIDE)
set table $::env(VIEWS_COMPARE_TABLE)
set inputs {pix_tdata[0] pix_tvalid wgt_tdata[63] map_rd_addr[0] reg_wdata[0]}
set outputs {pix_tready wgt_tready map_rd_data[0] map_rd_data[63] reg_rdata[0] irq}
set register_ports {reg_wdata[0] reg_rdata[0] irq}

if {$side eq "block"} {
    # Load the routed block with its extraction
    read_db $::env(VIEWS_ODB)
    read_block_spef $::env(VIEWS_SPEF)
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
    set wrapper [file join [file dirname $table] wrapper.v]
    set channel [open $wrapper w]
    puts $channel "module iksano_roi_wrapper ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  iksano_roi block (\n    $connections);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design iksano_roi_wrapper
}

# Apply the same bare constraints on both sides
# Every port is timed from the clock pin with zero external delay and no
# uncertainty, so that a slack reads as the port's own requirement. The
# derate applies to the model as one cell, as it will in the parent.
create_clock -name clk_core -period 888.88 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_load 5 [all_outputs]
foreach port [concat $inputs $outputs] {
    set clock [expr {$port in $register_ports ? "clk_reg" : "clk_core"}]
    if {$port in $inputs} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
if {[llength $macros]} {
    set_timing_derate -early 0.90 -cell_delay $macros
    set_timing_derate -late 1.10 -cell_delay $macros
}

# Measure setup and hold on the inputs, and the latest and earliest output
# arrival after the clock pin
set rows {}
foreach port $inputs {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} {
            puts "ERROR: no $check path from $port on the $side side"
            exit 1
        }
        lappend rows [list $port $check [format %.1f [get_property $path slack]]]
    }
}
foreach port $outputs {
    foreach {check delay} {clock_to_output_max max clock_to_output_min min} {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} {
            puts "ERROR: no $check path to $port on the $side side"
            exit 1
        }
        lappend rows [list $port $check [format %.1f [sta::time_sta_ui [$path data_arrival_time]]]]
    }
}

if {$side eq "block"} {
    set channel [open $table w]
    foreach row $rows {
        puts $channel [join $row "\t"]
    }
    close $channel
    puts "views: block port timing in $table"
    exit 0
}

# Print the model against the block
set channel [open $table]
set block_rows [split [string trim [read $channel]] "\n"]
close $channel
puts [format "%-16s %-20s %9s %9s %9s" port figure block model difference]
foreach row $rows block_row $block_rows {
    lassign $row port check model
    lassign [split $block_row "\t"] block_port block_check block
    if {$block_port ne $port || $block_check ne $check} {
        puts "ERROR: the block table does not match at $port $check"
        exit 1
    }
    puts [format "%-16s %-20s %9.1f %9.1f %9.1f" $port $check $block $model [expr {$model - $block}]]
}
puts "views: slacks for setup and hold, arrivals for clock to output, in ps"
