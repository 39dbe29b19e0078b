# Parasitic extraction of the routed database

source [file join [file dirname [info script]] session.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set spef_dir $::env(EXTRACT_SPEF_DIR)
read_db $::env(EXTRACT_ODB)
set block [ord::get_db_block]
puts "Extracting $::env(EXTRACT_ODB)"

# Name the nets as the sign-off extraction does
# The tree builder writes escaped slashes, which the SPEF then carries.
session::plain_names $block

# Set each cut layer's resistance in ohms
# The technology LEF leaves the vias without resistance, which would make
# every via free in the extraction.
set cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
}

# Extract with the pattern rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Write the SPEF with | as its divider
# The database is flat and its names hold plain slashes, so a / divider
# would make readers split every name into a hierarchy that does not exist.
file mkdir $spef_dir
write_spef $spef_dir/SS.raw
set input [open $spef_dir/SS.raw]
set output [open $spef_dir/SS.spef w]
set divider_found 0
while {[gets $input line] >= 0} {
    if {[regexp {^\*DIVIDER\s} $line]} {
        puts $output "*DIVIDER |"
        set divider_found 1
        break
    }
    puts $output $line
}
fcopy $input $output
close $input
close $output
file delete $spef_dir/SS.raw
if {!$divider_found} {
    puts "ERROR: no *DIVIDER line in the written SPEF"
    exit 1
}

# Copy it for every corner
# The rules have a single corner, so SS, FF and TT read the same file.
foreach corner {FF TT} {
    file copy -force $spef_dir/SS.spef $spef_dir/$corner.spef
}
puts "Parasitics written to $spef_dir"
