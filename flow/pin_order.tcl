# Iksano-ROI pin order

proc bus_bits {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# List the north edge from west to east, most significant bit first
set pin_groups [list \
    pixel [concat [bus_bits pix_tdata 63 0] pix_tvalid pix_tready pix_tlast pix_tuser [bus_bits pix_tid 2 0]] \
    weight [concat [bus_bits wgt_tdata 63 0] wgt_tvalid wgt_tready wgt_tlast] \
    map [concat map_rd_en [bus_bits map_rd_addr 7 0] [bus_bits map_rd_data 63 0]] \
    register [concat reg_req reg_wr [bus_bits reg_addr 7 0] [bus_bits reg_wdata 31 0] reg_ack [bus_bits reg_rdata 31 0]] \
    interrupt [list irq] \
    clocks [list clk_core rst_core_n clk_reg rst_reg_n] \
    test [concat scan_mode scan_en [bus_bits scan_in 15 0] [bus_bits scan_out 15 0]] \
]
