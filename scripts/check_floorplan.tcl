# Iksano-ROI floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(FLOW_SCRIPTS) [file join $root flow]
source [file join $root flow pin_order.tcl]
source [file join $root flow trace.tcl]

set failures 0
proc report {name passed detail} {
    global failures
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

# Read the flow's settings from its configuration
set settings {}
set config [open [file join $root flow config.mk]]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
proc setting {key} {
    global settings
    return [expr {[dict exists $settings $key] ? [dict get $settings $key] : ""}]
}

# Targets of the specification
set target_utilization 54.0
set utilization_tolerance 2.0
set target_aspect 2.0
set min_halo 2.0
set scan_chains 16
set legal_orientations {R0 MY MX R180}
set pin_layer M5
set min_pin_pitch [expr {4 * 0.048}]

puts "Checking [file tail $::env(CHECK_ODB)] against the floorplan and scan targets"

# Flow settings
report routing_layers [expr {[setting MAX_ROUTING_LAYER] eq "M7" && [setting MIN_ROUTING_LAYER] in {M1 M2}}] \
    "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
report outline_settings [expr {[setting OUTLINE_UTILIZATION] == $target_utilization && [setting OUTLINE_ASPECT] == $target_aspect}] \
    "utilization [setting OUTLINE_UTILIZATION]%, aspect [setting OUTLINE_ASPECT]"
report halo_settings [expr {[setting MACRO_HALO] >= $min_halo && [setting MACRO_ROWS_HALO_X] >= $min_halo && [setting MACRO_ROWS_HALO_Y] >= $min_halo}] \
    "halo [setting MACRO_HALO] um, row halo [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um"
report chain_settings [expr {[setting SCAN_CHAINS] == $scan_chains}] "[setting SCAN_CHAINS] chains"

# Utilization at the floorplan
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
report utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core at the floorplan, target %.0f%%" $utilization $target_utilization]

# Load the database under test
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Outline
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
report outline [expr {abs($core_aspect - $target_aspect) < 0.005 && abs($die_aspect - $target_aspect) < 0.005}] \
    [format "core %.2f x %.2f um, die %.2f x %.2f um" [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]]]

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad_orientation {}
set bad_halo {}
set bad_status {}
set outside {}
foreach inst $macros {
    if {[$inst getOrient] ni $legal_orientations} {
        lappend bad_orientation "[$inst getName] [$inst getOrient]"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $min_halo || [um [$halo yMin]] < $min_halo
            || [um [$halo xMax]] < $min_halo || [um [$halo yMax]] < $min_halo} {
        lappend bad_halo [$inst getName]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad_status "[$inst getName] [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
report macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
report macro_orientation [expr {![llength $bad_orientation]}] \
    [expr {[llength $bad_orientation] ? [join $bad_orientation ", "] : "all of $legal_orientations"}]
report macro_halo [expr {![llength $bad_halo]}] \
    [expr {[llength $bad_halo] ? "no $min_halo um halo on [join $bad_halo {, }]" : "$min_halo um on every side"}]
report macro_fixed [expr {![llength $bad_status] && ![llength $outside]}] \
    [expr {[llength $bad_status] || [llength $outside] ? "[join $bad_status {, }] [join $outside {, }]" : "fixed inside the core"}]

# Keep rows off each macro's halo
set intruding {}
foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {round($min_halo * $dbu) - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $margin && [$row_box xMax] > [$box xMin] - $margin
                && [$row_box yMin] < [$box yMax] + $margin && [$row_box yMax] > [$box yMin] - $margin} {
            lappend intruding [$inst getName]
            break
        }
    }
}
report macro_keepout [expr {![llength $intruding]}] \
    [expr {[llength $intruding] ? "rows inside the halo of [join $intruding {, }]" : "no row within $min_halo um of a macro"}]

# Keep the 256x128 banks on the south edge, away from the pins
set banks_off_south {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] > 1.0} {
        lappend banks_off_south [$inst getName]
    }
}
report bank_row [expr {![llength $banks_off_south]}] \
    [expr {[llength $banks_off_south] ? "off the south edge: [join $banks_off_south {, }]" : "every 256x128 bank on the south edge"}]

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
report channel_blockages [expr {$soft >= 3}] "$soft soft blockages"

# Pins on the north edge, in order
set expected {}
dict for {group pins} $pin_groups {
    lappend expected {*}$pins
}
set placed {}
set off_edge {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend off_edge "[$bterm getName] unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box yMax] != [$die yMax]} {
        lappend off_edge [$bterm getName]
    }
    if {[[$box getTechLayer] getName] ne $pin_layer} {
        lappend wrong_layer [$bterm getName]
    }
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
}
set placed [lsort -integer -index 0 $placed]
set order [lmap entry $placed {lindex $entry 1}]
set pitch [um [$die dx]]
for {set index 1} {$index < [llength $placed]} {incr index} {
    set step [um [expr {[lindex $placed $index 0] - [lindex $placed [expr {$index - 1}] 0]}]]
    set pitch [expr {min($pitch, $step)}]
}
report pin_side [expr {![llength $off_edge]}] \
    [expr {[llength $off_edge] ? "off the north edge: [join [lrange $off_edge 0 4] {, }]" : "[llength $placed] signal pins on the north edge"}]
report pin_layer [expr {![llength $wrong_layer]}] \
    [expr {[llength $wrong_layer] ? "not on $pin_layer: [join [lrange $wrong_layer 0 4] {, }]" : "every pin on $pin_layer"}]
set first_wrong [lsearch -exact [lmap a $order b $expected {expr {$a eq $b}}] 0]
report pin_order [expr {$first_wrong < 0}] \
    [expr {$first_wrong < 0 ? "[llength $expected] pins west to east as specified" : "position $first_wrong holds [lindex $order $first_wrong], expected [lindex $expected $first_wrong]"}]
report pin_pitch [expr {$pitch >= $min_pin_pitch - 1e-6}] [format "closest pins %.3f um apart" $pitch]

# Power grid layers
# Via stacks leave small pads on the layers between, so only rails and straps
# count. Straps over a macro and its halo are counted apart, because no cell
# pin lies under them and the signals that they displace can use M6 and M7.
set rail_layers {}
set strap_layers {}
set strap_width {}
set macro_strap_width {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {round($min_halo * [$block getDbUnitsPerMicron])}]
        lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            switch [$wire getWireShapeType] {
                FOLLOWPIN {
                    dict set rail_layers $layer 1
                }
                STRIPE {
                    set over_macro 0
                    foreach box $macro_boxes {
                        lassign $box x_low y_low x_high y_high
                        if {[$wire xMin] >= $x_low && [$wire xMax] <= $x_high && [$wire yMin] >= $y_low && [$wire yMax] <= $y_high} {
                            set over_macro 1
                        }
                    }
                    if {$over_macro} {
                        dict incr macro_strap_width $layer [expr {min([$wire getDX], [$wire getDY])}]
                    } else {
                        dict set strap_layers $layer 1
                        dict incr strap_width $layer [expr {min([$wire getDX], [$wire getDY])}]
                    }
                }
            }
        }
    }
}
set rails [lsort [dict keys $rail_layers]]
set straps [lsort [dict keys $strap_layers]]
report power_rails [expr {$rails eq {M1 M2}}] "rails on [join $rails {, }]"
report power_mesh [expr {"M8" in $straps && "M9" in $straps}] "straps on [join $straps {, }]"
set lower {}
foreach layer $straps {
    if {$layer in {M8 M9}} {
        continue
    }
    set share [expr {100.0 * [dict get $strap_width $layer] / [$core dx]}]
    lappend lower [format "%s %.1f%%" $layer $share]
    if {$share > 5.0 || ![regexp {^M[3-7]$} $layer]} {
        set sparse_failed 1
    }
}
report lower_straps [expr {![info exists sparse_failed]}] \
    [expr {[llength $lower] ? "[join $lower {, }] of the core width outside the macros" : "none"}]
dict for {layer width} $macro_strap_width {
    puts [format "  macro grid straps on %s: %.1f um of width in all" $layer [expr {double($width) / [$block getDbUnitsPerMicron]}]]
}
set top_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set top_pins [$bterm getName] [[$box getTechLayer] getName]
        }
    }
}
report supply_pins [expr {[dict size $top_pins] == 2 && [lsort -unique [dict values $top_pins]] eq "M9"}] \
    "supply pins: [join [lmap {net layer} $top_pins {string cat $net " on " $layer}] {, }]"

# Scan flops
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|SDFL|DLL|DHL)} $name]} {
        lappend plain [$inst getName]
    }
}
report scan_flops [expr {![llength $plain] && [llength $scan_flops]}] \
    [expr {[llength $plain] ? "[llength $plain] flops without scan, first [lindex $plain 0]" : "[llength $scan_flops] flops, all SDFH"}]

# Scan chains, once stitched
set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        incr stitched
    }
}
if {!$stitched} {
    puts "NOTE  scan_chains            not stitched yet in this database"
} else {
    set visited {}
    set problems {}
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set expected_clock [expr {$chain == $scan_chains - 1 ? "clk_reg" : "clk_core"}]
        set length 0
        set tail ""
        while {1} {
            set next ""
            set reached_out 0
            foreach load [net_loads $net] {
                if {[string match "*dbBTerm*" $load]} {
                    if {[$load getName] eq "scan_out\[$chain\]"} {
                        set reached_out 1
                    }
                } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
                    set next [$load getInst]
                }
            }
            if {$reached_out || $next eq ""} {
                break
            }
            if {[dict exists $visited $next]} {
                lappend problems "chain $chain loops at [$next getName]"
                break
            }
            dict set visited $next 1
            if {[clock_root [$next findITerm CLK]] ne $expected_clock} {
                lappend problems "chain $chain leaves $expected_clock at [$next getName]"
            }
            set tail $next
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {!$reached_out} {
            lappend problems "chain $chain does not reach scan_out\[$chain\]"
        }
        if {$tail ne ""} {
            set source [data_source [$tail findITerm D]]
            if {$source eq "port" || ($source in {clk_core clk_reg} && $source ne $expected_clock)} {
                lappend problems "chain $chain ends on [$tail getName], which samples another clock or a port"
            }
        }
        lappend lengths $length
    }
    if {[dict size $visited] != [llength $scan_flops]} {
        lappend problems "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are in no chain"
    }
    report scan_chains [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "$scan_chains chains of [join $lengths {, }] flops"}]
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
