# Weakened clock buffer on a database copy

read_db $::env(POST_ROUTE_ODB)

# Find the leaf buffer of clk_core with the most flops
set chosen ""
set most 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set flops 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
    }
    if {$flops > $most} {
        set most $flops
        set chosen $inst
    }
}
if {$chosen eq ""} {
    puts "ERROR: no leaf clock buffer found"
    exit 1
}

# Find the branch buffer that drives the most clock cells
set branch ""
set most_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set cells 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                incr cells
            }
        }
    }
    if {$cells > $most_cells} {
        set most_cells $cells
        set branch $inst
    }
}
if {$branch eq ""} {
    puts "ERROR: no branch clock buffer found"
    exit 1
}

# Find the clock cell that drives an SRAM clock pin
set sram_driver ""
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set sram_driver [$iterm getInst]
            set sram_name [$inst getName]
            break
        }
    }
    if {$sram_driver ne ""} {
        break
    }
}
if {$sram_driver eq ""} {
    puts "ERROR: no clock buffer drives an SRAM clock pin"
    exit 1
}

# Swap all three for a hold buffer
# It adds about 100 ps at SS, so that the leaf's flops come out well behind
# the rest of the tree, and it drives the branch's clock cells and the SRAM
# clock pin with a slow edge.
set weak_name HB1xp67_ASAP7_75t_L
foreach {inst loads} [list $chosen "$most flops" $branch "$most_cells clock cells" $sram_driver "the clock pin of $sram_name"] {
    set old_name [[$inst getMaster] getName]
    if {![$inst swapMaster [[ord::get_db] findMaster $weak_name]]} {
        puts "ERROR: can't swap [$inst getName] to $weak_name"
        exit 1
    }
    puts "Swapped [$inst getName] ($loads) from $old_name to $weak_name"
}
write_db $::env(POST_ROUTE_BROKEN_ODB)
puts "Wrote $::env(POST_ROUTE_BROKEN_ODB)"
