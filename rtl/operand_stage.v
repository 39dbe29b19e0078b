// Operand stage

module operand_stage #(
    parameter PIXELS = 4
) (
    input                     clk,
    input                     rst,
    input                     scan_en,
    input      [511:0]        bank_rdata,
    input      [1:0]          source_bank,
    input                     feature_read,
    input      [2:0]          feature_read_lane,
    input                     feature_read_buffer,
    input      [127:0]        weight_rdata,
    input                     weight_read,
    input                     weight_read_constant,
    input      [1:0]          weight_read_slot,
    input      [4:0]          weight_read_shift,
    input                     weight_read_relu,
    input                     operand_valid,
    input                     operand_clear,
    input                     operand_last,
    input      [3:0]          operand_channel,
    input                     operand_buffer,
    input                     operand_narrow,
    input      [15:0]         operand_tag,
    output reg [PIXELS*8-1:0] feature,
    output reg [63:0]         weight,
    output reg                tap_valid,
    output reg                acc_clear,
    output reg                pass_last,
    output reg [15:0]         pass_tag,
    output     [191:0]        const_bias,
    output     [127:0]        const_scale,
    output     [4:0]          const_shift,
    output                    const_relu
);

    integer index;
    integer lane_index;
    integer half_index;
    integer channel_index;

    // Register the read controls, with a bank select copy for each 16 bits of the word
    reg        capture_valid;
    reg [2:0]  capture_lane;
    reg        capture_buffer;
    reg        word_capture;
    reg        constant_capture;
    reg [1:0]  constant_slot;
    reg [4:0]  capture_shift;
    reg        capture_relu;

    (* keep *) reg [31:0] bank_select_copy;

    always @(posedge clk) begin
        if (rst) begin
            capture_valid <= 1'b0;
            word_capture <= 1'b0;
            constant_capture <= 1'b0;
        end
        else begin
            capture_valid <= feature_read;
            word_capture <= weight_read && !weight_read_constant;
            constant_capture <= weight_read && weight_read_constant;
        end
    end

    always @(posedge clk) begin
        capture_lane <= feature_read_lane;
        capture_buffer <= feature_read_buffer;
        constant_slot <= weight_read_slot;
        capture_shift <= weight_read_shift;
        capture_relu <= weight_read_relu;
        for (index = 0; index < 4; index = index + 1) begin
            bank_select_copy[8*index +: 8] <= {8{source_bank == index}};
        end
    end

    // Select the source bank's read data
    reg [127:0] capture_data;

    always @(*) begin
        capture_data = 128'd0;
        for (index = 0; index < 32; index = index + 1) begin
            capture_data[16*(index % 8) +: 16] = capture_data[16*(index % 8) +: 16] |
                                                 ({16{bank_select_copy[index]}} & bank_rdata[128*(index / 8) + 16*(index % 8) +: 16]);
        end
    end

    // Fill the lane registers, two sets per lane so that one fills while the other is used
    wire [256*PIXELS-1:0] lane_words;

    genvar half;
    genvar lane;
    generate
        for (half = 0; half < 2; half = half + 1) begin : buffer
            for (lane = 0; lane < PIXELS; lane = lane + 1) begin : set
                wire        load = capture_valid && (capture_lane == lane) && (capture_buffer == half);
                wire        gated_clk;
                reg [127:0] word;

                clock_gate u_clock_gate (
                    .clk         (clk),
                    .enable      (load | rst),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    word <= capture_data;
                end

                assign lane_words[128*(half*PIXELS + lane) +: 128] = word;
            end
        end
    endgenerate

    // Hold the weight word for the two or four operands that use it
    wire        word_clk;
    reg [127:0] weight_word;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_capture | rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        weight_word <= weight_rdata;
    end

    // Load the three constant words of the pass into their channel slots
    wire [319:0] constant_words;
    wire [4:0]   shift_value;
    wire         relu_value;

    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : constant
            localparam FIELDS = (slot < 2) ? 120 : 80;

            wire              constant_clk;
            reg  [FIELDS-1:0] fields;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      ((constant_capture && (constant_slot == slot)) | rst),
                .test_enable (scan_en),
                .gated_clk   (constant_clk)
            );

            always @(posedge constant_clk) begin
                fields <= weight_rdata[FIELDS-1:0];
            end

            assign constant_words[120*slot +: FIELDS] = fields;

            if (slot == 0) begin : layer_fields
                reg [4:0] shift_reg;
                reg       relu_reg;

                always @(posedge constant_clk) begin
                    shift_reg <= capture_shift;
                    relu_reg <= capture_relu;
                end

                assign shift_value = shift_reg;
                assign relu_value = relu_reg;
            end
        end
    endgenerate

    assign const_shift = shift_value;
    assign const_relu = relu_value;

    // Decode the channel and weight selects one cycle ahead, one copy per lane
    (* keep *) reg [32*PIXELS-1:0] channel_select_copy;
    (* keep *) reg [7:0] low_select_copy;
    (* keep *) reg [3:0] high_select_copy;
    reg        select_valid;
    reg        select_clear;
    reg        select_last;
    reg [15:0] select_tag;

    wire [1:0] low_quarter = operand_narrow ? operand_channel[1:0] : {operand_channel[0], 1'b0};

    always @(posedge clk) begin
        for (index = 0; index < PIXELS; index = index + 1) begin
            channel_select_copy[32*index +: 32] <= operand_valid ? (32'd1 << {operand_buffer, operand_channel}) : 32'd0;
        end
        low_select_copy <= {2{4'd1 << low_quarter}};
        high_select_copy <= operand_narrow ? 4'd0 : {2{operand_channel[0], !operand_channel[0]}};
        select_clear <= operand_clear;
        select_last <= operand_last;
        select_tag <= operand_tag;
    end

    always @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
        end
        else begin
            select_valid <= operand_valid;
        end
    end

    // Pick one channel of every lane and the weights of that channel
    reg [PIXELS*8-1:0] feature_next;
    reg [63:0]         weight_next;

    always @(*) begin
        feature_next = {PIXELS*8{1'b0}};
        for (lane_index = 0; lane_index < PIXELS; lane_index = lane_index + 1) begin
            for (half_index = 0; half_index < 2; half_index = half_index + 1) begin
                for (channel_index = 0; channel_index < 16; channel_index = channel_index + 1) begin
                    feature_next[8*lane_index +: 8] = feature_next[8*lane_index +: 8] |
                        ({8{channel_select_copy[32*lane_index + 16*half_index + channel_index]}} &
                         lane_words[128*(half_index*PIXELS + lane_index) + 8*channel_index +: 8]);
                end
            end
        end
    end

    always @(*) begin
        weight_next = 64'd0;
        for (index = 0; index < 4; index = index + 1) begin
            weight_next[15:0] = weight_next[15:0] | ({16{low_select_copy[index]}} & weight_word[32*index +: 16]);
            weight_next[31:16] = weight_next[31:16] | ({16{low_select_copy[4 + index]}} & weight_word[32*index + 16 +: 16]);
        end
        weight_next[47:32] = ({16{high_select_copy[0]}} & weight_word[47:32]) | ({16{high_select_copy[1]}} & weight_word[111:96]);
        weight_next[63:48] = ({16{high_select_copy[2]}} & weight_word[63:48]) | ({16{high_select_copy[3]}} & weight_word[127:112]);
    end

    // Register the operands for the array
    always @(posedge clk) begin
        feature <= feature_next;
        weight <= weight_next;
        pass_tag <= select_tag;
    end

    always @(posedge clk) begin
        if (rst) begin
            tap_valid <= 1'b0;
            acc_clear <= 1'b0;
            pass_last <= 1'b0;
        end
        else begin
            tap_valid <= select_valid;
            acc_clear <= select_valid && select_clear;
            pass_last <= select_valid && select_last;
        end
    end

    // Spread each constant word into bias and scale slots, channel 3w + s from word w, slot s
    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : spread
            assign const_bias[24*channel +: 24] = constant_words[40*channel +: 24];
            assign const_scale[16*channel +: 16] = constant_words[40*channel + 24 +: 16];
        end
    endgenerate

endmodule
