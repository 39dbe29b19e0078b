# Netlist and parasitics check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] parasitics.tcl]

# Read the cell views and the logical netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set netlist $::env(VIEWS_NETLIST)
read_verilog $netlist
link_design iksano_roi
puts "check_spef: linked $netlist, [llength [get_cells *]] cells"

# Annotate it with the extraction
read_block_spef $::env(VIEWS_SPEF)
puts "check_spef: PASS, $::env(VIEWS_SPEF)"
