# Iksano-ROI timing repair after the clock tree

# Hang each SRAM clock pin on the nearest leaf of its clock's register tree
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Walk down the tree buffers and keep the nets that drive flops
    set leaves {}
    set pending [list [$block findNet $root_name]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set has_register 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            set output_net "NULL"
            if {[string match BUF* [[$load_inst getMaster] getName]]} {
                foreach load_pin [$load_inst getITerms] {
                    if {[$load_pin isOutputSignal] && [$load_pin getNet] ne "NULL"} {
                        set output_net [$load_pin getNet]
                    }
                }
            }
            if {$output_net ne "NULL"} {
                lappend pending $output_net
            } elseif {[regexp {^(SDF|DFF)} [[$load_inst getMaster] getName]]} {
                set has_register 1
            }
        }
        if {$has_register} {
            lappend leaves $net
        }
    }

    # Pick the leaf whose driver lies closest to the pin
    set best_net "NULL"
    set best_distance 1e30
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            lassign [$driver getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_net $net
            }
        }
    }
    if {$best_net eq "NULL"} {
        utl::error FLW 1 "No register tree leaf found for $inst_name/$pin_name on $root_name"
    }
    $iterm connect $best_net
    puts [format "Hung %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best_net getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Buffer the register clock pins far from their leaf driver
# The clock-gate subtrees with few sinks have leaf wires up to 100 um long,
# which put 18 register clock pins of the first routed block over the 60 ps
# clock slew limit at TT.
set split_distance 20.0
set split_buffer BUFx4_ASAP7_75t_L
set unit [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($unit) < $split_distance} {
            continue
        }
        insert_buffer -buffer_cell $split_buffer -buffer_name clock_split_$split -net_name clock_split_net_$split \
            -load_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
            -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
        incr split
    }
}
puts "Buffered $split clock pins far from their leaf driver"

# Delay the early leaves of the core tree
source $::env(FLOW_SCRIPTS)/balance_clock.tcl
estimate_parasitics -placement

# Repair slew and load with margin
# Extraction of the first routed block put 14 flop inputs up to 15 ps over
# the 320 ps slew limit that the estimates had met.
repair_design -slew_margin 10 -cap_margin 10

# Repair setup and hold, then legalize the repair cells
# The platform bars every xp67 cell, and with it the hold buffers, whose
# delay saves about half the buffers that hold repair needs otherwise.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
check_placement -verbose

# Give the upper clock nets double spacing
# The rule goes on after repair, because repair_timing can stop on nets that
# carry a non-default rule (ODB-0445). Double width is left out, because 0.036
# and 0.048 um are not in the width tables of M2 to M5, and the router then
# could not clear its rectangle-only markers on those nets.
create_ndr -name clock_spacing -spacing *2 -width *1
set ndr [$block findNonDefaultRule clock_spacing]
set upper_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    set buffer_loads 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            incr loads
            if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
                incr buffer_loads
            }
        }
    }
    if {$loads > 0 && $loads == $buffer_loads} {
        $net setNonDefaultRule $ndr
        incr upper_nets
    }
}
puts "Double spacing on $upper_nets upper clock nets"

# Report slack and the tree after repair
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_report.tcl
