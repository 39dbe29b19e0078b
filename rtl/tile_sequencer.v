// Tile sequencer

module tile_sequencer #(
    parameter PIXELS = 4
) (
    input             clk,
    input             rst,
    input      [95:0] layer_config,
    input             weights_loaded,
    input             load_active,
    input             tile_ready,
    output            tile_start,
    output            layer_begin,
    output reg        source_release,
    output            tile_done,
    output reg        gap_reserve,
    output reg        feature_read,
    output reg [7:0]  feature_read_address,
    output reg [2:0]  feature_read_lane,
    output reg        feature_read_buffer,
    output            weight_read,
    output     [7:0]  weight_read_address,
    output            weight_read_constant,
    output     [1:0]  weight_read_slot,
    output     [4:0]  weight_read_shift,
    output            weight_read_relu,
    output            operand_valid,
    output            operand_clear,
    output            operand_last,
    output     [3:0]  operand_channel,
    output            operand_buffer,
    output            operand_narrow,
    output     [15:0] operand_tag
);

    localparam WEIGHT_WIDTH = 17;
    localparam OPERAND_WIDTH = 20;

    reg       running;
    reg       gapping;
    reg       layer_first;
    reg [1:0] layer;
    reg [3:0] group_column;
    reg [3:0] group_row;
    reg       pass;
    reg [3:0] tap;
    reg [1:0] tap_column;
    reg [1:0] tap_row;
    reg [3:0] step;
    reg       parity;
    reg [7:0] weight_offset;
    reg [5:0] gap_count;

    // Decode the running layer
    // The layer is also held as three one-hot selects, one for each half of
    // the configuration word and one for the layer width, because the binary
    // layer would reach about 80 gates through the word multiplexer.
    (* keep *) reg [2:0] layer_low_select;
    (* keep *) reg [2:0] layer_high_select;
    (* keep *) reg [2:0] layer_width_select;

    wire [15:0] config_low = ({16{layer_low_select[0]}} & layer_config[15:0]) |
                             ({16{layer_low_select[1]}} & layer_config[47:32]) |
                             ({16{layer_low_select[2]}} & layer_config[79:64]);
    wire [15:0] config_high = ({16{layer_high_select[0]}} & layer_config[31:16]) |
                              ({16{layer_high_select[1]}} & layer_config[63:48]) |
                              ({16{layer_high_select[2]}} & layer_config[95:80]);
    wire [31:0] config_word = {config_high, config_low};
    wire [4:0]  in_channels = {1'b0, config_word[3:0]} + 5'd1;
    wire [4:0]  out_channels = {1'b0, config_word[8:5]} + 5'd1;
    wire        relu = config_word[10];
    wire [4:0]  shift = {1'b1, config_word[14:11]};
    wire [7:0]  weight_base = config_word[23:16];
    wire [7:0]  constant_base = config_word[31:24];
    wire        two_passes = out_channels > 5'd8;
    wire        narrow = out_channels <= 5'd4;
    wire [4:0]  step_count = (in_channels > PIXELS) ? in_channels : PIXELS;
    wire [3:0]  last_step = step_count[3:0] - 4'd1;
    wire [3:0]  last_channel = config_word[3:0];
    wire [4:0]  width = layer_width_select[0] ? 5'd14 : layer_width_select[1] ? 5'd12 : 5'd10;

    // Place the pixel of the lane read in this step
    wire [4:0] lane_sum = {1'b0, group_column} + {1'b0, step};
    wire       lane_wraps = lane_sum >= width;
    wire [4:0] lane_column = lane_wraps ? lane_sum - width : lane_sum;
    wire [3:0] lane_row = group_row + {3'd0, lane_wraps};
    wire [3:0] read_column = lane_column[3:0] + {2'b00, tap_column};
    wire [3:0] read_row = lane_row + {2'b00, tap_row};

    // Find the next group and whether this one ends the layer
    wire [4:0] next_sum = {1'b0, group_column} + PIXELS;
    wire       next_wraps = next_sum >= width;
    wire [4:0] next_column = next_wraps ? next_sum - width : next_sum;
    wire [4:0] next_row = {1'b0, group_row} + {4'd0, next_wraps};
    wire       last_group = next_row >= width;

    wire step_end = step == last_step;
    wire tap_end = tap == 4'd8;
    wire pass_final = pass == two_passes;
    wire group_end = step_end && tap_end && pass_final;
    wire layer_end = group_end && last_group;
    wire final_accumulate = running && tap_end && pass_final && last_group && (step == last_channel);
    wire final_read = running && tap_end && pass_final && last_group && (step == PIXELS - 1);
    wire gap_end = gap_count == 6'd1;

    // Step the layer selects with the layer
    wire layer_advance = !tile_start && !(running && layer_end) && gapping && gap_end && (layer != 2'd2);

    (* keep *)
    always @(posedge clk) begin
        if (rst || tile_start) begin
            layer_low_select <= 3'b001;
        end
        else if (layer_advance) begin
            layer_low_select <= {layer_low_select[1:0], 1'b0};
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (rst || tile_start) begin
            layer_high_select <= 3'b001;
        end
        else if (layer_advance) begin
            layer_high_select <= {layer_high_select[1:0], 1'b0};
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (rst || tile_start) begin
            layer_width_select <= 3'b001;
        end
        else if (layer_advance) begin
            layer_width_select <= {layer_width_select[1:0], 1'b0};
        end
    end

    // Read weight words where the operand needs them and constant words in free slots
    wire       channel_active = {1'b0, step} < in_channels;
    wire       weight_step = running && channel_active && (narrow ? (step[1:0] == 2'd0) : !step[0]);
    wire       constant_step = running && (step == 4'd1) && (tap >= 4'd2) && (tap <= 4'd4);
    wire [1:0] constant_slot = tap[1:0] - 2'd2;
    wire [7:0] constant_address = constant_base + (pass ? 8'd3 : 8'd0) + {6'd0, constant_slot};
    wire [7:0] word_address = constant_step ? constant_address : weight_base + weight_offset;

    // Start a tile once its bank, the weights and a destination are ready
    assign tile_start = !running && !gapping && tile_ready && weights_loaded && !load_active;
    assign tile_done = gapping && gap_end && (layer == 2'd2);
    assign layer_begin = layer_first;

    // Walk steps, taps, passes and groups with no idle cycle between them
    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            gapping <= 1'b0;
            layer_first <= 1'b0;
            layer <= 2'd0;
        end
        else begin
            layer_first <= 1'b0;
            if (tile_start) begin
                running <= 1'b1;
                layer <= 2'd0;
            end
            else if (running && layer_end) begin
                running <= 1'b0;
                gapping <= 1'b1;
            end
            else if (gapping && gap_end) begin
                gapping <= 1'b0;
                if (layer != 2'd2) begin
                    running <= 1'b1;
                    layer_first <= 1'b1;
                    layer <= layer + 2'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst || !running) begin
            group_column <= 4'd0;
            group_row <= 4'd0;
            pass <= 1'b0;
            tap <= 4'd0;
            tap_column <= 2'd0;
            tap_row <= 2'd0;
            step <= 4'd0;
            parity <= 1'b0;
            weight_offset <= 8'd0;
        end
        else begin
            step <= step_end ? 4'd0 : step + 4'd1;
            if (weight_step) begin
                weight_offset <= weight_offset + 8'd1;
            end
            if (step_end) begin
                parity <= !parity;
                tap <= tap_end ? 4'd0 : tap + 4'd1;
                tap_column <= (tap_column == 2'd2) ? 2'd0 : tap_column + 2'd1;
                if (tap_column == 2'd2) begin
                    tap_row <= (tap_row == 2'd2) ? 2'd0 : tap_row + 2'd1;
                end
                if (tap_end) begin
                    pass <= pass_final ? 1'b0 : 1'b1;
                end
                if (group_end) begin
                    group_column <= next_column[3:0];
                    group_row <= next_row[3:0];
                    weight_offset <= 8'd0;
                end
            end
        end
    end

    // Wait out the pipeline so that the next layer reads exactly 17 cycles after the last accumulate
    always @(posedge clk) begin
        if (rst) begin
            gap_count <= 6'd0;
        end
        else if (final_accumulate) begin
            gap_count <= PIXELS + ((layer == 2'd2) ? 21 : 20);
        end
        else if (gap_count != 6'd0) begin
            gap_count <= gap_count - 6'd1;
        end
    end

    // Keep the freed source for the next layer until it claims a destination
    always @(posedge clk) begin
        if (rst) begin
            source_release <= 1'b0;
            gap_reserve <= 1'b0;
        end
        else begin
            source_release <= final_read;
            if (source_release && (layer != 2'd2)) begin
                gap_reserve <= 1'b1;
            end
            else if (layer_begin) begin
                gap_reserve <= 1'b0;
            end
        end
    end

    // Present the feature read in the next cycle
    always @(posedge clk) begin
        if (rst) begin
            feature_read <= 1'b0;
        end
        else begin
            feature_read <= running && (step < PIXELS);
        end
    end

    always @(posedge clk) begin
        feature_read_address <= {read_row, read_column};
        feature_read_lane <= step[2:0];
        feature_read_buffer <= parity;
    end

    wire [WEIGHT_WIDTH-1:0] weight_token = {relu, shift, constant_slot, constant_step, word_address};
    wire [OPERAND_WIDTH-1:0] operand_token = {layer, pass_final, pass, group_row, group_column, narrow, parity, step,
                                              (step == last_channel) && tap_end, (step == 4'd0) && (tap == 4'd0)};

    reg [WEIGHT_WIDTH*PIXELS-1:0] weight_pipe;
    reg [PIXELS-1:0] weight_valid_pipe;
    reg [OPERAND_WIDTH*(PIXELS+1)-1:0] operand_pipe;
    reg [PIXELS:0] operand_valid_pipe;

    // Delay the weight read and the operand controls to their places in the pipeline
    always @(posedge clk) begin
        if (rst) begin
            weight_valid_pipe <= {PIXELS{1'b0}};
            operand_valid_pipe <= {(PIXELS+1){1'b0}};
        end
        else begin
            weight_valid_pipe <= {weight_valid_pipe[PIXELS-2:0], weight_step | constant_step};
            operand_valid_pipe <= {operand_valid_pipe[PIXELS-1:0], running && channel_active};
        end
    end

    always @(posedge clk) begin
        weight_pipe <= {weight_pipe[WEIGHT_WIDTH*(PIXELS-1)-1:0], weight_token};
        operand_pipe <= {operand_pipe[OPERAND_WIDTH*PIXELS-1:0], operand_token};
    end

    wire [WEIGHT_WIDTH-1:0] weight_stage = weight_pipe[WEIGHT_WIDTH*(PIXELS-1) +: WEIGHT_WIDTH];
    wire [OPERAND_WIDTH-1:0] operand_stage = operand_pipe[OPERAND_WIDTH*PIXELS +: OPERAND_WIDTH];

    assign weight_read = weight_valid_pipe[PIXELS-1];
    assign weight_read_address = weight_stage[7:0];
    assign weight_read_constant = weight_stage[8];
    assign weight_read_slot = weight_stage[10:9];
    assign weight_read_shift = weight_stage[15:11];
    assign weight_read_relu = weight_stage[16];

    assign operand_valid = operand_valid_pipe[PIXELS];
    assign operand_clear = operand_stage[0];
    assign operand_last = operand_stage[1];
    assign operand_channel = operand_stage[5:2];
    assign operand_buffer = operand_stage[6];
    assign operand_narrow = operand_stage[7];
    assign operand_tag = {4'd0, operand_stage[19:8]};

endmodule
