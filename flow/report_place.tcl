# Iksano-ROI placement report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 {box} {
    global dbu
    return [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}

# Count cells and area
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 [$inst getBBox]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
        set cell_area [expr {$cell_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Placed cells %d (taps %d), cell area %.0f um2, macros %.0f um2" $cells $taps $cell_area $macro_area]
puts [format "Utilization %.1f%% of the core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts "Threshold flavours: [join [lmap {flavour count} $flavours {format "%s %.1f%%" $flavour [expr {100.0 * $count / $cells}]}] {, }]"

# Report slack with ideal clocks
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# List the worst endpoints of each path group with the unit that holds them
puts "Worst 20 setup endpoints of each path group at the slow corner:"
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner slow -sort_by_slack]
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    set unit [lindex [split $endpoint /] 0]
    puts [format "  %8.1f  %-28s %s <- %s" [get_property $path slack] $unit $endpoint $startpoint]
}

# Estimate routing congestion with a quick global route
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
