# Netlist for scan simulation

set database $::env(SCAN_DB)
set netlist $::env(SCAN_NETLIST)

if {![file exists $database]} {
    puts "scan_shift: no database $database"
    exit 1
}

read_db $database
write_verilog $netlist
puts "scan_shift: wrote $netlist from $database"
