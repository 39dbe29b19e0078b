// Box tracker

module tracker (
    input         clk,
    input         rst,
    input         scan_en,
    input         frame_start,
    input  [2:0]  frame_camera,
    input         det_valid,
    output        det_ready,
    input         det_class,
    input  [6:0]  det_x,
    input  [5:0]  det_y,
    input  [6:0]  det_width,
    input  [6:0]  det_height,
    input  [7:0]  det_score,
    input         tile_end,
    input         tile_end_last,
    input  [7:0]  gate,
    input  [3:0]  retire,
    output        track_ce,
    output        track_we,
    output [6:0]  track_addr,
    output [63:0] track_wdata,
    input  [63:0] track_rdata,
    output        tracks_ready,
    input         track_rd_en,
    input  [3:0]  track_rd_index,
    output [63:0] track_rd_data,
    output [15:0] track_valid_mask
);

    localparam IDLE         = 4'd0;
    localparam SCAN         = 4'd1;
    localparam DECIDE       = 4'd2;
    localparam MATCH_LOAD   = 4'd3;
    localparam MATCH_DIFF   = 4'd4;
    localparam MATCH_STEP   = 4'd5;
    localparam WRITE        = 4'd6;
    localparam AGE_READ     = 4'd7;
    localparam AGE_LOAD     = 4'd8;
    localparam AGE_STEP     = 4'd9;
    localparam AGE_WRITE    = 4'd10;
    localparam FINISH       = 4'd11;

    wire        gated_clk;
    wire        clock_enable;
    reg  [3:0]  state;
    reg  [3:0]  state_next;
    (* keep *)
    reg  [3:0]  table_state;
    (* keep *)
    reg  [3:0]  entry_state;
    reg  [2:0]  camera;
    (* keep *)
    reg  [7:0]  camera_read;
    (* keep *)
    reg  [7:0]  camera_write;
    reg  [127:0] valid;
    reg  [15:0] matched;
    reg         end_pending;
    wire        accept;
    reg  [15:0] camera_valid;
    wire [15:0] open_tracks;
    wire        retiring;
    wire [15:0] valid_update;
    wire [7:0]  slot_change;

    reg         held_class;
    reg  [6:0]  held_x;
    reg  [5:0]  held_y;
    reg  [6:0]  held_width;
    reg  [6:0]  held_height;
    reg  [7:0]  held_score;
    wire [8:0]  quarter_x;
    wire [7:0]  quarter_y;
    wire [8:0]  quarter_width;
    wire [8:0]  quarter_height;

    reg  [4:0]  step;
    reg  [15:0] target;
    reg  [3:0]  index;
    wire        scan_issue;
    reg         fetch_hit;
    reg  [3:0]  fetch_index;
    reg         measure_hit;
    reg  [3:0]  measure_index;
    reg         sum_hit;
    reg  [3:0]  sum_index;
    reg         judge_hit;
    reg  [3:0]  judge_index;
    reg  [47:0] entry;
    wire [9:0]  ahead_x;
    wire [9:0]  behind_x;
    wire [8:0]  ahead_y;
    wire [8:0]  behind_y;
    reg  [8:0]  distance_x;
    reg  [7:0]  distance_y;
    reg  [9:0]  distance;
    wire        closer;
    reg         best_found;
    reg  [9:0]  best_distance;

    reg  [15:0] free_target;
    reg         free_found;
    integer     k;
    integer     n;
    genvar      slot;

    wire [9:0]  difference_x;
    wire [8:0]  difference_y;
    wire [9:0]  difference_width;
    wire [9:0]  difference_height;
    reg  [7:0]  step_x;
    reg  [6:0]  step_y;
    reg  [7:0]  step_width;
    reg  [7:0]  step_height;
    wire [3:0]  miss_next;
    wire [3:0]  table_index;
    wire        own_read;

    // Gate the clock between events
    assign clock_enable = rst | frame_start | det_valid | tile_end | end_pending | (state != IDLE);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Select the camera's flags. The camera is held one-hot twice over, for
    // reads and for writes, so that no select bit drives more than 16 gates.
    always @(*) begin
        camera_valid = 16'd0;
        for (k = 0; k < 8; k = k + 1) begin
            camera_valid = camera_valid | (valid[16 * k +: 16] & {16{camera_read[k]}});
        end
    end

    assign open_tracks = camera_valid & ~matched;
    assign track_valid_mask = camera_valid;

    // Scale the detection to quarter pixels
    assign quarter_x = {held_x, 2'b00};
    assign quarter_y = {held_y, 2'b00};
    assign quarter_width = {held_width, 2'b00};
    assign quarter_height = {held_height, 2'b00};

    // Find the lowest invalid entry a cycle ahead. The flags hold still
    // through the scan, so the value seen in DECIDE is current.
    always @(posedge gated_clk) begin
        free_target <= ~camera_valid & (camera_valid + 16'd1);
        free_found <= ~(&camera_valid);
    end

    // Encode the one-hot entry for the address
    always @(*) begin
        index = 4'd0;
        for (n = 0; n < 16; n = n + 1) begin
            if (target[n]) begin
                index = index | n[3:0];
            end
        end
    end

    // Choose the next state
    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (accept) begin
                    state_next = SCAN;
                end else if (end_pending) begin
                    state_next = AGE_READ;
                end
            end
            SCAN: begin
                if (step == 5'd19) begin
                    state_next = DECIDE;
                end
            end
            DECIDE: begin
                if (best_found) begin
                    state_next = MATCH_LOAD;
                end else if (free_found) begin
                    state_next = WRITE;
                end else begin
                    state_next = IDLE;
                end
            end
            MATCH_LOAD: begin
                state_next = MATCH_DIFF;
            end
            MATCH_DIFF: begin
                state_next = MATCH_STEP;
            end
            MATCH_STEP: begin
                state_next = WRITE;
            end
            WRITE: begin
                state_next = IDLE;
            end
            AGE_READ: begin
                if (|(open_tracks & target)) begin
                    state_next = AGE_LOAD;
                end else if (target[15]) begin
                    state_next = FINISH;
                end
            end
            AGE_LOAD: begin
                state_next = AGE_STEP;
            end
            AGE_STEP: begin
                state_next = AGE_WRITE;
            end
            AGE_WRITE: begin
                state_next = target[15] ? FINISH : AGE_READ;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // Sequence the table accesses
    always @(posedge gated_clk) begin
        if (rst) begin
            state <= IDLE;
            step <= 5'd0;
            target <= 16'd0;
            end_pending <= 1'b0;
            best_found <= 1'b0;
        end else begin
            state <= state_next;
            if (tile_end & tile_end_last) begin
                end_pending <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (accept) begin
                        step <= 5'd0;
                        best_found <= 1'b0;
                    end else if (end_pending) begin
                        target <= 16'd1;
                        end_pending <= 1'b0;
                    end
                end
                SCAN: begin
                    step <= step + 5'd1;
                    if (judge_hit & closer) begin
                        best_found <= 1'b1;
                        target <= 16'd1 << judge_index;
                    end
                end
                DECIDE: begin
                    if (!best_found && free_found) begin
                        target <= free_target;
                    end
                end
                AGE_READ: begin
                    if (!(|(open_tracks & target)) && !target[15]) begin
                        target <= target << 1;
                    end
                end
                AGE_WRITE: begin
                    target <= target << 1;
                end
            endcase
        end
    end

    // Copy the state for the table controls and for the entry
    (* keep *)
    always @(posedge gated_clk) begin
        if (rst) begin
            table_state <= IDLE;
        end else begin
            table_state <= state_next;
        end
    end

    (* keep *)
    always @(posedge gated_clk) begin
        if (rst) begin
            entry_state <= IDLE;
        end else begin
            entry_state <= state_next;
        end
    end

    // Take the camera and clear the matches at a frame start
    always @(posedge gated_clk) begin
        if (rst) begin
            camera <= 3'd0;
        end else if (frame_start) begin
            camera <= frame_camera;
        end
    end

    (* keep *)
    always @(posedge gated_clk) begin
        if (rst) begin
            camera_read <= 8'd1;
        end else if (frame_start) begin
            camera_read <= 8'd1 << frame_camera;
        end
    end

    (* keep *)
    always @(posedge gated_clk) begin
        if (rst) begin
            camera_write <= 8'd1;
        end else if (frame_start) begin
            camera_write <= 8'd1 << frame_camera;
        end
    end

    always @(posedge gated_clk) begin
        if (rst | frame_start) begin
            matched <= 16'd0;
        end else if (table_state == WRITE) begin
            matched <= matched | target;
        end
    end

    // Open tracks and retire them. The raised miss count is at least 1, so a
    // retire value of 0 acts as 1.
    assign miss_next = entry[46:43] + 4'd1;
    assign retiring = (state == AGE_STEP) & (miss_next >= retire);
    assign valid_update = (table_state == WRITE) ? (camera_valid | target) : (camera_valid & ~target);
    assign slot_change = camera_write & {8{(table_state == WRITE) | retiring}};

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : gen_slot
            always @(posedge gated_clk) begin
                if (rst) begin
                    valid[16 * slot +: 16] <= 16'd0;
                end else if (slot_change[slot]) begin
                    valid[16 * slot +: 16] <= valid_update;
                end
            end
        end
    endgenerate

    // Hold the detection
    assign det_ready = (state == IDLE);
    assign accept = det_valid & det_ready;

    always @(posedge gated_clk) begin
        if (accept) begin
            held_class <= det_class;
            held_x <= det_x;
            held_y <= det_y;
            held_width <= det_width;
            held_height <= det_height;
            held_score <= det_score;
        end
    end

    // Read the open tracks one a cycle
    assign scan_issue = (state == SCAN) & ~step[4];

    always @(posedge gated_clk) begin
        if (rst) begin
            fetch_hit <= 1'b0;
            measure_hit <= 1'b0;
            sum_hit <= 1'b0;
            judge_hit <= 1'b0;
        end else begin
            fetch_hit <= scan_issue & open_tracks[step[3:0]];
            measure_hit <= fetch_hit;
            sum_hit <= measure_hit & (entry[47] == held_class);
            judge_hit <= sum_hit;
        end
    end

    always @(posedge gated_clk) begin
        fetch_index <= step[3:0];
        measure_index <= fetch_index;
        sum_index <= measure_index;
        judge_index <= sum_index;
    end

    // Measure the distance in three steps
    assign ahead_x = {1'b0, entry[8:0]} - {1'b0, quarter_x};
    assign behind_x = {1'b0, quarter_x} - {1'b0, entry[8:0]};
    assign ahead_y = {1'b0, entry[16:9]} - {1'b0, quarter_y};
    assign behind_y = {1'b0, quarter_y} - {1'b0, entry[16:9]};

    always @(posedge gated_clk) begin
        distance_x <= ahead_x[9] ? behind_x[8:0] : ahead_x[8:0];
        distance_y <= ahead_y[8] ? behind_y[7:0] : ahead_y[7:0];
    end

    always @(posedge gated_clk) begin
        distance <= {1'b0, distance_x} + {2'b00, distance_y};
    end

    assign closer = (distance < {gate, 2'b00}) & (~best_found | (distance < best_distance));

    always @(posedge gated_clk) begin
        if (judge_hit & closer) begin
            best_distance <= distance;
        end
    end

    // Load and update the entry
    always @(posedge gated_clk) begin
        if (fetch_hit | (entry_state == MATCH_LOAD) | (entry_state == AGE_LOAD)) begin
            entry <= track_rdata[47:0];
        end else if (entry_state == DECIDE) begin
            entry <= {held_class, 4'd0, held_score, quarter_height, quarter_width, quarter_y, quarter_x};
        end else if (entry_state == MATCH_STEP) begin
            entry[8:0] <= entry[8:0] + {step_x[7], step_x};
            entry[16:9] <= entry[16:9] + {step_y[6], step_y};
            entry[25:17] <= entry[25:17] + {step_width[7], step_width};
            entry[34:26] <= entry[34:26] + {step_height[7], step_height};
            entry[42:35] <= held_score;
            entry[46:43] <= 4'd0;
        end else if (entry_state == AGE_STEP) begin
            entry[46:43] <= miss_next;
        end
    end

    // Round the quarter step half up
    assign difference_x = {1'b0, quarter_x} - {1'b0, entry[8:0]} + 10'd2;
    assign difference_y = {1'b0, quarter_y} - {1'b0, entry[16:9]} + 9'd2;
    assign difference_width = {1'b0, quarter_width} - {1'b0, entry[25:17]} + 10'd2;
    assign difference_height = {1'b0, quarter_height} - {1'b0, entry[34:26]} + 10'd2;

    always @(posedge gated_clk) begin
        if (entry_state == MATCH_DIFF) begin
            step_x <= difference_x[9:2];
            step_y <= difference_y[8:2];
            step_width <= difference_width[9:2];
            step_height <= difference_height[9:2];
        end
    end

    // Share the table with the map builder while idle
    assign own_read = (scan_issue & open_tracks[step[3:0]])
                    | ((state == DECIDE) & best_found)
                    | ((state == AGE_READ) & (|(open_tracks & target)));

    assign table_index = (table_state == SCAN) ? step[3:0] : ((table_state == IDLE) ? track_rd_index : index);

    assign track_ce = own_read | track_we | ((state == IDLE) & track_rd_en);
    assign track_we = (table_state == WRITE) | (table_state == AGE_WRITE);
    assign track_addr = {camera, table_index};
    assign track_wdata = {16'd0, entry};
    assign track_rd_data = track_rdata;
    assign tracks_ready = (state == FINISH);

endmodule
