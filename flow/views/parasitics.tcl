# Block parasitics

# Read the block's SPEF and stop when it leaves a loaded driver unannotated or
# a net partly annotated, since it then belongs to another layout. Drivers
# without a load, such as the tree builder's dummy loads, have nothing to
# annotate.
proc read_block_spef {spef} {
    if {![file exists $spef]} {
        puts "ERROR: no parasitics at $spef"
        exit 1
    }
    read_spef $spef

    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers.\n((?: \S+\n)*)} $annotation -> count listing]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        puts "ERROR: can't read the annotation report of $spef"
        exit 1
    }
    set names [lmap line [split [string trim $listing] "\n"] {string trim $line}]
    if {[llength $names] != $count} {
        puts "ERROR: the annotation report lists [llength $names] of $count unannotated drivers"
        exit 1
    }

    set loaded {}
    foreach name $names {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            puts "ERROR: can't find the unannotated driver $name"
            exit 1
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net in {"" NULL}} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] || $partial > 0} {
        puts "ERROR: [llength $loaded] loaded drivers unannotated, first [lindex $loaded 0], and $partial partially annotated by $spef"
        exit 1
    }

    set nets [llength [get_nets -hierarchical *]]
    puts "views: $spef annotates every loaded driver, $nets nets, $count drivers without a load"
}
