// Result writeback

module writeback #(
    parameter PIXELS = 4
) (
    input              clk,
    input              rst,
    input              scan_en,
    input      [95:0]  layer_config,
    input              result_valid,
    input      [31:0]  result_data,
    input      [2:0]   result_pixel,
    input              result_half,
    input      [15:0]  result_tag,
    output reg         writeback_write,
    output reg [7:0]   writeback_address,
    output reg [127:0] writeback_data
);

    integer index;

    // Unpack the pass tag
    wire [3:0] group_column = result_tag[3:0];
    wire [3:0] group_row = result_tag[7:4];
    wire       second_pass = result_tag[8];
    wire       final_pass = result_tag[9];
    wire [1:0] layer = result_tag[11:10];

    // Copy the layer for the channel count and for the width
    // The tag copies in this unit follow the tag one cycle late. That is safe,
    // because the tag changes only at a snapshot and the first result of the
    // snapshot comes several cycles later.
    (* keep *) reg [1:0] channel_layer;
    (* keep *) reg [1:0] width_layer;

    (* keep *)
    always @(posedge clk) begin
        channel_layer <= layer;
    end

    (* keep *)
    always @(posedge clk) begin
        width_layer <= layer;
    end

    wire [31:0] config_word = (channel_layer == 2'd0) ? layer_config[31:0] :
                              (channel_layer == 2'd1) ? layer_config[63:32] : layer_config[95:64];
    wire [4:0]  out_channels = {1'b0, config_word[8:5]} + 5'd1;
    wire [4:0]  width = 5'd14 - {2'b00, width_layer, 1'b0};

    // Stage the first pass of each pixel, one register set per lane and half
    wire [64*PIXELS-1:0] staged;

    genvar lane;
    genvar half;
    generate
        for (lane = 0; lane < PIXELS; lane = lane + 1) begin : staging
            for (half = 0; half < 2; half = half + 1) begin : part
                wire       load = result_valid && !final_pass && (result_pixel == lane) && (result_half == half);
                wire       gated_clk;
                reg [31:0] values;

                clock_gate u_clock_gate (
                    .clk         (clk),
                    .enable      (load | rst),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    values <= result_data;
                end

                assign staged[64*lane + 32*half +: 32] = values;
            end
        end
    endgenerate

    // Hold the first half of the final pass until its second half arrives
    wire       hold_clk;
    reg [31:0] first_half;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      ((result_valid && final_pass && !result_half) | rst),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        first_half <= result_data;
    end

    // Point at the staged pixel, which the second half follows by one cycle, with a copy per 16 bits
    (* keep *) reg [4*PIXELS-1:0] pixel_select_copy;

    always @(posedge clk) begin
        for (index = 0; index < PIXELS; index = index + 1) begin
            pixel_select_copy[4*index +: 4] <= {4{result_pixel == index}};
        end
    end

    reg [63:0] staged_pixel;

    always @(*) begin
        staged_pixel = 64'd0;
        for (index = 0; index < 4*PIXELS; index = index + 1) begin
            staged_pixel[16*(index % 4) +: 16] = staged_pixel[16*(index % 4) +: 16] |
                                                 ({16{pixel_select_copy[index]}} & staged[64*(index / 4) + 16*(index % 4) +: 16]);
        end
    end

    // Copy the pass bit for each part of the word
    // A mux bit loads its select twice, so a copy serves 8 bits of the low
    // half or 16 bits of the high half.
    wire [11:0] second_copy;

    genvar part;
    generate
        for (part = 0; part < 12; part = part + 1) begin : pass_copy
            (* keep *) reg second_pass_copy;

            (* keep *)
            always @(posedge clk) begin
                second_pass_copy <= second_pass;
            end

            assign second_copy[part] = second_pass_copy;
        end
    endgenerate

    // Assemble the word, with channels past the layer's outputs as zero
    wire [63:0]  first_pixel = {result_data, first_half};
    reg  [127:0] word;
    reg  [127:0] masked_word;

    always @(*) begin
        for (index = 0; index < 8; index = index + 1) begin
            word[8*index +: 8] = second_copy[index] ? staged_pixel[8*index +: 8] : first_pixel[8*index +: 8];
        end
        for (index = 0; index < 4; index = index + 1) begin
            word[64 + 16*index +: 16] = second_copy[8 + index] ? first_pixel[16*index +: 16] : 16'd0;
        end
    end

    always @(*) begin
        for (index = 0; index < 16; index = index + 1) begin
            masked_word[8*index +: 8] = (index < out_channels) ? word[8*index +: 8] : 8'd0;
        end
    end

    // Place the pixel and drop lanes past the layer's last pixel
    wire [4:0] column_sum = {1'b0, group_column} + {2'b00, result_pixel};
    wire       wraps = column_sum >= width;
    wire [4:0] column = wraps ? column_sum - width : column_sum;
    wire [4:0] row = {1'b0, group_row} + {4'd0, wraps};
    wire       in_layer = row < width;

    always @(posedge clk) begin
        if (rst) begin
            writeback_write <= 1'b0;
        end
        else begin
            writeback_write <= result_valid && final_pass && result_half && in_layer;
        end
    end

    always @(posedge clk) begin
        writeback_address <= {row[3:0], column[3:0]};
        writeback_data <= masked_word;
    end

endmodule
