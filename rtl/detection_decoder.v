// Detection decoder

module detection_decoder (
    input         clk,
    input         rst,
    input         scan_en,
    input         decode_ready,
    input  [3:0]  decode_tile_x,
    input  [2:0]  decode_tile_y,
    input         decode_last_tile,
    output        decode_rd_en,
    output [7:0]  decode_rd_addr,
    input  [31:0] decode_rd_data,
    output        decode_done,
    input  [15:0] threshold,
    output        det_valid,
    input         det_ready,
    output        det_class,
    output [6:0]  det_x,
    output [5:0]  det_y,
    output [6:0]  det_width,
    output [6:0]  det_height,
    output [7:0]  det_score,
    output        tile_end,
    output        tile_end_last
);

    localparam IDLE = 2'd0;
    localparam READ = 2'd1;
    localparam EMIT = 2'd2;
    localparam DONE = 2'd3;

    wire       gated_clk;
    wire       clock_enable;
    reg  [1:0] state;
    reg  [1:0] state_next;
    reg        state_idle;
    reg  [3:0] tile_x;
    reg  [2:0] tile_y;
    reg        last_tile;
    reg  [2:0] column;
    reg  [2:0] row;
    reg  [3:0] step;
    reg  [1:0] offset_x;
    reg  [1:0] offset_y;
    wire [3:0] neighbour_column;
    wire [3:0] neighbour_row;
    wire       outside;
    wire       issue;
    wire       pixel_done;

    reg         fetch_valid;
    reg         fetch_centre;
    reg         fetch_earlier;
    reg         compare_valid;
    reg         compare_centre;
    reg         compare_earlier;
    reg  [31:0] word;

    reg  signed [7:0] centre_face;
    reg  signed [7:0] centre_salient;
    reg  [6:0]        centre_width;
    reg  [6:0]        centre_height;
    reg               face_alive;
    reg               salient_alive;
    wire signed [7:0] face_score;
    wire signed [7:0] salient_score;
    wire signed [7:0] face_threshold;
    wire signed [7:0] salient_threshold;
    wire              face_wins;
    wire              salient_wins;

    // Gate the clock while no tile waits
    assign clock_enable = rst | decode_ready | (state != IDLE);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Order the reads as centre first, then the 8 neighbours in raster order
    always @(*) begin
        case (step)
            4'd0:    {offset_y, offset_x} = {2'd1, 2'd1};
            4'd1:    {offset_y, offset_x} = {2'd0, 2'd0};
            4'd2:    {offset_y, offset_x} = {2'd0, 2'd1};
            4'd3:    {offset_y, offset_x} = {2'd0, 2'd2};
            4'd4:    {offset_y, offset_x} = {2'd1, 2'd0};
            4'd5:    {offset_y, offset_x} = {2'd1, 2'd2};
            4'd6:    {offset_y, offset_x} = {2'd2, 2'd0};
            4'd7:    {offset_y, offset_x} = {2'd2, 2'd1};
            default: {offset_y, offset_x} = {2'd2, 2'd2};
        endcase
    end

    assign neighbour_column = {1'b0, column} + {2'b00, offset_x};
    assign neighbour_row = {1'b0, row} + {2'b00, offset_y};

    // Skip tile pixels that lie outside the frame. A centre in rows 54 and 55
    // is never read either, so its flags stay clear and it gives no detection.
    assign outside = ((tile_x == 4'd0) & (neighbour_column == 4'd0))
                   | ((tile_x == 4'd11) & (neighbour_column == 4'd9))
                   | ((tile_y == 3'd0) & (neighbour_row == 4'd0))
                   | ((tile_y == 3'd6) & (neighbour_row >= 4'd7));

    assign issue = (state == READ) & (step <= 4'd8);
    assign decode_rd_en = issue & ~outside;
    assign decode_rd_addr = {neighbour_row, neighbour_column};

    assign pixel_done = ~face_alive & ~salient_alive;

    // Choose the next state
    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (decode_ready) begin
                    state_next = READ;
                end
            end
            READ: begin
                if (step == 4'd10) begin
                    state_next = EMIT;
                end
            end
            EMIT: begin
                if (pixel_done) begin
                    state_next = ((column == 3'd7) && (row == 3'd7)) ? DONE : READ;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // Step through the inner pixels
    always @(posedge gated_clk) begin
        if (rst) begin
            state <= IDLE;
            column <= 3'd0;
            row <= 3'd0;
            step <= 4'd0;
        end else begin
            state <= state_next;
            case (state)
                IDLE: begin
                    if (decode_ready) begin
                        column <= 3'd0;
                        row <= 3'd0;
                        step <= 4'd0;
                    end
                end
                READ: begin
                    step <= step + 4'd1;
                end
                EMIT: begin
                    if (pixel_done) begin
                        step <= 4'd0;
                        column <= column + 3'd1;
                        if (column == 3'd7) begin
                            row <= row + 3'd1;
                        end
                    end
                end
            endcase
        end
    end

    // Decode the idle state once for the tile position loads
    always @(posedge gated_clk) begin
        if (rst) begin
            state_idle <= 1'b1;
        end else begin
            state_idle <= state_next == IDLE;
        end
    end

    // Hold the tile position
    always @(posedge gated_clk) begin
        if (state_idle) begin
            tile_x <= decode_tile_x;
            tile_y <= decode_tile_y;
            last_tile <= decode_last_tile;
        end
    end

    // Track the read in flight
    always @(posedge gated_clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
            compare_valid <= 1'b0;
        end else begin
            fetch_valid <= decode_rd_en;
            compare_valid <= fetch_valid;
        end
    end

    always @(posedge gated_clk) begin
        fetch_centre <= (step == 4'd0);
        fetch_earlier <= (step <= 4'd4);
        compare_centre <= fetch_centre;
        compare_earlier <= fetch_earlier;
    end

    // Capture the word in the cycle after its read. It loads every cycle to
    // keep fetch_valid off 32 enables, and the tags ignore the other values.
    always @(posedge gated_clk) begin
        word <= decode_rd_data;
    end

    // Compare the centre with each neighbour
    assign face_score = word[7:0];
    assign salient_score = word[15:8];
    assign face_threshold = threshold[7:0];
    assign salient_threshold = threshold[15:8];
    assign face_wins = compare_earlier ? (centre_face > face_score) : (centre_face >= face_score);
    assign salient_wins = compare_earlier ? (centre_salient > salient_score) : (centre_salient >= salient_score);

    always @(posedge gated_clk) begin
        if (compare_valid & compare_centre) begin
            centre_face <= face_score;
            centre_salient <= salient_score;
            centre_width <= word[23] ? 7'd0 : word[22:16];
            centre_height <= word[31] ? 7'd0 : word[30:24];
        end
    end

    always @(posedge gated_clk) begin
        if (rst) begin
            face_alive <= 1'b0;
            salient_alive <= 1'b0;
        end else if (compare_valid & compare_centre) begin
            face_alive <= (face_score >= face_threshold);
            salient_alive <= (salient_score >= salient_threshold);
        end else if (compare_valid) begin
            face_alive <= face_alive & face_wins;
            salient_alive <= salient_alive & salient_wins;
        end else if ((state == EMIT) & det_ready) begin
            if (face_alive) begin
                face_alive <= 1'b0;
            end else begin
                salient_alive <= 1'b0;
            end
        end
    end

    // Offer the face before the salient region
    assign det_valid = (state == EMIT) & ~pixel_done;
    assign det_class = ~face_alive;
    assign det_x = {tile_x, column};
    assign det_y = {tile_y, row};
    assign det_width = centre_width;
    assign det_height = centre_height;
    assign det_score = face_alive ? centre_face : centre_salient;

    // Free the bank once the last detection is taken
    assign decode_done = (state == DONE);
    assign tile_end = (state == DONE);
    assign tile_end_last = (state == DONE) & last_tile;

endmodule
