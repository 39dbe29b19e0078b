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
    reg [9:0]  beat;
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

    // Number the beat within its load, saturating past the largest load
    // The count returns to zero at the last beat, so that in_progress does
    // not gate every use of the beat number.
    wire [9:0] final_beat = {weight_words, 1'b0} - 10'd1;
    wire       in_range = beat[9:1] < {1'b0, weight_words};
    wire [9:0] beat_next = !pin_valid ? beat :
                           pin_last ? 10'd0 :
                           (beat == 10'd1023) ? beat : beat + 10'd1;

    always @(posedge clk) begin
        if (rst) begin
            in_progress <= 1'b0;
            beat <= 10'd0;
        end
        else begin
            beat <= beat_next;
            if (pin_valid) begin
                in_progress <= !pin_last;
            end
        end
    end

    // Pair two beats into one word, with a copy of the low half load for each byte
    wire low_load_next = wgt_tvalid && ready_reg && !beat_next[0];

    genvar part;
    generate
        for (part = 0; part < 8; part = part + 1) begin : low_part
            (* keep *) reg low_load;

            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    low_load <= 1'b0;
                end
                else begin
                    low_load <= low_load_next;
                end
            end

            always @(posedge clk) begin
                if (low_load) begin
                    low_half[8*part +: 8] <= pin_data[8*part +: 8];
                end
            end
        end
    endgenerate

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
