// Convolution array

module conv_array #(
    parameter PIXELS = 4,
    parameter TAG_W  = 16
) (
    input                     clk,
    input                     rst,
    input                     scan_en,

    input  [PIXELS*8-1:0]     feature,
    input  [63:0]             weight,
    input                     tap_valid,
    input                     acc_clear,
    input                     pass_last,
    input  [TAG_W-1:0]        pass_tag,

    output                    snapshot_take,
    output                    snapshot_valid,
    output [PIXELS*8*24-1:0]  snapshot,
    output [TAG_W-1:0]        snapshot_tag
);

    wire [PIXELS*8*24-1:0] accumulator;

    // Follow the end of a pass down the pipeline
    reg pass_last_broadcast_reg;
    reg pass_last_multiply_reg;
    reg snapshot_take_reg;
    reg snapshot_valid_reg;

    always @(posedge clk) begin
        if (rst) begin
            pass_last_broadcast_reg <= 1'b0;
            pass_last_multiply_reg <= 1'b0;
            snapshot_take_reg <= 1'b0;
            snapshot_valid_reg <= 1'b0;
        end else begin
            pass_last_broadcast_reg <= pass_last;
            pass_last_multiply_reg <= pass_last_broadcast_reg;
            snapshot_take_reg <= pass_last_multiply_reg;
            snapshot_valid_reg <= snapshot_take_reg;
        end
    end

    // Hold the tag of the last pass
    // The tag is taken once per pass and read three cycles later. Passes last
    // at least 18 cycles, so the next pass cannot overwrite it first.
    reg [TAG_W-1:0] pass_tag_reg;

    always @(posedge clk) begin
        if (pass_last)
            pass_tag_reg <= pass_tag;
    end

    // Build the multiply-accumulate grid
    genvar channel;
    genvar pixel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : gen_channel
            (* keep *) reg clear_column_copy_reg;
            (* keep *) reg valid_column_copy_reg;

            (* keep *)
            always @(posedge clk) begin
                clear_column_copy_reg <= acc_clear;
            end

            (* keep *)
            always @(posedge clk) begin
                valid_column_copy_reg <= tap_valid;
            end

            for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin : gen_pixel
                mac_unit u_mac (
                    .clk         (clk),
                    .feature     (feature[8*pixel +: 8]),
                    .weight      (weight[8*channel +: 8]),
                    .clear       (clear_column_copy_reg),
                    .valid       (valid_column_copy_reg),
                    .accumulator (accumulator[(8*pixel+channel)*24 +: 24])
                );
            end
        end
    endgenerate

    // Gate the snapshot clock
    wire snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_take_reg | rst),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    // Copy the accumulators at the end of a pass
    reg [PIXELS*8*24-1:0] snapshot_reg;
    reg [TAG_W-1:0]       snapshot_tag_reg;

    always @(posedge snapshot_clk) begin
        snapshot_reg <= accumulator;
        snapshot_tag_reg <= pass_tag_reg;
    end

    assign snapshot_take = snapshot_take_reg;
    assign snapshot_valid = snapshot_valid_reg;
    assign snapshot = snapshot_reg;
    assign snapshot_tag = snapshot_tag_reg;

endmodule
