# Clock skew by threshold swap of clock cells
#
# The routed tree of clk_core spreads its flops' arrivals wider than the tree
# stage's estimate did. A buffer, inverter or clock gate of the tree changes
# its delay, and that of every flop below it, when it takes another flavour
# of the same footprint: SLVT is faster, RVT slower. The routing stays as it
# is. Each step tries the cells above the flops furthest outside a window of
# the target's width at each corner, keeps the one swap that most lowers the
# squared distance of all flops outside the windows, and checks it against
# the setup and hold floors and the slew limit.
#
# The session holds both corners, so a pin's latest arrival is the slow
# corner's late one and its earliest the fast corner's early one. The
# constraints derate every cell and net delay by the same factor each way, so
# dividing by the factor gives the midpoint of early and late at each corner,
# which the clock-skew check measures.

namespace eval clock_swap {
    variable parent [dict create]
    variable flops {}
    variable late 1.0
    variable early 1.0
}

# Read the global derates from the func constraints
proc clock_swap::read_derates {sdc} {
    variable late
    variable early
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    foreach {kind variable_name} {early early late late} {
        set factors {}
        foreach type {cell_delay net_delay} {
            if {![regexp -line "^set_timing_derate -$kind (\\S+) -$type\\s*$" $text -> factor]} {
                puts "ERROR: no global -$kind -$type derate in $sdc"
                exit 1
            }
            lappend factors $factor
        }
        if {[lindex $factors 0] != [lindex $factors 1]} {
            puts "ERROR: the -$kind cell and net derates differ in $sdc"
            exit 1
        }
        set $variable_name [lindex $factors 0]
    }
}

# Record the parent of each clock cell below a net
proc clock_swap::walk {net from} {
    variable parent
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(BUF|INV|HB[0-9]|ICG|CKINV)} [get_property $cell ref_name]]} {
            continue
        }
        set name [get_full_name $cell]
        dict set parent $name $from
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ni {"" NULL}} {
                walk $next $name
            }
        }
    }
}

proc clock_swap::driver {pin} {
    set net [get_nets -of_objects $pin]
    return [get_full_name [get_cells -of_objects [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]]
}

# Midpoint arrivals of the flops at the slow and the fast corner
proc clock_swap::arrivals {} {
    variable flops
    variable late
    variable early
    set slow {}
    set fast {}
    foreach pin $flops {
        lappend slow [expr {[get_property $pin arrival_max_rise] / $late}]
        lappend fast [expr {[get_property $pin arrival_min_rise] / $early}]
    }
    return [list $slow $fast]
}

proc clock_swap::spread {times} {
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc clock_swap::cost {times low high} {
    set total 0.0
    foreach time $times {
        if {$time > $high} {
            set total [expr {$total + ($time - $high) ** 2}]
        } elseif {$time < $low} {
            set total [expr {$total + ($low - $time) ** 2}]
        }
    }
    return $total
}

# The twin of the same footprint one flavour slower or faster
proc clock_swap::twin {lib_cell direction} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $lib_cell -> base flavour]} {
        return ""
    }
    set next [dict get {slower {SL L L R R {}} faster {R L L SL SL {}}} $direction $flavour]
    if {$next eq "" || [get_lib_cells -quiet */$base$next] eq ""} {
        return ""
    }
    return $base$next
}

# The worst slew on the net that a cell drives
proc clock_swap::net_slew {cell} {
    set worst 0.0
    foreach output [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
        foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

proc clock_swap::worst_slack {path_delay} {
    return [get_property [lindex [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack] 0] slack]
}

# Swap clock cells until both corners' skew lies within the target
# Returns the swaps as a dict of cell name to {original twin database_name}.
proc clock_swap::run {sdc target steps slew_limit setup_floor hold_floor} {
    variable parent
    variable flops
    read_derates $sdc
    set block [ord::get_db_block]
    set port [$block findBTerm clk_core]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "ERROR: no clk_core port net"
        exit 1
    }
    walk [get_nets [[$port getNet] getName]] ""
    foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend flops $pin
        }
    }
    foreach pin $flops {
        if {![dict exists $parent [driver $pin]]} {
            puts "ERROR: [get_full_name $pin] hangs off the traced tree of clk_core"
            exit 1
        }
    }

    lassign [arrivals] slow fast
    set windows {}
    foreach times [list $slow $fast] {
        set center [expr {([tcl::mathfunc::max {*}$times] + [tcl::mathfunc::min {*}$times]) / 2.0}]
        lappend windows [expr {$center - $target / 2.0}] [expr {$center + $target / 2.0}]
    }
    lassign $windows slow_low slow_high fast_low fast_high
    set current [expr {[cost $slow $slow_low $slow_high] + [cost $fast $fast_low $fast_high]}]
    puts [format "BALANCE clock: %d cells, %d flops, skew %.1f ps at SS and %.1f ps at FF, target %.1f ps" \
        [dict size $parent] [llength $flops] [spread $slow] [spread $fast] $target]

    # A floor under the starting slack becomes that slack, so that a swap may
    # leave an earlier miss as it is but never make one worse
    set setup_floor [expr {min($setup_floor, [worst_slack max])}]
    set hold_floor [expr {min($hold_floor, [worst_slack min])}]
    puts [format "BALANCE clock: setup floor %.1f ps, hold floor %.1f ps" $setup_floor $hold_floor]

    set swaps [dict create]
    set refused [dict create]
    for {set step 1} {$step <= $steps} {incr step} {
        if {[spread $slow] <= $target && [spread $fast] <= $target} {
            break
        }

        # The cells above the six flops furthest outside each window
        set candidates [dict create]
        foreach times [list $slow $fast] low [list $slow_low $fast_low] high [list $slow_high $fast_high] {
            set order [lsort -real -indices $times]
            foreach {direction indices} [list slower [lrange $order 0 5] faster [lrange $order end-5 end]] {
                foreach index $indices {
                    set time [lindex $times $index]
                    if {($direction eq "slower" && $time >= $low) || ($direction eq "faster" && $time <= $high)} {
                        continue
                    }
                    set cell [driver [lindex $flops $index]]
                    while {$cell ne ""} {
                        if {![dict exists $candidates $cell] && ![dict exists $refused $cell]} {
                            dict set candidates $cell $direction
                        }
                        set cell [dict get $parent $cell]
                    }
                }
            }
        }

        # Try each and keep the best
        set best ""
        set best_cost $current
        set tried 0
        dict for {cell direction} $candidates {
            set lib_cell [get_property [get_cells $cell] ref_name]
            set twin [twin $lib_cell $direction]
            if {$twin eq ""} {
                continue
            }
            incr tried
            set slew_before [net_slew $cell]
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
            lassign [arrivals] trial_slow trial_fast
            set trial_cost [expr {[cost $trial_slow $slow_low $slow_high] + [cost $trial_fast $fast_low $fast_high]}]
            set slew [net_slew $cell]
            if {$trial_cost < $best_cost && ($slew <= $slew_limit || $slew <= $slew_before)} {
                set best $cell
                set best_cost $trial_cost
                set best_cells [list $lib_cell $twin]
            }
            replace_cell $cell [lindex [get_lib_cells */$lib_cell] 0]
        }
        if {$best eq ""} {
            puts "BALANCE clock step $step: no swap lowers the distance ($tried tried)"
            break
        }

        # Keep it where setup and hold stay at or above their floors
        lassign $best_cells lib_cell twin
        replace_cell $best [lindex [get_lib_cells */$twin] 0]
        set setup [worst_slack max]
        set hold [worst_slack min]
        if {$setup < $setup_floor || $hold < $hold_floor} {
            replace_cell $best [lindex [get_lib_cells */$lib_cell] 0]
            dict set refused $best 1
            puts [format "BALANCE clock step %d: %s to %s refused, setup %.1f ps, hold %.1f ps" $step $best $twin $setup $hold]
            continue
        }
        if {[dict exists $swaps $best]} {
            set original [lindex [dict get $swaps $best] 0]
        } else {
            set original $lib_cell
        }
        if {$original eq $twin} {
            dict unset swaps $best
        } else {
            dict set swaps $best [list $original $twin [[sta::sta_to_db_inst [get_cells $best]] getName]]
        }
        lassign [arrivals] slow fast
        set current $best_cost
        puts [format "BALANCE clock step %d: %s %s to %s, skew %.1f ps at SS and %.1f ps at FF, setup %.1f ps, hold %.1f ps" \
            $step $best $lib_cell $twin [spread $slow] [spread $fast] $setup $hold]
    }
    puts [format "BALANCE clock: %d cells swapped, skew %.1f ps at SS and %.1f ps at FF" \
        [dict size $swaps] [spread $slow] [spread $fast]]
    return $swaps
}
