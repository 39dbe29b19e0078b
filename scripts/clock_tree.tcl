# Clock tree tracing shared by the clock reports

# Follow a clock net through buffers, inverters and clock gates to its sinks
proc tree_pins {net} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_top_level_port]} {
            continue
        }
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(BUF|INV|CKINV|HB[0-9]|ICG)} [get_property $cell ref_name]]} {
            continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ni {"" NULL}} {
                lappend pins {*}[tree_pins $next]
            }
        }
    }
    return $pins
}
