# Hierarchy and copy registers kept

# Give the keep attribute of each copy register to its flip-flop cells, bit by
# bit. Yosys otherwise merges registers with equal inputs, which undoes the
# fanout copies that the RTL makes on purpose.
yosys proc
yosys splitcells
yosys setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

# Keep every unit and each multiply-accumulate and requantizer lane as a
# module, and let the small adder and recoder modules dissolve into them.
# Their constant inputs then fold away instead of becoming tie cells.
foreach module {
    *pixel_ingest* *weight_ingest* *tile_sequencer* *operand_stage* *conv_array* *mac_unit*
    *requantizer* *requant_lane* *writeback* *bank_switch* *detection_decoder* *tracker*
    *map_builder* *map_port* *register_file* *register_adapter* *core_reset* *sram_*
} {
    yosys setattr -mod -set keep_hierarchy 1 $module
}
