# Post-route stage slack table

source [file join [file dirname [info script]] post_route_timing.tcl]

# Take the register groups from the placement report, so that both tables
# follow the same cuts
set stages [session::stage_groups $::env(POST_ROUTE_STAGE_GROUPS)]

# Find the worst setup path into each group
set period [get_property [get_clocks clk_core] period]
set failed 0
set rows {}
foreach {stage patterns} $stages {
    set pins [session::stage_pins $patterns]
    if {[llength $pins] == 0} {
        puts "ERROR: stage $stage matches no register ($patterns)"
        set failed 1
        continue
    }
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to $pins]
    if {[llength $paths] == 0} {
        puts "ERROR: stage $stage has no timed path"
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend rows [list $stage [llength $pins] $slack $start $end]
    puts [format "STAGE %-14s registers %5d  worst slack %7.1f ps  to %s" $stage [llength $pins] $slack $end]
}

# Write the table
set table $::env(POST_ROUTE_TABLE)
file mkdir [file dirname $table]
set channel [open $table w]
puts $channel "stage,registers,worst setup slack (ps),startpoint,endpoint"
foreach row $rows {
    lassign $row stage count slack start end
    puts $channel [format "%s,%d,%.1f,\"%s\",\"%s\"" $stage $count $slack $start $end]
}
close $channel
puts "STAGE table written to $table"

# Hold the spread to 12% of the period
if {$failed} {
    puts "stage-table: FAIL, a stage is missing from the table"
    exit 1
}
set slacks [lmap row $rows {lindex $row 2}]
set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
set bound [expr {floor(0.12 * $period * 10.0) / 10.0}]
puts [format "STAGE spread %.1f ps against %.1f ps (12%% of %.2f ps) at $corner in $mode" $spread $bound $period]
if {$spread > $bound} {
    puts "stage-table: FAIL, the stages are not balanced"
    exit 1
}
puts "stage-table: PASS"
