# Shared setup of the sessions on the routed database
#
# The stage balance, the power recovery and the post-route checks read the
# same libraries, names, parasitics and constraints. Each step fails with an
# ERROR line where an input is missing or does not fit the database.

namespace eval session {
    variable project_dir [file normalize [file join [file dirname [info script]] ..]]
    variable library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    variable renamed {}
}

# Read the three flavours of the standard cells at one corner (SS, FF or TT),
# into an analysis corner when one is named
proc session::read_cell_libraries {suffix {corner ""}} {
    variable library_dir
    foreach vt {RVT LVT SLVT} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_2*.lib*]]
            if {[llength $found] == 0} {
                puts "ERROR: no $family $vt library at $suffix in $library_dir"
                exit 1
            }
            set library [lindex $found 0]
            if {$family eq "SEQ"} {
                set library [clock_gate_copy $library]
            }
            if {$corner eq ""} {
                read_liberty $library
            } else {
                read_liberty -corner $corner $library
            }
        }
    }
}

# Write a copy of a sequential library whose clock gates pass the clock
# unconditionally
# OpenSTA reads the when condition "(ENA) + (!ENA * SE)" of an ICG's CLK to
# GCLK arc as unknown where scan_en is held at 1, and then passes no clock
# edge, which leaves every gated flop of the shift mode untimed. The arc is
# the same for either enable, so the copy drops the condition from that arc
# and keeps it on the pulse width check and the power groups.
proc session::clock_gate_copy {path} {
    variable project_dir
    set channel [open $path]
    set text [read $channel]
    close $channel
    set gates [regexp -all {\n\s*cell\s*\(\s*ICG} $text]
    set lines {}
    set group ""
    set arc ""
    set dropped 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(timing|internal_power|leakage_power|pin|cell)\s*\(} $line -> group]} {
            set arc ""
        }
        regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> arc
        if {$group eq "timing" && [string match combinational* $arc]
                && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
            incr dropped
            continue
        }
        lappend lines $line
    }
    if {$gates == 0 || $dropped != $gates} {
        puts "ERROR: $path has $gates clock gates and $dropped conditional clock arcs, expected one for each"
        exit 1
    }
    set directory [file join $project_dir build libraries]
    file mkdir $directory
    set copy [file join $directory [file tail $path]]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    file rename -force $copy.[pid] $copy
    return $copy
}

# Read the platform's SRAM timing views
proc session::read_platform_macros {{corner ""}} {
    variable library_dir
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
        if {$corner eq ""} {
            read_liberty $library_dir/$macro.lib
        } else {
            read_liberty -corner $corner $library_dir/$macro.lib
        }
    }
}

# Write the tree builder's escaped slashes plain, as the extraction names
# them, because a SPEF can be read with one form only. The old names are kept
# for restore_names.
proc session::plain_names {block} {
    variable renamed
    set renamed {}
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[regsub -all {\\/} $name / plain]} {
            $object rename $plain
            lappend renamed $object $name
        }
    }
}

proc session::restore_names {} {
    variable renamed
    foreach {object name} $renamed {
        $object rename $name
    }
    set renamed {}
}

# Read a database and name it as the extraction does
proc session::read_database {path} {
    if {![file exists $path]} {
        puts "ERROR: no database at $path"
        exit 1
    }
    read_db $path
    set block [ord::get_db_block]
    plain_names $block
    return $block
}

# Read a mode's constraints as sign-off does, with the tree built and the
# test controls held
proc session::read_constraints {mode} {
    variable project_dir
    unset -nocomplain ::env(FLOW_TEST_CONTROLS_FREE)
    set ::clock_tree_built 1
    read_sdc $project_dir/constraints/iksano_roi_$mode.sdc
    set_propagated_clock [all_clocks]
}

# Read a SPEF with the divider of its header, into each named corner or into
# the only one, and stop where it leaves a driver partly unannotated
proc session::read_parasitics {spef {corners {}}} {
    if {![file exists $spef]} {
        puts "ERROR: no parasitics at $spef"
        exit 1
    }
    set channel [open $spef]
    set header [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DIVIDER\s+(\S)\s*$} $header -> divider]} {
        puts "ERROR: no *DIVIDER line in the header of $spef"
        exit 1
    }
    sta::set_path_divider $divider
    if {[llength $corners] == 0} {
        read_spef $spef
    } else {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    }
    sta::set_path_divider /
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
        puts "ERROR: $spef does not annotate this database"
        exit 1
    }
}

# Read the parasitics, then a mode's constraints
# The SDC asks for the mean clock arrival at the registers and takes the
# register nearest it as the reference pin of the port budgets. Without the
# SPEF that choice rests on unannotated wires, and the port paths then differ
# from sign-off's. The SDC sets every load before it asks for an arrival. A
# load set after that would need the SPEF read once more.
proc session::read_timing {mode spef {corners {}}} {
    read_parasitics $spef $corners
    read_constraints $mode
}

# The register groups of the pipeline stages, as the stage table names them
proc session::stage_groups {path} {
    if {![file exists $path]} {
        puts "ERROR: no stage groups file at $path"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {\nset stages \{\n(.*?)\n\}\n} $text -> stages] || [llength $stages] % 2 != 0
            || ![dict exists $stages multiply]} {
        puts "ERROR: no stage groups in $path"
        exit 1
    }
    return $stages
}

# The D pins of a stage group's registers
proc session::stage_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet -hierarchical $pattern] {
            set pin [get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
            if {$pin ne ""} {
                lappend pins $pin
            }
        }
    }
    return $pins
}
