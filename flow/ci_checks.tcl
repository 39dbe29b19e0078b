# Iksano-ROI setup checks after global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)

set mode $::env(CI_MODE)
set block [ord::get_db_block]
set failures 0
proc report {name passed detail} {
    global failures
    puts [format "%s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

# Record every pattern of the SDC that matches nothing. OpenSTA warns only for
# plain names, so each pattern is looked up again on its own.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::sta_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set flags {}
        set patterns {}
        set plain 1
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-of_objects -filter -hsc}} {
                set plain 0
                lappend flags $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend flags $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {$plain} {
            foreach pattern $patterns {
                if {![llength [::sta_COMMAND -quiet {*}$flags $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return [::sta_COMMAND {*}$args]
    }]
}

# Read the mode's constraints as sign-off does, with the test controls held
unset -nocomplain ::env(FLOW_TEST_CONTROLS_FREE)
read_sdc $::env(PROJECT_DIR)/constraints/iksano_roi_$mode.sdc
report sdc_matches [expr {![llength $unmatched]}] \
    [expr {[llength $unmatched] ? "matches nothing: [join $unmatched {; }]" : "every pattern of iksano_roi_$mode.sdc matches"}]

# Unconstrained endpoints and missing delays
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in shift mode it leaves the gated registers and the paths from them
# untimed, which sign-off does time. Only an endpoint whose every startpoint is
# such a register is excused here.
source $::env(FLOW_SCRIPTS)/trace.tcl
proc gated_register {pin} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    return [expr {[$inst findITerm CLK] ne "NULL" && [behind_clock_gate [$inst findITerm CLK]]}]
}
proc excused {endpoint} {
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] && [gated_register $pins]} {
        return 1
    }
    set target [expr {[llength $pins] ? $pins : [get_ports $endpoint]}]
    set starts [get_fanin -to $target -startpoints_only -flat]
    if {![llength $starts]} {
        return 0
    }
    foreach start $starts {
        if {![string match *_p_Pin $start] || ![gated_register $start]} {
            return 0
        }
    }
    return 1
}

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
set remaining {}
set excused_count 0
set section ""
foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
        set header $line
        continue
    }
    set name [string trim $line]
    if {$section eq "unconstrained endpoints" && [excused $name]} {
        incr excused_count
    } else {
        lappend remaining "$section: $name"
    }
}
foreach line [lrange $remaining 0 19] {
    puts "  $line"
}
report check_setup [expr {![llength $remaining]}] \
    [expr {[llength $remaining] ? "[llength $remaining] items, listed above" : "no unconstrained endpoint, clock or delay"}]
if {$excused_count} {
    puts "NOTE  $excused_count endpoints start only at registers behind clock gates held open by scan_en"
}

# Macros legal, fixed and apart
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend problems "$name turned [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
report macros [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $macros] macros legal, fixed and apart"}]

# Supply pins
set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report supply_pins [expr {![llength $open_supply]}] \
    [expr {[llength $open_supply] ? "[llength $open_supply] open, first [lindex $open_supply 0]" : "every supply pin on a net"}]
foreach net {VDD VSS} {
    set status [catch {check_power_grid -net $net -floorplanning} message]
    report grid_$net [expr {!$status && $message}] [expr {$status ? $message : "every shape connected"}]
}

# The cells are not legal yet, so the grid check above leaves out instances.
# Each macro must at least have grid vias landing on its M4 supply straps.
set unfed {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set vias 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] || [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]
                        || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} {
                    continue
                }
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "M4"} {
                    incr vias
                }
            }
        }
        if {!$vias} {
            lappend unfed "[$inst getName] $net"
        }
    }
}
report macro_supply [expr {![llength $unfed]}] \
    [expr {[llength $unfed] ? "no grid via on [join $unfed {, }]" : "grid vias on the supply straps of every macro"}]

if {$failures} {
    puts "ci_checks: $failures checks failed in $mode"
    exit 1
}
puts "ci_checks: all checks passed in $mode"
