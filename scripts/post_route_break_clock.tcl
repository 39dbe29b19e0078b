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

# Swap it for a hold buffer, which adds about 100 ps at SS, so that its
# flops come out well behind the rest of the tree
set weak_name HB1xp67_ASAP7_75t_L
set old_name [[$chosen getMaster] getName]
if {![$chosen swapMaster [[ord::get_db] findMaster $weak_name]]} {
    puts "ERROR: can't swap [$chosen getName] to $weak_name"
    exit 1
}
write_db $::env(POST_ROUTE_BROKEN_ODB)
puts "Swapped [$chosen getName] ($most flops) from $old_name to $weak_name in $::env(POST_ROUTE_BROKEN_ODB)"
