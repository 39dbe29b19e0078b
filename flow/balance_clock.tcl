# Iksano-ROI clock leaf balancing

# The tree builder leaves the mean arrival of its leaf clusters spread over
# about 60 ps at SS. Delay each early leaf by buffers in front of its driver,
# one round at a time, until it lies within one buffer delay of the target.
# Where the leaf net also feeds tree buffers, the buffer goes in front of the
# net's registers alone: buffered at its driver, one flop on such a net
# delayed six leaf buffers below it by three rounds (76 ps past the target).
source /opt/signoff/sdc.tcl
set balance_buffer BUFx2_ASAP7_75t_L
set balance_rounds 6
set balance_percentile 0.9
set step 12.0
set block [ord::get_db_block]
set inserted 0
set register_buffers 0

for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement

    # Collect the mean slow-corner arrival of the registers on each leaf net
    set leaf_times {}
    set leaf_pins {}
    dict for {clock pins} [::clock_arrival::latencies] {
        if {$clock ne "clk_core"} {
            continue
        }
        dict for {pin corners} $pins {
            if {![dict exists $corners slow]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            dict lappend leaf_times [[$iterm getNet] getName] [expr {[dict get $corners slow] * 1e12}]
            dict lappend leaf_pins [[$iterm getNet] getName] $iterm
        }
    }

    # Take the target from the spread of leaf means
    set means {}
    dict for {net_name times} $leaf_times {
        dict set means $net_name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set sorted [lsort -real [dict values $means]]
    if {$round == 1} {
        set target [lindex $sorted [expr {int($balance_percentile * ([llength $sorted] - 1))}]]
    }
    set moved 0
    dict for {net_name mean} $means {
        if {$target - $mean < $step} {
            continue
        }
        set net [$block findNet $net_name]
        set driver "NULL"
        set feeds_tree 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                            && [[$output getNet] getSigType] eq "CLOCK"} {
                        set feeds_tree 1
                    }
                }
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        set unit [$block getDbUnitsPerMicron]

        # Buffer the registers of a net that also feeds tree buffers
        if {$feeds_tree} {
            set load_pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm [dict get $leaf_pins $net_name] {
                lappend load_pins [sta::find_pin [$iterm getName]]
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set count [llength $load_pins]
            insert_buffer -buffer_cell $balance_buffer -buffer_name clock_balance_$inserted \
                -net_name clock_balance_net_$inserted -load_pins $load_pins \
                -location [list [expr {$sum_x / $count / $unit}] [expr {$sum_y / $count / $unit}]]
            incr moved
            incr inserted
            incr register_buffers
            continue
        }
        set driver_inst [$driver getInst]
        set input "NULL"
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} {
            continue
        }
        lassign [$input getAvgXY] found x y
        insert_buffer -buffer_cell $balance_buffer -buffer_name clock_balance_$inserted \
            -net_name clock_balance_net_$inserted \
            -load_pins [list [$driver_inst getName]/[[$input getMTerm] getName]] \
            -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
        incr moved
        incr inserted
    }
    set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    puts [format "Clock balance round %d: %d leaves, means %.1f to %.1f ps, target %.1f ps, %d buffers added" \
        $round [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target $moved]
    if {$moved == 0} {
        break
    }
}
puts "Clock balance: $inserted buffers added, $register_buffers of them in front of the registers of nets that also feed tree buffers"
