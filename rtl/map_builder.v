// Offset map builder

module map_builder (
    input             clk,
    input             rst,
    input             scan_en,

    input             tracks_ready,
    output            track_rd_en,
    output     [3:0]  track_rd_index,
    input      [63:0] track_rd_data,
    input      [15:0] track_valid_mask,

    input      [15:0] offset,
    input      [11:0] budget,

    output            build_write,
    output     [7:0]  build_addr,
    output     [63:0] build_data,
    output            map_built
);

    localparam PHASE_IDLE = 2'd0;
    localparam PHASE_SUM = 2'd1;
    localparam PHASE_RASTER = 2'd2;

    wire gated_clk;

    reg [1:0]  phase;
    reg [7:0]  face_magnitude;
    reg [7:0]  salient_magnitude;
    reg        face_negative;
    reg        salient_negative;
    reg [11:0] frame_budget;

    reg        issue_active;
    reg [3:0]  issue_index;
    reg [7:0]  issue_word;

    reg        read_live;
    reg        read_valid;
    reg        read_first;
    reg        read_last;

    reg        track_live;
    reg        track_valid;
    reg        track_first;
    reg        track_last;
    reg [8:0]  track_x;
    reg [7:0]  track_y;
    reg [7:0]  track_half_width;
    reg [7:0]  track_half_height;
    reg [7:0]  track_magnitude;
    reg        track_negative;

    reg [11:0] sum;
    reg        sum_done;

    reg        rect_live;
    reg        rect_valid;
    reg        rect_first;
    reg        rect_last;
    reg [6:0]  rect_bx0;
    reg [5:0]  rect_bx1;
    reg [5:0]  rect_by0;
    reg [5:0]  rect_by1;
    (* keep *) reg [7:0] rect_magnitude_low;
    (* keep *) reg [7:0] rect_magnitude_high;
    (* keep *) reg       rect_negative_low;
    (* keep *) reg       rect_negative_high;

    reg [5:0]  block_x;
    reg [5:0]  block_y;
    reg        word_done;
    reg [7:0]  write_addr;

    wire [7:0] face_absolute;
    wire [7:0] salient_absolute;
    wire [7:0] track_term;
    wire       sum_fits;

    wire [10:0] left_edge;
    wire [9:0]  right_edge;
    wire [9:0]  top_edge;
    wire [9:0]  bottom_edge;
    wire [8:0]  x0;
    wire [8:0]  x1;
    wire [7:0]  y0;
    wire [7:0]  y1;
    wire [11:0] x0_scaled;
    wire [11:0] x1_scaled;
    wire [10:0] y0_scaled;
    wire [10:0] y1_scaled;

    wire [5:0]  next_block_y;
    wire        row0_covered;
    wire        row1_covered;
    wire [63:0] word_data;

    // Gate the clock while no map is being built
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      ((phase != PHASE_IDLE) | tracks_ready | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Take the magnitudes of the region offsets
    assign face_absolute = offset[7] ? (~offset[7:0] + 8'd1) : offset[7:0];
    assign salient_absolute = offset[15] ? (~offset[15:8] + 8'd1) : offset[15:8];

    // Run the shift passes, then the raster pass. The offsets and the budget
    // are taken once per build, so a register write during a build has no
    // effect until the next one.
    assign sum_fits = (sum <= frame_budget);

    always @(posedge gated_clk) begin
        if (rst) begin
            phase <= PHASE_IDLE;
            face_magnitude <= 8'd0;
            salient_magnitude <= 8'd0;
            face_negative <= 1'b0;
            salient_negative <= 1'b0;
            frame_budget <= 12'd0;
            issue_active <= 1'b0;
            issue_index <= 4'd0;
            issue_word <= 8'd0;
        end
        else begin
            if (phase == PHASE_IDLE && tracks_ready) begin
                phase <= PHASE_SUM;
                face_magnitude <= face_absolute;
                salient_magnitude <= salient_absolute;
                face_negative <= offset[7];
                salient_negative <= offset[15];
                frame_budget <= budget;
                issue_active <= 1'b1;
                issue_index <= 4'd0;
            end
            else if (phase == PHASE_SUM && sum_done) begin
                issue_active <= 1'b1;
                issue_index <= 4'd0;
                issue_word <= 8'd0;
                if (sum_fits) begin
                    phase <= PHASE_RASTER;
                end
                else begin
                    face_magnitude <= face_magnitude >> 1;
                    salient_magnitude <= salient_magnitude >> 1;
                end
            end
            else if (issue_active) begin
                issue_index <= issue_index + 4'd1;
                if (issue_index == 4'd15) begin
                    issue_word <= issue_word + 8'd1;
                    if (phase == PHASE_SUM || issue_word == 8'd254) begin
                        issue_active <= 1'b0;
                    end
                end
            end
            if (map_built) begin
                phase <= PHASE_IDLE;
            end
        end
    end

    // Read the tracks one per cycle
    assign track_rd_en = issue_active & track_valid_mask[issue_index];
    assign track_rd_index = issue_index;

    always @(posedge gated_clk) begin
        if (rst) begin
            read_live <= 1'b0;
            read_valid <= 1'b0;
            read_first <= 1'b0;
            read_last <= 1'b0;
        end
        else begin
            read_live <= issue_active;
            read_valid <= track_rd_en;
            read_first <= issue_active & (issue_index == 4'd0);
            read_last <= issue_active & (issue_index == 4'd15);
        end
    end

    // Register the track fields with the offset of their class
    always @(posedge gated_clk) begin
        if (rst) begin
            track_live <= 1'b0;
            track_valid <= 1'b0;
            track_first <= 1'b0;
            track_last <= 1'b0;
            track_x <= 9'd0;
            track_y <= 8'd0;
            track_half_width <= 8'd0;
            track_half_height <= 8'd0;
            track_magnitude <= 8'd0;
            track_negative <= 1'b0;
        end
        else begin
            track_live <= read_live;
            track_valid <= read_valid;
            track_first <= read_first;
            track_last <= read_last;
            track_x <= track_rd_data[8:0];
            track_y <= track_rd_data[16:9];
            track_half_width <= track_rd_data[25:18];
            track_half_height <= track_rd_data[34:27];
            track_magnitude <= track_rd_data[47] ? salient_magnitude : face_magnitude;
            track_negative <= track_rd_data[47] ? salient_negative : face_negative;
        end
    end

    // Sum the shifted magnitudes of the valid tracks
    assign track_term = track_valid ? track_magnitude : 8'd0;

    always @(posedge gated_clk) begin
        if (rst) begin
            sum <= 12'd0;
            sum_done <= 1'b0;
        end
        else begin
            sum_done <= (phase == PHASE_SUM) & track_live & track_last;
            sum <= (track_first ? 12'd0 : sum) + {4'd0, track_term};
        end
    end

    // Copy the horizontal box fields for the right edge
    (* keep *) reg [8:0] right_track_x;
    (* keep *) reg [7:0] right_half_width;

    (* keep *)
    always @(posedge gated_clk) begin
        if (rst) begin
            right_track_x <= 9'd0;
        end
        else begin
            right_track_x <= track_rd_data[8:0];
        end
    end

    (* keep *)
    always @(posedge gated_clk) begin
        if (rst) begin
            right_half_width <= 8'd0;
        end
        else begin
            right_half_width <= track_rd_data[25:18];
        end
    end

    // Clip the box to the frame and convert it to blocks. The offset is held
    // in two copies, each serving four blocks, to keep its fanout under 24.
    assign left_edge = {2'b00, track_x} - {3'b000, track_half_width};
    assign right_edge = {1'b0, right_track_x} + {2'b00, right_half_width};
    assign top_edge = {2'b00, track_y} - {2'b00, track_half_height};
    assign bottom_edge = {2'b00, track_y} + {2'b00, track_half_height};

    assign x0 = left_edge[10] ? 9'd0 : left_edge[8:0];
    assign x1 = (right_edge > 10'd383) ? 9'd383 : right_edge[8:0];
    assign y0 = top_edge[9] ? 8'd0 : top_edge[7:0];
    assign y1 = (bottom_edge > 10'd215) ? 8'd215 : bottom_edge[7:0];

    assign x0_scaled = {1'b0, x0, 2'b00} + {3'b000, x0};
    assign x1_scaled = {1'b0, x1, 2'b00} + {3'b000, x1};
    assign y0_scaled = {1'b0, y0, 2'b00} + {3'b000, y0};
    assign y1_scaled = {1'b0, y1, 2'b00} + {3'b000, y1};

    always @(posedge gated_clk) begin
        if (rst) begin
            rect_live <= 1'b0;
            rect_valid <= 1'b0;
            rect_first <= 1'b0;
            rect_last <= 1'b0;
            rect_bx0 <= 7'd0;
            rect_bx1 <= 6'd0;
            rect_by0 <= 6'd0;
            rect_by1 <= 6'd0;
            rect_magnitude_low <= 8'd0;
            rect_magnitude_high <= 8'd0;
            rect_negative_low <= 1'b0;
            rect_negative_high <= 1'b0;
        end
        else begin
            rect_live <= track_live & (phase == PHASE_RASTER);
            rect_valid <= track_valid;
            rect_first <= track_first;
            rect_last <= track_last;
            rect_bx0 <= x0_scaled[11:5];
            rect_bx1 <= x1_scaled[10:5];
            rect_by0 <= y0_scaled[10:5];
            rect_by1 <= y1_scaled[10:5];
            rect_magnitude_low <= track_magnitude;
            rect_magnitude_high <= track_magnitude;
            rect_negative_low <= track_negative;
            rect_negative_high <= track_negative;
        end
    end

    // Step the first block of the word along the raster
    wire       word_end = rect_live & rect_last;
    wire [5:0] block_x_next = (phase == PHASE_SUM) ? 6'd0 :
                              !word_end ? block_x :
                              (block_x >= 6'd52) ? block_x - 6'd52 : block_x + 6'd8;

    assign next_block_y = block_y + 6'd1;

    always @(posedge gated_clk) begin
        if (rst) begin
            block_x <= 6'd0;
            block_y <= 6'd0;
            word_done <= 1'b0;
        end
        else begin
            word_done <= word_end;
            block_x <= block_x_next;
            if (phase == PHASE_SUM) begin
                block_y <= 6'd0;
            end
            else if (word_end && (block_x >= 6'd52)) begin
                block_y <= next_block_y;
            end
        end
    end

    // Copy the block position and the live flag for each pair of blocks
    wire [23:0] pair_block_x;
    wire [3:0]  pair_live;

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            (* keep *) reg [5:0] block_x_copy;
            (* keep *) reg       live_copy;

            (* keep *)
            always @(posedge gated_clk) begin
                if (rst) begin
                    block_x_copy <= 6'd0;
                end
                else begin
                    block_x_copy <= block_x_next;
                end
            end

            (* keep *)
            always @(posedge gated_clk) begin
                if (rst) begin
                    live_copy <= 1'b0;
                end
                else begin
                    live_copy <= track_live & (phase == PHASE_RASTER);
                end
            end

            assign pair_block_x[6*pair +: 6] = block_x_copy;
            assign pair_live[pair] = live_copy;
        end
    endgenerate

    // Check the two block rows that a word can touch
    assign row0_covered = (rect_by0 <= block_y) & (block_y <= rect_by1);
    assign row1_covered = (rect_by0 <= next_block_y) & (next_block_y <= rect_by1);

    // Keep the strongest offset of each block of the word
    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : g_block
            wire [5:0] column;
            wire       wrapped;
            wire [5:0] block_column;
            wire       covered;
            wire [7:0] magnitude;
            wire       negative;
            wire       stronger;
            reg  [7:0] best_magnitude;
            reg        best_negative;

            assign magnitude = (position < 4) ? rect_magnitude_low : rect_magnitude_high;
            assign negative = (position < 4) ? rect_negative_low : rect_negative_high;
            assign column = pair_block_x[6*(position/2) +: 6] + position;
            assign wrapped = (column >= 6'd60);
            assign block_column = wrapped ? (column - 6'd60) : column;
            assign covered = rect_valid & (wrapped ? row1_covered : row0_covered) & (rect_bx0 <= {1'b0, block_column}) & (block_column <= rect_bx1);
            assign stronger = (magnitude > best_magnitude) | ((magnitude == best_magnitude) & negative & ~best_negative);

            always @(posedge gated_clk) begin
                if (rst) begin
                    best_magnitude <= 8'd0;
                    best_negative <= 1'b0;
                end
                else if (pair_live[position/2] & rect_first) begin
                    best_magnitude <= covered ? magnitude : 8'd0;
                    best_negative <= covered & negative;
                end
                else if (pair_live[position/2] & covered & stronger) begin
                    best_magnitude <= magnitude;
                    best_negative <= negative;
                end
            end

            // Restore the sign for the map word
            assign word_data[8*position +: 8] = best_negative ? (~best_magnitude + 8'd1) : best_magnitude;
        end
    endgenerate

    // Write each finished word to the back map
    always @(posedge gated_clk) begin
        if (rst) begin
            write_addr <= 8'd0;
        end
        else if (phase == PHASE_SUM) begin
            write_addr <= 8'd0;
        end
        else if (word_done) begin
            write_addr <= write_addr + 8'd1;
        end
    end

    assign build_write = word_done;
    assign build_addr = write_addr;
    assign build_data = word_data;
    assign map_built = word_done & (write_addr == 8'd254);

endmodule
