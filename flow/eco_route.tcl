# Iksano-ROI routing ECO

read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
source $::env(ECO_NETS)

# Pass the database through when no net is listed
if {[llength $eco_nets] == 0} {
    puts "ECO lists no net, database passed through"
    write_db $::env(ECO_OUTPUT_ODB)
    exit 0
}

# Take the filler cells out, since the router was run before them and would
# otherwise repair every wire that meets a filler
remove_fillers

# Take the listed nets' wires off, keeping their guides
# Each entry is a net and the place of its marker in um. A net whose pins
# span no box within 5 um of that place is not the net of the marker, since
# repair names such as net2817 change when an earlier stage changes.
set unit [$block getDbUnitsPerMicron]
set names {}
foreach entry $eco_nets {
    lassign $entry name marker_x marker_y
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "ERROR: no net $name in $::env(ECO_INPUT_ODB)"
        exit 1
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs [expr {double($x) / $unit}]
        lappend ys [expr {double($y) / $unit}]
    }
    if {[llength $xs] == 0 || $marker_x < [tcl::mathfunc::min {*}$xs] - 5 || $marker_x > [tcl::mathfunc::max {*}$xs] + 5
            || $marker_y < [tcl::mathfunc::min {*}$ys] - 5 || $marker_y > [tcl::mathfunc::max {*}$ys] + 5} {
        puts "ERROR: the pins of net $name span no box within 5 um of its marker at ($marker_x, $marker_y)"
        exit 1
    }
    lappend names $name
    if {[$net getWire] eq "NULL" || [llength [$net getGuides]] == 0} {
        puts "ERROR: net $name has no wire or no guide to route again"
        exit 1
    }
    odb::dbWire_destroy [$net getWire]
    puts "ECO took the wires of $name off"
}

# Route them again with the flow's settings
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)

# Stop on an unrouted net or a marker of the router
foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        puts "ERROR: net $name was not routed again"
        exit 1
    }
}
set markers 0
if {[file exists $::env(ECO_DRC_REPORT)]} {
    set channel [open $::env(ECO_DRC_REPORT)]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$markers > 0} {
    puts "ERROR: the router left $markers markers, see $::env(ECO_DRC_REPORT)"
    exit 1
}
puts "ECO routed [llength $names] nets again with no router marker"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ECO_OUTPUT_ODB)
