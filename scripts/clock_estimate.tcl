# Clock tree estimate against the extraction on the routed block
#
# Reads the routed database before the clock step, times clk_core at SS in
# func once on the placement estimate with the given clock wire figures and
# once on the extraction, and reports the flops' arrivals both ways and the
# routed clock wire per layer by segment length. This is a report, not a
# check: it fails only where an input is missing or a figure can't be read.

source [file join [file dirname [info script]] .. flow session.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

foreach name {CLOCK_ESTIMATE_ODB CLOCK_ESTIMATE_SPEF CLOCK_ESTIMATE_WIRE CLOCK_ESTIMATE_TABLE PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
session::read_cell_libraries SS
session::read_platform_macros
set block [session::read_database $::env(CLOCK_ESTIMATE_ODB)]
session::read_constraints func

# The clock wire figures of the estimate: "layer NAME" or "R C" in kohm/um
# and fF/um
source [file join $session::project_dir flow rc.tcl]
set wire $::env(CLOCK_ESTIMATE_WIRE)
if {[llength $wire] == 2 && [lindex $wire 0] eq "layer"} {
    set_wire_rc -clock -layer [lindex $wire 1]
} elseif {[llength $wire] == 2 && [string is double -strict [lindex $wire 0]] && [string is double -strict [lindex $wire 1]]} {
    set_wire_rc -clock -resistance [lindex $wire 0] -capacitance [lindex $wire 1]
} else {
    puts "ERROR: CLOCK_ESTIMATE_WIRE must be 'layer NAME' or 'R C', not '$wire'"
    exit 1
}
estimate_parasitics -placement

set port_net [[$block findBTerm clk_core] getNet]
set pins [tree_pins [get_nets [$port_net getName]]]
set flops {}
foreach pin $pins {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]
            && ![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flops $pin
    }
}
if {[llength $flops] == 0} {
    puts "ERROR: no register clock pin on the tree of clk_core"
    exit 1
}

proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e10} {
        puts "ERROR: no arrival at [get_full_name $pin]"
        exit 1
    }
    return $value
}

# Arrivals and slews on the estimate, then on the extraction
set estimate {}
foreach pin $pins {
    dict set estimate [get_full_name $pin] [list [late_arrival $pin] [get_property $pin slew_max]]
}
session::read_parasitics $::env(CLOCK_ESTIMATE_SPEF)
set channel [open $::env(CLOCK_ESTIMATE_TABLE) w]
puts $channel [join {pin direction net cell estimate_arrival routed_arrival estimate_slew routed_slew} "\t"]
foreach pin $pins {
    set name [get_full_name $pin]
    lassign [dict get $estimate $name] arrival slew
    puts $channel [join [list $name [get_property $pin direction] [get_full_name [get_nets -of_objects $pin]] \
        [get_property [get_cells -of_objects $pin] ref_name] [format %.2f $arrival] [format %.2f [late_arrival $pin]] \
        [format %.2f $slew] [format %.2f [get_property $pin slew_max]]] "\t"]
}
close $channel

# Summary over the flops
set estimated {}
set routed {}
set errors {}
foreach pin $flops {
    set before [lindex [dict get $estimate [get_full_name $pin]] 0]
    set after [late_arrival $pin]
    lappend estimated $before
    lappend routed $after
    lappend errors [expr {$after - $before}]
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
set average [mean $errors]
set deviation [expr {sqrt([mean [lmap error $errors {expr {($error - $average) ** 2}}]])}]
puts [format "CLOCK-ESTIMATE wire %s: %d flops, late arrival mean %.1f ps estimated and %.1f ps routed, spread %.1f ps estimated and %.1f ps routed" \
    $wire [llength $flops] [mean $estimated] [mean $routed] [spread $estimated] [spread $routed]]
puts [format "CLOCK-ESTIMATE wire %s: routed minus estimated %+.1f ps on average, %+.1f to %+.1f ps (range %.1f ps, deviation %.2f ps)" \
    $wire $average [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] [spread $errors] $deviation]

# Routed clock wire per layer and segment length
set lengths {}
set classes {"under 2 um" "2 to 5 um" "5 to 10 um" "10 um and over"}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / 1000.0}]
                set class [lindex $classes [expr {$length < 2 ? 0 : ($length < 5 ? 1 : ($length < 10 ? 2 : 3))}]]
                set key "$layer,$class"
                set sum [expr {[dict exists $lengths $key] ? [dict get $lengths $key] : 0.0}]
                dict set lengths $key [expr {$sum + $length}]
            }
            set last $point
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set layer [[$via getTopLayer] getName]
        }
    }
}
if {[dict size $lengths] == 0} {
    puts "ERROR: no routed clock wire in $::env(CLOCK_ESTIMATE_ODB)"
    exit 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set row {}
    set total 0.0
    foreach class $classes {
        set length [expr {[dict exists $lengths "$layer,$class"] ? [dict get $lengths "$layer,$class"] : 0.0}]
        set total [expr {$total + $length}]
        lappend row [format "%.0f um %s" $length $class]
    }
    if {$total > 0} {
        puts [format "CLOCK-ESTIMATE routed clock wire %s %6.0f um: %s" $layer $total [join $row ", "]]
    }
}
