// Pixel stream ingest

module pixel_ingest (
    input         clk,
    input         rst,
    input         stop,
    input  [63:0] pix_tdata,
    input         pix_tvalid,
    output        pix_tready,
    input         pix_tlast,
    input         pix_tuser,
    input  [2:0]  pix_tid,
    input         map_swap,
    input         clear_pixel_error,
    input         spare_bank,
    output reg    ingest_reserve,
    output        ingest_claim,
    output [3:0]  ingest_tile_x,
    output [2:0]  ingest_tile_y,
    output        ingest_last_tile,
    output reg    ingest_write,
    output reg [7:0]  ingest_address,
    output reg [63:0] ingest_data,
    output reg    ingest_done,
    output        ingest_abort,
    output        frame_opening,
    output        frame_start,
    output     [2:0] frame_camera,
    output reg    frame_active,
    output reg    pixel_error
);

    reg        ready_reg;
    reg        pin_valid;
    reg [63:0] pin_data;
    reg        pin_last;
    reg        pin_user;
    reg [2:0]  pin_id;
    reg        synced;
    reg [7:0]  beat;
    reg [3:0]  tile_x;
    reg [2:0]  tile_y;
    reg        frame_full;

    // Register the stream at the pins
    always @(posedge clk) begin
        if (rst) begin
            pin_valid <= 1'b0;
        end
        else begin
            pin_valid <= pix_tvalid & ready_reg;
        end
    end

    always @(posedge clk) begin
        pin_data <= pix_tdata;
        pin_last <= pix_tlast;
        pin_user <= pix_tuser;
        pin_id <= pix_tid;
    end

    // Classify the beat in the pin register
    wire last_tile = (tile_x == 4'd11) && (tile_y == 3'd6);
    wire opening = !synced && pin_user && !pin_last;
    wire misframed = synced && (pin_user || (pin_last != (beat == 8'd255)));
    wire opening_error = !synced && pin_user && pin_last;
    wire accepted = pin_valid && (opening || (synced && !misframed));
    wire tile_complete = accepted && synced && (beat == 8'd255);

    assign frame_start = pin_valid && opening;
    assign ingest_claim = pin_valid && (opening || (synced && !misframed && (beat == 8'd0)));
    assign ingest_abort = pin_valid && misframed && (beat != 8'd0);
    assign ingest_tile_x = opening ? 4'd0 : tile_x;
    assign ingest_tile_y = opening ? 3'd0 : tile_y;
    assign ingest_last_tile = !opening && last_tile;

    // Count beats and tiles of the frame
    always @(posedge clk) begin
        if (rst) begin
            synced <= 1'b0;
            beat <= 8'd0;
            tile_x <= 4'd0;
            tile_y <= 3'd0;
            frame_full <= 1'b0;
        end
        else begin
            if (pin_valid && opening) begin
                synced <= 1'b1;
                beat <= 8'd1;
                tile_x <= 4'd0;
                tile_y <= 3'd0;
            end
            else if (pin_valid && misframed) begin
                synced <= 1'b0;
                beat <= 8'd0;
            end
            else if (accepted) begin
                beat <= beat + 8'd1;
                if (beat == 8'd255) begin
                    tile_x <= (tile_x == 4'd11) ? 4'd0 : tile_x + 4'd1;
                    tile_y <= (tile_x == 4'd11) ? tile_y + 3'd1 : tile_y;
                end
                if (tile_complete && last_tile) begin
                    synced <= 1'b0;
                end
            end
            if (tile_complete && last_tile) begin
                frame_full <= 1'b1;
            end
            else if (map_swap) begin
                frame_full <= 1'b0;
            end
        end
    end

    // Write the accepted beat in the next cycle, once its bank is claimed
    always @(posedge clk) begin
        if (rst) begin
            ingest_write <= 1'b0;
            ingest_done <= 1'b0;
        end
        else begin
            ingest_write <= accepted;
            ingest_done <= tile_complete;
        end
    end

    always @(posedge clk) begin
        ingest_address <= opening ? 8'd0 : beat;
        ingest_data <= pin_data;
    end

    // Track the frame and the camera
    reg [2:0] camera_held;

    always @(posedge clk) begin
        if (rst) begin
            frame_active <= 1'b0;
            camera_held <= 3'd0;
        end
        else begin
            if (frame_start) begin
                frame_active <= 1'b1;
                camera_held <= pin_id;
            end
            else if (map_swap) begin
                frame_active <= 1'b0;
            end
        end
    end

    // Flag framing errors, letting a new error win over a clear
    always @(posedge clk) begin
        if (rst) begin
            pixel_error <= 1'b0;
        end
        else if (pin_valid && (misframed || opening_error)) begin
            pixel_error <= 1'b1;
        end
        else if (clear_pixel_error) begin
            pixel_error <= 1'b0;
        end
    end

    // Predict the state that the next accepted beat meets
    wire       synced_next = (pin_valid && opening) ? 1'b1 :
                             (pin_valid && misframed) ? 1'b0 :
                             (tile_complete && last_tile) ? 1'b0 : synced;
    wire [7:0] beat_next = (pin_valid && opening) ? 8'd1 :
                           (pin_valid && misframed) ? 8'd0 :
                           accepted ? beat + 8'd1 : beat;
    wire       last_tile_next = (pin_valid && opening) ? 1'b0 :
                                tile_complete ? (tile_x == 4'd10) && (tile_y == 3'd6) : last_tile;
    wire       full_next = (tile_complete && last_tile) || (frame_full && !map_swap);

    // Cover both outcomes of a beat accepted in this cycle, since the pin register does not show it yet.
    wire first_possible = !synced_next || (beat_next == 8'd0) || (ready_reg && (beat_next == 8'd255));
    wire final_possible = ready_reg && synced_next && last_tile_next && (beat_next == 8'd255);
    wire reserve_next = first_possible && ((ingest_reserve && !ingest_claim) || spare_bank);

    // Hold a spare bank while a first beat can arrive, so that its claim never waits
    always @(posedge clk) begin
        if (rst) begin
            ingest_reserve <= 1'b0;
            ready_reg <= 1'b0;
        end
        else begin
            ingest_reserve <= reserve_next;
            ready_reg <= !stop && !full_next && !final_possible && (!first_possible || reserve_next);
        end
    end

    assign pix_tready = ready_reg;

    // Flag a frame start at the pins for the weight stream, which must not start a load behind it.
    assign frame_opening = pix_tvalid && ready_reg && pix_tuser && !synced_next;

    // Show the new camera in the cycle of the frame start, so that its users can sample it with the pulse
    assign frame_camera = frame_start ? pin_id : camera_held;

endmodule
