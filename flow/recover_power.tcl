# Multiply-stage power recovery

source [file join [file dirname [info script]] session.tcl]
set step $::env(RECOVER_STEP)
set corner $::env(RECOVER_CORNER)
set mode $::env(RECOVER_MODE)
if {$step ni {swap check} || $corner ni {SS FF TT} || $mode ni {func shift}} {
    puts "ERROR: unknown step, corner or mode '$step $corner $mode'"
    exit 1
}
if {$step eq "swap" && ($corner ne "SS" || $mode ne "func")} {
    puts "ERROR: cells are chosen at SS in func, not at $corner in $mode"
    exit 1
}
suppress_message STA 1212

# Read the corner's libraries, all three flavours
session::read_cell_libraries $corner

# Read the SRAM views
# The power run takes the sign-off's SRAM views, which carry the macros'
# power, and the timing runs take the platform's.
if {$corner eq "TT"} {
    set macro_libraries [lsort [glob -nocomplain $::env(RECOVER_POWER_DIR)/macro*.lib]]
    if {[llength $macro_libraries] != 3} {
        puts "ERROR: three SRAM views expected, found [llength $macro_libraries]"
        exit 1
    }
    foreach library $macro_libraries {
        read_liberty $library
    }
} else {
    session::read_platform_macros
}

# Read the database
set input_database [expr {$step eq "swap" ? $::env(RECOVER_INPUT_ODB) : $::env(RECOVER_OUTPUT_ODB)}]
set block [session::read_database $input_database]
puts "Recovery $step at $corner in $mode on $input_database"

# Read the corner's parasitics, then the constraints
set spef [file join $::env(RECOVER_SPEF_DIR) $corner.spef]
if {$corner eq "TT"} {
    session::read_parasitics $spef
    source $::env(RECOVER_POWER_DIR)/ports.sdc
} else {
    session::read_timing $mode $spef
}
puts "Parasitics $spef"

# Map database instances to timing instances
set timing_cell [dict create]
foreach cell [sta::network_leaf_instances] {
    dict set timing_cell [[sta::sta_to_db_inst $cell] getName] $cell
}

# Worst slack through a cell's outputs
proc cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [dict get $::timing_cell [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Endpoints under a limit, with their slack
proc endpoint_slacks {path_delay limit} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

# Total power from report_power
proc total_power {} {
    with_output_to_variable text {report_power -digits 6}
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        puts "ERROR: can't read the total of report_power"
        exit 1
    }
    return [list $internal $switching $leakage $total]
}

# Compare endpoints after recovery against the same endpoints before it
# An endpoint may fall to the floor, or stay where it was if it lay under
# it already. The tolerance absorbs rounding only.
proc compare_endpoints {label before after floor} {
    set tolerance 0.05
    set worse 0
    set worst_name ""
    set worst_loss 0.0
    dict for {name slack} $after {
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : 1e30}]
        set allowed [expr {min($old, $floor) - $tolerance}]
        if {$slack < $allowed} {
            incr worse
            if {min($old, $floor) - $slack > $worst_loss} {
                set worst_loss [expr {min($old, $floor) - $slack}]
                set worst_name $name
            }
        }
    }
    puts [format "RECOVER %s: %d endpoints under %.1f ps after, %d before, %d made worse" \
        $label [dict size $after] $floor [dict size $before] $worse]
    if {$worse > 0} {
        puts [format "RECOVER %s: worst loss %.2f ps at %s" $label $worst_loss $worst_name]
    }
    return $worse
}

set target [expr {double($::env(RECOVER_TARGET))}]

if {$step eq "swap"} {
    # Take the multiply group from the stage table
    set stages [session::stage_groups $::env(RECOVER_STAGE_GROUPS)]
    set endpoint_pins [session::stage_pins [dict get $stages multiply]]
    set capture_pins {}
    foreach pin $endpoint_pins {
        dict set capture_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
    if {[llength $endpoint_pins] == 0} {
        puts "ERROR: the multiply group matches no register"
        exit 1
    }

    # Worst slack into the multiply registers
    proc stage_slack {} {
        set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to $::endpoint_pins]
        return [get_property [lindex $paths 0] slack]
    }
    set start_slack [stage_slack]
    puts [format "RECOVER multiply stage: %d registers, worst slack %.1f ps, target %.1f ps" \
        [llength $endpoint_pins] $start_slack $target]
    if {$start_slack < $target} {
        puts "RECOVER nothing to recover"
    }

    # Trace the logic cone back from the D pins to the launching registers
    proc is_stop {inst} {
        set master [$inst getMaster]
        return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} [$master getName]]}]
    }
    set cone [dict create]
    set pending {}
    foreach pin $endpoint_pins {
        set iterm [sta::sta_to_db_pin $pin]
        lappend pending [$iterm getNet]
    }
    while {[llength $pending] > 0} {
        set next {}
        foreach net $pending {
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $cone [$inst getName]] || [is_stop $inst]} {
                    continue
                }
                dict set cone [$inst getName] $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set pending $next
    }

    # Keep out every cone cell that also reaches another endpoint
    # A cell is shared when one of its loads lies outside the cone, or is a
    # register pin other than a multiply D pin, and so is every cell before it.
    set shared [dict create]
    set drivers [dict create]
    dict for {name inst} $cone {
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                dict set shared $name 1
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set load_name [[$load getInst] getName]
                if {[dict exists $cone $load_name]} {
                    dict lappend drivers $load_name $name
                } elseif {![dict exists $capture_pins $load_name] || [[$load getMTerm] getName] ne "D"} {
                    dict set shared $name 1
                }
            }
        }
        if {[$inst isDoNotTouch]} {
            dict set shared $name 1
        }
    }
    set pending [dict keys $shared]
    while {[llength $pending] > 0} {
        set next {}
        foreach name $pending {
            if {![dict exists $drivers $name]} {
                continue
            }
            foreach driver [dict get $drivers $name] {
                if {![dict exists $shared $driver]} {
                    dict set shared $driver 1
                    lappend next $driver
                }
            }
        }
        set pending $next
    }
    set eligible {}
    dict for {name inst} $cone {
        if {![dict exists $shared $name]} {
            lappend eligible $inst
        }
    }
    puts [format "RECOVER cone: %d cells, %d shared with other endpoints, %d eligible" \
        [dict size $cone] [dict size $shared] [llength $eligible]]

    # Record the endpoints under the target before any swap
    set before_setup [endpoint_slacks max $target]

    # Swap a batch and keep it only if the stage stays at the target
    proc swap_cells {cells flavour} {
        set done {}
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$flavour twin_name
            set twin [[ord::get_db] findMaster $twin_name]
            if {$twin ne "NULL" && $twin_name ne $master && [$inst swapMaster $twin]} {
                lappend done [list $inst $master]
            }
        }
        return $done
    }
    proc restore_cells {done} {
        foreach entry $done {
            lassign $entry inst master
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
    set ::trials 0
    proc try_batch {cells flavour} {
        incr ::trials
        set done [swap_cells $cells $flavour]
        if {[llength $done] == 0} {
            return {}
        }
        set slack [stage_slack]
        if {$slack >= $::target} {
            return $done
        }
        restore_cells $done
        if {[llength $cells] <= $::smallest_batch} {
            return {}
        }

        # Split by slack, so the cells farthest from the critical paths go first
        set half [expr {[llength $cells] / 2}]
        set kept [try_batch [lrange $cells 0 [expr {$half - 1}]] $flavour]
        return [concat $kept [try_batch [lrange $cells $half end] $flavour]]
    }

    # Raise the threshold one flavour at a time
    # Each round takes the cells whose own slack lies above the target by a
    # guard, widest first, and halves a batch that overshoots.
    set smallest_batch [expr {int($::env(RECOVER_SMALLEST_BATCH))}]
    set swapped [dict create]
    foreach {from to} {SL L L R} {
        foreach guard {60 30 15 5 0} {
            set candidates {}
            foreach inst $eligible {
                if {![string match *_ASAP7_75t_$from [[$inst getMaster] getName]]} {
                    continue
                }
                set slack [cell_slack $inst]
                if {$slack >= $target + $guard} {
                    lappend candidates [list $inst $slack]
                }
            }
            if {[llength $candidates] == 0} {
                continue
            }
            set ordered [lmap entry [lsort -real -decreasing -index 1 [lsort -dictionary -index 0 $candidates]] {lindex $entry 0}]
            set done [try_batch $ordered $to]
            foreach entry $done {
                lassign $entry inst master
                if {![dict exists $swapped [$inst getName]]} {
                    dict set swapped [$inst getName] [list $inst $master]
                }
            }
            puts [format "RECOVER %s to %s, guard %2d ps: %5d candidates, %5d swapped, stage slack %.1f ps, %d trials" \
                $from $to $guard [llength $candidates] [llength $done] [stage_slack] $::trials]
        }
    }
    set final_slack [stage_slack]
    puts [format "RECOVER multiply stage: worst slack %.1f ps after %d cells swapped (from %.1f ps)" \
        $final_slack [dict size $swapped] $start_slack]

    # Hold every other endpoint at SS in func
    set after_setup [endpoint_slacks max $target]
    set failed [compare_endpoints "setup SS func" $before_setup $after_setup $target]

    # Count the flavours of the eligible cells
    set counts [dict create SL 0 L 0 R 0]
    foreach inst $eligible {
        regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour
        dict incr counts $flavour
    }
    puts "RECOVER eligible cells now: [dict get $counts SL] SLVT, [dict get $counts L] LVT, [dict get $counts R] RVT"

    # Count their drive strengths, which bound what downsizing could recover
    set drives [dict create]
    foreach inst $eligible {
        if {[regexp {x([0-9p]+)_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} {
            dict incr drives x$drive
        }
    }
    puts "RECOVER eligible cells by drive: [lsort -stride 2 -dictionary $drives]"

    if {$failed} {
        puts "recover-power: FAIL, the swap made other endpoints worse"
        exit 1
    }

    # Write the swap list, sorted by instance name
    set channel [open $::env(RECOVER_SWAPS) w]
    puts $channel "instance,original,recovered"
    foreach name [lsort [dict keys $swapped]] {
        lassign [dict get $swapped $name] inst master
        puts $channel "$name,$master,[[$inst getMaster] getName]"
    }
    close $channel
    puts "RECOVER swap list $::env(RECOVER_SWAPS)"

    # Put the old names back and write the database
    session::restore_names
    write_db $::env(RECOVER_OUTPUT_ODB)
    puts "RECOVER database $::env(RECOVER_OUTPUT_ODB)"
    exit 0
}

# Read the swap list of the recovered database
set channel [open $::env(RECOVER_SWAPS)]
gets $channel
set swaps {}
while {[gets $channel line] >= 0} {
    lassign [split $line ,] name original recovered
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        regsub -all {\\/} $name / plain
        set inst [$block findInst $plain]
    }
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $recovered} {
        puts "ERROR: $name is not a $recovered in $input_database"
        exit 1
    }
    lappend swaps $inst $original
}
close $channel
puts "RECOVER [expr {[llength $swaps] / 2}] swapped cells"
proc undo_swaps {} {
    foreach {inst original} $::swaps {
        $inst swapMaster [[ord::get_db] findMaster $original]
    }
}

# Compare power at TT with the workload activity
if {$corner eq "TT"} {
    namespace eval ::so {}
    source $::env(RECOVER_ACTIVITY)
    set after [total_power]
    undo_swaps
    set before [total_power]
    foreach label {internal switching leakage total} old $before new $after {
        puts [format "RECOVER power %-9s %10.4f mW before %10.4f mW after (%+.2f%%)" $label \
            [expr {$old * 1e3}] [expr {$new * 1e3}] [expr {100.0 * ($new - $old) / $old}]]
    }
    exit 0
}

# Compare setup at SS, or hold at FF, against the database before the swap
if {$corner eq "SS"} {
    set after [endpoint_slacks max $target]
    undo_swaps
    set before [endpoint_slacks max $target]
    set failed [compare_endpoints "setup $corner $mode" $before $after $target]
} else {
    set hold_limit [expr {double($::env(RECOVER_HOLD_LIMIT))}]
    set after [endpoint_slacks min $hold_limit]
    set worst_after [lindex [lsort -real [dict values $after]] 0]
    undo_swaps
    set before [endpoint_slacks min $hold_limit]
    set worst_before [lindex [lsort -real [dict values $before]] 0]
    puts [format "RECOVER hold %s %s: worst %.1f ps before, %.1f ps after" $corner $mode $worst_before $worst_after]
    set failed [compare_endpoints "hold $corner $mode" $before $after $hold_limit]
}
if {$failed} {
    puts "recover-power: FAIL at $corner in $mode"
    exit 1
}
puts "recover-power: PASS at $corner in $mode"
exit 0
