# Functional ECO: timing of the new and changed paths

source [file join [file dirname [info script]] .. flow session.tcl]
suppress_message STA 1212

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set hold_limit $::env(ECO_HOLD_LIMIT)
session::read_cell_libraries $corner
session::read_platform_macros
set block [session::read_database $::env(ECO_ODB)]

# Read the extraction of the routed block, or estimate the wires from the
# global route before detailed routing
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    session::read_timing $mode $::env(ECO_SPEF)
    set wires "extraction $::env(ECO_SPEF)"
    set judge_setup 1
} else {
    source $session::project_dir/flow/rc.tcl
    session::read_constraints $mode
    estimate_parasitics -global_routing
    set wires "global route estimate"
    set judge_setup 0
}
puts "ECO-TIMING $mode $corner on $::env(ECO_ODB), $wires, core period $::env(CORE_PERIOD) ps"

# Read the changed nets that the edit step listed
set channel [open $::env(ECO_CHANGES)]
set nets {}
set clock_nets {}
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] ne "net"} {
        continue
    }
    set name [lindex $line 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "ERROR: changed net $name is not in $::env(ECO_ODB)"
        exit 1
    }
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    } else {
        lappend nets $net
    }
}
close $channel
if {[llength $nets] == 0} {
    puts "ERROR: $::env(ECO_CHANGES) lists no changed net"
    exit 1
}

proc worst_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Check the paths through each net, and the paths into and out of the
# registers of a changed clock net
# Setup is judged on the extraction only. The global route estimate reads
# the long reset nets of the shift mode about 90 ps slower than the
# extraction does, on the release layout as on the patched one.
set failed 0
set checked 0
set worst_hold ""
proc judge {label hold setup} {
    upvar failed failed checked checked worst_hold worst_hold hold_limit hold_limit judge_setup judge_setup
    set verdict ok
    if {$hold ne "" && $hold < $hold_limit} {
        set verdict FAIL
        set failed 1
    }
    if {$judge_setup && $setup ne "" && $setup < 0} {
        set verdict FAIL
        set failed 1
    }
    if {$hold ne "" || $setup ne ""} {
        incr checked
    }
    if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
        set worst_hold $hold
    }
    puts [format "ECO-TIMING %-48s hold %8s  setup %8s  %s" $label \
        [expr {$hold eq "" ? "-" : $hold}] [expr {$setup eq "" ? "-" : $setup}] $verdict]
}

foreach net $nets {
    set name [$net getName]
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet -of_objects [get_nets -quiet $name]]
    }
    if {[llength $pins] == 0} {
        puts "ERROR: no driver of $name in the timing graph"
        exit 1
    }
    judge $name [worst_slack min -through $pins] [worst_slack max -through $pins]
}
foreach net $clock_nets {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend registers [$iterm getInst]
        }
    }
    foreach inst $registers {
        set name [$inst getName]
        set cell [get_cells -quiet $name]
        set data [get_pins -quiet -of_objects $cell -filter "direction == input && name != CLK"]
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
        judge "$name (clock [$net getName])" [worst_slack min -to $data] [worst_slack max -to $data]
        judge "$name (clock [$net getName]) out" [worst_slack min -from $output] [worst_slack max -from $output]
    }
}

# Report the shortest paths through the new and rewired scan pins
foreach pin $::env(ECO_SCAN_PINS) {
    report_checks -path_delay min -through [get_pins $pin] -format full_clock_expanded
}

if {$failed} {
    puts "ECO-TIMING $mode $corner: FAIL, a new or changed path has hold under $hold_limit ps[expr {$judge_setup ? { or negative setup} : {}}]"
    exit 1
}
puts "ECO-TIMING $mode $corner: PASS, $checked checks, worst hold $worst_hold ps (limit $hold_limit ps)[expr {$judge_setup ? {, setup at least 0} : {, setup not judged}}]"
