# Iksano-ROI clock tree report

# Report slack at each corner
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}

# Report insertion delay and skew at the register clock pins
# Latencies are the midpoint of early and late arrival, as the port budgets use.
source /opt/signoff/sdc.tcl
set latencies [::clock_arrival::latencies]
dict for {clock pins} $latencies {
    foreach corner {slow fast} {
        set flop_times {}
        set macro_times {}
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} {
                continue
            }
            set time [expr {[dict get $corners $corner] * 1e12}]
            if {[[[$pin instance] cell] is_leaf] && ![string match fakeram* [[[$pin instance] cell] name]]} {
                lappend flop_times $time
            } else {
                lappend macro_times $time
            }
        }
        if {[llength $flop_times] == 0} {
            continue
        }
        set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
        puts [format "Clock %s at %s: %d flops, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
            $clock $corner [llength $flop_times] [tcl::mathfunc::min {*}$flop_times] \
            [tcl::mathfunc::max {*}$flop_times] $flop_mean \
            [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]]
        if {[llength $macro_times] > 0} {
            puts [format "Clock %s at %s: %d SRAMs, insertion %.1f to %.1f ps" $clock $corner \
                [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
        }
    }
}
