# Register fanout check

# Counts the sinks of every flip-flop output through buffers and inverters, to
# the first logic or register input, and fails where one exceeds the limit.
set limit 24

read_db $::env(FANOUT_ODB)
set block [ord::get_db_block]

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB[0-9])} [$master getName]]
}

# Count the sinks behind one net, walking through repeaters
proc count_sinks {net depth} {
    if {$depth > 64} {
        error "repeater chain deeper than 64 at [$net getName]"
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_repeater $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr count [count_sinks [$output getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            incr count
        }
    }
    incr count [llength [$net getBTerms]]
    return $count
}

# Walk every flip-flop
set registers 0
set worst 0
set worst_name ""
set over {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF)} [$master getName]]} {
        continue
    }
    incr registers
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set sinks [count_sinks [$iterm getNet] 0]
        if {$sinks > $worst} {
            set worst $sinks
            set worst_name $name
        }
        if {$sinks > $limit} {
            lappend over [list $sinks $name]
        }
    }
}

if {$registers == 0} {
    puts "fanout: FAIL, no flip-flop found in $::env(FANOUT_ODB)"
    exit 1
}
puts "fanout: $registers flip-flops, worst $worst sinks at $worst_name"
foreach item [lsort -integer -decreasing -index 0 $over] {
    puts "fanout: over $limit: [lindex $item 0] sinks at [lindex $item 1]"
}
if {[llength $over] > 0} {
    puts "fanout: FAIL, [llength $over] registers drive more than $limit sinks"
    exit 1
}
puts "fanout: PASS, no register drives more than $limit sinks"
