# Worst setup slack per arithmetic stage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage_db $::env(STAGE_ODB)
set stage_sdc $::env(STAGE_SDC)
read_db $stage_db
source $::env(LAYER_PARASITICS_FILE)

# Read an extraction before the constraints, so that the port budgets count
# from the extracted clock arrivals. Placement estimates come after them,
# because the estimate gives clock nets their own wire RC and needs the clocks.
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
    read_sdc $stage_sdc
} else {
    read_sdc $stage_sdc
    estimate_parasitics -placement
}
puts "Stage slack on $stage_db"

# Group the pipeline registers by the stage that loads them. Synthesis names
# some registers after the output or wire that they drive.
set stages {
    multiply       {*u_mac/product_sum_reg* *u_mac/product_carry_reg* *u_mac/product_carry_low_reg*}
    accumulate     {*u_mac/accumulator*}
    requantizer_1  {*u_lane/bias_sum_reg* *u_lane/low_digit_reg* *u_lane/high_digit_reg*}
    requantizer_2  {*u_lane/sum_row_reg* *u_lane/carry_row_reg* *u_lane/carry_low_reg*}
    requantizer_3  {*u_lane/result*}
}

# Find the worst path into each group
set period [get_property [get_clocks clk_core] period]
set failed 0
set slacks {}
foreach {stage patterns} $stages {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -hierarchical $pattern] {
            set pin [get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
            if {$pin ne ""} {
                lappend pins $pin
            }
        }
    }
    if {[llength $pins] == 0} {
        puts "ERROR: stage $stage matches no register ($patterns)"
        set failed 1
        continue
    }
    set paths [find_timing_paths -path_delay max -group_path_count 1 -corner slow -to $pins]
    if {[llength $paths] == 0} {
        puts "ERROR: stage $stage has no timed path"
        set failed 1
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    lappend slacks $slack
    puts [format "STAGE %-14s registers %5d  worst slack %8.1f ps  at %s" $stage [llength $pins] $slack $endpoint]
}

# Compare the slowest and the fastest stage against 12% of the period
if {!$failed} {
    set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
    set bound [expr {floor(0.12 * $period * 10.0) / 10.0}]
    puts [format "STAGE spread %.1f ps against %.1f ps (12%% of %.2f ps)" $spread $bound $period]
    if {$spread > $bound} {
        puts "STAGE balance not met"
    }
}
if {$failed} {
    exit 1
}
