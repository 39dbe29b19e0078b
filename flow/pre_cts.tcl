# Iksano-ROI clock tree preparation

# Take the SRAM clock pins off the clock net, because the tree builder would
# give the macros a tree of their own and clock them well before the flops.
# The post-tree hook hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets"
