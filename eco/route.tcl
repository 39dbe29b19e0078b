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

# Read the changed nets and the new cells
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
foreach name [dict keys $changed] {
    if {[$block findNet $name] eq "NULL"} {
        puts "ERROR: changed net $name is not in $::env(ECO_INPUT_ODB)"
        exit 1
    }
}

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

# Hold a net for a routing run
# The router would reroute any net that it can, so each held net is made
# special for the run, with the shapes of its wire as special wires. Its wire
# and pins are detached and attached again afterwards, exactly as they were,
# because the router crashes writing the access points of a special net's
# pins (signal 11 in dbITerm::setAccessPoint). Its global route guides are
# kept aside, since the router stops on the guides of a special net.
set saved_guides [dict create]
set held {}
proc eco_hold {net} {
    global held saved_guides
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set shape_itr [odb::new_dbWirePathItr]
    $shape_itr begin $wire
    set shapes 0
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
    if {![dict exists $saved_guides [$net getName]]} {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        dict set saved_guides [$net getName] $guides
    }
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
    return $shapes
}

# Give the held nets their pins and wires back
proc eco_release {} {
    global held
    foreach {net wire iterms} $held {
        odb::dbNet_destroySWires $net
        $net clearSpecial
        foreach iterm $iterms {
            $iterm connect $net
        }
        $wire attach $net
    }
    set count [expr {[llength $held] / 3}]
    set held {}
    return $count
}

proc eco_restore_guides {net} {
    global saved_guides
    foreach guide [dict get $saved_guides [$net getName]] {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
}

# Route the changed nets and the nets that run near a new cell
# A net with a wire on M1 or M2 within 0.15 um of a new cell is routed again
# in its old guides, because the sites under a filler carry wires that may
# now touch a new cell's pins.
set rerouted [dict create]
foreach name [dict keys $changed] {
    dict set rerouted $name changed
}
foreach net [$block getNets] {
    if {$check_only || [$net isSpecial] || [dict exists $rerouted [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    if {[eco_near_new_cells [$net getWire] $added_boxes]} {
        dict set rerouted [$net getName] "near a new cell"
    }
}

# Add the nets of earlier rounds' markers
# The router does not judge corner spacing against a held net's special
# wires, so a separate check of the routed block finds such pairs, and the
# next round routes the held net of each pair too.
if {[info exists ::env(ECO_EXTRA_NETS)] && [file exists $::env(ECO_EXTRA_NETS)]} {
    set channel [open $::env(ECO_EXTRA_NETS)]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 2} {
            lassign $line name round
            if {[$block findNet $name] eq "NULL"} {
                puts "ERROR: net $name of the check of round $round is not in $::env(ECO_INPUT_ODB)"
                exit 1
            }
            if {![dict exists $rerouted $name]} {
                dict set rerouted $name "in a marker of the check of round $round"
            }
        }
    }
    close $channel
}

# Hold every other net, route, and give the held nets back
if {!$check_only} {
    set shapes 0
    dict for {name reason} $rerouted {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL"} {
            incr shapes [eco_hold $net]
        }
    }
    puts "ECO routes [dict size $rerouted] nets and holds [expr {[llength $held] / 3}] nets with $shapes shapes"
    dict for {name reason} $rerouted {
        if {$reason ne "changed"} {
            puts "ECO routes [list $name] again, $reason"
        }
    }
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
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
    puts "ECO gave [eco_release] held nets their pins and wires back"
    dict for {name guides} $saved_guides {
        eco_restore_guides [$block findNet $name]
    }
    set channel [open $::env(ECO_REROUTED) w]
    dict for {name reason} $rerouted {
        puts $channel [list $name $reason]
    }
    close $channel
}

# Stop on an open net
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
puts "ECO routed [dict size $rerouted] nets with no open net and no router marker"
if {$check_only} {
    exit 0
}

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
