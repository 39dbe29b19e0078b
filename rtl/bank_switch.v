// Feature and weight bank switch

module bank_switch (
    input          clk,
    input          rst,
    input          ingest_claim,
    input  [3:0]   ingest_tile_x,
    input  [2:0]   ingest_tile_y,
    input          ingest_last_tile,
    input          ingest_write,
    input  [7:0]   ingest_address,
    input  [63:0]  ingest_data,
    input          ingest_done,
    input          ingest_abort,
    input          ingest_reserve,
    output         spare_bank,
    input          tile_start,
    input          layer_begin,
    input          source_release,
    input          tile_done,
    input          gap_reserve,
    output         tile_ready,
    output [1:0]   source_bank,
    output         engine_busy,
    input          feature_read,
    input  [7:0]   feature_read_address,
    input          writeback_write,
    input  [7:0]   writeback_address,
    input  [127:0] writeback_data,
    input          weight_write,
    input  [7:0]   weight_write_address,
    input  [127:0] weight_write_data,
    input          weight_read,
    input  [7:0]   weight_read_address,
    output         decode_ready,
    output [3:0]   decode_tile_x,
    output [2:0]   decode_tile_y,
    output         decode_last_tile,
    input          decode_rd_en,
    input  [7:0]   decode_rd_addr,
    output [31:0]  decode_rd_data,
    input          decode_done,
    output [3:0]   bank_ce,
    output [3:0]   bank_we,
    output [31:0]  bank_addr,
    output [511:0] bank_wdata,
    input  [511:0] bank_rdata,
    output         weight_ce,
    output         weight_we,
    output [7:0]   weight_addr,
    output [127:0] weight_wdata
);

    localparam FREE = 3'd0;
    localparam LOADING = 3'd1;
    localparam LOADED = 3'd2;
    localparam SOURCE = 3'd3;
    localparam DEST = 3'd4;
    localparam DECODE = 3'd5;

    // Copy the ingest select 13 times per bank. A mux bit loads its select
    // twice, so each copy serves 8 bits of the ingest half, 16 bits of the
    // upper half or the address and enables.
    localparam DATA_COPIES = 13;

    reg  [11:0] state;
    reg  [31:0] tile_info;
    reg  [7:0]  running_info;
    reg  [3:0]  free_flags;

    (* keep *) reg [4*DATA_COPIES-1:0] ingest_select_copy;
    reg [3:0] dest_select;
    reg [3:0] source_select;
    reg [3:0] decode_select;
    (* keep *) reg [7:0] decode_read_copy;
    reg [3:0] loaded_head_select;
    reg [3:0] decode_head_select;

    wire [3:0] is_free;
    wire [3:0] is_loading;
    wire [3:0] is_source;
    wire [3:0] is_dest;
    wire [3:0] is_loaded;
    wire [3:0] is_decode;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : role
            assign is_free[bank] = state[3*bank +: 3] == FREE;
            assign is_loading[bank] = state[3*bank +: 3] == LOADING;
            assign is_loaded[bank] = state[3*bank +: 3] == LOADED;
            assign is_source[bank] = state[3*bank +: 3] == SOURCE;
            assign is_dest[bank] = state[3*bank +: 3] == DEST;
            assign is_decode[bank] = state[3*bank +: 3] == DECODE;
        end
    endgenerate

    // Pick the lowest free bank for the sequencer, then the lowest of the rest for the ingest
    wire       sequencer_claim = tile_start || layer_begin;
    wire [3:0] sequencer_pick = is_free & ~(is_free - 4'd1);
    wire [3:0] remaining_free = is_free & ~sequencer_pick;
    wire [3:0] ingest_available = sequencer_claim ? remaining_free : is_free;
    wire [3:0] ingest_pick = ingest_available & ~(ingest_available - 4'd1);

    // Keep the loaded tiles and the finished tiles in arrival order
    wire       loaded_waiting;
    wire [1:0] loaded_head_next;
    wire       decode_waiting;
    wire [1:0] decode_head_next;
    wire [1:0] loading_bank;
    wire [1:0] dest_bank;

    assign loading_bank = {is_loading[3] | is_loading[2], is_loading[3] | is_loading[1]};
    assign dest_bank = {is_dest[3] | is_dest[2], is_dest[3] | is_dest[1]};
    assign source_bank = {is_source[3] | is_source[2], is_source[3] | is_source[1]};

    bank_queue u_loaded_queue (
        .clk       (clk),
        .rst       (rst),
        .push      (ingest_done),
        .push_bank (loading_bank),
        .pop       (tile_start),
        .occupied  (loaded_waiting),
        .head_bank (),
        .head_next (loaded_head_next)
    );

    bank_queue u_decode_queue (
        .clk       (clk),
        .rst       (rst),
        .push      (tile_done),
        .push_bank (dest_bank),
        .pop       (decode_done && decode_waiting),
        .occupied  (decode_waiting),
        .head_bank (),
        .head_next (decode_head_next)
    );

    // Decode the queue heads into one-hot selects with the queues
    always @(posedge clk) begin
        if (rst) begin
            loaded_head_select <= 4'b0001;
            decode_head_select <= 4'b0001;
        end
        else begin
            loaded_head_select <= 4'b0001 << loaded_head_next;
            decode_head_select <= 4'b0001 << decode_head_next;
        end
    end

    // Count the free banks that no reservation holds
    wire [2:0] free_count = {2'b00, is_free[0]} + {2'b00, is_free[1]} + {2'b00, is_free[2]} + {2'b00, is_free[3]};
    wire [2:0] held_count = {2'b00, gap_reserve} + {2'b00, ingest_reserve};
    wire       unreserved = free_count > held_count;

    // Leave a destination for a loaded tile that has not started, or the ingest can fill the last bank while a weight load holds the tiles
    wire [2:0] ingest_held = held_count + {2'b00, loaded_waiting} + {2'b00, tile_start};

    assign tile_ready = loaded_waiting && unreserved;
    assign spare_bank = free_count > ingest_held;
    assign engine_busy = |(is_loaded | is_source | is_dest);

    // Step each bank through its roles
    reg [11:0] state_next;
    reg [31:0] info_next;
    integer index;

    always @(*) begin
        state_next = state;
        info_next = tile_info;
        for (index = 0; index < 4; index = index + 1) begin
            if (ingest_abort && is_loading[index]) begin
                state_next[3*index +: 3] = FREE;
            end
            if (ingest_done && is_loading[index]) begin
                state_next[3*index +: 3] = LOADED;
            end
            if (ingest_claim && ingest_pick[index]) begin
                state_next[3*index +: 3] = LOADING;
                info_next[8*index +: 8] = {ingest_last_tile, ingest_tile_y, ingest_tile_x};
            end
            if (tile_start && loaded_head_select[index]) begin
                state_next[3*index +: 3] = SOURCE;
            end
            if (layer_begin && is_dest[index]) begin
                state_next[3*index +: 3] = SOURCE;
            end
            if (sequencer_claim && sequencer_pick[index]) begin
                state_next[3*index +: 3] = DEST;
            end
            if (source_release && is_source[index]) begin
                state_next[3*index +: 3] = FREE;
            end
            if (tile_done && is_dest[index]) begin
                state_next[3*index +: 3] = DECODE;
                info_next[8*index +: 8] = running_info;
            end
            if (decode_done && decode_head_select[index] && decode_waiting) begin
                state_next[3*index +: 3] = FREE;
            end
        end
    end

    wire [3:0] loading_next;
    wire [3:0] dest_next;
    wire [3:0] source_next;
    wire [3:0] decode_next;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : role_next
            assign loading_next[bank] = state_next[3*bank +: 3] == LOADING;
            assign dest_next[bank] = state_next[3*bank +: 3] == DEST;
            assign source_next[bank] = state_next[3*bank +: 3] == SOURCE;
        end
    endgenerate

    // Select only the head of the decode banks, so that an idle decoder address never reaches another bank
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : decode_role
            assign decode_next[bank] = (state_next[3*bank +: 3] == DECODE) && (decode_head_next == bank);
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            state <= {4{FREE}};
            dest_select <= 4'd0;
            source_select <= 4'd0;
            decode_select <= 4'd0;
            ingest_select_copy <= {4*DATA_COPIES{1'b0}};
        end
        else begin
            state <= state_next;
            dest_select <= dest_next;
            source_select <= source_next;
            decode_select <= decode_next;
            for (index = 0; index < 4; index = index + 1) begin
                ingest_select_copy[DATA_COPIES*index +: DATA_COPIES] <= {DATA_COPIES{loading_next[index]}};
            end
        end
    end

    wire [7:0] loaded_info = ({8{loaded_head_select[0]}} & tile_info[7:0]) |
                             ({8{loaded_head_select[1]}} & tile_info[15:8]) |
                             ({8{loaded_head_select[2]}} & tile_info[23:16]) |
                             ({8{loaded_head_select[3]}} & tile_info[31:24]);
    wire [7:0] decode_info = ({8{decode_head_select[0]}} & tile_info[7:0]) |
                             ({8{decode_head_select[1]}} & tile_info[15:8]) |
                             ({8{decode_head_select[2]}} & tile_info[23:16]) |
                             ({8{decode_head_select[3]}} & tile_info[31:24]);

    always @(posedge clk) begin
        tile_info <= info_next;
        if (tile_start) begin
            running_info <= loaded_info;
        end
    end

    assign decode_ready = decode_waiting;
    assign decode_tile_x = decode_info[3:0];
    assign decode_tile_y = decode_info[6:4];
    assign decode_last_tile = decode_info[7];

    // Route each role to its bank
    genvar slice;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : port
            wire take_ingest = ingest_select_copy[DATA_COPIES*bank + 12];

            assign bank_ce[bank] = (ingest_write && take_ingest) ||
                                   (writeback_write && dest_select[bank]) ||
                                   (feature_read && source_select[bank]) ||
                                   (decode_rd_en && decode_select[bank]);
            assign bank_we[bank] = (ingest_write && take_ingest) ||
                                   (writeback_write && dest_select[bank]);
            assign bank_addr[8*bank +: 8] = ({8{take_ingest}} & ingest_address) |
                                            ({8{dest_select[bank]}} & writeback_address) |
                                            ({8{source_select[bank]}} & feature_read_address) |
                                            ({8{decode_select[bank]}} & decode_rd_addr);

            for (slice = 0; slice < 8; slice = slice + 1) begin : data
                wire take = ingest_select_copy[DATA_COPIES*bank + slice];

                assign bank_wdata[128*bank + 8*slice +: 8] = take ? ingest_data[8*slice +: 8] : writeback_data[8*slice +: 8];
            end

            for (slice = 0; slice < 4; slice = slice + 1) begin : upper
                wire take = ingest_select_copy[DATA_COPIES*bank + 8 + slice];

                assign bank_wdata[128*bank + 64 + 16*slice +: 16] = take ? 16'd0 : writeback_data[64 + 16*slice +: 16];
            end
        end
    endgenerate

    // Return channels 0 to 3 of the decode read from the bank that served it
    always @(posedge clk) begin
        if (rst) begin
            decode_read_copy <= 8'd0;
        end
        else if (decode_rd_en) begin
            decode_read_copy <= {decode_select, decode_select};
        end
    end

    assign decode_rd_data[15:0] = ({16{decode_read_copy[0]}} & bank_rdata[15:0]) |
                                  ({16{decode_read_copy[1]}} & bank_rdata[143:128]) |
                                  ({16{decode_read_copy[2]}} & bank_rdata[271:256]) |
                                  ({16{decode_read_copy[3]}} & bank_rdata[399:384]);
    assign decode_rd_data[31:16] = ({16{decode_read_copy[4]}} & bank_rdata[31:16]) |
                                   ({16{decode_read_copy[5]}} & bank_rdata[159:144]) |
                                   ({16{decode_read_copy[6]}} & bank_rdata[287:272]) |
                                   ({16{decode_read_copy[7]}} & bank_rdata[415:400]);

    // Give the weight load priority, since no tile runs during a load
    assign weight_ce = weight_write || weight_read;
    assign weight_we = weight_write;
    assign weight_addr = weight_write ? weight_write_address : weight_read_address;
    assign weight_wdata = weight_write_data;

endmodule
