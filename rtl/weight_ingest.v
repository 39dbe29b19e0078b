// Weight stream ingest

module weight_ingest (
    input          clk,
    input          rst,
    input          stop,
    input  [63:0]  wgt_tdata,
    input          wgt_tvalid,
    output         wgt_tready,
    input          wgt_tlast,
    input          frame_active,
    input          frame_start,
    input          frame_opening,
    input  [8:0]   weight_words,
    input          clear_weight_error,
    output reg     weight_write,
    output reg [7:0]   weight_write_address,
    output reg [127:0] weight_write_data,
    output reg     weights_loaded,
    output reg     weight_error,
    output         load_active
);

    reg        ready_reg;
    reg        pin_valid;
    reg [63:0] pin_data;
    reg        pin_last;
    reg        in_progress;
    reg [9:0]  count;
    reg [63:0] low_half;

    // Register the stream at the pins
    always @(posedge clk) begin
        if (rst) begin
            pin_valid <= 1'b0;
        end
        else begin
            pin_valid <= wgt_tvalid & ready_reg;
        end
    end

    always @(posedge clk) begin
        pin_data <= wgt_tdata;
        pin_last <= wgt_tlast;
    end

    // Number the beat within its load
    wire [9:0] beat = in_progress ? count : 10'd0;
    wire [9:0] final_beat = {weight_words, 1'b0} - 10'd1;
    wire       in_range = beat[9:1] < {1'b0, weight_words};

    // Count beats, saturating past the largest load
    always @(posedge clk) begin
        if (rst) begin
            in_progress <= 1'b0;
            count <= 10'd0;
        end
        else if (pin_valid) begin
            in_progress <= !pin_last;
            count <= (beat == 10'd1023) ? beat : beat + 10'd1;
        end
    end

    // Pair two beats into one word
    always @(posedge clk) begin
        if (pin_valid && !beat[0]) begin
            low_half <= pin_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            weight_write <= 1'b0;
        end
        else begin
            weight_write <= pin_valid && beat[0] && in_range;
        end
    end

    always @(posedge clk) begin
        weight_write_address <= beat[8:1];
        weight_write_data <= {pin_data, low_half};
    end

    // Judge the load at its last beat
    always @(posedge clk) begin
        if (rst) begin
            weights_loaded <= 1'b0;
        end
        else if (pin_valid && !in_progress) begin
            weights_loaded <= pin_last && (beat == final_beat);
        end
        else if (pin_valid && pin_last) begin
            weights_loaded <= beat == final_beat;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            weight_error <= 1'b0;
        end
        else if (pin_valid && pin_last && (beat != final_beat)) begin
            weight_error <= 1'b1;
        end
        else if (clear_weight_error) begin
            weight_error <= 1'b0;
        end
    end

    assign load_active = in_progress || pin_valid;

    // Take the pin handshake directly, because a beat accepted in this cycle decides whether the next one may start a load.
    wire pin_accept = wgt_tvalid && ready_reg;
    wire progress_next = pin_valid ? !pin_last : in_progress;
    wire loading_after = pin_accept ? !wgt_tlast : progress_next;
    wire frame_busy = frame_active || frame_start || frame_opening;

    always @(posedge clk) begin
        if (rst) begin
            ready_reg <= 1'b0;
        end
        else begin
            ready_reg <= !stop && (loading_after || !frame_busy);
        end
    end

    assign wgt_tready = ready_reg;

endmodule
