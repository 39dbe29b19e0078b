# Session slack for the correlation with sign-off

source [file join [file dirname [info script]] .. flow session.tcl]
suppress_message STA 1212

set mode $::env(POST_ROUTE_MODE)
set corner $::env(POST_ROUTE_CORNER)
set order $::env(POST_ROUTE_ORDER)
if {$mode ni {func shift} || $corner ni {SS FF TT} || $order ni {parasitics_first constraints_first}} {
    puts "ERROR: unknown mode, corner or order '$mode $corner $order'"
    exit 1
}

# Read one corner's libraries and the database
session::read_cell_libraries $corner
session::read_platform_macros
set database $::env(POST_ROUTE_ODB)
session::read_database $database
puts "Correlation session at $corner in $mode on $database"

# Read the sign-off extraction and the constraints
set spef [file join $::env(POST_ROUTE_SIGNOFF_SPEF) $corner.spef]
if {$order eq "parasitics_first"} {
    session::read_timing $mode $spef
} else {
    # Keep the order of release 1.1, for the check's own failing run
    session::read_constraints $mode
    session::read_parasitics $spef
}
puts "Parasitics $spef, read [string map {_ { }} $order]"

# Report the worst setup and hold slack
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "SESSION %s %s setup %.3f hold %.3f" $mode $corner $setup $hold]

# Name the registers that the port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "SESSION $mode $corner reference $clock $pin"
}
