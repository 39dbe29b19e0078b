# Iksano-ROI netlist tracing

proc input_terms {inst} {
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            lappend inputs $term
        }
    }
    return $inputs
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Tell whether a cell only passes its one input on, as a buffer or inverter does
proc is_repeater {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [llength [input_terms $inst]] == 1
        && [$inst findITerm CLK] eq "NULL" && ![string match TIE* [$master getName]]}]
}

# Name the clock port behind a clock pin, through clock gates and repeaters
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[is_repeater $inst]} {
            set iterm [lindex [input_terms $inst] 0]
        } else {
            return ""
        }
    }
    return ""
}

# Name the source of a data pin through repeaters: "port", a flop's clock root,
# or "logic"
proc data_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return port
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set clock_input [$inst findITerm CLK]
        if {$clock_input ne "NULL"} {
            return [clock_root $clock_input]
        }
        if {![is_repeater $inst]} {
            return logic
        }
        set iterm [lindex [input_terms $inst] 0]
    }
    return logic
}

# Collect the pins that a net reaches through repeaters, and the ports
proc net_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend pending [$term getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads $bterm
        }
    }
    return $loads
}

# Tell whether a clock pin is fed through a clock gate
proc behind_clock_gate {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return 0
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        if {![is_repeater $inst]} {
            return 0
        }
        set iterm [lindex [input_terms $inst] 0]
    }
    return 0
}
