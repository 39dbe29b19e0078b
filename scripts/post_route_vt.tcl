# Threshold voltage share of the final cells

set limit 28.0

set database $::env(POST_ROUTE_ODB)
if {![file exists $database]} {
    puts "slvt-share: FAIL, no database at $database"
    exit 1
}
read_db $database
puts "slvt-share: counting cells of $database"

# Sort the standard cells by flavour
# Taps, fill and decap carry no logic, so they are counted apart and left out
# of the share. Tie cells count as logic.
set logic {}
set physical {}
set unknown {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
        dict incr physical $flavour
    } else {
        dict incr logic $flavour
    }
}
if {[llength $unknown]} {
    puts "slvt-share: FAIL, [llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
    exit 1
}

# Report each flavour
set cells [tcl::mathop::+ 0 {*}[dict values $logic]]
set all_cells [expr {$cells + [tcl::mathop::+ 0 {*}[dict values $physical]]}]
if {$cells == 0} {
    puts "slvt-share: FAIL, no standard cell in $database"
    exit 1
}
foreach {flavour name} {L LVT R RVT SL SLVT} {
    set count [expr {[dict exists $logic $flavour] ? [dict get $logic $flavour] : 0}]
    set extra [expr {[dict exists $physical $flavour] ? [dict get $physical $flavour] : 0}]
    puts [format "slvt-share: %-4s %6d cells %5.1f%%, with taps, fill and decap %6d %5.1f%%" \
        $name $count [expr {100.0 * $count / $cells}] [expr {$count + $extra}] \
        [expr {100.0 * ($count + $extra) / $all_cells}]]
}
puts "slvt-share: $cells logic cells, [expr {$all_cells - $cells}] taps, fill and decap, $macros macros"

# Hold SLVT to its limit
set slvt [expr {[dict exists $logic SL] ? [dict get $logic SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
if {$share > $limit} {
    puts [format "slvt-share: FAIL, SLVT %.1f%% of the logic cells, over %.0f%%" $share $limit]
    exit 1
}
puts [format "slvt-share: PASS, SLVT %.1f%% of the logic cells, at most %.0f%%" $share $limit]
