// Iksano-ROI top

module iksano_roi #(
    parameter PIXELS = 4
) (
    input  [63:0] pix_tdata,
    input         pix_tvalid,
    output        pix_tready,
    input         pix_tlast,
    input         pix_tuser,
    input  [2:0]  pix_tid,

    input  [63:0] wgt_tdata,
    input         wgt_tvalid,
    output        wgt_tready,
    input         wgt_tlast,

    input         map_rd_en,
    input  [7:0]  map_rd_addr,
    output [63:0] map_rd_data,

    input         reg_req,
    input         reg_wr,
    input  [7:0]  reg_addr,
    input  [31:0] reg_wdata,
    output        reg_ack,
    output [31:0] reg_rdata,

    output        irq,

    input         clk_core,
    input         rst_core_n,
    input         clk_reg,
    input         rst_reg_n,

    input         scan_mode,
    input         scan_en,
    input  [15:0] scan_in,
    output [15:0] scan_out
);

    // Core reset
    wire stop;
    wire rst;

    core_reset u_core_reset (
        .clk        (clk_core),
        .rst_core_n (rst_core_n),
        .scan_mode  (scan_mode),
        .stop       (stop),
        .rst        (rst)
    );

    // Register values and status
    wire [95:0]  layer_config;
    wire [8:0]   weight_words;
    wire         clear_weight_error;
    wire         clear_pixel_error;
    wire [15:0]  threshold;
    wire [7:0]   gate;
    wire [3:0]   retire;
    wire [15:0]  offset;
    wire [11:0]  budget;
    wire         irq_level;
    wire         release_request;
    wire [7:0]   release_seq;

    wire         weights_loaded;
    wire         weight_error;
    wire         pixel_error;
    wire         load_active;
    wire         engine_busy;

    // Frame events
    wire         frame_opening;
    wire         frame_start;
    wire [2:0]   frame_camera;
    wire         frame_active;
    wire         map_swap;
    wire [7:0]   front_seq;
    wire         front_released;
    wire         back_ready;
    wire [2:0]   front_camera;

    // Pixel ingest to bank switch
    wire         spare_bank;
    wire         ingest_reserve;
    wire         ingest_claim;
    wire [3:0]   ingest_tile_x;
    wire [2:0]   ingest_tile_y;
    wire         ingest_last_tile;
    wire         ingest_write;
    wire [7:0]   ingest_address;
    wire [63:0]  ingest_data;
    wire         ingest_done;
    wire         ingest_abort;

    // Weight ingest to weight bank
    wire         weight_write;
    wire [7:0]   weight_write_address;
    wire [127:0] weight_write_data;

    // Tile sequencer
    wire         tile_ready;
    wire         tile_start;
    wire         layer_begin;
    wire         source_release;
    wire         tile_done;
    wire         gap_reserve;
    wire [1:0]   source_bank;
    wire         feature_read;
    wire [7:0]   feature_read_address;
    wire [2:0]   feature_read_lane;
    wire         feature_read_buffer;
    wire         weight_read;
    wire [7:0]   weight_read_address;
    wire         weight_read_constant;
    wire [1:0]   weight_read_slot;
    wire [4:0]   weight_read_shift;
    wire         weight_read_relu;
    wire         operand_valid;
    wire         operand_clear;
    wire         operand_last;
    wire [3:0]   operand_channel;
    wire         operand_buffer;
    wire         operand_narrow;
    wire [15:0]  operand_tag;

    // Operand stage to datapath
    wire [PIXELS*8-1:0]    feature;
    wire [63:0]            weight;
    wire                   tap_valid;
    wire                   acc_clear;
    wire                   pass_last;
    wire [15:0]            pass_tag;
    wire [191:0]           const_bias;
    wire [127:0]           const_scale;
    wire [4:0]             const_shift;
    wire                   const_relu;

    // Array to requantizer
    wire                   snapshot_take;
    wire                   snapshot_valid;
    wire [PIXELS*8*24-1:0] snapshot;
    wire [15:0]            snapshot_tag;

    // Requantizer to writeback
    wire         result_valid;
    wire [31:0]  result_data;
    wire [2:0]   result_pixel;
    wire         result_half;
    wire [15:0]  result_tag;
    wire         writeback_write;
    wire [7:0]   writeback_address;
    wire [127:0] writeback_data;

    // Bank ports
    wire [3:0]   bank_ce;
    wire [3:0]   bank_we;
    wire [31:0]  bank_addr;
    wire [511:0] bank_wdata;
    wire [511:0] bank_rdata;
    wire         weight_ce;
    wire         weight_we;
    wire [7:0]   weight_addr;
    wire [127:0] weight_wdata;
    wire [127:0] weight_rdata;

    // Decoder access
    wire         decode_ready;
    wire [3:0]   decode_tile_x;
    wire [2:0]   decode_tile_y;
    wire         decode_last_tile;
    wire         decode_rd_en;
    wire [7:0]   decode_rd_addr;
    wire [31:0]  decode_rd_data;
    wire         decode_done;

    // Detections
    wire         det_valid;
    wire         det_ready;
    wire         det_class;
    wire [6:0]   det_x;
    wire [5:0]   det_y;
    wire [6:0]   det_width;
    wire [6:0]   det_height;
    wire [7:0]   det_score;
    wire         tile_end;
    wire         tile_end_last;

    // Track table and map build
    wire         track_ce;
    wire         track_we;
    wire [6:0]   track_addr;
    wire [63:0]  track_wdata;
    wire [63:0]  track_rdata;
    wire         tracks_ready;
    wire         track_rd_en;
    wire [3:0]   track_rd_index;
    wire [63:0]  track_rd_data;
    wire [15:0]  track_valid_mask;
    wire         build_write;
    wire [7:0]   build_addr;
    wire [63:0]  build_data;
    wire         map_built;

    // Offset map ports
    wire         map0_ce;
    wire         map0_we;
    wire [7:0]   map0_addr;
    wire [63:0]  map0_wdata;
    wire [63:0]  map0_rdata;
    wire         map1_ce;
    wire         map1_we;
    wire [7:0]   map1_addr;
    wire [63:0]  map1_wdata;
    wire [63:0]  map1_rdata;

    // Register crossing
    wire         cross_req;
    wire         cross_wr;
    wire [7:0]   cross_addr;
    wire [31:0]  cross_wdata;
    wire         cross_ack;
    wire [31:0]  cross_rdata;

    // Pixel ingest
    pixel_ingest u_pixel_ingest (
        .clk               (clk_core),
        .rst               (rst),
        .stop              (stop),
        .pix_tdata         (pix_tdata),
        .pix_tvalid        (pix_tvalid),
        .pix_tready        (pix_tready),
        .pix_tlast         (pix_tlast),
        .pix_tuser         (pix_tuser),
        .pix_tid           (pix_tid),
        .map_swap          (map_swap),
        .clear_pixel_error (clear_pixel_error),
        .spare_bank        (spare_bank),
        .ingest_reserve    (ingest_reserve),
        .ingest_claim      (ingest_claim),
        .ingest_tile_x     (ingest_tile_x),
        .ingest_tile_y     (ingest_tile_y),
        .ingest_last_tile  (ingest_last_tile),
        .ingest_write      (ingest_write),
        .ingest_address    (ingest_address),
        .ingest_data       (ingest_data),
        .ingest_done       (ingest_done),
        .ingest_abort      (ingest_abort),
        .frame_opening     (frame_opening),
        .frame_start       (frame_start),
        .frame_camera      (frame_camera),
        .frame_active      (frame_active),
        .pixel_error       (pixel_error)
    );

    // Weight ingest
    weight_ingest u_weight_ingest (
        .clk                  (clk_core),
        .rst                  (rst),
        .stop                 (stop),
        .wgt_tdata            (wgt_tdata),
        .wgt_tvalid           (wgt_tvalid),
        .wgt_tready           (wgt_tready),
        .wgt_tlast            (wgt_tlast),
        .frame_active         (frame_active),
        .frame_start          (frame_start),
        .frame_opening        (frame_opening),
        .weight_words         (weight_words),
        .clear_weight_error   (clear_weight_error),
        .weight_write         (weight_write),
        .weight_write_address (weight_write_address),
        .weight_write_data    (weight_write_data),
        .weights_loaded       (weights_loaded),
        .weight_error         (weight_error),
        .load_active          (load_active)
    );

    // Tile sequencer
    tile_sequencer #(
        .PIXELS (PIXELS)
    ) u_tile_sequencer (
        .clk                  (clk_core),
        .rst                  (rst),
        .layer_config         (layer_config),
        .weights_loaded       (weights_loaded),
        .load_active          (load_active),
        .tile_ready           (tile_ready),
        .tile_start           (tile_start),
        .layer_begin          (layer_begin),
        .source_release       (source_release),
        .tile_done            (tile_done),
        .gap_reserve          (gap_reserve),
        .feature_read         (feature_read),
        .feature_read_address (feature_read_address),
        .feature_read_lane    (feature_read_lane),
        .feature_read_buffer  (feature_read_buffer),
        .weight_read          (weight_read),
        .weight_read_address  (weight_read_address),
        .weight_read_constant (weight_read_constant),
        .weight_read_slot     (weight_read_slot),
        .weight_read_shift    (weight_read_shift),
        .weight_read_relu     (weight_read_relu),
        .operand_valid        (operand_valid),
        .operand_clear        (operand_clear),
        .operand_last         (operand_last),
        .operand_channel      (operand_channel),
        .operand_buffer       (operand_buffer),
        .operand_narrow       (operand_narrow),
        .operand_tag          (operand_tag)
    );

    // Operand stage
    operand_stage #(
        .PIXELS (PIXELS)
    ) u_operand_stage (
        .clk                  (clk_core),
        .rst                  (rst),
        .scan_en              (scan_en),
        .bank_rdata           (bank_rdata),
        .source_bank          (source_bank),
        .feature_read         (feature_read),
        .feature_read_lane    (feature_read_lane),
        .feature_read_buffer  (feature_read_buffer),
        .weight_rdata         (weight_rdata),
        .weight_read          (weight_read),
        .weight_read_constant (weight_read_constant),
        .weight_read_slot     (weight_read_slot),
        .weight_read_shift    (weight_read_shift),
        .weight_read_relu     (weight_read_relu),
        .operand_valid        (operand_valid),
        .operand_clear        (operand_clear),
        .operand_last         (operand_last),
        .operand_channel      (operand_channel),
        .operand_buffer       (operand_buffer),
        .operand_narrow       (operand_narrow),
        .operand_tag          (operand_tag),
        .feature              (feature),
        .weight               (weight),
        .tap_valid            (tap_valid),
        .acc_clear            (acc_clear),
        .pass_last            (pass_last),
        .pass_tag             (pass_tag),
        .const_bias           (const_bias),
        .const_scale          (const_scale),
        .const_shift          (const_shift),
        .const_relu           (const_relu)
    );

    // Convolution array
    conv_array #(
        .PIXELS (PIXELS)
    ) u_conv_array (
        .clk            (clk_core),
        .rst            (rst),
        .scan_en        (scan_en),
        .feature        (feature),
        .weight         (weight),
        .tap_valid      (tap_valid),
        .acc_clear      (acc_clear),
        .pass_last      (pass_last),
        .pass_tag       (pass_tag),
        .snapshot_take  (snapshot_take),
        .snapshot_valid (snapshot_valid),
        .snapshot       (snapshot),
        .snapshot_tag   (snapshot_tag)
    );

    // Requantizer
    requantizer #(
        .PIXELS (PIXELS)
    ) u_requantizer (
        .clk            (clk_core),
        .rst            (rst),
        .scan_en        (scan_en),
        .snapshot       (snapshot),
        .snapshot_take  (snapshot_take),
        .snapshot_valid (snapshot_valid),
        .snapshot_tag   (snapshot_tag),
        .const_bias     (const_bias),
        .const_scale    (const_scale),
        .const_shift    (const_shift),
        .const_relu     (const_relu),
        .result_valid   (result_valid),
        .result_data    (result_data),
        .result_pixel   (result_pixel),
        .result_half    (result_half),
        .result_tag     (result_tag)
    );

    // Writeback
    writeback #(
        .PIXELS (PIXELS)
    ) u_writeback (
        .clk               (clk_core),
        .rst               (rst),
        .scan_en           (scan_en),
        .layer_config      (layer_config),
        .result_valid      (result_valid),
        .result_data       (result_data),
        .result_pixel      (result_pixel),
        .result_half       (result_half),
        .result_tag        (result_tag),
        .writeback_write   (writeback_write),
        .writeback_address (writeback_address),
        .writeback_data    (writeback_data)
    );

    // Bank switch
    bank_switch u_bank_switch (
        .clk                  (clk_core),
        .rst                  (rst),
        .ingest_claim         (ingest_claim),
        .ingest_tile_x        (ingest_tile_x),
        .ingest_tile_y        (ingest_tile_y),
        .ingest_last_tile     (ingest_last_tile),
        .ingest_write         (ingest_write),
        .ingest_address       (ingest_address),
        .ingest_data          (ingest_data),
        .ingest_done          (ingest_done),
        .ingest_abort         (ingest_abort),
        .ingest_reserve       (ingest_reserve),
        .spare_bank           (spare_bank),
        .tile_start           (tile_start),
        .layer_begin          (layer_begin),
        .source_release       (source_release),
        .tile_done            (tile_done),
        .gap_reserve          (gap_reserve),
        .tile_ready           (tile_ready),
        .source_bank          (source_bank),
        .engine_busy          (engine_busy),
        .feature_read         (feature_read),
        .feature_read_address (feature_read_address),
        .writeback_write      (writeback_write),
        .writeback_address    (writeback_address),
        .writeback_data       (writeback_data),
        .weight_write         (weight_write),
        .weight_write_address (weight_write_address),
        .weight_write_data    (weight_write_data),
        .weight_read          (weight_read),
        .weight_read_address  (weight_read_address),
        .decode_ready         (decode_ready),
        .decode_tile_x        (decode_tile_x),
        .decode_tile_y        (decode_tile_y),
        .decode_last_tile     (decode_last_tile),
        .decode_rd_en         (decode_rd_en),
        .decode_rd_addr       (decode_rd_addr),
        .decode_rd_data       (decode_rd_data),
        .decode_done          (decode_done),
        .bank_ce              (bank_ce),
        .bank_we              (bank_we),
        .bank_addr            (bank_addr),
        .bank_wdata           (bank_wdata),
        .bank_rdata           (bank_rdata),
        .weight_ce            (weight_ce),
        .weight_we            (weight_we),
        .weight_addr          (weight_addr),
        .weight_wdata         (weight_wdata)
    );

    // Feature banks
    sram_256x128 u_feature_bank_0 (
        .clk   (clk_core),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[7:0]),
        .wdata (bank_wdata[127:0]),
        .rdata (bank_rdata[127:0])
    );

    sram_256x128 u_feature_bank_1 (
        .clk   (clk_core),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[15:8]),
        .wdata (bank_wdata[255:128]),
        .rdata (bank_rdata[255:128])
    );

    sram_256x128 u_feature_bank_2 (
        .clk   (clk_core),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[23:16]),
        .wdata (bank_wdata[383:256]),
        .rdata (bank_rdata[383:256])
    );

    sram_256x128 u_feature_bank_3 (
        .clk   (clk_core),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[31:24]),
        .wdata (bank_wdata[511:384]),
        .rdata (bank_rdata[511:384])
    );

    // Weight bank
    sram_256x128 u_weight_bank (
        .clk   (clk_core),
        .ce    (weight_ce),
        .we    (weight_we),
        .addr  (weight_addr),
        .wdata (weight_wdata),
        .rdata (weight_rdata)
    );

    // Detection decoder
    detection_decoder u_detection_decoder (
        .clk              (clk_core),
        .rst              (rst),
        .scan_en          (scan_en),
        .decode_ready     (decode_ready),
        .decode_tile_x    (decode_tile_x),
        .decode_tile_y    (decode_tile_y),
        .decode_last_tile (decode_last_tile),
        .decode_rd_en     (decode_rd_en),
        .decode_rd_addr   (decode_rd_addr),
        .decode_rd_data   (decode_rd_data),
        .decode_done      (decode_done),
        .threshold        (threshold),
        .det_valid        (det_valid),
        .det_ready        (det_ready),
        .det_class        (det_class),
        .det_x            (det_x),
        .det_y            (det_y),
        .det_width        (det_width),
        .det_height       (det_height),
        .det_score        (det_score),
        .tile_end         (tile_end),
        .tile_end_last    (tile_end_last)
    );

    // Tracker
    tracker u_tracker (
        .clk              (clk_core),
        .rst              (rst),
        .scan_en          (scan_en),
        .frame_start      (frame_start),
        .frame_camera     (frame_camera),
        .det_valid        (det_valid),
        .det_ready        (det_ready),
        .det_class        (det_class),
        .det_x            (det_x),
        .det_y            (det_y),
        .det_width        (det_width),
        .det_height       (det_height),
        .det_score        (det_score),
        .tile_end         (tile_end),
        .tile_end_last    (tile_end_last),
        .gate             (gate),
        .retire           (retire),
        .track_ce         (track_ce),
        .track_we         (track_we),
        .track_addr       (track_addr),
        .track_wdata      (track_wdata),
        .track_rdata      (track_rdata),
        .tracks_ready     (tracks_ready),
        .track_rd_en      (track_rd_en),
        .track_rd_index   (track_rd_index),
        .track_rd_data    (track_rd_data),
        .track_valid_mask (track_valid_mask)
    );

    // Track table
    sram_128x64 u_track_table (
        .clk   (clk_core),
        .ce    (track_ce),
        .we    (track_we),
        .addr  (track_addr),
        .wdata (track_wdata),
        .rdata (track_rdata)
    );

    // Map builder
    map_builder u_map_builder (
        .clk              (clk_core),
        .rst              (rst),
        .scan_en          (scan_en),
        .tracks_ready     (tracks_ready),
        .track_rd_en      (track_rd_en),
        .track_rd_index   (track_rd_index),
        .track_rd_data    (track_rd_data),
        .track_valid_mask (track_valid_mask),
        .offset           (offset),
        .budget           (budget),
        .build_write      (build_write),
        .build_addr       (build_addr),
        .build_data       (build_data),
        .map_built        (map_built)
    );

    // Offset-map port
    map_port u_map_port (
        .clk             (clk_core),
        .rst             (rst),
        .map_rd_en       (map_rd_en),
        .map_rd_addr     (map_rd_addr),
        .map_rd_data     (map_rd_data),
        .build_write     (build_write),
        .build_addr      (build_addr),
        .build_data      (build_data),
        .map_built       (map_built),
        .frame_camera    (frame_camera),
        .release_request (release_request),
        .release_seq     (release_seq),
        .map0_ce         (map0_ce),
        .map0_we         (map0_we),
        .map0_addr       (map0_addr),
        .map0_wdata      (map0_wdata),
        .map0_rdata      (map0_rdata),
        .map1_ce         (map1_ce),
        .map1_we         (map1_we),
        .map1_addr       (map1_addr),
        .map1_wdata      (map1_wdata),
        .map1_rdata      (map1_rdata),
        .map_swap        (map_swap),
        .front_seq       (front_seq),
        .front_released  (front_released),
        .back_ready      (back_ready),
        .front_camera    (front_camera)
    );

    // Offset maps
    sram_256x64 u_offset_map_0 (
        .clk   (clk_core),
        .ce    (map0_ce),
        .we    (map0_we),
        .addr  (map0_addr),
        .wdata (map0_wdata),
        .rdata (map0_rdata)
    );

    sram_256x64 u_offset_map_1 (
        .clk   (clk_core),
        .ce    (map1_ce),
        .we    (map1_we),
        .addr  (map1_addr),
        .wdata (map1_wdata),
        .rdata (map1_rdata)
    );

    // Register file
    register_file u_register_file (
        .clk                (clk_core),
        .rst                (rst),
        .cross_req          (cross_req),
        .cross_wr           (cross_wr),
        .cross_addr         (cross_addr),
        .cross_wdata        (cross_wdata),
        .cross_ack          (cross_ack),
        .cross_rdata        (cross_rdata),
        .weights_loaded     (weights_loaded),
        .weight_error       (weight_error),
        .pixel_error        (pixel_error),
        .load_active        (load_active),
        .engine_busy        (engine_busy),
        .frame_active       (frame_active),
        .map_swap           (map_swap),
        .back_ready         (back_ready),
        .front_released     (front_released),
        .front_seq          (front_seq),
        .front_camera       (front_camera),
        .release_request    (release_request),
        .release_seq        (release_seq),
        .layer_config       (layer_config),
        .weight_words       (weight_words),
        .clear_weight_error (clear_weight_error),
        .clear_pixel_error  (clear_pixel_error),
        .threshold          (threshold),
        .gate               (gate),
        .retire             (retire),
        .offset             (offset),
        .budget             (budget),
        .irq_level          (irq_level)
    );

    // Register port adapter
    register_adapter u_register_adapter (
        .clk_reg     (clk_reg),
        .rst_reg_n   (rst_reg_n),
        .rst_core_n  (rst_core_n),
        .scan_mode   (scan_mode),
        .reg_req     (reg_req),
        .reg_wr      (reg_wr),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .irq         (irq),
        .cross_req   (cross_req),
        .cross_wr    (cross_wr),
        .cross_addr  (cross_addr),
        .cross_wdata (cross_wdata),
        .cross_ack   (cross_ack),
        .cross_rdata (cross_rdata),
        .irq_level   (irq_level)
    );

    // Tie the scan outputs until the chains are stitched
    assign scan_out = 16'b0;

endmodule
