// Synchronizer chain

module sync_cell #(
    parameter STAGES = 2
) (
    input  clk,
    input  data_in,
    output data_out
);

    reg [STAGES-1:0] stage_reg;

    // Shift the input through the chain
    always @(posedge clk) begin
        stage_reg <= {stage_reg[STAGES-2:0], data_in};
    end

    assign data_out = stage_reg[STAGES-1];

endmodule
