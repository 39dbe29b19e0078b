# Merged register loads on a database copy

read_db $::env(POST_ROUTE_ODB)
set block [ord::get_db_block]

# Rank the flop outputs by their direct loads
set outputs {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [llength [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
            lappend outputs [list $loads $iterm]
        }
    }
}
set outputs [lsort -integer -decreasing -index 0 $outputs]
if {[llength $outputs] < 2} {
    puts "ERROR: fewer than two flop outputs in $::env(POST_ROUTE_ODB)"
    exit 1
}

# Hang the loads of the second output on the first
set keeper [[lindex $outputs 0 1] getNet]
set donor [[lindex $outputs 1 1] getNet]
set moved 0
foreach load [$donor getITerms] {
    if {[$load isInputSignal]} {
        $load disconnect
        $load connect $keeper
        incr moved
    }
}
write_db $::env(POST_ROUTE_BROKEN_ODB)
puts "Moved $moved loads from [$donor getName] to [$keeper getName], which had [lindex $outputs 0 0], in $::env(POST_ROUTE_BROKEN_ODB)"
