# Iksano-ROI branch levels of the clock-gate subtrees
#
# Below a clock gate the tree builder makes an H-tree of branch buffers that
# ends in leaf buffers. In run r14c it put the eight last branch buffers of
# the snapshot gate's subtree (780 flops whose leaf buffers spread from x = 61
# to 245 um) between x = 147 and 207 um, and one of them drove leaf buffers
# from x = 61 to 172 um. Where a last branch net under a clock gate has leaf
# buffers more than gated_spread_limit apart, the gate's branch levels are
# built again, from the bottom:
#
# - the loads of the last branch level are split into as many parts as that
#   level has buffers, by halving across the longer side of each part with
#   counts in proportion to the buffers on each side;
# - each load then moves to the part with the nearest centroid, for up to
#   20 rounds, so that a few far leaves get a part of their own instead of
#   stretching a part of the dense middle across the block;
# - each branch buffer drives one part and stands at its centroid, and the
#   level above splits the inputs of those buffers in the same way.
#
# The subtree keeps its buffers and its depth, so that its insertion delay
# stays near that of the other gates. The same rebuild of the ungated
# register tree was tried (run tree_rebuild) and made it later, since the
# parts of its six levels came out with uneven loads.

set gated_spread_limit 60.0
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Return the output net of an instance, or NULL
proc gated_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Return the signal input pins on a net
proc gated_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Return 1 when a buffer drives at least one other buffer
proc gated_is_branch {inst} {
    set net [gated_output_net $inst]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [gated_loads $net] {
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Split a list of {x y item} triples into count parts of near-equal size,
# halving across the longer side of the bounding box at each step
proc gated_split {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set low_count [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($low_count) / $count))}]
    return [concat [gated_split [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
        [gated_split [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Move each point to the part with the nearest centroid and take the
# centroids again, until no point moves or a part would be left empty
proc gated_refine {parts rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set centers [lmap part $parts {gated_centroid $part}]
        set moved_parts [lrepeat [llength $parts] {}]
        set changed 0
        foreach part $parts index [lsearch -all $parts *] {
            foreach point $part {
                set best $index
                set best_distance Inf
                foreach center $centers candidate [lsearch -all $centers *] {
                    set distance [expr {abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1])}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $candidate
                    }
                }
                if {$best != $index} {
                    incr changed
                }
                lset moved_parts $best [concat [lindex $moved_parts $best] [list $point]]
            }
        }
        if {$changed == 0 || [lsearch -exact [lmap part $moved_parts {llength $part}] 0] >= 0} {
            break
        }
        set parts $moved_parts
    }
    return $parts
}

# Return the centroid {x y} of a list of {x y item} triples
proc gated_centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set rebuilt 0
foreach gate_net [$block getNets] {
    if {[$gate_net getSigType] ne "CLOCK"} {
        continue
    }
    set gate "NULL"
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "NULL"} {
        continue
    }

    # Collect the branch levels; each level's loads must be all branch buffers
    # above the last level, and no branch buffer at the last
    set levels {}
    set uniform 1
    set level {}
    foreach load [gated_loads $gate_net] {
        set inst [$load getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || ![gated_is_branch $inst]} {
            set uniform 0
        }
        lappend level $inst
    }
    while {$uniform && [llength $level] > 0} {
        lappend levels $level
        set next {}
        set branch_count 0
        set load_count 0
        foreach inst $level {
            foreach load [gated_loads [gated_output_net $inst]] {
                incr load_count
                set load_inst [$load getInst]
                if {[string match BUF* [[$load_inst getMaster] getName]] && [gated_is_branch $load_inst]} {
                    incr branch_count
                    lappend next $load_inst
                }
            }
        }
        if {$branch_count == 0} {
            break
        }
        if {$branch_count != $load_count} {
            set uniform 0
        }
        set level $next
    }
    if {!$uniform || [llength $levels] < 2} {
        continue
    }

    # Measure the spread of the last level's loads on each of its nets
    set last [lindex $levels end]
    set points {}
    set worst_spread 0.0
    foreach inst $last {
        set xs {}
        set ys {}
        foreach load [gated_loads [gated_output_net $inst]] {
            lassign [$load getAvgXY] found x y
            lappend points [list [expr {$x / $unit}] [expr {$y / $unit}] $load]
            lappend xs [expr {$x / $unit}]
            lappend ys [expr {$y / $unit}]
        }
        set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set worst_spread [expr {max($worst_spread, $spread)}]
    }
    if {$worst_spread <= $gated_spread_limit} {
        continue
    }

    # Build the levels again from the bottom: each part of the level below is
    # the load list of one buffer, and the buffers of a level are the points
    # that the level above splits
    set parts [gated_refine [gated_split $points [llength $last]] 20]
    for {set index [expr {[llength $levels] - 1}]} {$index >= 0} {incr index -1} {
        set buffers [lindex $levels $index]
        set placed {}
        foreach inst $buffers part $parts {
            set net [gated_output_net $inst]
            foreach point $part {
                set load [lindex $point 2]
                if {[$load getNet] ne $net} {
                    $load disconnect
                    $load connect $net
                }
            }
            lassign [gated_centroid $part] center_x center_y
            set master [$inst getMaster]
            $inst setLocation [expr {int($center_x * $unit - [$master getWidth] / 2)}] \
                [expr {int($center_y * $unit - [$master getHeight] / 2)}]
            $inst setPlacementStatus PLACED
            lappend placed [list $center_x $center_y $inst]
        }
        if {$index == 0} {
            break
        }
        # The next level up splits this level's buffer inputs
        set inputs {}
        foreach point $placed {
            set inst [lindex $point 2]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs [list [lindex $point 0] [lindex $point 1] $iterm]
                }
            }
        }
        set parts [gated_refine [gated_split $inputs [llength [lindex $levels [expr {$index - 1}]]]] 20]
    }
    puts [format "Rebuilt the branch levels under %s: %d levels, %d loads, widest last branch net %.1f um" \
        [$gate getName] [llength $levels] [llength $points] $worst_spread]
    incr rebuilt
}
puts "Rebuilt the branch levels of $rebuilt clock-gate subtrees"
