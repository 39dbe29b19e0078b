# Functional ECO: check around the routed nets

read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Read the nets that the routing step routed
set channel [open $::env(ECO_REROUTED)]
set rerouted [dict create]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] >= 1} {
        dict set rerouted [lindex $line 0] 1
    }
}
close $channel

# Find a box 2 um around their wires
set x0 ""
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
dict for {name value} $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "ERROR: routed net $name has no wire in $::env(ECO_ODB)"
        exit 1
    }
    set shape_itr [odb::new_dbWirePathItr]
    $shape_itr begin [$net getWire]
    while {[$shape_itr getNextPath $path]} {
        while {[$shape_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {$x0 eq ""} {
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, [$shape xMin])}]
            set y0 [expr {min($y0, [$shape yMin])}]
            set x1 [expr {max($x1, [$shape xMax])}]
            set y1 [expr {max($y1, [$shape yMax])}]
        }
    }
    odb::delete_dbWirePathItr $shape_itr
}
set box [list [expr {$x0 - 2000}] [expr {$y0 - 2000}] [expr {$x1 + 2000}] [expr {$y1 + 2000}]]

# Give a net of the report its name in the database, which escapes
# brackets and some slashes
set database_names [dict create]
foreach net [$block getNets] {
    dict set database_names [string map {\\ {}} [$net getName]] [$net getName]
}
proc database_name {name} {
    global database_names
    set plain [string map {\\ {}} $name]
    if {![dict exists $database_names $plain]} {
        puts "ERROR: net $name of the check report is not in the database"
        exit 1
    }
    return [dict get $database_names $plain]
}

# Check the box as sign-off's routing check does, and list the other net of
# every marker between two nets that touches a routed net
drt::check_drc -box $box -output_file $::env(ECO_CHECK_REPORT) -marker_name eco_check
set channel [open $::env(ECO_CHECK_REPORT)]
set pairs 0
set partners {}
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        continue
    }
    set names {}
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
            lappend names [database_name $name]
        }
    }
    set touched 0
    foreach name $names {
        if {[dict exists $rerouted $name]} {
            set touched 1
        }
    }
    if {[llength $names] < 2 || !$touched} {
        continue
    }
    incr pairs
    foreach name $names {
        if {![dict exists $rerouted $name] && $name ni $partners} {
            lappend partners $name
        }
    }
}
close $channel
set channel [open $::env(ECO_EXTRA_NETS) a]
foreach name $partners {
    puts $channel [list $name $::env(ECO_ROUND)]
}
close $channel
puts [format "ECO check of round %s, (%.1f %.1f) to (%.1f %.1f) um: %d markers between two nets that touch a routed net, %d other nets" \
    $::env(ECO_ROUND) [expr {[lindex $box 0] / 1000.0}] [expr {[lindex $box 1] / 1000.0}] [expr {[lindex $box 2] / 1000.0}] \
    [expr {[lindex $box 3] / 1000.0}] $pairs [llength $partners]]
foreach name $partners {
    puts "ECO check of round $::env(ECO_ROUND) routes [list $name] in the next round"
}
if {$pairs > 0} {
    exit 2
}
