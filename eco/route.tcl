# Functional ECO: detailed routing

read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set check_only [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)}]
puts "ECO routing on $::env(ECO_INPUT_ODB)[expr {$check_only ? ", checks only" : ""}]"

# Take the filler cells out and keep their places, since the router was run
# before them and would otherwise repair every wire that meets a filler
set fills {}
foreach inst [expr {$check_only ? {} : [$block getInsts]}] {
    set master [$inst getMaster]
    if {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend fills [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
}
puts "ECO took out [llength $fills] filler cells"

# Hold every unchanged net
# The router would reroute any net that it can, so each unchanged net is made
# special for the run, with the shapes of its wire as special wires. Its wire
# and pins are detached and attached again afterwards, exactly as they were,
# because the router crashes writing the access points of a special net's
# pins (signal 11 in dbITerm::setAccessPoint). Its global route guides are
# dropped, since the router stops on the guides of a special net. A net with
# a wire on M1 or M2 within 0.15 um of a new cell is routed again in its old
# guides instead, because the sites under a filler carry wires that may now
# touch a new cell's pins.
set channel [open $::env(ECO_CHANGES)]
set changed [dict create]
set added_boxes {}
set margin 150
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "net"} {
        dict set changed [lindex $line 1] 1
    } elseif {[lindex $line 0] eq "added"} {
        set box [[$block findInst [lindex $line 1]] getBBox]
        lappend added_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
close $channel

# Tell whether a wire has a shape on M1 or M2 within 0.15 um of a new cell
proc eco_near_new_cells {wire boxes} {
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set shape_itr [odb::new_dbWirePathItr]
    $shape_itr begin $wire
    set near 0
    while {!$near && [$shape_itr getNextPath $path]} {
        while {!$near && [$shape_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set level [[[$shape getTechVia] getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level > 2 || ([$shape isVia] && $level > 1)} {
                continue
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                    set near 1
                    break
                }
            }
        }
    }
    odb::delete_dbWirePathItr $shape_itr
    return $near
}
set held {}
set neighbours {}
set shapes 0
set guided 0
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $changed [$net getName]]} {
        incr guided
        continue
    }
    set wire [$net getWire]
    if {$check_only || $wire eq "NULL"} {
        continue
    }
    if {[eco_near_new_cells $wire $added_boxes]} {
        odb::dbWire_destroy $wire
        lappend neighbours [$net getName]
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shape_itr [odb::new_dbWirePathItr]
    $shape_itr begin $wire
    while {[$shape_itr getNextPath $path]} {
        while {[$shape_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set via_box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    odb::delete_dbWirePathItr $shape_itr
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    $wire detach
    set iterms [$net getITerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    $net setSpecial
    lappend held $net $wire $iterms
}
if {$guided != [dict size $changed]} {
    puts "ERROR: $::env(ECO_CHANGES) lists [dict size $changed] nets, of which $guided are in the database"
    exit 1
}
puts "ECO routes $guided changed nets and [llength $neighbours] nets with wires near the new cells, and holds\
    [expr {[llength $held] / 3}] nets with $shapes shapes"
foreach name $neighbours {
    puts "ECO routes again [list $name], which runs near a new cell"
}

if {!$check_only} {
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
}

# Stop on an open net or a marker of the router
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
    }
}
if {[llength $open] > 0} {
    puts "ERROR: [llength $open] nets have no wire after routing, first [lindex $open 0]"
    exit 1
}
set markers 0
if {[file exists $::env(ECO_DRC_REPORT)]} {
    set channel [open $::env(ECO_DRC_REPORT)]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$markers > 0} {
    puts "ERROR: the router left $markers markers, see $::env(ECO_DRC_REPORT)"
    exit 1
}
puts "ECO routed every net with no router marker"
if {$check_only} {
    exit 0
}

# Give the held nets their wires back
foreach {net wire iterms} $held {
    odb::dbNet_destroySWires $net
    $net clearSpecial
    foreach iterm $iterms {
        $iterm connect $net
    }
    $wire attach $net
}
puts "ECO gave [expr {[llength $held] / 3}] held nets their pins and wires back"

# Put the filler cells back in their places, then fill the sites that the
# replaced cells and the ends of taken fillers left empty
foreach fill $fills {
    lassign $fill name master_name x y orient status
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
puts "ECO put [llength $fills] filler cells back and added [expr {[llength [$block getInsts]] - $before}] in the freed sites"
global_connect
check_placement -verbose

write_db $::env(ECO_OUTPUT_ODB)
