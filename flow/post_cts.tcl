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

# Build the branch levels of widely spread clock-gate subtrees again
source $::env(FLOW_SCRIPTS)/gated_subtree.tcl

# Move upper tree buffers toward their loads
# The tree builder left some branch buffers 60 to 80 um from the leaf buffers
# that they drive (clkbuf_6_15__f_clk_core_regs), and those leaves came about
# 30 ps late. Halve that distance, so that the input and output wires of the
# branch buffer share the length.
set unit [$block getDbUnitsPerMicron]
set move_distance 40.0
set moved_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver "NULL"
    set loads {}
    set all_buffers 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set all_buffers 0
            }
        }
    }
    if {$driver eq "NULL" || [llength $loads] == 0 || !$all_buffers} {
        continue
    }
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {$sum_x / [llength $loads]}]
    set center_y [expr {$sum_y / [llength $loads]}]
    lassign [$driver getAvgXY] found driver_x driver_y
    if {(abs($center_x - $driver_x) + abs($center_y - $driver_y)) / double($unit) < $move_distance} {
        continue
    }
    lassign [$driver_inst getLocation] inst_x inst_y
    $driver_inst setLocation [expr {int($inst_x + ($center_x - $driver_x) / 2)}] [expr {int($inst_y + ($center_y - $driver_y) / 2)}]
    incr moved_buffers
}
puts "Moved $moved_buffers upper clock buffers toward their loads"

detailed_placement

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Collect the register clock pins far from their leaf driver
# The clock-gate subtrees with few sinks have leaf wires up to 100 um long,
# which put 18 register clock pins of the first routed block over the 60 ps
# clock slew limit at TT. A buffer behind the leaf driver clocked its flops
# about 60 ps late, and the balancing delayed it again with its leaf. The far
# pins of a leaf therefore get BUFx4 buffers, fed from the input net of the
# leaf buffer, so that they run in parallel with that buffer.
set split_distance 20.0
set group_reach 20.0
set split_buffer BUFx4_ASAP7_75t_L

# Drive an SRAM clock pin with a tree buffer, because a BUFx4 gave
# 55.9 ps at its output at TT in run r3
set macro_split_buffer BUFx12_ASAP7_75t_L
set far_groups {}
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
    set far_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($unit)}]
        if {$distance >= $split_distance} {
            lappend far_pins [list $distance $x $y $iterm]
        }
    }

    # Gather the far pins into groups of at most 20 um around the furthest
    # pin left, because one buffer for pins 70 um apart drove the furthest
    # at 58.5 ps of slew at TT
    set far_pins [lsort -real -decreasing -index 0 $far_pins]
    while {[llength $far_pins] > 0} {
        lassign [lindex $far_pins 0] distance seed_x seed_y
        set group {}
        set rest {}
        set sum_x 0.0
        set sum_y 0.0
        foreach item $far_pins {
            lassign $item distance x y iterm
            if {(abs($x - $seed_x) + abs($y - $seed_y)) / double($unit) <= $group_reach} {
                lappend group $iterm
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            } else {
                lappend rest $item
            }
        }
        set far_pins $rest
        set count [llength $group]
        lappend far_groups [list $driver $group [expr {$sum_x / $count / $unit}] [expr {$sum_y / $count / $unit}]]
    }
}

# Move each group to the input net of its leaf buffer
# Where a clock gate drives the leaf, the pins stay on the leaf net.
set moved_groups {}
set parallel 0
foreach group $far_groups {
    lassign $group driver far_pins location_x location_y
    set driver_inst [$driver getInst]
    set feed_net [$driver getNet]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set feed_net [$iterm getNet]
            }
        }
    }
    if {$feed_net ne [$driver getNet]} {
        incr parallel
    }
    set pin_names {}
    set buffer $split_buffer
    foreach iterm $far_pins {
        if {$feed_net ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $feed_net
        }
        lappend pin_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set buffer $macro_split_buffer
        }
    }
    lappend moved_groups [list $pin_names $location_x $location_y $buffer]
}
estimate_parasitics -placement

# Insert one buffer for each group at its centroid
set split 0
set split_pins 0
foreach group $moved_groups {
    lassign $group pin_names location_x location_y buffer
    insert_buffer -buffer_cell $buffer -buffer_name clock_split_$split -net_name clock_split_net_$split \
        -load_pins $pin_names -location [list $location_x $location_y]
    incr split
    incr split_pins [llength $pin_names]
}
puts "Buffered $split_pins clock pins far from their leaf driver with $split buffers, $parallel of them in parallel with the leaf buffer"
estimate_parasitics -placement

# Split slow upper clock nets
# Some branch buffers drive leaf buffers spread over 60 to 150 um, and the
# routed block read up to 98.9 ps of slew at TT at the far leaves of such a
# net under the snapshot clock gate. Each upper net whose estimated slew at
# a load exceeds 55 ps gets a copy of its driver for its far half, fed from
# the same input net, so that the tree keeps its depth. The copy stands
# halfway between the feeding buffer and the far half's centroid: at the
# centroid, run r14c hung one copy on 108 um of wire, which read 335 ps of
# slew at its input. The copies load the feeding net, so the rounds go on
# until no upper net is slow. A net fed by a clock gate is split only while
# the gate drives that net's buffer alone, and its copy stands beside that
# buffer, so that the gate's own wire does not grow.
set split_slew 55.0
set split_rounds 8
set clones 0
for {set round 1} {$round <= $split_rounds + 1} {incr round} {
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver "NULL"
        set loads {}
        set tree_loads 1
        set worst_slew 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                    set tree_loads 0
                }
                set pin [sta::find_pin [$iterm getName]]
                if {$pin ne "NULL"} {
                    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
                }
            }
        }
        if {$driver eq "NULL" || [llength $loads] < 2 || !$tree_loads || $worst_slew <= $split_slew
                || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set feed_net "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set feed_net [$iterm getNet]
            }
        }
        set feed_driver "NULL"
        set feed_loads 0
        if {$feed_net ne "NULL"} {
            foreach iterm [$feed_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set feed_driver $iterm
                } elseif {[$iterm isInputSignal]} {
                    incr feed_loads
                }
            }
        }
        if {$feed_driver eq "NULL"} {
            puts [format "Clock net %s reads %.1f ps, fed by the port, not split" [$net getName] $worst_slew]
            continue
        }
        set feed_master [[$feed_driver getInst] getMaster]
        set gate_fed [string match ICG* [$feed_master getName]]
        if {!$gate_fed && ![string match BUF* [$feed_master getName]]} {
            puts [format "Clock net %s reads %.1f ps, fed by %s, not split" [$net getName] $worst_slew [$feed_master getName]]
            continue
        }
        if {$gate_fed && $feed_loads > 1} {
            puts [format "Clock net %s reads %.1f ps, fed by a clock gate with %d loads, not split" [$net getName] \
                $worst_slew $feed_loads]
            continue
        }
        lappend slow_nets [list $net $driver $feed_net $feed_driver $loads $gate_fed]
    }
    puts [format "Split round %d: %d upper clock nets over %.0f ps" $round [llength $slow_nets] $split_slew]
    if {[llength $slow_nets] == 0 || $round > $split_rounds} {
        break
    }

    foreach entry $slow_nets {
        lassign $entry net driver feed_net feed_driver loads gate_fed

        # Order the loads along the longer side and move the far half
        set keyed {}
        set xs {}
        set ys {}
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            lappend keyed [list $x $y $load]
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        lassign [$driver getAvgXY] found driver_x driver_y
        set keyed [lsort -integer -index $axis $keyed]
        set half [expr {[llength $keyed] / 2}]
        if {abs([lindex $keyed 0 $axis] - [lindex [list $driver_x $driver_y] $axis]) >
                abs([lindex $keyed end $axis] - [lindex [list $driver_x $driver_y] $axis])} {
            set moved [lrange $keyed 0 [expr {[llength $keyed] - $half - 1}]]
        } else {
            set moved [lrange $keyed [expr {[llength $keyed] - $half}] end]
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach item $moved {
            set sum_x [expr {$sum_x + [lindex $item 0]}]
            set sum_y [expr {$sum_y + [lindex $item 1]}]
        }
        set count [llength $moved]
        set master [[$driver getInst] getMaster]
        set clone [odb::dbInst_create $block $master clock_clone_$clones]
        set clone_net [odb::dbNet_create $block clock_clone_net_$clones]
        $clone_net setSigType CLOCK

        # Place the copy halfway between the feeding buffer and the far
        # half's centroid, so that its input and output wires share the length
        lassign [$feed_driver getAvgXY] found feed_x feed_y
        set clone_x [expr {($feed_x + $sum_x / $count) / 2}]
        set clone_y [expr {($feed_y + $sum_y / $count) / 2}]
        if {$gate_fed} {
            set clone_x $driver_x
            set clone_y $driver_y
        }
        $clone setLocation [expr {int($clone_x - [$master getWidth] / 2)}] \
            [expr {int($clone_y - [$master getHeight] / 2)}]
        $clone setPlacementStatus PLACED
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                [$clone findITerm [$mterm getName]] connect $feed_net
            } else {
                [$clone findITerm [$mterm getName]] connect $clone_net
            }
        }
        foreach item $moved {
            set load [lindex $item 2]
            $load disconnect
            $load connect $clone_net
        }
        incr clones
    }
    detailed_placement
    estimate_parasitics -placement

    # Time the edited tree afresh
    # The copies are made by database edits, after which the slews read here
    # were those of an earlier state. Without this, release 1.4's tree stage
    # made 69 copies and still left clknet_5_7_0_clk_core_regs at 81.5 ps
    # (86.8 ps routed at TT), and on release 1.5's placement the step made 54
    # and left six nets at 65 to 85 ps. With fresh slews it made 13.
    sta::delays_invalid
    sta::find_delays
}
puts "Split slow upper clock nets with $clones copies of their drivers"
if {[llength $slow_nets] > 0} {
    puts [format "Split: %d upper clock nets still over %.0f ps after %d rounds" [llength $slow_nets] $split_slew $split_rounds]
}

# Upsize slow clock gates
# An ICGx1 drives its subtree's top buffer at up to 87 ps of slew at SS, and
# the snapshot gate's 780 flops came about 30 ps after the rest of the tree,
# which the leaf balance cannot take back. An ICGx2 there moved them about
# 24 ps earlier on the tree stage's estimate.
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ICGx1_* $name]} {
        continue
    }
    set worst 0.0
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
        }
    }
    if {$worst > $split_slew} {
        replace_cell [sta::find_instance [$inst getName]] [regsub {^ICGx1_} $name ICGx2_]
        puts [format "Clock gate %s reads %.1f ps at its loads, upsized" [$inst getName] $worst]
        incr gates
    }
}
puts "Upsized $gates clock gates"
estimate_parasitics -placement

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
