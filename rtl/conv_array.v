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
    // The tag register is clock gated rather than enabled, so that pass_last
    // does not drive a multiplexer on every tag bit. The tag is read three
    // cycles later, and passes last at least 18 cycles.
    wire            tag_clk;
    reg [TAG_W-1:0] pass_tag_reg;

    clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (pass_last | rst),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always @(posedge tag_clk) begin
        pass_tag_reg <= pass_tag;
    end

    // Recode the weights and build the multiply-accumulate grid
    genvar channel;
    genvar pixel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : gen_channel
            wire [3:0] digit_one;
            wire [3:0] digit_two;
            wire [3:0] digit_negative;

            booth_recoder #(
                .DIGITS (4)
            ) u_recoder (
                .multiplier (weight[8*channel +: 8]),
                .one        (digit_one),
                .two        (digit_two),
                .negative   (digit_negative)
            );

            // Copy the flags for the column
            // Each unit holds six clear copies and four valid copies, so the
            // clear flag is copied twice per column, once for each half of
            // the pixel lanes.
            (* keep *) reg clear_first_copy_reg;
            (* keep *) reg clear_second_copy_reg;
            (* keep *) reg valid_column_copy_reg;

            (* keep *)
            always @(posedge clk) begin
                clear_first_copy_reg <= acc_clear;
            end

            (* keep *)
            always @(posedge clk) begin
                clear_second_copy_reg <= acc_clear;
            end

            (* keep *)
            always @(posedge clk) begin
                valid_column_copy_reg <= tap_valid;
            end

            for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin : gen_pixel
                mac_unit u_mac (
                    .clk           (clk),
                    .feature       (feature[8*pixel +: 8]),
                    .weight_digits ({digit_negative, digit_two, digit_one}),
                    .clear         (2 * pixel < PIXELS ? clear_first_copy_reg : clear_second_copy_reg),
                    .valid         (valid_column_copy_reg),
                    .accumulator   (accumulator[(8*pixel+channel)*24 +: 24])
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
