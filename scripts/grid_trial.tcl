# Power grid trial

read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set out $::env(GRID_OUT)
file mkdir $out

# Rebuild the grid from the script under trial
# Signal wires stay, because only the supply nets are analysed.
if {[info exists ::env(GRID_PDN)] && $::env(GRID_PDN) ne ""} {
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
    pdngen -reset
    source $::env(GRID_PDN)
    pdngen
    puts "Grid rebuilt from $::env(GRID_PDN)"
}

# Set the kit's sheet and cut resistances
# The tech LEF gives M8 and M9 no resistance, and the cuts none at all.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
        V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

# Read the instance power of the workload
# Each SRAM also draws the specification's active power on top of its
# Liberty figure.
set macro_extra {fakeram_256x128 2.0e-3 fakeram_256x64 1.2e-3 fakeram7_128x64 0.8e-3}
set channel [open $::env(GRID_POWER)]
gets $channel
set power {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {[dict exists $macro_extra $cell]} {
        set total [expr {$total + [dict get $macro_extra $cell]}]
    }
    dict set power $name $total
}
close $channel
set total_power 0.0
set matched 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $power $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name]
        set total_power [expr {$total_power + [dict get $power $name]}]
        incr matched
    }
}
puts [format "Instance power: %d instances matched, %.2f mW" $matched [expr {$total_power * 1e3}]]
if {$matched < 0.9 * [llength [$block getInsts]]} {
    puts "ERROR: only $matched of [llength [$block getInsts]] instances have a power figure"
    exit 1
}

# Feed each net at the committed points
set channel [open $::env(GRID_SOURCES)]
set text [read $channel]
close $channel
foreach net_name {VDD VSS} {
    if {![regexp "sources.$net_name = \\\[(\[^\n\]*)\\\]\n" $text -> listing]} {
        puts "ERROR: no $net_name sources in $::env(GRID_SOURCES)"
        exit 1
    }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $listing]
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach {match x y} $points {
        set x [expr {round($x * $unit)}]
        set y [expr {round($y * $unit)}]
        odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] [expr {$y + 800}]
    }
    $pin setPlacementStatus FIRM
    puts "$net_name fed at [expr {[llength $points] / 3}] points"
}

# Solve each net and report its worst drop at the SRAMs and in the logic
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] 1
    }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach {net_name volts} {VDD 0.7 VSS 0.0} {
    analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv
    set worst {macro 0.0 logic 0.0}
    set worst_at {macro "" logic ""}
    set channel [open $out/$net_name.voltage.csv]
    gets $channel
    set nodes 0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        set kind [expr {[dict exists $macros [string map {\\ {}} $inst]] ? "macro" : "logic"}]
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > [dict get $worst $kind]} {
            dict set worst $kind $drop
            dict set worst_at $kind "$inst at ($x, $y)"
        }
        incr nodes
    }
    close $channel
    if {$nodes == 0} {
        puts "ERROR: no voltages in $out/$net_name.voltage.csv"
        exit 1
    }
    foreach kind {macro logic} {
        set drop [dict get $worst $kind]
        puts [format "GRID %s %s worst drop %.2f mV (%.2f%%) at %s" $net_name $kind [expr {$drop * 1e3}] \
            [expr {$drop / 0.7 * 100}] [dict get $worst_at $kind]]
    }
}
if {[info exists ::env(GRID_WRITE_ODB)] && $::env(GRID_WRITE_ODB) ne ""} {
    write_db $::env(GRID_WRITE_ODB)
}
