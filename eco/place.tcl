# Functional ECO: edits and placement

read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
puts "ECO edits on $::env(ECO_INPUT_ODB)"

# Route the edit's nets on the flow's layers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

namespace eval eco {
    variable nets [dict create]
    variable added {}
    variable removed {}
    variable changed [dict create]
    variable fill_taken {}
}

proc eco::fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc eco::is_fill {master} {
    return [expr {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc eco::instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc eco::iterm {path} {
    set slash [string last / $path]
    set inst [instance [string range $path 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        fail "no pin $path"
    }
    return $iterm
}

# Follow a net back through buffers and inverters to the cell or port that
# drives it, and count the inversions on the way
proc eco::trace_source {net source} {
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return [list [$bterm getName] $inversions]
            }
            fail "net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst getName] eq $source} {
            if {[[$driver getMTerm] getName] eq "QN"} {
                incr inversions
            }
            return [list $source $inversions]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return [list [$inst getName] $inversions]
        }
        if {[string match *INV* $master]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    fail "net [$net getName] traces through more than 64 buffers"
}

# Name an existing net, and check what it carries
proc eco::use {symbol spec source polarity} {
    variable nets
    lassign $spec kind name
    if {$kind eq "pin"} {
        set net [[iterm $name] getNet]
        if {$net eq "NULL"} {
            fail "pin $name has no net"
        }
    } elseif {$kind eq "net"} {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            fail "no net $name"
        }
    } else {
        fail "unknown net reference $spec"
    }
    lassign [trace_source $net $source] found inversions
    set wanted [expr {$polarity eq "inverted" ? 1 : 0}]
    if {$found ne $source || $inversions % 2 != $wanted} {
        fail "$symbol ([$net getName]) traces to $found with $inversions inversions, not to $source $polarity"
    }
    dict set nets $symbol $net
    puts "ECO net $symbol is [$net getName], $polarity $source"
}

proc eco::create {symbol name} {
    variable nets
    variable changed
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set nets $symbol $net
    dict set changed $name 1
}

proc eco::net {symbol} {
    variable nets
    if {![dict exists $nets $symbol]} {
        fail "no net named $symbol"
    }
    return [dict get $nets $symbol]
}

proc eco::attach {iterm net} {
    variable changed
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] 1
}

proc eco::add_cell {name master_name pins} {
    variable added
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name"
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        fail "instance $name exists already"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    dict for {pin symbol} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$master_name has no pin $pin"
        }
        attach $iterm [net $symbol]
    }
    lappend added $inst
    puts "ECO added $name ($master_name)"
}

proc eco::connect {path symbol} {
    attach [iterm $path] [net $symbol]
    puts "ECO connected $path to [[net $symbol] getName]"
}

proc eco::remove_cell {name} {
    variable removed
    variable changed
    set inst [instance $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    puts "ECO removed $name"
}

# Open incremental global routing, then apply the edits
global_route -start_incremental
namespace eval eco {
    source $::env(ECO_EDITS)
}

# Find the run of filler cells nearest a point that is wide enough for a
# cell, within 12 um above or below it and 30 um to either side
proc eco::free_place {inst target_x target_y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set reach_x 30000
    set reach_y 12000
    set rows [dict create]
    foreach row [$block getRows] {
        dict set rows [[$row getBBox] yMin] $row
    }
    set runs [dict create]
    foreach other [$block getInsts] {
        if {![is_fill [$other getMaster]]} {
            continue
        }
        set box [$other getBBox]
        if {abs([$box yMin] - $target_y) > $reach_y || abs([$box xMin] - $target_x) > $reach_x} {
            continue
        }
        dict lappend runs [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set best {}
    dict for {row_y spans} $runs {
        if {![dict exists $rows $row_y]} {
            continue
        }
        set row [dict get $rows $row_y]
        set site_width [[$row getSite] getWidth]
        set row_x [[$row getBBox] xMin]
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {[llength $merged] > 0 && [lindex $merged end 1] == $low} {
                lset merged end 1 $high
            } else {
                lappend merged [list $low $high]
            }
        }
        foreach span $merged {
            lassign $span low high
            if {$high - $low < $width} {
                continue
            }
            set x [expr {max($low, min($high - $width, $target_x - $width / 2))}]
            set x [expr {$row_x + int(round(double($x - $row_x) / $site_width)) * $site_width}]
            if {$x < $low || $x + $width > $high} {
                continue
            }
            set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y + [[$row getBBox] dy] / 2 - $target_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $row_y [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        fail "no free sites for [$inst getName] near ($target_x, $target_y)"
    }
    return [lrange $best 1 end]
}

# Place each new cell at the free sites nearest the median of its
# neighbours' pins, taking out only the fill under it. The median keeps the
# far driver of a long net from pulling a cell away from its loads.
foreach inst $eco::added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 12} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
                lassign [$other getAvgXY] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
    }
    if {[llength $xs] == 0} {
        eco::fail "[$inst getName] has no placed neighbour"
    }
    set target_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set target_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    lassign [eco::free_place $inst $target_x $target_y] x y orient
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach other [$block getInsts] {
        if {![eco::is_fill [$other getMaster]]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMax] > $x && [$other_box xMin] < $x + $width
                && [$other_box yMax] > $y && [$other_box yMin] < $y + $height} {
            lappend eco::fill_taken [list [$other getName] [[$other getMaster] getName]]
            odb::dbInst_destroy $other
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "ECO placed %s at (%.3f, %.3f) %s, %.1f um from its target" [$inst getName] \
        [expr {double($x) / $unit}] [expr {double($y) / $unit}] $orient \
        [expr {double(abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)) / $unit}]]
}

# Connect the supplies, then stop on an overlap or a cell off its sites
global_connect
check_placement -verbose

# Take the wires off every changed net and route them globally
set changed_nets {}
foreach name [lsort [dict keys $eco::changed]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        eco::fail "changed net $name is gone"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend changed_nets $net
}
global_route -end_incremental -verbose
foreach net $changed_nets {
    if {[llength [$net getGuides]] == 0} {
        eco::fail "net [$net getName] got no route guide"
    }
}

# List the changes for the later steps and the record
set channel [open $::env(ECO_CHANGES) w]
foreach inst $eco::added {
    puts $channel [list added [$inst getName] [[$inst getMaster] getName]]
}
foreach entry $eco::removed {
    puts $channel [list removed {*}$entry]
}
foreach entry $eco::fill_taken {
    puts $channel [list fill {*}$entry]
}
foreach net $changed_nets {
    puts $channel [list net [$net getName] [llength [$net getITerms]]]
}
close $channel
puts "ECO added [llength $eco::added] cells, removed [llength $eco::removed], took out [llength $eco::fill_taken] fill cells,\
    changed [llength $changed_nets] nets"

write_db $::env(ECO_OUTPUT_ODB)
