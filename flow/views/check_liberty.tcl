# Timing model check against the abstract

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set liberty $::env(VIEWS_LIBERTY)
if {[catch {read_liberty $liberty} message]} {
    puts "check_liberty: FAIL, $liberty does not read: $message"
    exit 1
}
set cell [get_lib_cells -quiet */iksano_roi]
if {[llength $cell] != 1} {
    puts "check_liberty: FAIL, $liberty holds no cell iksano_roi"
    exit 1
}
puts "check_liberty: read $liberty"

# Compare the model's ports with the abstract's pins
# The model writes the supplies as plain input pins, so only their names are
# compared.
set master [[ord::get_db] findMaster iksano_roi]
set expected {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        dict set expected [$mterm getName] [string tolower [$mterm getIoType]]
    } else {
        dict set expected [$mterm getName] supply
    }
}
set failures 0
set found {}
foreach port [get_lib_pins -quiet */iksano_roi/*] {
    set bits [list $port]
    if {[$port is_bus] || [$port is_bundle]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend bits [$members next]
        }
        $members finish
    }
    foreach bit $bits {
        dict set found [$bit name] [get_property $bit direction]
    }
}
foreach name [lsort [dict keys $expected]] {
    if {![dict exists $found $name]} {
        puts "check_liberty: FAIL, no port $name"
        incr failures
    } elseif {[dict get $expected $name] ni [list supply [dict get $found $name]]} {
        puts "check_liberty: FAIL, $name is [dict get $found $name], the abstract has [dict get $expected $name]"
        incr failures
    }
}
foreach name [lsort [dict keys $found]] {
    if {![dict exists $expected $name]} {
        puts "check_liberty: FAIL, port $name is not in the abstract"
        incr failures
    }
}

# Count the arcs from each clock
set arcs {}
foreach arc_set [[lindex [get_lib_cells */iksano_roi] 0] timing_arc_sets] {
    set from [$arc_set from]
    if {$from ne "NULL"} {
        dict incr arcs [$from name]
    }
}
foreach clock {clk_core clk_reg} {
    set count [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : 0}]
    puts "check_liberty: $count arcs from $clock"
    if {$count == 0} {
        puts "check_liberty: FAIL, no arc from $clock"
        incr failures
    }
}

if {$failures} {
    puts "check_liberty: FAIL, $failures problems in $liberty"
    exit 1
}
puts "check_liberty: PASS, [dict size $found] ports match the abstract"
