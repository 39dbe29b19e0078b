// Reset synchronizer

module reset_sync (
    input  clk,
    input  rst_n,
    input  scan_mode,
    output rst
);

    wire rst_n_sync;

    // Synchronize the reset pin
    sync_cell #(
        .STAGES (3)
    ) u_sync (
        .clk      (clk),
        .data_in  (rst_n),
        .data_out (rst_n_sync)
    );

    // Take the pin directly in scan mode
    assign rst = scan_mode ? ~rst_n : ~rst_n_sync;

endmodule
