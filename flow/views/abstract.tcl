# Abstract and netlists

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
read_db $database
puts "views: read $database"

# Write the abstract with every used layer blocked over the whole block
write_abstract_lef -bloat_occupied_layers $views/iksano_roi.lef
puts "views: wrote $views/iksano_roi.lef"

# Write the logical netlist without fill, tap and decap cells
set physical_only [find_physical_only_masters]
puts "views: [llength $physical_only] physical-only masters left out of the logical netlist"
write_verilog -remove_cells $physical_only $views/iksano_roi.v
puts "views: wrote $views/iksano_roi.v"

# Write the physical netlist with every cell and the supply connections
write_verilog -include_pwr_gnd $views/iksano_roi_physical.v
puts "views: wrote $views/iksano_roi_physical.v"
