# Iksano-ROI power grid

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M5 straps lift the rails to the M8 and M9 mesh, whose M9 straps are the
# block's supply pins. They stand 5.4 um apart, because at 10.8 um the rails
# under the densest logic dropped 19 mV with the feed points 40 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Space the cuts of the stack through V6, which the stock via arrays pack
# closer than the deck allows, and keep the stack to 3 rows of cuts, because
# a stack as tall as the M8 strap leaves M6 and M7 pads over the deck's
# 640 nm width limit
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 3
# Space the M8 to M9 cuts, which otherwise break the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The SRAM supply is on thin M4 straps along the macro's width. Wide M5 straps
# every 1.2 um cross each of them several times and reach the M8 mesh, because
# with the core straps alone the track table dropped 25 mV.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.888 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 3
