# Post-route timing session

source [file join [file dirname [info script]] .. flow session.tcl]
suppress_message STA 1212

# Load one corner, so that every arrival and slew belongs to it
set corner $::env(POST_ROUTE_CORNER)
if {$corner ni {SS TT FF}} {
    puts "ERROR: one corner, SS, TT or FF, must be named, not '$corner'"
    exit 1
}
set mode $::env(POST_ROUTE_MODE)

# Read the corner's libraries of all three flavours and the SRAM views
# The SRAMs have a typical view only, which serves every corner.
session::read_cell_libraries $corner
session::read_platform_macros

set database $::env(POST_ROUTE_ODB)
if {![file exists $database]} {
    puts "ERROR: no database at $database"
    exit 1
}
read_db $database

# Choose the parasitics
# The sign-off extraction is read only when it is newer than the final
# database, because an older one belongs to an earlier layout.
set signoff_spef [file join $::env(POST_ROUTE_SIGNOFF_SPEF) $corner.spef]
set flow_spef $::env(POST_ROUTE_FLOW_SPEF)
set source_database $::env(POST_ROUTE_SOURCE_ODB)
if {[file exists $signoff_spef] && [file exists $source_database]
        && [file mtime $signoff_spef] >= [file mtime $source_database]} {
    set spef $signoff_spef
    set spef_origin "sign-off extraction"
} elseif {[file exists $flow_spef]} {
    set spef $flow_spef
    set spef_origin "flow extraction"
} else {
    puts "ERROR: no parasitics, neither $signoff_spef nor $flow_spef"
    exit 1
}

# Name the database as the extraction does
if {$spef_origin eq "sign-off extraction"} {
    session::plain_names [ord::get_db_block]
}

# Read the parasitics, then the mode's constraints as sign-off does
session::read_timing $mode $spef
puts "Parasitics at $corner in $mode: $spef_origin $spef"

# Stop when the SPEF leaves a loaded driver unannotated, since it then
# belongs to another layout. Drivers without a load, such as the tree
# builder's dummy loads, have nothing to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.\n((?: \S+\n)*)} $annotation -> count listing]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]
        || [llength [set names [lmap line [split [string trim $listing] "\n"] {string trim $line}]]] != $count} {
    puts "ERROR: can't read the annotation report of $spef"
    exit 1
}
set block [ord::get_db_block]
set unannotated {}
foreach name $names {
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]}]
    if {$iterm eq "NULL"} {
        puts "ERROR: can't find the unannotated driver $name"
        exit 1
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] || $partial > 0} {
    puts "ERROR: [llength $unannotated] loaded drivers unannotated, first [lindex $unannotated 0], and $partial partially annotated by $spef"
    exit 1
}
puts "Parasitics annotate every loaded driver ([expr {$count - [llength $unannotated]}] drivers without a load)"
