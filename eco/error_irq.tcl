# Error interrupt edits

# Each existing net is found from a pin or by name, and must trace back
# through buffers and inverters to the named cell with the given polarity,
# so that a base layout with other repair names stops the patch. A new cell
# takes the name of the net that it drives and its function, because a
# Verilog netlist cannot give a cell and a net one name.

# Register file signals
use write_control_n {pin {u_register_file/write_control$_SDFF_PP0_/QN}} {u_register_file/write_control$_SDFF_PP0_} inverted
use write_data_1 {net {release_seq\[1\]}} {u_register_file/release_seq\[1\]$_DFFE_PN_} true
use read_control_n {pin {u_register_file/read_control$_SDFF_PP0_/QN}} {u_register_file/read_control$_SDFF_PP0_} inverted
use read_id_n {pin {u_register_file/read_id$_SDFF_PP0_/QN}} {u_register_file/read_id$_SDFF_PP0_} inverted
use pending_term_n {pin u_register_file/_2394_/A} u_register_file/_2393_ true
use irq_level_next {pin {u_register_file/irq_level$_SDFF_PP0_/D}} u_register_file/_2394_ true
use read_data_1_status {pin u_register_file/_1816_/A2} u_register_file/_1814_ true
use frame_count_select_n {pin u_register_file/_1820_/A1} {u_register_file/read_frame_count$_SDFF_PP0_} inverted
use frame_count_0_n {pin u_register_file/_1820_/A2} {u_register_file/frame_count\[0\]$_SDFFE_PP0P_} inverted
use load_0 {pin u_register_file/_1820_/B} {u_register_file/load_copy\[0\]$_DFF_P_} true
use read_data_0_frame_count {pin u_register_file/_1820_/Y} u_register_file/_1820_ true

# Core reset, from the reset synchronizer's output gate
use reset {pin u_register_file/_2393_/C} u_core_reset/_71_ true
use reset_n {pin u_register_file/_2435_/B} u_core_reset/_71_ inverted

# Stream error flags from the ingest units
use weight_error {pin u_register_file/_1814_/B1} {u_weight_ingest/weight_error$_SDFFE_PP0P_} true
use pixel_error {pin u_register_file/_1804_/B1} {u_pixel_ingest/pixel_error$_SDFFE_PP0P_} true

# Clock, scan enable and chain of the write_control flop
use clock {pin {u_register_file/write_control$_SDFF_PP0_/CLK}} clk_core true
use scan_enable {pin {u_register_file/write_control$_SDFF_PP0_/SE}} scan_en true
use scan_in {pin {u_register_file/write_control$_SDFF_PP0_/SI}} {u_register_file/release_request$_SDFF_PP0_} inverted

# New nets
create error_irq_enable_n u_register_file/error_irq_enable_n
create error_irq_enable_next u_register_file/error_irq_enable_next
create error_irq_enable_hold u_register_file/error_irq_enable_hold
create error_flags_n u_register_file/error_flags_n
create irq_level_error_n u_register_file/irq_level_error_n
create read_data_1_added u_register_file/read_data_1_added
create read_data_1_terms u_register_file/read_data_1_terms

# Add the CONTROL[1] register between release_request and write_control on
# their scan chain
add_cell {u_register_file/error_irq_enable$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_R {CLK clock SE scan_enable SI scan_in D error_irq_enable_next QN error_irq_enable_n}
connect {u_register_file/write_control$_SDFF_PP0_/SI} error_irq_enable_n

# Load it from bit 1 of a CONTROL write, and clear it on a core reset
add_cell u_register_file/error_irq_enable_hold_nand2 NAND2x1_ASAP7_75t_R {A write_control_n B error_irq_enable_n Y error_irq_enable_hold}
add_cell u_register_file/error_irq_enable_next_oa211 OA211x2_ASAP7_75t_R {A1 write_data_1 A2 write_control_n B reset_n C error_irq_enable_hold Y error_irq_enable_next}

# Add the error term to the interrupt level
add_cell u_register_file/error_flags_n_nor2 NOR2x1_ASAP7_75t_R {A weight_error B pixel_error Y error_flags_n}
add_cell u_register_file/irq_level_error_n_or3 OR3x1_ASAP7_75t_R {A error_irq_enable_n B reset C error_flags_n Y irq_level_error_n}
remove_cell u_register_file/_2394_
add_cell u_register_file/irq_level_next_nand2 NAND2x1_ASAP7_75t_R {A pending_term_n B irq_level_error_n Y irq_level_next}

# Read CONTROL[1] and ID bit 1
add_cell u_register_file/read_data_1_added_oai21 OAI21x1_ASAP7_75t_R {A1 read_control_n A2 error_irq_enable_n B read_id_n Y read_data_1_added}
add_cell u_register_file/read_data_1_terms_or2 OR2x2_ASAP7_75t_R {A read_data_1_status B read_data_1_added Y read_data_1_terms}
connect u_register_file/_1816_/A2 read_data_1_terms

# Take the ID out of bit 0
remove_cell u_register_file/_1820_
add_cell u_register_file/read_data_0_frame_count_oa21 OA21x2_ASAP7_75t_R {A1 frame_count_select_n A2 frame_count_0_n B load_0 Y read_data_0_frame_count}
