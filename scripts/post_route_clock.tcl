# Post-route clock skew and insertion

source [file join [file dirname [info script]] post_route_timing.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set skew_limit 30.0

# Hold the clock slew 10% under sign-off's 60 ps at TT, and report it at the
# other corners
set slew_limit [expr {$corner eq "TT" ? 54.0 : ""}]
proc slew_verdict {slew} {
    if {$::slew_limit eq ""} {
        return "(limit at TT only)"
    }
    return [format "(limit %.0f)  %s" $::slew_limit [expr {$slew > $::slew_limit ? "FAIL" : "PASS"}]]
}

proc on_macro {pin} {
    return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

# Take the midpoint of early and late arrival, as the port budgets do
proc arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc spread {times} {
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

set failed 0
foreach clock {clk_core clk_reg} {

    # Collect the tree from the port
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    set tree [tree_pins [get_nets [$port_net getName]]]
    set reached {}
    set macro_pins {}
    foreach pin $tree {
        dict set reached [get_full_name $pin] 1
        if {[get_property $pin direction] eq "input" && [on_macro $pin]} {
            lappend macro_pins $pin
        }
    }

    # Measure the flops
    set flop_times {}
    set flop_slew 0.0
    set flop_slew_pin ""
    set off_tree {}
    set untimed {}
    set register_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[on_macro $pin]} {
            continue
        }
        dict set register_pins [get_full_name $pin] 1
        set slew [get_property $pin slew_max]
        if {$slew > $flop_slew} {
            set flop_slew $slew
            set flop_slew_pin [get_full_name $pin]
        }
    }
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[on_macro $pin]} {
            continue
        }
        if {![dict exists $reached [get_full_name $pin]]} {
            lappend off_tree [get_full_name $pin]
        }
        if {[get_property $pin arrival_max_rise] < -1e10 || [get_property $pin arrival_min_rise] > 1e10} {
            lappend untimed [get_full_name $pin]
            continue
        }
        lappend flop_times [arrival $pin]
    }
    if {[llength $flop_times] == 0} {
        puts "ERROR: $clock reaches no flop in $mode at $corner"
        set failed 1
        continue
    }
    if {[llength $off_tree]} {
        puts "ERROR: [llength $off_tree] flops of $clock lie off the traced tree, first [lindex $off_tree 0]"
        set failed 1
    }
    if {[llength $untimed]} {
        puts "ERROR: [llength $untimed] flops of $clock have no clock arrival, first [lindex $untimed 0]"
        set failed 1
    }
    set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
    set skew [spread $flop_times]
    set verdict [expr {$skew > $skew_limit ? "FAIL" : "PASS"}]
    puts [format "CLOCK %-8s %-5s %-4s flops %5d  insertion %6.1f to %6.1f ps, mean %6.1f  skew %5.1f ps (limit %.0f)  %s" \
        $clock $mode $corner [llength $flop_times] [tcl::mathfunc::min {*}$flop_times] \
        [tcl::mathfunc::max {*}$flop_times] $mean $skew $skew_limit $verdict]
    if {$skew > $skew_limit} {
        set failed 1
    }

    # Report the SRAM clock pins apart, against the flop mean
    if {[llength $macro_pins]} {
        set macro_times [lmap pin $macro_pins {arrival $pin}]
        set macro_slew_value [tcl::mathfunc::max {*}[lmap pin $macro_pins {get_property $pin slew_max}]]
        puts [format "CLOCK %-8s %-5s %-4s SRAMs %5d  insertion %6.1f to %6.1f ps, %+.1f to %+.1f ps from the flop mean" \
            $clock $mode $corner [llength $macro_pins] [tcl::mathfunc::min {*}$macro_times] \
            [tcl::mathfunc::max {*}$macro_times] [expr {[tcl::mathfunc::min {*}$macro_times] - $mean}] \
            [expr {[tcl::mathfunc::max {*}$macro_times] - $mean}]]
        set macro_slew [format "%.1f ps  %s" $macro_slew_value [slew_verdict $macro_slew_value]]
    } else {
        set macro_slew_value 0.0
        set macro_slew none
    }

    # Find the worst slew on the tree's own pins
    # Every traced pin counts except the register and SRAM clock pins, so
    # the inputs and outputs of buffers, inverters and clock gates do.
    set tree_slew 0.0
    set tree_slew_pin ""
    set tree_count 0
    foreach pin $tree {
        set name [get_full_name $pin]
        if {[dict exists $register_pins $name] || $pin in $macro_pins} {
            continue
        }
        incr tree_count
        set slew [get_property $pin slew_max]
        if {$slew > $tree_slew} {
            set tree_slew $slew
            set tree_slew_pin $name
        }
    }
    if {$tree_count == 0} {
        puts "ERROR: the tree of $clock has no pin between the port and the registers"
        set failed 1
        continue
    }

    # Report the clock slew
    puts [format "CLOCK %-8s %-5s %-4s slew   register clock pins %5.1f ps at %s  %s" \
        $clock $mode $corner $flop_slew $flop_slew_pin [slew_verdict $flop_slew]]
    puts [format "CLOCK %-8s %-5s %-4s slew   tree pins %5.1f ps at %s, %d pins  %s" \
        $clock $mode $corner $tree_slew $tree_slew_pin $tree_count [slew_verdict $tree_slew]]
    puts [format "CLOCK %-8s %-5s %-4s slew   SRAM clock pins %s" $clock $mode $corner $macro_slew]
    if {$slew_limit ne "" && ($flop_slew > $slew_limit || $tree_slew > $slew_limit || $macro_slew_value > $slew_limit)} {
        set failed 1
    }
}

if {$failed} {
    puts "clock-skew: FAIL in $mode at $corner"
    exit 1
}
puts "clock-skew: PASS in $mode at $corner"
