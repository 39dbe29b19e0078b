// SRAM black boxes for scan shift

// Drive unknown read data, because no chain passes through an SRAM and shift
// mode must not depend on its contents.
module fakeram_256x128 (
    output [127:0] rd_out,
    input  [7:0]   addr_in,
    input          we_in,
    input  [127:0] wd_in,
    input          clk,
    input          ce_in
);

    assign rd_out = {128{1'bx}};

endmodule

module fakeram_256x64 (
    output [63:0] rd_out,
    input  [7:0]  addr_in,
    input         we_in,
    input  [63:0] wd_in,
    input         clk,
    input         ce_in
);

    assign rd_out = {64{1'bx}};

endmodule

module fakeram7_128x64 (
    output [63:0] rd_out,
    input  [6:0]  addr_in,
    input         we_in,
    input  [63:0] wd_in,
    input         clk,
    input         ce_in
);

    assign rd_out = {64{1'bx}};

endmodule
