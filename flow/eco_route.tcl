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
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "ERROR: no net $name in $::env(ECO_INPUT_ODB)"
        exit 1
    }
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
foreach name $eco_nets {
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
puts "ECO routed [llength $eco_nets] nets again with no router marker"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ECO_OUTPUT_ODB)
