// Core reset

module core_reset (
    input  clk,
    input  rst_core_n,
    input  scan_mode,
    output stop,
    output rst
);

    reg [31:0] delay_reg;

    // Synchronize the reset pin
    reset_sync u_sync (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .scan_mode (scan_mode),
        .rst       (stop)
    );

    // Delay the reset so that the register port blocks its acknowledge first
    always @(posedge clk) begin
        delay_reg <= {delay_reg[30:0], stop};
    end

    // Take the pin directly in scan mode
    assign rst = scan_mode ? ~rst_core_n : delay_reg[31];

endmodule
