# Stage balance by threshold swap

source [file join [file dirname [info script]] session.tcl]
suppress_message STA 1212

# Read both corners, every flavour and the SRAM views
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    session::read_cell_libraries $suffix $corner
    session::read_platform_macros $corner
}

set block [session::read_database $::env(BALANCE_INPUT_ODB)]
puts "Stage balance on $::env(BALANCE_INPUT_ODB)"

# Read the extraction at each corner, then the func constraints
session::read_timing func $::env(BALANCE_SPEF) {slow fast}

# Find the registers of each stage
set stage_pins {}
dict for {stage patterns} [session::stage_groups $::env(BALANCE_STAGE_GROUPS)] {
    set pins [session::stage_pins $patterns]
    if {[llength $pins] == 0} {
        puts "ERROR: stage $stage matches no register"
        exit 1
    }
    dict set stage_pins $stage $pins
}

# Bring the clock skew within its target first, because every stage's
# slack follows the clock arrivals
set clock_swaps {}
if {[info exists ::env(BALANCE_CLOCK_TARGET)]} {
    source [file join [file dirname [info script]] clock_swap.tcl]
    set clock_swaps [clock_swap::run $session::project_dir/constraints/iksano_roi_func.sdc \
        $::env(BALANCE_CLOCK_TARGET) $::env(BALANCE_CLOCK_STEPS) $::env(BALANCE_CLOCK_SLEW) \
        $::env(BALANCE_CLOCK_SETUP_FLOOR) $::env(BALANCE_CLOCK_HOLD_FLOOR)]
}

proc stage_slack {stage} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -to [dict get $::stage_pins $stage]] 0]
    return [get_property $path slack]
}

proc report_stages {label} {
    set line "BALANCE $label:"
    dict for {stage pins} $::stage_pins {
        append line [format " %s %.1f" $stage [stage_slack $stage]]
    }
    puts "$line ps"
}

# The output pins along some paths, by name, in path order
proc path_output_pins {paths} {
    set output_pins {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                dict set output_pins [get_full_name $pin] $pin
            }
        }
    }
    return $output_pins
}

proc logic_counts {} {
    set logic 0
    set slvt 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr logic
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $logic $slvt]
}

# Set the target from the multiply stage
# Power recovery has left the multiply stage in RVT, so it is the slowest
# stage to be had, and every other stage must come within the spread limit
# of it, with margin for the rounding of the sign-off run.
set period [get_property [get_clocks clk_core] period]
set spread_limit [expr {0.12 * $period}]
set margin $::env(BALANCE_MARGIN)
set hold_guard $::env(BALANCE_HOLD_GUARD)
set share_limit $::env(BALANCE_SLVT_SHARE)
report_stages before
set target [expr {[stage_slack multiply] - $spread_limit + $margin}]
lassign [logic_counts] logic_cells slvt_cells
puts [format "BALANCE target %.1f ps, spread limit %.1f ps, margin %.1f ps; %d of %d logic cells SLVT" \
    $target $spread_limit $margin $slvt_cells $logic_cells]

# Swap the cells of each slow stage's worst paths to SLVT
# A cell is swapped only while the hold slack through it at the fast corner
# stays above the guard, and registers and clock cells keep their flavour.
set swapped {}
set rounds 0
while {$rounds < $::env(BALANCE_ROUNDS)} {
    incr rounds

    # Collect the candidates of every slow stage before any swap, so that
    # timing is updated once a round
    set candidates {}
    dict for {stage pins} $stage_pins {
        if {$stage eq "multiply" || [stage_slack $stage] >= $target} {
            continue
        }
        set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $target -to $pins]
        # Take the output pins off the paths first, because a hold query
        # updates timing and frees the paths
        set output_pins [path_output_pins $paths]
        dict for {pin_name pin} $output_pins {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $swapped $name] || [dict exists $candidates $name]} {
                continue
            }
            set lib_cell [get_property $cell ref_name]
            if {[regexp {^(DFF|SDF|ICG|DLL|DHL|TIE)} $lib_cell] || ![regexp {_ASAP7_75t_(L|R)$} $lib_cell]} {
                continue
            }
            set hold [get_property $pin slack_min]
            if {$hold eq "" || $hold < $hold_guard} {
                continue
            }
            regsub {_ASAP7_75t_(L|R)$} $lib_cell _ASAP7_75t_SL twin
            if {[get_lib_cells -quiet */$twin] eq ""} {
                continue
            }
            dict set candidates $name [list $lib_cell $twin [[sta::sta_to_db_inst $cell] getName]]
        }
    }
    if {[dict size $candidates] == 0} {
        break
    }
    if {($slvt_cells + [dict size $swapped] + [dict size $candidates]) * 100.0 / $logic_cells > $share_limit} {
        puts "ERROR: the swaps would take the SLVT share over $share_limit%"
        exit 1
    }
    dict for {name cells} $candidates {
        replace_cell $name [lindex [get_lib_cells */[lindex $cells 1]] 0]
        dict set swapped $name $cells
    }
    report_stages "round $rounds, [dict size $swapped] cells swapped"
}

# Swap the cells of the remaining setup misses to SLVT
# Paths outside the stages can still miss at SS once routed, and a cell of the
# same footprint mends them without a new wire. The swaps keep the hold guard
# at FF and the SLVT limit, as above.
set setup_margin $::env(BALANCE_SETUP_MARGIN)
set setup_swapped 0
for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $setup_margin -sort_by_slack]
    if {[llength $paths] == 0} {
        break
    }
    set worst [get_property [lindex $paths 0] slack]
    set output_pins [path_output_pins $paths]
    set candidates {}
    dict for {pin_name pin} $output_pins {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $swapped $name] || [dict exists $candidates $name]} {
            continue
        }
        set lib_cell [get_property $cell ref_name]
        if {[regexp {^(DFF|SDF|ICG|DLL|DHL|TIE)} $lib_cell] || ![regexp {_ASAP7_75t_(L|R)$} $lib_cell]} {
            continue
        }
        set hold [get_property $pin slack_min]
        if {$hold eq "" || $hold < $hold_guard} {
            continue
        }
        regsub {_ASAP7_75t_(L|R)$} $lib_cell _ASAP7_75t_SL twin
        if {[get_lib_cells -quiet */$twin] eq ""} {
            continue
        }
        dict set candidates $name [list $lib_cell $twin [[sta::sta_to_db_inst $cell] getName]]
    }
    puts [format "BALANCE setup round %d: %d endpoints under %.1f ps, worst %.1f ps, %d cells to SLVT" \
        $round [llength $paths] $setup_margin $worst [dict size $candidates]]
    if {[dict size $candidates] == 0} {
        break
    }
    if {($slvt_cells + [dict size $swapped] + [dict size $candidates]) * 100.0 / $logic_cells > $share_limit} {
        puts "ERROR: the setup swaps would take the SLVT share over $share_limit%"
        exit 1
    }
    dict for {name cells} $candidates {
        replace_cell $name [lindex [get_lib_cells */[lindex $cells 1]] 0]
        dict set swapped $name $cells
    }
    incr setup_swapped [dict size $candidates]
}
puts "BALANCE $setup_swapped cells swapped to SLVT on setup misses"

# Slow the short paths of the remaining hold misses
# A cell on the worst hold path goes to RVT where its setup slack at the slow
# corner is ample, which mends misses of a few picoseconds without a new cell.
# Logic cells keep a setup slack above the stage target, so that the stages
# stay balanced. A scan hop holds no logic cell, so there the launching flop
# is slowed, where every path into and out of it keeps the flop guard.
set hold_margin $::env(BALANCE_HOLD_MARGIN)
set flop_guard 60.0
if {[info exists ::env(BALANCE_FLOP_SETUP_GUARD)]} {
    set flop_guard $::env(BALANCE_FLOP_SETUP_GUARD)
}
set slowed {}
for {set round 1} {$round <= 4} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack]
    set output_pins [path_output_pins $paths]
    set changed 0
    dict for {pin_name pin} $output_pins {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set lib_cell [get_property $cell ref_name]
        if {[dict exists $slowed $name] || [regexp {^(DFF|ICG|DLL|DHL|TIE)} $lib_cell] || ![regexp {_ASAP7_75t_(L|SL)$} $lib_cell]} {
            continue
        }
        if {[string match SDF* $lib_cell]} {
            set setup 1e30
            foreach cell_pin [get_pins -of_objects $cell] {
                set pin_slack [get_property $cell_pin slack_max]
                if {$pin_slack ne "" && $pin_slack < $setup} {
                    set setup $pin_slack
                }
            }
            set guard $flop_guard
        } else {
            set setup [get_property $pin slack_max]
            set guard [expr {$target + 40.0}]
        }
        if {$setup eq "" || $setup < $guard} {
            continue
        }
        regsub {_ASAP7_75t_(L|SL)$} $lib_cell _ASAP7_75t_R twin
        if {[get_lib_cells -quiet */$twin] eq ""} {
            continue
        }
        set original $lib_cell
        if {[dict exists $swapped $name]} {
            set original [lindex [dict get $swapped $name] 0]
            dict unset swapped $name
        }
        replace_cell $name [lindex [get_lib_cells */$twin] 0]
        dict set slowed $name [list $original $twin [[sta::sta_to_db_inst $cell] getName]]
        incr changed
    }
    puts "BALANCE hold round $round: [dict size $slowed] cells slowed to RVT"
    if {$changed == 0} {
        break
    }
}

# Check the result at both corners
set hold_worst [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
set setup_worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
report_stages after
puts [format "BALANCE %d cells swapped to SLVT, SLVT share %.1f%%, setup WNS %.1f ps, hold WNS %.1f ps" \
    [dict size $swapped] [expr {($slvt_cells + [dict size $swapped]) * 100.0 / $logic_cells}] $setup_worst $hold_worst]
set spread_after 0.0
set slacks {}
dict for {stage pins} $stage_pins {
    lappend slacks [stage_slack $stage]
}
set spread_after [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
puts [format "BALANCE spread %.1f ps against %.1f ps" $spread_after $spread_limit]
if {[info exists ::env(BALANCE_CLOCK_TARGET)]} {
    lassign [clock_swap::arrivals] slow fast
    puts [format "BALANCE clock skew %.1f ps at SS and %.1f ps at FF after every swap" \
        [clock_swap::spread $slow] [clock_swap::spread $fast]]
}

# Write the swap list and the database under its own names
session::restore_names
set channel [open $::env(BALANCE_SWAPS) w]
puts $channel "instance,original,recovered"
dict for {name cells} [dict merge $clock_swaps $swapped $slowed] {
    lassign $cells original twin db_name
    puts $channel "$db_name,$original,$twin"
}
close $channel
write_db $::env(BALANCE_OUTPUT_ODB)
puts "BALANCE database written to $::env(BALANCE_OUTPUT_ODB)"
