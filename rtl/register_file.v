// Register file

module register_file (
    input             clk,
    input             rst,

    input             cross_req,
    input             cross_wr,
    input      [7:0]  cross_addr,
    input      [31:0] cross_wdata,
    output reg        cross_ack,
    output reg [31:0] cross_rdata,

    input             weights_loaded,
    input             weight_error,
    input             pixel_error,
    input             load_active,
    input             engine_busy,
    input             frame_active,

    input             map_swap,
    input             back_ready,
    input             front_released,
    input      [7:0]  front_seq,
    input      [2:0]  front_camera,
    output            release_request,
    output     [7:0]  release_seq,

    output     [95:0] layer_config,
    output reg [8:0]  weight_words,
    output            clear_weight_error,
    output            clear_pixel_error,
    output reg [15:0] threshold,
    output reg [7:0]  gate,
    output reg [3:0]  retire,
    output reg [15:0] offset,
    output reg [11:0] budget,

    output reg        irq_level
);

    localparam ADDR_ID = 8'h00;
    localparam ADDR_CONTROL = 8'h01;
    localparam ADDR_STATUS = 8'h02;
    localparam ADDR_ERROR_CLEAR = 8'h03;
    localparam ADDR_IRQ_ACK = 8'h04;
    localparam ADDR_MAP_RELEASE = 8'h05;
    localparam ADDR_WEIGHT_WORDS = 8'h06;
    localparam ADDR_THRESHOLD = 8'h07;
    localparam ADDR_GATE = 8'h08;
    localparam ADDR_RETIRE = 8'h09;
    localparam ADDR_OFFSET = 8'h0A;
    localparam ADDR_BUDGET = 8'h0B;
    localparam ADDR_FRAME_COUNT = 8'h0C;
    localparam ADDR_LAYER0 = 8'h10;
    localparam ADDR_LAYER1 = 8'h11;
    localparam ADDR_LAYER2 = 8'h12;

    localparam BLOCK_ID = 32'h524F4902;

    wire        request_seen;
    wire        capture;
    reg         command_valid;
    reg         perform;

    (* keep *) reg [5:0] hold_copy;
    (* keep *) reg [3:0] load_copy;
    reg         command_wr;
    reg  [31:0] command_wdata;
    (* keep *) reg [7:0] command_addr_write;
    (* keep *) reg [7:0] command_addr_read;

    (* keep *) reg       write_control;
    (* keep *) reg       write_error_clear;
    (* keep *) reg       write_irq_ack;
    (* keep *) reg       write_map_release;
    (* keep *) reg       write_weight_words;
    (* keep *) reg [1:0] write_threshold;
    (* keep *) reg       write_gate;
    (* keep *) reg       write_retire;
    (* keep *) reg [1:0] write_offset;
    (* keep *) reg [1:0] write_budget;
    (* keep *) reg [2:0] write_layer0;
    (* keep *) reg [2:0] write_layer1;
    (* keep *) reg [2:0] write_layer2;

    (* keep *) reg       read_id;
    (* keep *) reg       read_control;
    (* keep *) reg       read_status;
    (* keep *) reg       read_weight_words;
    (* keep *) reg       read_threshold;
    (* keep *) reg       read_gate;
    (* keep *) reg       read_retire;
    (* keep *) reg       read_offset;
    (* keep *) reg       read_budget;
    (* keep *) reg       read_frame_count;
    (* keep *) reg [1:0] read_layer0;
    (* keep *) reg [1:0] read_layer1;
    (* keep *) reg [1:0] read_layer2;

    reg         irq_enable;
    reg         error_irq_enable;
    reg         pending;
    reg  [15:0] frame_count;
    reg  [30:0] layer0;
    reg  [30:0] layer1;
    reg  [30:0] layer2;

    wire        write_decode;
    wire        read_decode;
    wire [31:0] status;
    wire [31:0] read_value;

    // Synchronize the request from the register clock
    sync_cell #(
        .STAGES (2)
    ) u_request_sync (
        .clk      (clk),
        .data_in  (cross_req),
        .data_out (request_seen)
    );

    // Step each request through capture, decode and access once
    assign capture = request_seen & ~command_valid & ~perform & ~cross_ack;

    always @(posedge clk) begin
        if (rst) begin
            command_valid <= 1'b0;
            perform <= 1'b0;
            load_copy <= 4'b0000;
            cross_ack <= 1'b0;
        end
        else begin
            command_valid <= capture;
            perform <= command_valid;
            load_copy <= {4{command_valid}};
            if (perform) begin
                cross_ack <= 1'b1;
            end
            else if (~request_seen) begin
                cross_ack <= 1'b0;
            end
        end
    end

    // Capture the command while the request is new. The fields are held by
    // the adapter for the whole request, and the hold flag is copied six
    // times, because each flop's hold mux loads it twice.
    always @(posedge clk) begin
        if (rst) begin
            hold_copy <= 6'b000000;
        end
        else begin
            hold_copy <= {6{capture | command_valid}};
        end
    end

    always @(posedge clk) begin
        if (~hold_copy[0]) begin
            command_wr <= cross_wr;
            command_addr_write <= cross_addr;
        end
        if (~hold_copy[1]) begin
            command_addr_read <= cross_addr;
        end
        if (~hold_copy[2]) begin
            command_wdata[7:0] <= cross_wdata[7:0];
        end
        if (~hold_copy[3]) begin
            command_wdata[15:8] <= cross_wdata[15:8];
        end
        if (~hold_copy[4]) begin
            command_wdata[23:16] <= cross_wdata[23:16];
        end
        if (~hold_copy[5]) begin
            command_wdata[31:24] <= cross_wdata[31:24];
        end
    end

    // Decode the address into one-hot selects for the access cycle. The
    // selects of wide registers are copied so that no flop drives more than
    // 24 loads.
    assign write_decode = command_valid & command_wr;
    assign read_decode = command_valid & ~command_wr;

    always @(posedge clk) begin
        if (rst) begin
            write_control <= 1'b0;
            write_error_clear <= 1'b0;
            write_irq_ack <= 1'b0;
            write_map_release <= 1'b0;
            write_weight_words <= 1'b0;
            write_threshold <= 2'b00;
            write_gate <= 1'b0;
            write_retire <= 1'b0;
            write_offset <= 2'b00;
            write_budget <= 2'b00;
            write_layer0 <= 3'b000;
            write_layer1 <= 3'b000;
            write_layer2 <= 3'b000;
        end
        else begin
            write_control <= write_decode & (command_addr_write == ADDR_CONTROL);
            write_error_clear <= write_decode & (command_addr_write == ADDR_ERROR_CLEAR);
            write_irq_ack <= write_decode & (command_addr_write == ADDR_IRQ_ACK);
            write_map_release <= write_decode & (command_addr_write == ADDR_MAP_RELEASE);
            write_weight_words <= write_decode & (command_addr_write == ADDR_WEIGHT_WORDS);
            write_threshold <= {2{write_decode & (command_addr_write == ADDR_THRESHOLD)}};
            write_gate <= write_decode & (command_addr_write == ADDR_GATE);
            write_retire <= write_decode & (command_addr_write == ADDR_RETIRE);
            write_offset <= {2{write_decode & (command_addr_write == ADDR_OFFSET)}};
            write_budget <= {2{write_decode & (command_addr_write == ADDR_BUDGET)}};
            write_layer0 <= {3{write_decode & (command_addr_write == ADDR_LAYER0)}};
            write_layer1 <= {3{write_decode & (command_addr_write == ADDR_LAYER1)}};
            write_layer2 <= {3{write_decode & (command_addr_write == ADDR_LAYER2)}};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_id <= 1'b0;
            read_control <= 1'b0;
            read_status <= 1'b0;
            read_weight_words <= 1'b0;
            read_threshold <= 1'b0;
            read_gate <= 1'b0;
            read_retire <= 1'b0;
            read_offset <= 1'b0;
            read_budget <= 1'b0;
            read_frame_count <= 1'b0;
            read_layer0 <= 2'b00;
            read_layer1 <= 2'b00;
            read_layer2 <= 2'b00;
        end
        else begin
            read_id <= read_decode & (command_addr_read == ADDR_ID);
            read_control <= read_decode & (command_addr_read == ADDR_CONTROL);
            read_status <= read_decode & (command_addr_read == ADDR_STATUS);
            read_weight_words <= read_decode & (command_addr_read == ADDR_WEIGHT_WORDS);
            read_threshold <= read_decode & (command_addr_read == ADDR_THRESHOLD);
            read_gate <= read_decode & (command_addr_read == ADDR_GATE);
            read_retire <= read_decode & (command_addr_read == ADDR_RETIRE);
            read_offset <= read_decode & (command_addr_read == ADDR_OFFSET);
            read_budget <= read_decode & (command_addr_read == ADDR_BUDGET);
            read_frame_count <= read_decode & (command_addr_read == ADDR_FRAME_COUNT);
            read_layer0 <= {2{read_decode & (command_addr_read == ADDR_LAYER0)}};
            read_layer1 <= {2{read_decode & (command_addr_read == ADDR_LAYER1)}};
            read_layer2 <= {2{read_decode & (command_addr_read == ADDR_LAYER2)}};
        end
    end

    // Write the registers
    always @(posedge clk) begin
        if (rst) begin
            irq_enable <= 1'b0;
            error_irq_enable <= 1'b0;
            weight_words <= 9'd0;
            threshold <= 16'd0;
            gate <= 8'd0;
            retire <= 4'd0;
            offset <= 16'd0;
            budget <= 12'd0;
            layer0 <= 31'd0;
            layer1 <= 31'd0;
            layer2 <= 31'd0;
        end
        else begin
            if (write_control) begin
                irq_enable <= command_wdata[0];
                error_irq_enable <= command_wdata[1];
            end
            if (write_weight_words) begin
                weight_words <= command_wdata[8:0];
            end
            if (write_threshold[0]) begin
                threshold[7:0] <= command_wdata[7:0];
            end
            if (write_threshold[1]) begin
                threshold[15:8] <= command_wdata[15:8];
            end
            if (write_gate) begin
                gate <= command_wdata[7:0];
            end
            if (write_retire) begin
                retire <= command_wdata[3:0];
            end
            if (write_offset[0]) begin
                offset[7:0] <= command_wdata[7:0];
            end
            if (write_offset[1]) begin
                offset[15:8] <= command_wdata[15:8];
            end
            if (write_budget[0]) begin
                budget[5:0] <= command_wdata[5:0];
            end
            if (write_budget[1]) begin
                budget[11:6] <= command_wdata[11:6];
            end
            if (write_layer0[0]) begin
                layer0[9:0] <= command_wdata[9:0];
            end
            if (write_layer0[1]) begin
                layer0[20:10] <= {command_wdata[21:16], command_wdata[14:10]};
            end
            if (write_layer0[2]) begin
                layer0[30:21] <= command_wdata[31:22];
            end
            if (write_layer1[0]) begin
                layer1[9:0] <= command_wdata[9:0];
            end
            if (write_layer1[1]) begin
                layer1[20:10] <= {command_wdata[21:16], command_wdata[14:10]};
            end
            if (write_layer1[2]) begin
                layer1[30:21] <= command_wdata[31:22];
            end
            if (write_layer2[0]) begin
                layer2[9:0] <= command_wdata[9:0];
            end
            if (write_layer2[1]) begin
                layer2[20:10] <= {command_wdata[21:16], command_wdata[14:10]};
            end
            if (write_layer2[2]) begin
                layer2[30:21] <= command_wdata[31:22];
            end
        end
    end

    assign layer_config = {layer2[30:15], 1'b0, layer2[14:0], layer1[30:15], 1'b0, layer1[14:0], layer0[30:15], 1'b0, layer0[14:0]};

    // Pass the command writes on as pulses
    assign clear_weight_error = write_error_clear & command_wdata[1];
    assign clear_pixel_error = write_error_clear & command_wdata[2];
    assign release_request = write_map_release;
    assign release_seq = command_wdata[7:0];

    // Set the pending flag at a swap, which wins over an acknowledge
    always @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
        end
        else if (map_swap) begin
            pending <= 1'b1;
        end
        else if (write_irq_ack && command_wdata[7:0] == front_seq) begin
            pending <= 1'b0;
        end
    end

    // Count the swaps
    always @(posedge clk) begin
        if (rst) begin
            frame_count <= 16'd0;
        end
        else if (map_swap) begin
            frame_count <= frame_count + 16'd1;
        end
    end

    // Register the interrupt level for its crossing
    always @(posedge clk) begin
        if (rst) begin
            irq_level <= 1'b0;
        end
        else begin
            irq_level <= (pending & irq_enable) | ((weight_error | pixel_error) & error_irq_enable);
        end
    end

    // Select the read data
    assign status = {12'd0, engine_busy, front_camera, front_seq, load_active, front_released, back_ready, frame_active, pending, pixel_error, weight_error, weights_loaded};

    assign read_value = ({32{read_id}} & BLOCK_ID)
                      | ({32{read_control}} & {30'd0, error_irq_enable, irq_enable})
                      | ({32{read_status}} & status)
                      | ({32{read_weight_words}} & {23'd0, weight_words})
                      | ({32{read_threshold}} & {16'd0, threshold})
                      | ({32{read_gate}} & {24'd0, gate})
                      | ({32{read_retire}} & {28'd0, retire})
                      | ({32{read_offset}} & {16'd0, offset})
                      | ({32{read_budget}} & {20'd0, budget})
                      | ({32{read_frame_count}} & {16'd0, frame_count})
                      | ({{16{read_layer0[1]}}, {16{read_layer0[0]}}} & layer_config[31:0])
                      | ({{16{read_layer1[1]}}, {16{read_layer1[0]}}} & layer_config[63:32])
                      | ({{16{read_layer2[1]}}, {16{read_layer2[0]}}} & layer_config[95:64]);

    // Hold the read data out with the acknowledge, with a copy of the load
    // flag for each byte
    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : g_read_data
            always @(posedge clk) begin
                if (rst) begin
                    cross_rdata[8*byte_index +: 8] <= 8'd0;
                end
                else if (load_copy[byte_index]) begin
                    cross_rdata[8*byte_index +: 8] <= read_value[8*byte_index +: 8];
                end
            end
        end
    endgenerate

endmodule
