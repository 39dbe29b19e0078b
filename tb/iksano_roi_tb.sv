// Iksano-ROI testbench

`timescale 1ns / 1ps

module iksano_roi_tb;

    import sram_probe_pkg::*;

    // Register addresses
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [7:0] ADDR_ERROR_CLEAR = 8'h03;
    localparam logic [7:0] ADDR_WEIGHT_WORDS = 8'h06;
    localparam logic [7:0] ADDR_GATE = 8'h08;

    // Pipeline offsets seen at the banks
    localparam int NEXT_LAYER_OFFSET = 17;
    localparam int LATENCY_BOUND = 16;
    localparam int MAP_LATENCY = 3;

    // Reset timing in clock edges
    localparam int CORE_STOP_EDGES = 4;
    localparam int CORE_RELEASE_EDGES = 35;
    localparam int REG_BLOCK_EDGES = 4;
    localparam int CORE_RESET_MIN = 48;
    localparam int REG_RESET_MIN = 4;

    localparam real REG_PERIOD = 5.0;
    localparam int REG_TIMEOUT = 400;
    localparam int MAX_ERRORS = 10;

    // Clocks
    real core_period = 0.88889;
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever #(core_period / 2.0) clk_core = ~clk_core;
    end

    // Start the register clock at an odd phase, since the two clocks are asynchronous.
    initial begin
        #1.37;
        forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
    end

    // Ports
    logic rst_core_n = 1'b0;
    logic rst_reg_n = 1'b0;

    logic [63:0] pix_tdata = '0;
    logic pix_tvalid = 1'b0;
    wire pix_tready;
    logic pix_tlast = 1'b0;
    logic pix_tuser = 1'b0;
    logic [2:0] pix_tid = '0;

    logic [63:0] wgt_tdata = '0;
    logic wgt_tvalid = 1'b0;
    wire wgt_tready;
    logic wgt_tlast = 1'b0;

    logic map_rd_en = 1'b0;
    logic [7:0] map_rd_addr = '0;
    wire [63:0] map_rd_data;

    logic reg_req = 1'b0;
    logic reg_wr = 1'b0;
    logic [7:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire irq;

    wire [15:0] scan_out;

    iksano_roi dut (
        .*,
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (16'b0)
    );

    // Edge counters and edge times
    longint core_edge = 0;
    longint reg_edge = 0;
    realtime core_edge_time = 0;
    realtime core_step_time = 1.0;
    realtime reg_edge_time = 0;

    always @(posedge clk_core) begin
        core_edge <= core_edge + 1;
        core_step_time <= $realtime - core_edge_time;
        core_edge_time <= $realtime;
    end

    always @(posedge clk_reg) begin
        reg_edge <= reg_edge + 1;
        reg_edge_time <= $realtime;
    end

    // Errors
    int error_count = 0;
    string first_error = "";
    string test_name = "workload";

    bit finished = 1'b0;

    // Print the verdict once, since Verilator completes the time step after $finish
    function automatic void finish_bench();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        $display("%s: %0d pixel and %0d weight beats, %0d tiles, %0d layer outputs checked, %0d map answers",
                 test_name, pix_beats_accepted, wgt_beats_accepted, tiles_total, expect_checked, map_answers);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
        end
        $finish;
    endfunction

    function automatic void fail(string message);
        if (finished) begin
            return;
        end
        error_count = error_count + 1;
        if (error_count == 1) begin
            first_error = message;
        end
        $display("ERROR at core edge %0d: %s", core_edge, message);
        if (error_count >= MAX_ERRORS) begin
            finish_bench();
        end
    endfunction

    // Watchdog
    longint watchdog_edges = 2_000_000;

    always @(posedge clk_core) begin
        if (core_edge > watchdog_edges) begin
            fail($sformatf("watchdog after %0d core edges", watchdog_edges));
            finish_bench();
        end
    end

    // Core reset pin as seen at the core edges
    longint core_low_edges = 0;
    longint core_release_edge = -1000;
    bit core_ready = 1'b0;

    always @(posedge clk_core) begin
        if (rst_core_n !== 1'b1) begin
            core_low_edges <= core_low_edges + 1;
        end
        else begin
            if (core_low_edges != 0) begin
                core_release_edge <= core_edge;
            end
            core_low_edges <= 0;
        end
    end

    // True at an edge where a core reset forbids the streams to accept
    function automatic bit core_blocked();
        if (core_low_edges >= CORE_STOP_EDGES) begin
            return 1'b1;
        end
        if (rst_core_n === 1'b1 && core_low_edges != 0) begin
            return 1'b1;
        end
        return core_edge <= core_release_edge + CORE_RELEASE_EDGES;
    endfunction

    // Reset pins as seen at the register edges
    bit reg_pin_low = 1'b1;
    longint reg_fall_edge = 0;
    longint reg_rise_edge = -1000;
    bit reg_core_pin_low = 1'b1;
    longint reg_core_fall_edge = 0;
    longint reg_core_rise_edge = -1000;
    bit reg_ack_before = 1'b0;
    bit reg_req_before = 1'b0;
    bit irq_before = 1'b0;
    longint irq_rise_core_edge = -1;
    longint irq_rise_reg_edge = -1;

    // Note the register edge at which a reset pin falls or rises
    function automatic void track_reset_pin(logic pin, ref bit low, ref longint fall_edge, ref longint rise_edge);
        if (pin !== 1'b1 && !low) begin
            low = 1'b1;
            fall_edge = reg_edge;
        end
        else if (pin === 1'b1 && low) begin
            low = 1'b0;
            rise_edge = reg_edge;
        end
    endfunction

    // Register port protocol, with the windows in which a reset forbids an acknowledge
    always @(posedge clk_reg) begin
        bit adapter_blocked;
        bit core_blocked_here;
        track_reset_pin(rst_reg_n, reg_pin_low, reg_fall_edge, reg_rise_edge);
        track_reset_pin(rst_core_n, reg_core_pin_low, reg_core_fall_edge, reg_core_rise_edge);
        adapter_blocked = reg_pin_low ? reg_edge >= reg_fall_edge + REG_BLOCK_EDGES
                                      : reg_edge <= reg_rise_edge + 3;
        core_blocked_here = reg_core_pin_low ? reg_edge >= reg_core_fall_edge + REG_BLOCK_EDGES
                                             : reg_edge <= reg_core_rise_edge + 2;
        if (core_ready) begin
            // The adapter still answers during the first edges of its own reset, while the master has let go.
            // Judge a new reg_ack against reg_req at the edge that raised it, one edge before this one, because
            // a master that lowers reg_req without waiting for reg_ack may do so in between.
            if (reg_ack === 1'b1 && !reg_ack_before && reg_req_before !== 1'b1
                    && !(reg_pin_low && reg_edge < reg_fall_edge + REG_BLOCK_EDGES)) begin
                fail("reg_ack rose without a request");
            end
            if (reg_ack === 1'b1 && !reg_ack_before && core_blocked_here) begin
                fail("reg_ack rose while the core is in reset");
            end
            if (adapter_blocked && (reg_ack === 1'b1 || irq === 1'b1)) begin
                fail($sformatf("reg_ack %b, irq %b during a register reset", reg_ack, irq));
            end
            if (reg_ack === 1'bx || irq === 1'bx) begin
                fail("reg_ack or irq unknown after reset");
            end
        end
        reg_ack_before = (reg_ack === 1'b1);
        reg_req_before = (reg_req === 1'b1);
        if (irq === 1'b1 && !irq_before) begin
            irq_rise_core_edge = core_edge;
            irq_rise_reg_edge = reg_edge;
        end
        irq_before = (irq === 1'b1);
    end

    // Register port master
    bit reg_abort = 1'b0;
    longint reg_ack_core_edge = 0;
    longint reg_request_core_edge = 0;
    longint reg_request_reg_edge = 0;

    task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit acked);
        int waited;
        acked = 1'b0;
        read_data = '0;

        // Raise the request
        @(negedge clk_reg);
        reg_req = 1'b1;
        reg_wr = write;
        reg_addr = address;
        reg_wdata = data;
        reg_request_core_edge = core_edge;
        reg_request_reg_edge = reg_edge;

        // Wait for the acknowledge
        waited = 0;
        while (!reg_abort) begin
            @(posedge clk_reg);
            if (reg_abort) begin
                break;
            end
            if (reg_ack === 1'b1) begin
                acked = 1'b1;
                read_data = reg_rdata;
                reg_ack_core_edge = core_edge;
                break;
            end
            waited = waited + 1;
            if (waited > REG_TIMEOUT) begin
                fail($sformatf("no reg_ack for %s of 0x%02h", write ? "write" : "read", address));
                break;
            end
        end
        if (acked && write && read_data !== 32'b0) begin
            fail($sformatf("reg_rdata 0x%08h on a write to 0x%02h", read_data, address));
        end

        // Lower the request and wait for the acknowledge to fall
        @(negedge clk_reg);
        reg_req = 1'b0;
        waited = 0;
        while (acked && !reg_abort) begin
            @(posedge clk_reg);
            if (reg_ack !== 1'b1) begin
                break;
            end
            waited = waited + 1;
            if (waited > REG_TIMEOUT) begin
                fail($sformatf("reg_ack stuck high after 0x%02h", address));
                break;
            end
        end
        reg_wr = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        if (acked && write) begin
            note_register_write(address, data);
        end
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        bit acked;
        reg_access(1'b1, address, data, read_data, acked);
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
        bit acked;
        reg_access(1'b0, address, '0, data, acked);
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                           address, data, expected, mask));
        end
    endtask

    // Registers that the bench mirrors
    int weight_words = 0;
    logic [31:0] layer_register[3] = '{32'b0, 32'b0, 32'b0};

    function automatic void note_register_write(logic [7:0] address, logic [31:0] data);
        if (address == ADDR_WEIGHT_WORDS) begin
            weight_words = data[8:0];
        end
        if (address >= 8'h10 && address <= 8'h12) begin
            layer_register[address - 8'h10] = data;
        end
    endfunction

    // Pixel stream source
    logic [63:0] pix_queue_data[$];
    bit pix_queue_user[$];
    bit pix_queue_last[$];
    logic [2:0] pix_queue_id[$];
    int pix_gap_percent = 0;
    bit pix_pause = 1'b0;
    bit pix_taken = 1'b0;
    bit pix_presented = 1'b0;
    bit pix_force = 1'b0;

    always @(negedge clk_core) begin
        if (pix_taken) begin
            void'(pix_queue_data.pop_front());
            void'(pix_queue_user.pop_front());
            void'(pix_queue_last.pop_front());
            void'(pix_queue_id.pop_front());
            pix_taken = 1'b0;
            pix_presented = 1'b0;
        end
        if (!pix_presented) begin
            if (pix_queue_data.size() > 0 && !pix_pause && (pix_force || $urandom_range(99) >= pix_gap_percent)) begin
                pix_force = 1'b0;
                pix_tdata = pix_queue_data[0];
                pix_tuser = pix_queue_user[0];
                pix_tlast = pix_queue_last[0];
                pix_tid = pix_queue_id[0];
                pix_tvalid = 1'b1;
                pix_presented = 1'b1;
            end
            else begin
                pix_tvalid = 1'b0;
            end
        end
    end

    function automatic void pixel_push(logic [63:0] data, bit user, bit last, logic [2:0] id);
        pix_queue_data.push_back(data);
        pix_queue_user.push_back(user);
        pix_queue_last.push_back(last);
        pix_queue_id.push_back(id);
    endfunction

    function automatic void pixel_flush();
        pix_queue_data.delete();
        pix_queue_user.delete();
        pix_queue_last.delete();
        pix_queue_id.delete();
        pix_taken = 1'b0;
        pix_presented = 1'b0;
        pix_tvalid = 1'b0;
    endfunction

    // Weight stream source
    logic [63:0] wgt_queue_data[$];
    bit wgt_queue_last[$];
    int wgt_gap_percent = 0;
    bit wgt_pause = 1'b0;
    bit wgt_taken = 1'b0;
    bit wgt_presented = 1'b0;
    bit wgt_force = 1'b0;

    always @(negedge clk_core) begin
        if (wgt_taken) begin
            void'(wgt_queue_data.pop_front());
            void'(wgt_queue_last.pop_front());
            wgt_taken = 1'b0;
            wgt_presented = 1'b0;
        end
        if (!wgt_presented) begin
            if (wgt_queue_data.size() > 0 && !wgt_pause && (wgt_force || $urandom_range(99) >= wgt_gap_percent)) begin
                wgt_force = 1'b0;
                wgt_tdata = wgt_queue_data[0];
                wgt_tlast = wgt_queue_last[0];
                wgt_tvalid = 1'b1;
                wgt_presented = 1'b1;
            end
            else begin
                wgt_tvalid = 1'b0;
            end
        end
    end

    function automatic void weight_push(logic [63:0] data, bit last);
        wgt_queue_data.push_back(data);
        wgt_queue_last.push_back(last);
    endfunction

    function automatic void weight_flush();
        wgt_queue_data.delete();
        wgt_queue_last.delete();
        wgt_taken = 1'b0;
        wgt_presented = 1'b0;
        wgt_tvalid = 1'b0;
    endfunction

    // Frame and load state that the bench follows
    bit pix_discarding = 1'b1;
    int frame_beat = 0;
    bit frame_active = 1'b0;
    bit frame_all_tiles = 1'b0;
    int frame_map_writes = 0;
    logic [63:0] ingest_beats[$];
    longint pix_beats_accepted = 0;

    bit load_active = 1'b0;
    int load_beat = 0;
    logic [63:0] load_low_half = '0;
    bit weights_loaded = 1'b0;
    int weight_expect_address[$];
    logic [127:0] weight_expect_data[$];
    longint wgt_beats_accepted = 0;
    longint pix_first_edge = -1;
    longint wgt_first_edge = -1;
    longint frame_start_edge = -1;

    // Stream monitors, weights first so that a weight beat sees the frame state before this edge
    bit rules_on = 1'b1;
    bit pix_hold = 1'b0;

    always @(posedge clk_core) begin
        if (core_blocked() && (pix_tready === 1'b1 || wgt_tready === 1'b1)) begin
            fail($sformatf("stream ready while the core is in reset (pix %b, wgt %b)", pix_tready, wgt_tready));
        end
        if (core_ready && (pix_tready === 1'bx || wgt_tready === 1'bx)) begin
            fail("stream ready unknown after reset");
        end

        // Weight ready level during a frame
        if (rules_on && frame_active && !load_active && wgt_tready === 1'b1) begin
            fail("wgt_tready high during an active frame with no load in progress");
        end

        // Weight beat
        if (wgt_tvalid === 1'b1 && wgt_tready === 1'b1) begin
            wgt_taken = 1'b1;
            wgt_beats_accepted = wgt_beats_accepted + 1;
            if (wgt_first_edge < 0) begin
                wgt_first_edge = core_edge;
            end
            if (rules_on && frame_active && !load_active) begin
                fail("weight beat accepted during an active frame with no load in progress");
            end
            if (!load_active) begin
                load_active = 1'b1;
                load_beat = 0;
                weights_loaded = 1'b0;
            end
            if (load_beat[0] == 1'b0) begin
                load_low_half = wgt_tdata;
            end
            else if (load_beat / 2 < weight_words) begin
                weight_expect_address.push_back(load_beat / 2);
                weight_expect_data.push_back({wgt_tdata, load_low_half});
            end
            if (wgt_tlast) begin
                load_active = 1'b0;
                if (weight_words >= 1 && load_beat == 2 * weight_words - 1) begin
                    weights_loaded = 1'b1;
                end
            end
            load_beat = load_beat + 1;
        end

        // Pixel beat
        if (pix_tvalid === 1'b1 && pix_tready === 1'b1) begin
            pix_taken = 1'b1;
            pix_beats_accepted = pix_beats_accepted + 1;
            if (pix_first_edge < 0) begin
                pix_first_edge = core_edge;
            end
            if (pix_hold) begin
                fail("pixel beat of a further frame accepted before the maps swapped");
            end
            if (rules_on && frame_all_tiles) begin
                fail("pixel beat accepted after the frame's 84th tile and before its swap");
            end
            if (pix_tuser) begin
                frame_start_edge = core_edge;
                pix_discarding = 1'b0;
                frame_beat = 0;
                frame_active = 1'b1;
                frame_map_writes = 0;
            end
            if (!pix_discarding) begin
                ingest_beats.push_back(pix_tdata);
                frame_beat = frame_beat + 1;
                if (frame_beat == 84 * 256) begin
                    frame_all_tiles = 1'b1;
                end
            end
        end
    end

    // Offset-map port reader
    localparam int MAP_MODE_NONE = 0;
    localparam int MAP_MODE_EXACT = 1;
    localparam int MAP_MODE_SWAP = 2;

    bit map_pipe_valid[MAP_LATENCY];
    int map_pipe_address[MAP_LATENCY];
    int map_pipe_mode[MAP_LATENCY];
    logic [63:0] map_pipe_expect[MAP_LATENCY];
    int map_issue_mode = MAP_MODE_NONE;
    logic [63:0] map_issue_expect = '0;
    int map_answers = 0;

    logic [63:0] map_old[256];
    logic [63:0] map_new[256];
    int map_old_count = 0;
    int map_new_count = 0;
    bit map_stream_on = 1'b0;
    int map_stream_address = 0;

    always @(posedge clk_core) begin
        int last;
        last = MAP_LATENCY - 1;

        // Check the answer to the request of three edges ago
        if (core_ready) begin
            if (!map_pipe_valid[last]) begin
                if (map_rd_data !== 64'b0) begin
                    fail($sformatf("map_rd_data 0x%016h in a cycle that answers no request", map_rd_data));
                end
            end
            else if (map_pipe_mode[last] == MAP_MODE_EXACT) begin
                map_answers = map_answers + 1;
                if (map_rd_data !== map_pipe_expect[last]) begin
                    fail($sformatf("map word %0d reads 0x%016h, expected 0x%016h",
                                   map_pipe_address[last], map_rd_data, map_pipe_expect[last]));
                end
            end
            else if (map_pipe_mode[last] == MAP_MODE_SWAP) begin
                map_answers = map_answers + 1;
                if (map_rd_data === map_new[map_pipe_address[last]]) begin
                    map_new_count = map_new_count + 1;
                end
                else if (map_rd_data === map_old[map_pipe_address[last]] && map_new_count == 0) begin
                    map_old_count = map_old_count + 1;
                end
                else begin
                    fail($sformatf("map word %0d reads 0x%016h across the swap (old 0x%016h, new 0x%016h, %0d new answers before)",
                                   map_pipe_address[last], map_rd_data, map_old[map_pipe_address[last]],
                                   map_new[map_pipe_address[last]], map_new_count));
                end
            end
        end

        // Shift the request pipeline
        for (int stage = last; stage > 0; stage--) begin
            map_pipe_valid[stage] = map_pipe_valid[stage - 1];
            map_pipe_address[stage] = map_pipe_address[stage - 1];
            map_pipe_mode[stage] = map_pipe_mode[stage - 1];
            map_pipe_expect[stage] = map_pipe_expect[stage - 1];
        end
        map_pipe_valid[0] = (map_rd_en === 1'b1);
        map_pipe_address[0] = map_rd_addr;
        map_pipe_mode[0] = map_issue_mode;
        map_pipe_expect[0] = map_issue_expect;
    end

    // Issue one map read at the next edge
    task automatic map_issue(input int address, input int mode, input logic [63:0] expected);
        @(negedge clk_core);
        map_rd_en = 1'b1;
        map_rd_addr = address[7:0];
        map_issue_mode = mode;
        map_issue_expect = expected;
    endtask

    task automatic map_idle(input int edges);
        @(negedge clk_core);
        map_rd_en = 1'b0;
        map_rd_addr = '0;
        map_issue_mode = MAP_MODE_NONE;
        repeat (edges) @(negedge clk_core);
    endtask

    // Read the front map in one burst and compare it
    task automatic map_check(input logic [63:0] expected[256]);
        for (int address = 0; address < 256; address++) begin
            map_issue(address, MAP_MODE_EXACT, address == 255 ? 64'b0 : expected[address]);
        end
        map_idle(MAP_LATENCY + 1);
    endtask

    // Stream reads at every edge while the maps swap
    always @(negedge clk_core) begin
        if (map_stream_on) begin
            map_rd_en = 1'b1;
            map_rd_addr = map_stream_address[7:0];
            map_issue_mode = MAP_MODE_SWAP;
            map_stream_address = (map_stream_address + 37) % 255;
        end
    end

    // SRAM instances
    int feature_bank_id[4];
    int weight_bank_id = -1;
    int track_table_id = -1;
    int offset_map_id[2];

    function automatic int bank_index(int id);
        for (int bank = 0; bank < 4; bank++) begin
            if (feature_bank_id[bank] == id) begin
                return bank;
            end
        end
        return -1;
    endfunction

    // Sort instance names so that bank numbers follow the design's own names
    function automatic void find_instances();
        string names[$];
        int ids[$];
        int map_count;
        map_count = 0;
        foreach (instance_name[id]) begin
            $display("SRAM %0d: %s", id, instance_name[id]);
            if (instance_kind[id] == KIND_128X64) begin
                track_table_id = id;
            end
            else if (instance_kind[id] == KIND_256X64) begin
                if (map_count < 2) begin
                    offset_map_id[map_count] = id;
                end
                map_count = map_count + 1;
            end
            else if (instance_kind[id] == KIND_256X128) begin
                string lower;
                lower = instance_name[id].tolower();
                if (has_text(lower, "weight") || has_text(lower, "wgt")) begin
                    weight_bank_id = id;
                end
                else begin
                    names.push_back(instance_name[id]);
                    ids.push_back(id);
                end
            end
        end
        if (names.size() != 4 || weight_bank_id < 0 || track_table_id < 0 || map_count != 2) begin
            fail($sformatf("expected 4 feature banks, a weight bank, a track table and 2 maps, found %0d, %0d, %0d, %0d",
                           names.size(), weight_bank_id >= 0, track_table_id >= 0, map_count));
            return;
        end
        for (int bank = 0; bank < 4; bank++) begin
            int best;
            best = 0;
            for (int other = 1; other < names.size(); other++) begin
                if (names[other] < names[best]) begin
                    best = other;
                end
            end
            feature_bank_id[bank] = ids[best];
            names.delete(best);
            ids.delete(best);
        end
        for (int kind = 0; kind < KINDS; kind++) begin
            set_log(kind, 1'b1);
        end
    endfunction

    function automatic bit has_text(string text, string part);
        for (int start = 0; start + part.len() <= text.len(); start++) begin
            if (text.substr(start, start + part.len() - 1) == part) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Feature bank sessions
    localparam int ROLE_NONE = 0;
    localparam int ROLE_LOADED = 1;
    localparam int ROLE_OUTPUT = 2;
    localparam int ROLE_SOURCE = 3;
    localparam int ROLE_DECODE = 4;

    bit bank_writing[4];
    int bank_kind[4];
    int bank_count[4];
    int bank_role[4];
    int bank_layer[4];
    longint bank_last_write[4];
    int bank_pending_address[4][$];
    logic [127:0] bank_pending_data[4][$];
    int bank_expect_entry[4];
    int bank_expect_offset[4];

    // Expected layer outputs, in tile order, keyed by the tile's place in its frame
    int expect_tile[$];
    int expect_layer[$];
    int expect_count[$];
    int expect_offset[$];
    logic [127:0] expect_words[$];
    int expect_checked = 0;

    // Layer timing
    // Ignore SRAM accesses until the first core reset has acted
    bit probe_suspend = 1'b1;
    int tiles_started = 0;
    int tiles_done = 0;
    int tiles_total = 0;
    int layers_checked = 0;
    int latency_max = -1;
    int latency_samples = 0;
    longint layer_first_read[1:3] = '{-1, -1, -1};
    int layer_reads[1:3];
    int pattern_count = 0;
    int pattern_previous = 0;
    bit pattern_done = 1'b0;
    int layers_timed = 0;
    int pixels_found = 0;
    int cycles_per_pixel_numerator = -1;
    int cycles_per_pixel_reads = 0;

    function automatic int session_width(int kind);
        case (kind)
            0: return 16;
            1: return 14;
            2: return 12;
            default: return 10;
        endcase
    endfunction

    function automatic void bank_reset_state();
        for (int bank = 0; bank < 4; bank++) begin
            bank_writing[bank] = 1'b0;
            bank_kind[bank] = -1;
            bank_count[bank] = 0;
            bank_role[bank] = ROLE_NONE;
            bank_layer[bank] = 0;
            bank_pending_address[bank].delete();
            bank_pending_data[bank].delete();
            bank_expect_entry[bank] = -1;
        end
        expect_tile.delete();
        expect_layer.delete();
        expect_count.delete();
        expect_offset.delete();
        expect_words.delete();
        ingest_beats.delete();
        weight_expect_address.delete();
        weight_expect_data.delete();
    endfunction

    // Check one write of a classified session
    function automatic void bank_check_write(int bank, int index, int address, logic [127:0] data);
        int width;
        int expected_address;
        width = session_width(bank_kind[bank]);
        expected_address = 16 * (index / width) + index % width;
        if (address != expected_address) begin
            fail($sformatf("bank %0d write %0d of a %0dx%0d session at address %0d, expected %0d",
                           bank, index, width, width, address, expected_address));
        end
        if (bank_kind[bank] == 0) begin
            if (ingest_beats.size() == 0) begin
                fail($sformatf("bank %0d ingest write at %0d with no accepted beat left", bank, address));
            end
            else begin
                logic [63:0] beat;
                beat = ingest_beats.pop_front();
                if (data !== {64'b0, beat}) begin
                    fail($sformatf("bank %0d ingest word %0d is 0x%032h, expected 0x%032h",
                                   bank, address, data, {64'b0, beat}));
                end
            end
        end
        else if (bank_expect_entry[bank] >= 0) begin
            logic [127:0] expected;
            expected = expect_words[bank_expect_offset[bank] + index];
            if (data !== expected) begin
                fail($sformatf("tile %0d layer %0d bank %0d word %0d (pixel %0d,%0d) is 0x%032h, expected 0x%032h",
                               (tiles_started - 1) % 84, bank_kind[bank], bank, address, address % 16, address / 16,
                               data, expected));
            end
        end
    endfunction

    function automatic void expect_pop();
        void'(expect_tile.pop_front());
        void'(expect_layer.pop_front());
        void'(expect_count.pop_front());
        void'(expect_offset.pop_front());
    endfunction

    // Decide the kind of a session from the first address of its second row
    function automatic void bank_classify(int bank, int address);
        int index;
        index = bank_pending_address[bank].size() - 1;
        if (address < 16) begin
            if (index >= 16) begin
                fail($sformatf("bank %0d session writes %0d words inside row 0", bank, index + 1));
            end
            return;
        end
        case (index)
            16: bank_kind[bank] = 0;
            14: bank_kind[bank] = 1;
            12: bank_kind[bank] = 2;
            10: bank_kind[bank] = 3;
            default: begin
                fail($sformatf("bank %0d session reaches address %0d after %0d writes", bank, address, index));
                bank_kind[bank] = 3;
            end
        endcase

        // Take the expected output of this tile and layer, if the case gives it
        bank_expect_entry[bank] = -1;
        if (bank_kind[bank] != 0) begin
            int tile;
            tile = (tiles_started - 1) % 84;
            while (expect_layer.size() > 0 && (expect_tile[0] < tile || (expect_tile[0] == tile && expect_layer[0] < bank_kind[bank]))) begin
                fail($sformatf("tile %0d layer %0d output was expected but not written", expect_tile[0], expect_layer[0]));
                expect_pop();
            end
            if (expect_layer.size() > 0 && expect_tile[0] == tile && expect_layer[0] == bank_kind[bank]) begin
                if (expect_count[0] != session_width(bank_kind[bank]) ** 2) begin
                    fail($sformatf("case gives %0d words for layer %0d", expect_count[0], bank_kind[bank]));
                end
                bank_expect_entry[bank] = expect_checked;
                bank_expect_offset[bank] = expect_offset[0];
                expect_pop();
                expect_checked = expect_checked + 1;
            end
        end
        for (int pending = 0; pending < bank_pending_address[bank].size(); pending++) begin
            bank_check_write(bank, pending, bank_pending_address[bank][pending], bank_pending_data[bank][pending]);
        end
        bank_pending_address[bank].delete();
        bank_pending_data[bank].delete();
    endfunction

    function automatic void bank_write(int bank, int address, logic [127:0] data, longint stamp);
        int width;
        if (!bank_writing[bank]) begin
            if (address != 0) begin
                fail($sformatf("bank %0d write session starts at address %0d", bank, address));
            end
            if (bank_role[bank] == ROLE_LOADED) begin
                fail($sformatf("bank %0d written while it holds a tile that has not started", bank));
            end
            bank_writing[bank] = 1'b1;
            bank_kind[bank] = -1;
            bank_count[bank] = 0;
            bank_role[bank] = ROLE_NONE;
        end
        if (bank_kind[bank] < 0) begin
            bank_pending_address[bank].push_back(address);
            bank_pending_data[bank].push_back(data);
            bank_classify(bank, address);
        end
        else begin
            bank_check_write(bank, bank_count[bank], address, data);
        end
        bank_count[bank] = bank_count[bank] + 1;
        bank_last_write[bank] = stamp;
        if (bank_kind[bank] >= 0) begin
            width = session_width(bank_kind[bank]);
            if (bank_count[bank] == width * width) begin
                bank_writing[bank] = 1'b0;
                if (bank_kind[bank] == 0) begin
                    bank_role[bank] = ROLE_LOADED;
                end
                else begin
                    bank_role[bank] = ROLE_OUTPUT;
                    bank_layer[bank] = bank_kind[bank];
                    layers_checked = layers_checked + 1;
                    if (bank_kind[bank] == 3) begin
                        tiles_done = tiles_done + 1;
                        tiles_total = tiles_total + 1;
                    end
                end
            end
        end
    endfunction

    // Accumulate cycles that the schedule gives a layer with a square output of the given width
    function automatic int layer_cycles(int layer, int width);
        int c_in;
        int c_out;
        int passes;
        int groups;
        int step;
        c_in = layer_register[layer - 1][4:0] + 1;
        c_out = layer_register[layer - 1][9:5] + 1;
        passes = c_out > 4 ? (c_out + 7) / 8 : 1;
        groups = (width * width + pixels_found - 1) / pixels_found;
        step = c_in > pixels_found ? c_in : pixels_found;
        return groups * passes * 9 * step;
    endfunction

    function automatic void layer_start(int layer, int bank, longint stamp);
        layer_first_read[layer] = stamp;
        layer_reads[layer] = 0;
        pattern_count = 0;
        pattern_done = 1'b0;
        if (layer == 1) begin
            layer_first_read[2] = -1;
            layer_first_read[3] = -1;
            tiles_started = tiles_started + 1;
            if (load_active) begin
                fail($sformatf("tile %0d starts during a weight load", tiles_started - 1));
            end
            if (!weights_loaded) begin
                fail($sformatf("tile %0d starts without a complete weight load", tiles_started - 1));
            end
            return;
        end

        // Latency of the previous layer
        begin
            int latency;
            latency = int'(bank_last_write[bank] - (stamp - NEXT_LAYER_OFFSET));
            latency_samples = latency_samples + 1;
            if (latency > latency_max) begin
                latency_max = latency;
            end
            if (latency > LATENCY_BOUND) begin
                fail($sformatf("layer %0d last word written %0d cycles after its last accumulate", layer - 1, latency));
            end
        end

        // Duration of the previous layer against the schedule
        if (pixels_found > 0 && layer_first_read[layer - 1] >= 0) begin
            int measured;
            int expected;
            measured = int'((stamp - NEXT_LAYER_OFFSET) - (layer_first_read[layer - 1] + pixels_found + 4) + 1);
            expected = layer_cycles(layer - 1, layer == 2 ? 14 : 12);
            layers_timed = layers_timed + 1;
            if (measured != expected) begin
                fail($sformatf("tile %0d layer %0d took %0d accumulate cycles, the schedule gives %0d",
                               (tiles_started - 1) % 84, layer - 1, measured, expected));
            end
            if (layer == 3 && layer_register[1][9:0] == 10'h1EF && cycles_per_pixel_numerator < 0) begin
                cycles_per_pixel_numerator = measured;
                cycles_per_pixel_reads = layer_reads[2];
            end
        end
    endfunction

    function automatic void bank_read(int bank, int address, longint stamp);
        if (bank_writing[bank]) begin
            fail($sformatf("bank %0d read at %0d during its write session", bank, address));
            return;
        end
        case (bank_role[bank])
            ROLE_LOADED: begin
                bank_role[bank] = ROLE_SOURCE;
                bank_layer[bank] = 1;
                layer_start(1, bank, stamp);
            end
            ROLE_OUTPUT: begin
                if (bank_layer[bank] == 3) begin
                    bank_role[bank] = ROLE_DECODE;
                end
                else begin
                    bank_role[bank] = ROLE_SOURCE;
                    bank_layer[bank] = bank_layer[bank] + 1;
                    layer_start(bank_layer[bank], bank, stamp);
                end
            end
            ROLE_NONE: begin
                fail($sformatf("bank %0d read at %0d while it holds no data", bank, address));
            end
            default: begin
            end
        endcase

        // Count the pixel lanes: the first tap step reads pixels 0 to PIXELS - 1, the next one starts again at 1
        if (bank_role[bank] == ROLE_SOURCE) begin
            layer_reads[bank_layer[bank]] = layer_reads[bank_layer[bank]] + 1;
            if (!pattern_done) begin
                if (pattern_count > 0 && address <= pattern_previous) begin
                    pattern_done = 1'b1;
                    if (pixels_found == 0) begin
                        pixels_found = pattern_count;
                    end
                    else if (pattern_count != pixels_found) begin
                        fail($sformatf("layer %0d reads %0d pixels in its first tap step, earlier layers %0d",
                                       bank_layer[bank], pattern_count, pixels_found));
                    end
                end
                pattern_previous = address;
                pattern_count = pattern_count + 1;
            end
        end
    endfunction

    // Track table as written
    logic [63:0] track_shadow[128];

    // Weight bank writes against the weight stream
    function automatic void weight_bank_write(int address, logic [127:0] data);
        if (weight_expect_address.size() == 0) begin
            fail($sformatf("weight bank write at %0d with no weight beat pair pending", address));
            return;
        end
        if (address != weight_expect_address[0] || data !== weight_expect_data[0]) begin
            fail($sformatf("weight word %0d is 0x%032h, expected word %0d 0x%032h", address, data,
                           weight_expect_address[0], weight_expect_data[0]));
        end
        void'(weight_expect_address.pop_front());
        void'(weight_expect_data.pop_front());
    endfunction

    // Builder writes of the back map, for resets placed against a swap
    longint build_edges[$];
    longint map_write_last = -1;
    longint previous_build_edges[$];
    int builds_done = 0;

    function automatic void map_build_note(longint stamp);
        build_edges.push_back(stamp);
        if (build_edges.size() == 255) begin
            previous_build_edges = build_edges;
            build_edges.delete();
            builds_done = builds_done + 1;
        end
    endfunction

    // SRAM probe monitor
    always @(negedge clk_core) begin
        longint stamp;
        stamp = core_edge - 1;
        while (log_id.size() > 0) begin
            int id;
            int bank;
            id = log_id[0];
            if ((id == offset_map_id[0] || id == offset_map_id[1]) && log_write[0]) begin
                map_write_last = stamp;
            end
            if (!probe_suspend && rules_on) begin
                bank = bank_index(id);
                if (bank >= 0) begin
                    if (log_write[0]) begin
                        bank_write(bank, log_address[0], log_data[0], stamp);
                    end
                    else begin
                        bank_read(bank, log_address[0], stamp);
                    end
                end
                else if (id == weight_bank_id) begin
                    if (log_write[0]) begin
                        weight_bank_write(log_address[0], log_data[0]);
                    end
                end
                else if (id == track_table_id) begin
                    if (log_write[0]) begin
                        track_shadow[log_address[0] % 128] = log_data[0][63:0];
                    end
                end
                else if (id == offset_map_id[0] || id == offset_map_id[1]) begin
                    if (log_write[0]) begin
                        map_build_note(stamp);
                        frame_map_writes = frame_map_writes + 1;
                        if (frame_all_tiles && frame_map_writes == 255) begin
                            frame_all_tiles = 1'b0;
                        end
                    end
                end
            end
            pop_record();
        end
    end

    // Frame end: the last map write lower-bounds the swap
    always @(negedge clk_core) begin
        if (frame_active && !frame_all_tiles && frame_beat == 84 * 256 && frame_map_writes >= 255) begin
            frame_active = 1'b0;
        end
    end

    // Reset drivers
    function automatic void bench_core_reset_state();
        pix_discarding = 1'b1;
        frame_beat = 0;
        frame_active = 1'b0;
        frame_all_tiles = 1'b0;
        frame_map_writes = 0;
        load_active = 1'b0;
        load_beat = 0;
        weights_loaded = 1'b0;
        weight_words = 0;
        layer_register = '{32'b0, 32'b0, 32'b0};
        tiles_started = 0;
        tiles_done = 0;
        build_edges.delete();
        pix_first_edge = -1;
        wgt_first_edge = -1;
        bank_reset_state();
    endfunction

    // Hold rst_core_n low for a number of core edges, starting between two edges
    longint core_rise_edge = 0;
    longint core_fall_edge = 0;

    task automatic core_reset(input int core_edges, input bit flush);
        longint start_reg_edge;
        @(negedge clk_core);
        #(core_period * ($urandom_range(10, 40) / 100.0));
        rst_core_n = 1'b0;
        core_fall_edge = core_edge;
        probe_suspend = 1'b1;
        start_reg_edge = reg_edge;
        if (flush) begin
            pixel_flush();
            weight_flush();
        end
        repeat (core_edges) @(posedge clk_core);
        start_reg_edge = reg_edge;
        while (reg_edge - start_reg_edge < REG_RESET_MIN + 1) begin
            @(posedge clk_core);
        end
        #(core_period * ($urandom_range(10, 40) / 100.0));

        // The cleared pending flag must have reached irq before the reset ends
        if (core_ready && irq !== 1'b0) begin
            fail($sformatf("irq is %b at the end of a core reset", irq));
        end
        rst_core_n = 1'b1;
        core_rise_edge = core_edge;

        // Forget the bench's view of the engine once the design has been reset
        fork
            begin
                repeat (3) @(posedge clk_core);
                bench_core_reset_state();
                probe_suspend = 1'b0;
            end
        join_none
    endtask

    // Hold rst_reg_n low for a number of register edges
    task automatic reg_reset(input int reg_edges);
        @(negedge clk_reg);
        #($urandom_range(5, 20) / 10.0);
        rst_reg_n = 1'b0;
        reg_abort = 1'b1;
        reg_req = 1'b0;
        repeat (reg_edges) @(posedge clk_reg);
        #($urandom_range(5, 20) / 10.0);
        rst_reg_n = 1'b1;
        reg_abort = 1'b0;
    endtask

    task automatic both_reset(input int core_edges, input int reg_edges);
        fork
            core_reset(core_edges, 1'b1);
            reg_reset(reg_edges);
        join
    endtask

    // Wait until the streams accept again after a core reset
    task automatic wait_core_ready();
        repeat (2) @(posedge clk_core);
        while (core_edge <= core_release_edge + CORE_RELEASE_EDGES || rst_core_n !== 1'b1) begin
            @(posedge clk_core);
        end
    endtask

    // Stream readiness after a core reset
    always @(posedge clk_core) begin
        if (core_release_edge >= 0 && core_edge == core_release_edge + CORE_RELEASE_EDGES + 1 && rst_core_n === 1'b1) begin
            if (pix_tready !== 1'b1 || wgt_tready !== 1'b1) begin
                fail($sformatf("streams not ready %0d edges after the core reset ends (pix %b, wgt %b)",
                               CORE_RELEASE_EDGES + 1, pix_tready, wgt_tready));
            end
        end
    end

    // Case file interpreter
    int case_file = 0;
    logic [63:0] frame_pixels[54][96];
    int frame_camera = 0;

    task automatic queue_tiles(input int first, input int count);
        for (int tile = first; tile < first + count; tile++) begin
            int tx;
            int ty;
            tx = tile % 12;
            ty = tile / 12;
            for (int j = 0; j < 16; j++) begin
                for (int i = 0; i < 16; i++) begin
                    int x;
                    int y;
                    x = 8 * tx - 4 + i;
                    y = 8 * ty - 4 + j;
                    pixel_push((x >= 0 && x < 96 && y >= 0 && y < 54) ? frame_pixels[y][x] : 64'b0,
                               tile == 0 && i == 0 && j == 0, i == 15 && j == 15, frame_camera[2:0]);
                end
            end
        end
    endtask

    function automatic int read_int();
        int value;
        if ($fscanf(case_file, "%d", value) != 1) begin
            fail("case file: expected a number");
        end
        return value;
    endfunction

    function automatic logic [127:0] read_hex();
        logic [127:0] value;
        if ($fscanf(case_file, "%h", value) != 1) begin
            fail("case file: expected a hex word");
        end
        return value;
    endfunction

    function automatic void read_map(ref logic [63:0] words[256]);
        for (int address = 0; address < 255; address++) begin
            words[address] = read_hex();
        end
    endfunction

    task automatic wait_edges(input int edges);
        repeat (edges) @(posedge clk_core);
    endtask

    // Wait until a register matches, polling every few hundred core cycles
    task automatic poll_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input int timeout_edges);
        logic [31:0] data;
        longint start;
        start = core_edge;
        while (1) begin
            reg_read(address, data);
            if ((data & mask) === (expected & mask)) begin
                break;
            end
            if (core_edge - start > timeout_edges) begin
                fail($sformatf("register 0x%02h still 0x%08h after %0d edges, waiting for 0x%08h under 0x%08h",
                               address, data, timeout_edges, expected, mask));
                break;
            end
            wait_edges(200);
        end
    endtask

    task automatic wait_streams(input int timeout_edges);
        longint start;
        start = core_edge;
        while (pix_queue_data.size() > 0 || wgt_queue_data.size() > 0) begin
            @(posedge clk_core);
            if (core_edge - start > timeout_edges) begin
                fail($sformatf("streams not drained after %0d edges (%0d pixel and %0d weight beats left)",
                               timeout_edges, pix_queue_data.size(), wgt_queue_data.size()));
                break;
            end
        end
    endtask

    task automatic wait_tiles(input int count, input int timeout_edges);
        longint start;
        start = core_edge;
        while (tiles_done < count) begin
            @(posedge clk_core);
            if (core_edge - start > timeout_edges) begin
                fail($sformatf("%0d tiles done after %0d edges, waiting for %0d", tiles_done, timeout_edges, count));
                break;
            end
        end
    endtask

    function automatic bit expected_session_open();
        for (int bank = 0; bank < 4; bank++) begin
            if (bank_writing[bank] && (bank_kind[bank] < 0 || bank_expect_entry[bank] >= 0)) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Wait until every expected layer output has been written
    task automatic wait_expected(input int timeout_edges);
        longint start;
        start = core_edge;
        while (expect_layer.size() > 0 || (expected_session_open() && expect_checked > 0)) begin
            @(posedge clk_core);
            if (core_edge - start > timeout_edges) begin
                fail($sformatf("%0d expected layer outputs not written after %0d edges", expect_layer.size(),
                               timeout_edges));
                break;
            end
        end
    endtask

    // Wait for the interrupt level, which crosses two synchronizers
    task automatic irq_expect(input bit level);
        int waited;
        waited = 0;
        while (irq !== level) begin
            @(posedge clk_reg);
            waited = waited + 1;
            if (waited > 12) begin
                fail($sformatf("irq is %b, expected %b", irq, level));
                break;
            end
        end
    endtask

    // The interrupt must keep its level for a number of register edges
    task automatic irq_hold(input bit level, input int edges);
        repeat (edges) begin
            @(posedge clk_reg);
            if (irq !== level) begin
                fail($sformatf("irq is %b, expected it to stay %b", irq, level));
                break;
            end
        end
    endtask

    // Guard the interrupt level at every register edge while the case clears one of its terms
    bit irq_guard_on = 1'b0;
    bit irq_guard_level = 1'b0;
    int irq_guard_edges = 0;

    always @(posedge clk_reg) begin
        if (irq_guard_on) begin
            irq_guard_edges = irq_guard_edges + 1;
            if (irq !== irq_guard_level) begin
                fail($sformatf("irq is %b at a guarded register edge, expected %b", irq, irq_guard_level));
            end
        end
    end

    task automatic irq_guard_start(input bit level);
        irq_expect(level);
        irq_guard_level = level;
        irq_guard_edges = 0;
        irq_guard_on = 1'b1;
    endtask

    task automatic irq_guard_stop();
        irq_guard_on = 1'b0;
        $display("%s: edge %0d: irq held at %b over %0d register edges", test_name, core_edge, irq_guard_level,
                 irq_guard_edges);
    endtask

    // Register reset alone: irq is low during it and shows the core's level again after it
    task automatic irq_register_reset(input bit level);
        reg_reset(REG_RESET_MIN);
        repeat (7) @(posedge clk_reg);
        if (irq !== level) begin
            fail($sformatf("irq is %b six register cycles after a register reset, expected %b", irq, level));
        end
    endtask

    // Judge an access of GATE that a reset met, repeating it when the reset cut it
    task automatic handshake_outcome(input string kind, input int phase, input bit write, input logic [31:0] value,
                                     input logic [31:0] read_data, input bit acked);
        logic [31:0] expected;
        logic [31:0] gate;
        logic [31:0] repeated_data;
        bit repeated_ack;
        bit early;

        // Decide the outcome from when the acknowledge came
        early = acked && (kind == "reg" || reg_ack_core_edge < core_rise_edge);
        if (kind == "core" && !acked) begin
            fail($sformatf("core reset at handshake cycle %0d lost the request", phase));
        end
        if (!acked) begin
            reg_access(write, ADDR_GATE, value, repeated_data, repeated_ack);
        end
        if (kind == "reg") begin
            expected = write ? value : 32'h11;
        end
        else begin
            expected = write ? (early ? 32'h0 : value) : 32'h0;
        end
        if (!write) begin
            logic [31:0] read_expected;
            read_expected = (kind == "reg" || early) ? 32'h11 : 32'h0;
            if (read_data !== read_expected && acked) begin
                fail($sformatf("%s reset at handshake cycle %0d: read of GATE gave 0x%0h, expected 0x%0h",
                               kind, phase, read_data, read_expected));
            end
            if (!acked && repeated_data !== read_expected) begin
                fail($sformatf("%s reset at handshake cycle %0d: repeated read of GATE gave 0x%0h, expected 0x%0h",
                               kind, phase, repeated_data, read_expected));
            end
        end
        wait_core_ready();
        reg_read(ADDR_GATE, gate);
        if (gate !== expected) begin
            fail($sformatf("%s reset at handshake cycle %0d of a %s: GATE is 0x%0h, expected 0x%0h",
                           kind, phase, write ? "write" : "read", gate, expected));
        end
    endtask

    task automatic start_reset(input string kind, input bit flush);
        if (kind == "reg") begin
            reg_reset(REG_RESET_MIN);
        end
        else if (kind == "core") begin
            core_reset(CORE_RESET_MIN, flush);
        end
        else begin
            both_reset(CORE_RESET_MIN, REG_RESET_MIN);
        end
    endtask

    // Access GATE and start a reset against it. The request rises after lead register cycles, and the reset
    // starts after the given register edges and delay.
    task automatic handshake_trial(input string kind, input int phase, input bit write, input logic [31:0] value,
                                   input int lead, input int reset_edges, input real reset_delay);
        logic [31:0] read_data;
        bit acked;
        wait_core_ready();
        reg_write(ADDR_GATE, 32'h11);
        fork
            begin
                if (lead > 0) begin
                    @(negedge clk_reg);
                    repeat (lead - 1) @(negedge clk_reg);
                end
                reg_access(write, ADDR_GATE, value, read_data, acked);
            end
            begin
                @(negedge clk_reg);
                repeat (reset_edges) @(posedge clk_reg);
                if (reset_delay > 0.0) begin
                    #(reset_delay);
                end
                start_reset(kind, 1'b0);
            end
        join
        handshake_outcome(kind, phase, write, value, read_data, acked);
    endtask

    // Reset in each register cycle of a handshake, for a write and a read of GATE
    task automatic handshake_sweep(input string kind, input int phases);
        for (int phase = 0; phase < phases; phase++) begin
            for (int write = 1; write >= 0; write--) begin
                handshake_trial(kind, phase, write[0], 32'h40 + phase, 0, phase, 0.0);
            end
        end
        core_reset(CORE_RESET_MIN, 1'b1);
        wait_core_ready();
    endtask

    // Reset in each core cycle around a handshake. The reset pin falls in the core cycle that starts the given
    // number of core periods after the request rises, so that the core's delayed reset lands on every core
    // cycle of the handshake for offsets near minus the reset delay.
    task automatic handshake_core_sweep(input string kind, input int first, input int last);
        int lead;
        longint span;
        lead = int'((-first + 2) * core_period / REG_PERIOD) + 1;

        // Measure one undisturbed access
        begin
            logic [31:0] read_data;
            bit acked;
            longint start;
            wait_core_ready();
            reg_access(1'b0, ADDR_GATE, '0, read_data, acked);
            span = core_edge - reg_request_core_edge;
            $display("%s: edge %0d: a read of GATE spans %0d core edges from reg_req rising to reg_ack falling",
                     test_name, core_edge, span);
        end

        for (int offset = first; offset <= last; offset++) begin
            for (int write = 1; write >= 0; write--) begin
                handshake_trial(kind, offset, write[0], 32'h80 + offset - first, lead, 0,
                                lead * REG_PERIOD + (offset - 1) * core_period);
            end
        end
        $display("%s: edge %0d: %s reset dropped at core offsets %0d to %0d of a handshake", test_name, core_edge, kind,
                 first, last);
        core_reset(CORE_RESET_MIN, 1'b1);
        wait_core_ready();
    endtask

    // Register reset in each register cycle of the interrupt crossing, with the pending flag set and the level
    // raised by a write of CONTROL
    task automatic irq_crossing_sweep();
        logic [31:0] read_data;
        bit acked;
        int crossing;

        // Measure the register edges from the request to irq
        reg_write(8'h01, 32'h0);
        irq_expect(1'b0);
        reg_access(1'b1, 8'h01, 32'h1, read_data, acked);
        irq_expect(1'b1);
        crossing = int'(irq_rise_reg_edge - reg_request_reg_edge);
        $display("%s: edge %0d: irq rises %0d register edges after the request that sets CONTROL", test_name,
                 core_edge, crossing);

        for (int phase = 0; phase <= crossing + 1; phase++) begin
            reg_write(8'h01, 32'h0);
            irq_expect(1'b0);
            repeat (2) @(posedge clk_reg);
            fork
                reg_access(1'b1, 8'h01, 32'h1, read_data, acked);
                begin
                    @(negedge clk_reg);
                    repeat (phase) @(posedge clk_reg);
                    reg_reset(REG_RESET_MIN);
                end
            join

            // A write that reached the core shows on irq within four edges of the reset's end
            if (acked) begin
                wait_reg_release(5);
                if (irq !== 1'b1) begin
                    fail($sformatf("irq is %b five register edges after a register reset at crossing cycle %0d",
                                   irq, phase));
                end
            end
            else begin
                reg_write(8'h01, 32'h1);
            end
            irq_expect(1'b1);
            reg_expect(8'h01, 32'h1, 32'hFFFFFFFF);
        end
        $display("%s: edge %0d: register reset started at %0d register cycles of the irq crossing", test_name,
                 core_edge, crossing + 2);
    endtask

    // Start a reset against the swap that the next complete map build makes. The pin falls in the core cycle
    // after the swap edge plus the offset. Earlier offsets need a previous build of the same timing, from which
    // the swap edge is predicted off an earlier write of the build.
    task automatic swap_reset(input string kind, input int offset);
        int trigger;
        longint swap_predicted;
        longint target;
        int done_before;
        trigger = 254;
        if (offset < 0) begin
            if (previous_build_edges.size() != 255) begin
                fail("swap_reset: a negative offset needs a previous map build");
                return;
            end
            while (trigger > 0 && previous_build_edges[trigger] > previous_build_edges[254] + 1 + offset - 2) begin
                trigger = trigger - 1;
            end
        end

        // Wait for the trigger write of this build
        done_before = builds_done;
        while (builds_done == done_before && build_edges.size() <= trigger) begin
            @(posedge clk_core);
        end
        if (builds_done != done_before) begin
            swap_predicted = previous_build_edges[254] + 1;
        end
        else if (offset < 0) begin
            swap_predicted = build_edges[trigger] + (previous_build_edges[254] - previous_build_edges[trigger]) + 1;
        end
        else begin
            swap_predicted = build_edges[trigger] + 1;
        end
        target = swap_predicted + offset;
        while (core_edge < target) begin
            @(posedge clk_core);
        end
        $display("%s: edge %0d: %s reset against the swap predicted at edge %0d, offset %0d", test_name, core_edge,
                 kind, swap_predicted, offset);
        irq_rise_core_edge = -1;
        start_reset(kind, 1'b1);
        $display("%s: edge %0d: last map write at edge %0d, irq %s", test_name, core_edge, map_write_last,
                 irq_rise_core_edge >= 0 ? $sformatf("rose at edge %0d", irq_rise_core_edge) : "stayed low");
    endtask

    // Core reset swept over the crossing of a swap's pending flag to irq
    localparam int CORE_RESET_ACTS = 35;
    localparam int SWAP_DELAY_MAX = 40;

    longint swap_frame_cycles = -1;
    int swap_mark = 0;
    string swap_order = "";
    int swap_delay = 0;
    bit swap_settled = 1'b0;
    int swap_rises = 0;
    int swap_edges_passed[$];
    realtime swap_since_edge[$];
    realtime swap_until_edge[$];

    bit irq_watch = 1'b0;
    realtime irq_watch_edge[$];
    bit irq_watch_level[$];

    // Sample irq in the middle of each register cycle, keyed by the edge that set it
    always @(negedge clk_reg) begin
        if (irq_watch) begin
            irq_watch_edge.push_back($realtime - REG_PERIOD / 2.0);
            irq_watch_level.push_back(irq === 1'b1);
        end
    end

    function automatic realtime cycle_start_time(longint cycle);
        return core_edge_time + (cycle - core_edge) * core_step_time;
    endfunction

    function automatic realtime reg_edge_after(realtime moment);
        longint count;
        count = longint'($floor((moment - reg_edge_time) / REG_PERIOD)) + 1;
        return reg_edge_time + count * REG_PERIOD;
    endfunction

    // Wait for the core edge that starts a cycle
    task automatic wait_cycle(input longint cycle);
        while (core_edge < cycle - 1) begin
            @(negedge clk_core);
        end
        @(posedge clk_core);
    endtask

    // Take the frame timing from the reference frame and mark the start of the repeated steps
    task automatic swap_sweep_start(input string order);
        if (order != "reg_first" && order != "core_first") begin
            fail($sformatf("swap_sweep: unknown order '%s'", order));
            return;
        end
        if (frame_start_edge < 0 || map_write_last <= frame_start_edge) begin
            fail("swap_sweep: no reference frame was run");
            return;
        end
        swap_order = order;
        swap_frame_cycles = map_write_last - frame_start_edge;
        swap_delay = 0;
        swap_settled = 1'b0;
        swap_rises = 0;
        swap_edges_passed.delete();
        swap_since_edge.delete();
        swap_until_edge.delete();
        swap_mark = $ftell(case_file);
        $display("%s: edge %0d: the reference frame wrote its last map word %0d cycles after its first beat", test_name,
                 core_edge, swap_frame_cycles);
    endtask

    // One step: a frame whose swap meets clk_reg in the chosen order, and a core reset that acts swap_delay
    // cycles after the swap cycle
    task automatic swap_sweep_step();
        longint first_cycle;
        longint swap_cycle;
        longint pin_cycle;
        realtime best_gap;
        realtime set_time;
        realtime clear_time;
        realtime rise_time;
        realtime fall_time;
        realtime first_reg_edge;
        int rises;
        int high_before_clear;
        bit level_before;
        string irq_text;
        string order_text;

        // Choose the first cycle of the frame
        @(negedge clk_core);
        best_gap = REG_PERIOD;
        first_cycle = -1;
        for (longint start = core_edge + 2; start < core_edge + 52; start++) begin
            realtime flag_time;
            realtime gap;
            flag_time = cycle_start_time(start + swap_frame_cycles + 2);
            if (swap_order == "reg_first") begin
                gap = flag_time - (reg_edge_after(flag_time) - REG_PERIOD);
            end
            else begin
                gap = reg_edge_after(flag_time + core_step_time) - (flag_time + core_step_time);
            end
            if (gap < best_gap) begin
                best_gap = gap;
                first_cycle = start;
            end
        end
        swap_cycle = first_cycle + swap_frame_cycles + 1;
        pin_cycle = swap_cycle + swap_delay - CORE_RESET_ACTS;

        // Queue the frame so that its first beat is offered in that cycle
        wait_cycle(first_cycle);
        #(core_step_time / 4.0);
        irq_watch_edge.delete();
        irq_watch_level.delete();
        irq_watch = 1'b1;
        queue_tiles(0, 84);

        // Drop rst_core_n in the cycle that puts the delayed reset swap_delay cycles after the swap
        wait_cycle(pin_cycle);
        if (frame_start_edge != first_cycle) begin
            fail($sformatf("swap sweep step %0d: frame started in cycle %0d, expected %0d", swap_delay,
                           frame_start_edge, first_cycle));
        end
        core_reset(CORE_RESET_MIN, 1'b1);
        irq_watch = 1'b0;
        if (core_fall_edge != pin_cycle) begin
            fail($sformatf("swap sweep step %0d: rst_core_n fell in cycle %0d, expected %0d", swap_delay,
                           core_fall_edge, pin_cycle));
        end
        if (map_write_last != swap_cycle - 1) begin
            fail($sformatf("swap sweep step %0d: last map write in cycle %0d, expected %0d", swap_delay,
                           map_write_last, swap_cycle - 1));
        end

        // The pending flag is set at the end of the swap cycle and cleared at the end of the reset's first cycle
        set_time = cycle_start_time(swap_cycle + 1);
        clear_time = cycle_start_time(core_fall_edge + CORE_RESET_ACTS + 1);

        // Judge irq against the pending flag's set and clear
        rises = 0;
        high_before_clear = 0;
        level_before = 1'b0;
        rise_time = -1;
        fall_time = -1;
        foreach (irq_watch_edge[index]) begin
            realtime moment;
            moment = irq_watch_edge[index];
            if (irq_watch_level[index]) begin
                if (!level_before) begin
                    rises = rises + 1;
                    rise_time = moment;
                end
                if (moment <= set_time) begin
                    fail($sformatf("swap sweep step %0d: irq high %0.3f ns before the swap sets the pending flag",
                                   swap_delay, set_time - moment));
                end
                if (moment > clear_time + REG_RESET_MIN * REG_PERIOD) begin
                    fail($sformatf("swap sweep step %0d: irq high %0.3f ns after the core reset cleared the pending flag",
                                   swap_delay, moment - clear_time));
                end
                if (moment < clear_time) begin
                    high_before_clear = high_before_clear + 1;
                end
            end
            else if (level_before) begin
                fall_time = moment;
            end
            level_before = irq_watch_level[index];
        end
        if (rises > 1) begin
            fail($sformatf("swap sweep step %0d: irq rose %0d times", swap_delay, rises));
        end
        if (clear_time - set_time >= REG_RESET_MIN * REG_PERIOD
                && (rise_time < 0 || rise_time > set_time + REG_RESET_MIN * REG_PERIOD)) begin
            fail($sformatf("swap sweep step %0d: the pending flag was set for %0.3f ns and irq did not follow it",
                           swap_delay, clear_time - set_time));
        end
        swap_rises = swap_rises + (rises > 0);
        swap_settled = high_before_clear >= 2;

        // Note where the clear fell among the register edges of the crossing
        first_reg_edge = reg_edge_after(set_time);
        swap_edges_passed.push_back(clear_time > first_reg_edge ? int'($floor((clear_time - first_reg_edge) / REG_PERIOD)) + 1 : 0);
        swap_since_edge.push_back(clear_time - (reg_edge_after(clear_time) - REG_PERIOD));
        swap_until_edge.push_back(reg_edge_after(clear_time) - clear_time);
        order_text = "after the next core edge";
        if (swap_order == "reg_first") begin
            order_text = "before the flag is set";
        end
        if (rises == 0) begin
            irq_text = "irq stayed low";
        end
        else begin
            irq_text = $sformatf("irq rose at %0.3f ns and fell at %0.3f ns", rise_time - set_time, fall_time - set_time);
        end
        $display("%s: edge %0d: step %0d: swap cycle %0d, clk_reg edge %0.3f ns %s; reset acts in cycle %0d, clears at %0.3f ns, %0.3f ns after clk_reg edge %0d; %s",
                 test_name, core_edge, swap_delay, swap_cycle, best_gap, order_text, core_fall_edge + CORE_RESET_ACTS,
                 clear_time - set_time, swap_since_edge[$],
                 swap_edges_passed[$], irq_text);
    endtask

    // Repeat the step one cycle later until irq had risen and settled before the reset cleared the flag
    task automatic swap_sweep_next();
        int last_edge;
        if (!swap_settled && swap_delay < SWAP_DELAY_MAX && !finished) begin
            swap_delay = swap_delay + 1;
            void'($fseek(case_file, swap_mark, 0));
            return;
        end
        if (!swap_settled) begin
            fail($sformatf("swap sweep: irq had not settled %0d cycles after the swap", swap_delay));
            return;
        end

        // Every register edge of the crossing must have met a clear in the core cycle before it and in the one after
        last_edge = swap_edges_passed[$];
        for (int edge_index = 1; edge_index <= last_edge; edge_index++) begin
            bit met_before;
            bit met_after;
            met_before = 1'b0;
            met_after = 1'b0;
            foreach (swap_edges_passed[step]) begin
                if (swap_edges_passed[step] == edge_index - 1 && swap_until_edge[step] < core_step_time) begin
                    met_before = 1'b1;
                end
                if (swap_edges_passed[step] == edge_index && swap_since_edge[step] < core_step_time) begin
                    met_after = 1'b1;
                end
            end
            if (!met_before || !met_after) begin
                fail($sformatf("swap sweep: clk_reg edge %0d of the crossing lacks a clear %s it", edge_index,
                               met_before ? "after" : "before"));
            end
        end
        $display("%s: edge %0d: core reset in each of cycles 0 to %0d after the swap, irq rose in %0d steps; clk_reg edges 1 to %0d of the crossing each met by a clear in the core cycle before and in the one after",
                 test_name, core_edge, swap_delay, swap_rises, last_edge);
    endtask

    // Wait until the given number of register edges have passed since rst_reg_n rose
    task automatic wait_reg_release(input int edges);
        @(posedge clk_reg);
        @(negedge clk_reg);
        while (reg_edge < reg_rise_edge + edges) begin
            @(posedge clk_reg);
        end
    endtask

    // Save every register, to compare after a register reset
    logic [31:0] saved_register[8'h14];

    task automatic registers_save();
        for (int address = 0; address < 8'h14; address++) begin
            reg_read(8'(address), saved_register[address]);
        end
    endtask

    // Compare every register with the saved values, and irq with the level of the saved flags and enables.
    // Tiles that run may still move the busy flag.
    task automatic registers_same();
        bit level;
        level = (saved_register[8'h02][3] & saved_register[8'h01][0])
              | ((saved_register[8'h02][1] | saved_register[8'h02][2]) & saved_register[8'h01][1]);
        wait_reg_release(5);
        if (irq !== level) begin
            fail($sformatf("irq is %b after a register reset, STATUS 0x%08h and CONTROL 0x%08h", irq,
                           saved_register[8'h02], saved_register[8'h01]));
        end
        for (int address = 0; address < 8'h14; address++) begin
            logic [31:0] mask;
            mask = address == 8'h02 ? 32'hFFF7FFFF : 32'hFFFFFFFF;
            reg_expect(8'(address), saved_register[address], mask);
        end
        $display("%s: edge %0d: 20 registers and irq (%b) kept across the register reset", test_name, core_edge,
                 level);
    endtask

    // Registers that a write can change
    function automatic bit read_write_register(logic [7:0] address);
        return address == 8'h01 || (address >= 8'h06 && address <= 8'h0B) || (address >= 8'h10 && address <= 8'h12);
    endfunction

    // Hold rst_reg_n low for the minimum length, starting after a delay
    task automatic reg_reset_after(input realtime delay);
        #(delay);
        rst_reg_n = 1'b0;
        repeat (REG_RESET_MIN) @(posedge clk_reg);
        #1.0;
        rst_reg_n = 1'b1;
    endtask

    // Register reset against the command fields of a request. The master raises the request just after a
    // register edge, and from the next edge on drives reg_req low with a write of another register, as a
    // master reset with the block may do. The core may perform the request that was made or nothing, so
    // only the request's own write may change a register.
    task automatic request_reset_trial(input bit write, input logic [7:0] address, input logic [31:0] value,
                                       input int quarter, input logic [7:0] pin_address,
                                       input logic [31:0] pin_value, output bit performed);
        realtime delay;
        string kind;
        string outcome;
        int changed;
        int restore[$];
        delay = quarter * REG_PERIOD / 4.0;

        // Raise the request
        @(posedge clk_reg);
        #0.1;
        reg_req = 1'b1;
        reg_wr = write;
        reg_addr = address;
        reg_wdata = write ? value : 32'h0;

        // Start the reset and change the command pins at the next edge
        fork
            begin
                reg_reset_after(delay);
            end
            begin
                @(posedge clk_reg);
                #0.1;
                reg_req = 1'b0;
                reg_wr = 1'b1;
                reg_addr = pin_address;
                reg_wdata = pin_value;
            end
        join
        reg_wr = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;

        // Compare every register with its value before the request
        kind = "read";
        if (write) begin
            kind = "write";
        end
        performed = 1'b0;
        changed = 0;
        for (int index = 0; index < 8'h14; index++) begin
            logic [31:0] data;
            reg_read(8'(index), data);
            if (write && 8'(index) == address && data === value) begin
                performed = 1'b1;
            end
            else if (data !== saved_register[index]) begin
                changed = changed + 1;
                fail($sformatf("register reset %0.2f ns into a %s of 0x%02h: register 0x%02h reads 0x%08h, expected 0x%08h%s",
                               delay, kind, address, index, data, saved_register[index],
                               write && 8'(index) == address ? $sformatf(" or 0x%08h", value) : ""));
            end
            if (data !== saved_register[index] && read_write_register(8'(index))) begin
                restore.push_back(index);
            end
        end
        if (changed != 0) begin
            outcome = $sformatf("%0d of 20 registers changed", changed);
        end
        else if (performed) begin
            outcome = "the write performed, the other 19 registers kept";
        end
        else begin
            outcome = "20 registers kept";
        end
        $display("%s: edge %0d: register reset %0.2f ns into a %s of 0x%02h, %s", test_name, core_edge, delay, kind,
                 address, outcome);

        // Put back what the trial changed, so that each trial starts from the same values
        foreach (restore[entry]) begin
            reg_write(8'(restore[entry]), saved_register[restore[entry]]);
        end
    endtask

    // The reset starts in each quarter of the first two register cycles of a read and of a write
    task automatic request_reset_sweep(input logic [7:0] read_address, input logic [7:0] write_address,
                                       input logic [31:0] write_value, input logic [7:0] pin_address,
                                       input logic [31:0] pin_value);
        int performed_count;
        wait_core_ready();
        registers_save();
        if (saved_register[write_address] === write_value || saved_register[pin_address] === pin_value) begin
            fail("request_reset: the written values must differ from the registers' own");
        end

        performed_count = 0;
        for (int write = 0; write <= 1; write++) begin
            for (int quarter = 0; quarter < 8; quarter++) begin
                bit performed;
                request_reset_trial(write[0], write ? write_address : read_address, write_value, quarter,
                                    pin_address, pin_value, performed);
                performed_count = performed_count + performed;
            end
        end
        $display("%s: edge %0d: register reset in 8 quarters of a read of 0x%02h and a write of 0x%02h with a write of 0x%02h driven, the write performed in %0d of 8",
                 test_name, core_edge, read_address, write_address, pin_address, performed_count);
    endtask

    // Register reset while the master still holds a read that has been acknowledged. The master is not reset
    // with the block, so it keeps reg_req and the command up for the whole hold, ignores reg_ack while
    // rst_reg_n is low, and after lowering reg_req waits for reg_ack low before its next access. The held
    // read may be performed and acknowledged again while it is held, but that acknowledge must not reach the
    // read and the write that follow. The write goes first in odd quarters, so that both can meet it.
    task automatic held_reset_trial(input int hold, input int quarter, input logic [7:0] held_address,
                                    input logic [7:0] read_address, input logic [7:0] write_address,
                                    input logic [31:0] write_value, output bit repeated);
        realtime delay;
        string trial;
        int waited;
        delay = 0.1 + quarter * REG_PERIOD / 4.0;
        trial = $sformatf("read of 0x%02h held %0d cycles, reset %0.2f ns after reg_ack", held_address, hold, delay);
        repeated = 1'b0;

        // Read the held register
        @(negedge clk_reg);
        reg_req = 1'b1;
        reg_wr = 1'b0;
        reg_addr = held_address;
        reg_wdata = '0;
        waited = 0;
        do begin
            @(posedge clk_reg);
            waited = waited + 1;
        end while (reg_ack !== 1'b1 && waited <= REG_TIMEOUT);
        if (reg_ack !== 1'b1) begin
            fail($sformatf("no reg_ack for the read of 0x%02h to hold", held_address));
        end
        else if (reg_rdata !== saved_register[held_address]) begin
            fail($sformatf("held read of 0x%02h gave 0x%08h, expected 0x%08h", held_address, reg_rdata,
                           saved_register[held_address]));
        end

        // Reset in the given quarter of the hold, while the master keeps the request up
        fork
            begin
                reg_reset_after(delay);
            end
            begin
                bit ack_before;
                ack_before = 1'b1;
                for (int edges = 1; edges <= hold + REG_TIMEOUT; edges++) begin
                    @(posedge clk_reg);

                    // Count a new reg_ack after the reset as a repeat of the held read
                    if (rst_reg_n === 1'b1 && reg_ack === 1'b1 && !ack_before) begin
                        repeated = 1'b1;
                        if (reg_rdata !== saved_register[held_address]) begin
                            fail($sformatf("%s: the repeat gave 0x%08h, expected 0x%08h", trial, reg_rdata,
                                           saved_register[held_address]));
                        end
                    end
                    ack_before = (reg_ack === 1'b1 || rst_reg_n !== 1'b1);

                    // Lower the request after the hold, then wait for reg_ack low with the reset released
                    if (edges == hold) begin
                        @(negedge clk_reg);
                        reg_req = 1'b0;
                        reg_addr = '0;
                    end
                    else if (edges > hold && rst_reg_n === 1'b1 && reg_ack === 1'b0) begin
                        break;
                    end
                end
                if (reg_ack !== 1'b0) begin
                    fail($sformatf("%s: reg_ack stuck high", trial));
                end
            end
        join

        // Read another register, and write one and read it back
        if (quarter % 2 == 0) begin
            held_reset_read(read_address, trial);
            held_reset_write(write_address, write_value, trial);
        end
        else begin
            held_reset_write(write_address, write_value, trial);
            held_reset_read(read_address, trial);
        end
    endtask

    task automatic held_reset_read(input logic [7:0] address, input string trial);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== saved_register[address]) begin
            fail($sformatf("%s: the next read of 0x%02h gave 0x%08h, expected 0x%08h", trial, address, data,
                           saved_register[address]));
        end
    endtask

    // Write a register, read it back, and put back its value, so that each trial starts alike
    task automatic held_reset_write(input logic [7:0] address, input logic [31:0] value, input string trial);
        logic [31:0] data;
        reg_write(address, value);
        reg_read(address, data);
        if (data !== value) begin
            fail($sformatf("%s: 0x%02h reads 0x%08h after the next write of 0x%08h", trial, address, data, value));
        end
        if (data !== saved_register[address]) begin
            reg_write(address, saved_register[address]);
        end
    endtask

    // The reset starts in each quarter register cycle from the acknowledge of the held read to the fall of
    // reg_req, for each hold from first to last register cycles
    task automatic held_reset_sweep(input int first, input int last, input logic [7:0] held_address,
                                    input logic [7:0] read_address, input logic [7:0] write_address,
                                    input logic [31:0] write_value);
        int trials;
        int repeats;
        wait_core_ready();
        registers_save();
        if (saved_register[held_address] === saved_register[read_address]
                || saved_register[write_address] === write_value) begin
            fail("held_reset: the registers and the written value must differ");
        end

        trials = 0;
        repeats = 0;
        for (int hold = first; hold <= last; hold++) begin
            int hold_repeats;
            hold_repeats = 0;
            for (int quarter = 0; quarter < 4 * hold + 2; quarter++) begin
                bit repeated;
                held_reset_trial(hold, quarter, held_address, read_address, write_address, write_value, repeated);
                hold_repeats = hold_repeats + repeated;
            end
            trials = trials + 4 * hold + 2;
            repeats = repeats + hold_repeats;
            $display("%s: edge %0d: read of 0x%02h held %0d register cycles after reg_ack, register reset in %0d quarters, the read acknowledged again in %0d",
                     test_name, core_edge, held_address, hold, 4 * hold + 2, hold_repeats);
        end
        $display("%s: edge %0d: %0d register resets across a held read of 0x%02h, %0d repeats acknowledged while held, each followed by a read of 0x%02h and a write of 0x%02h read back",
                 test_name, core_edge, trials, held_address, repeats, read_address, write_address);
    endtask

    // Beats offered at every edge after a core reset are taken at the first edge at which the streams are ready
    task automatic first_beats(input bit pixel, input bit weight);
        longint ready_edge;
        repeat (2) @(posedge clk_core);
        ready_edge = core_release_edge + CORE_RELEASE_EDGES + 1;
        while (core_edge <= ready_edge + 1) begin
            @(posedge clk_core);
        end
        if (pixel && pix_first_edge != ready_edge) begin
            fail($sformatf("first pixel beat after the core reset taken at edge %0d, expected %0d", pix_first_edge,
                           ready_edge));
        end
        if (weight && wgt_first_edge != ready_edge) begin
            fail($sformatf("first weight beat after the core reset taken at edge %0d, expected %0d", wgt_first_edge,
                           ready_edge));
        end
        $display("%s: edge %0d: first beats after the core reset at edges %0d (pixel) and %0d (weight), ready at %0d",
                 test_name, core_edge, pix_first_edge, wgt_first_edge, ready_edge);
    endtask

    // Clear the pixel error while framing errors keep arriving
    task automatic clear_race(input int trials);
        for (int trial = 0; trial < trials; trial++) begin
            logic [31:0] status;
            int beats_left;

            // Queue beats with pix_tuser and pix_tlast, each one a framing error
            for (int beat = 0; beat < 200; beat++) begin
                pixel_push(64'(beat), 1'b1, 1'b1, 3'b0);
            end
            wait_edges(10 + trial);

            // Stop the beats at the first core edge that shows reg_ack. The write was performed before its
            // acknowledge, so the beat taken at that edge is a newer error and must leave the flag set.
            beats_left = 0;
            fork
                reg_write(ADDR_ERROR_CLEAR, 32'h4);
                begin
                    do begin
                        @(posedge clk_core);
                    end while (reg_ack !== 1'b1);
                    @(negedge clk_core);
                    beats_left = pix_queue_data.size();
                    pixel_flush();
                end
            join
            if (beats_left == 0) begin
                fail("framing error beats ran out before the ERROR_CLEAR acknowledge");
            end
            reg_read(ADDR_STATUS, status);
            if (status[2] !== 1'b1) begin
                fail($sformatf("trial %0d: a framing error after the ERROR_CLEAR acknowledge left the pixel error clear",
                               trial));
            end

            // Clear it again with no beat behind the write
            reg_write(ADDR_ERROR_CLEAR, 32'h4);
            reg_read(ADDR_STATUS, status);
            if (status[2] !== 1'b0) begin
                fail($sformatf("trial %0d: pixel error still set after a quiet ERROR_CLEAR", trial));
            end
        end
        $display("%s: edge %0d: %0d ERROR_CLEAR writes raced framing errors", test_name, core_edge, trials);
    endtask

    // Clear the pixel error with the error interrupt enabled while a framing error arrives in every core cycle.
    // The new error wins over the clear, so neither the flag nor irq may drop.
    task automatic error_race(input int trials);
        for (int trial = 0; trial < trials; trial++) begin
            logic [31:0] status;
            longint refused;
            bit done;

            // Keep a framing error beat offered at every edge until the write is acknowledged
            for (int beat = 0; beat < 600; beat++) begin
                pixel_push(64'(beat), 1'b1, 1'b1, 3'b0);
            end
            irq_guard_start(1'b1);

            // Step the request through the register edges in which the two clocks repeat their phase (8 at
            // 888.89 ps, 4 at 800 ps). A flag that the clear dropped for one core cycle reaches irq only where a
            // register edge samples that cycle, and one of the phases puts an edge there.
            do begin
                @(posedge clk_reg);
            end while (reg_edge % 8 != trial % 8);

            refused = 0;
            done = 1'b0;
            fork
                begin
                    reg_write(ADDR_ERROR_CLEAR, 32'h4);
                end
                begin
                    while (reg_req !== 1'b1) begin
                        @(posedge clk_core);
                    end
                    while (reg_ack !== 1'b1) begin
                        @(posedge clk_core);
                        if (pix_tvalid !== 1'b1 || pix_tready !== 1'b1) begin
                            refused = refused + 1;
                        end
                    end
                    @(negedge clk_core);
                    pixel_flush();
                    done = 1'b1;
                end
            join
            if (!done || refused != 0) begin
                fail($sformatf("trial %0d: %0d core edges without a framing error beat during the ERROR_CLEAR", trial,
                               refused));
            end

            // The flag stays set, and irq with it
            irq_hold(1'b1, 8);
            reg_read(8'h02, status);
            if (status[2] !== 1'b1) begin
                fail($sformatf("trial %0d: a framing error in the cycle of the ERROR_CLEAR left the pixel error clear",
                               trial));
            end
            irq_guard_stop();

            // A clear with no beat behind it drops the error term
            reg_write(ADDR_ERROR_CLEAR, 32'h4);
            irq_expect(1'b0);
        end
        $display("%s: edge %0d: %0d ERROR_CLEAR writes met a framing error in every core cycle", test_name, core_edge,
                 trials);
    endtask

    // Drive every port at random, to leave the design in an arbitrary state
    task automatic random_traffic(input int seed, input int edges);
        longint stop;
        void'($urandom(seed));
        stop = core_edge + edges;
        for (int beat = 0; beat < edges / 2; beat++) begin
            logic [63:0] data;
            bit user;
            bit last;
            data = {$urandom, $urandom};
            user = $urandom_range(99) < 2;
            last = $urandom_range(99) < 2;
            pixel_push(data, user, last, 3'($urandom_range(7)));
        end
        for (int beat = 0; beat < edges / 4; beat++) begin
            logic [63:0] data;
            data = {$urandom, $urandom};
            weight_push(data, $urandom_range(99) < 4);
        end
        fork
            begin
                while (core_edge < stop) begin
                    logic [31:0] data;
                    bit acked;
                    reg_access(1'($urandom_range(1)), 8'($urandom_range(8'h14)), $urandom, data, acked);
                end
            end
            begin
                while (core_edge < stop) begin
                    if ($urandom_range(3) == 0) begin
                        map_issue($urandom_range(255), MAP_MODE_NONE, 64'b0);
                    end
                    else begin
                        map_idle(0);
                    end
                end
                map_idle(0);
            end
        join
    endtask

    // Random traffic with a register reset of the minimum length at a random register edge inside it
    task automatic random_register_reset(input int seed, input int edges);
        int delay;
        void'($urandom(seed));
        delay = $urandom_range(edges / 4, 3 * edges / 4);
        fork
            random_traffic(seed, edges);
            begin
                wait_edges(delay);
                $display("%s: edge %0d: register reset inside random traffic", test_name, core_edge);
                reg_reset(REG_RESET_MIN);
            end
        join
    endtask

    task automatic print_figures();
        real cycles_per_pixel;
        if (pixels_found == 0 || cycles_per_pixel_numerator < 0) begin
            fail("no 16-to-16 layer was measured");
            return;
        end
        cycles_per_pixel = cycles_per_pixel_numerator / 144.0;
        $display("%s: 16-to-16 layer: %0d accumulate cycles, %0d source reads, %0d pixels per group, %0d layers timed",
                 test_name, cycles_per_pixel_numerator, cycles_per_pixel_reads, pixels_found, layers_timed);
        $display("FIGURE cycles_per_pixel %0.3f", cycles_per_pixel);
        $display("FIGURE pixels_parallel %0d", pixels_found);
        $display("FIGURE requant_latency_cycles %0d", latency_max);
        if (latency_samples == 0) begin
            fail("no layer boundary was measured");
        end
    endtask

    task automatic run_command(input string command);
        string text;
        case (command)
            "#": begin
                void'($fgets(text, case_file));
            end
            "log": begin
                void'($fgets(text, case_file));
                $write("%s: edge %0d:%s", test_name, core_edge, text);
            end
            "watchdog": begin
                watchdog_edges = read_int();
            end
            "wr": begin
                logic [7:0] address;
                logic [31:0] data;
                address = read_hex();
                data = read_hex();
                reg_write(address, data);
            end
            "rd": begin
                logic [7:0] address;
                logic [31:0] data;
                logic [31:0] mask;
                address = read_hex();
                data = read_hex();
                mask = read_hex();
                reg_expect(address, data, mask);
            end
            "poll": begin
                logic [7:0] address;
                logic [31:0] data;
                logic [31:0] mask;
                int timeout;
                address = read_hex();
                data = read_hex();
                mask = read_hex();
                timeout = read_int();
                poll_register(address, data, mask, timeout);
            end
            "weights": begin
                int words;
                int last;
                words = read_int();
                last = read_int();
                for (int word = 0; word < words; word++) begin
                    logic [127:0] value;
                    value = read_hex();
                    for (int half = 0; half < 2; half++) begin
                        if (2 * word + half <= last) begin
                            weight_push(half ? value[127:64] : value[63:0], 2 * word + half == last);
                        end
                    end
                end
                for (int beat = 2 * words; beat <= last; beat++) begin
                    weight_push(64'b0, beat == last);
                end
            end
            "frame": begin
                int count;
                logic [63:0] background;
                frame_camera = read_int();
                count = read_int();
                background = read_hex();
                foreach (frame_pixels[y, x]) begin
                    frame_pixels[y][x] = background;
                end
                for (int pixel = 0; pixel < count; pixel++) begin
                    int y;
                    int x;
                    y = read_int();
                    x = read_int();
                    frame_pixels[y][x] = read_hex();
                end
            end
            "tiles": begin
                int first;
                int count;
                first = read_int();
                count = read_int();
                queue_tiles(first, count);
            end
            "gaps": begin
                pix_gap_percent = read_int();
                wgt_gap_percent = read_int();
            end
            "sync": begin
                wait_streams(read_int());
            end
            "expect": begin
                int tile;
                int layer;
                int count;
                tile = read_int();
                layer = read_int();
                count = read_int();
                expect_tile.push_back(tile);
                expect_layer.push_back(layer);
                expect_count.push_back(count);
                expect_offset.push_back(expect_words.size());
                for (int word = 0; word < count; word++) begin
                    expect_words.push_back(read_hex());
                end
            end
            "beat": begin
                logic [63:0] data;
                bit user;
                data = read_hex();
                user = read_int() != 0;
                pixel_push(data, user, read_int() != 0, frame_camera[2:0]);
            end
            "together": begin
                pix_force = 1'b1;
                wgt_force = 1'b1;
            end
            "ppause": begin
                pix_pause = read_int() != 0;
            end
            "wpause": begin
                wgt_pause = read_int() != 0;
            end
            "pflush": begin
                pixel_flush();
            end
            "wflush": begin
                weight_flush();
            end
            "pix_hold": begin
                pix_hold = read_int() != 0;
            end
            "monitor": begin
                rules_on = read_int() != 0;
            end
            "esync": begin
                wait_expected(read_int());
            end
            "tiles_done": begin
                int count;
                count = read_int();
                wait_tiles(count, read_int());
            end
            "map": begin
                logic [63:0] expected[256];
                read_map(expected);
                expected[255] = '0;
                map_check(expected);
            end
            "map_stream_start": begin
                read_map(map_old);
                read_map(map_new);
                map_old_count = 0;
                map_new_count = 0;
                @(negedge clk_core);
                map_stream_on = 1'b1;
            end
            "map_stream_stop": begin
                int old_minimum;
                int new_minimum;
                old_minimum = read_int();
                new_minimum = read_int();
                @(negedge clk_core);
                map_stream_on = 1'b0;
                map_idle(MAP_LATENCY + 1);
                $display("%s: %0d reads from the old map, then %0d from the new one", test_name, map_old_count,
                         map_new_count);
                if (map_old_count < old_minimum || map_new_count < new_minimum) begin
                    fail($sformatf("%0d old and %0d new map answers, expected at least %0d and %0d", map_old_count,
                                   map_new_count, old_minimum, new_minimum));
                end
            end
            "map_zero": begin
                int edges;
                edges = read_int();
                for (int edge_index = 0; edge_index < edges; edge_index++) begin
                    map_issue(edge_index % 256, MAP_MODE_EXACT, 64'b0);
                end
                map_idle(MAP_LATENCY + 1);
            end
            "tracks": begin
                int camera;
                int count;
                camera = read_int();
                count = read_int();
                $display("%s: edge %0d: %0d tracks of camera %0d, %0d track table writes so far", test_name, core_edge,
                         count, camera, write_count[track_table_id]);
                for (int track = 0; track < count; track++) begin
                    int index;
                    logic [63:0] word;
                    index = read_int();
                    word = read_hex();
                    if (track_shadow[16 * camera + index] !== word) begin
                        fail($sformatf("camera %0d track %0d is 0x%016h, expected 0x%016h", camera, index,
                                       track_shadow[16 * camera + index], word));
                    end
                end
            end
            "cycles": begin
                wait_edges(read_int());
            end
            "core_reset": begin
                int edges;
                edges = read_int();
                core_reset(edges, read_int() != 0);
            end
            "reg_reset": begin
                reg_reset(read_int());
            end
            "both_reset": begin
                int core_edges;
                core_edges = read_int();
                both_reset(core_edges, read_int());
            end
            "sweep": begin
                string kind;
                void'($fscanf(case_file, "%s", kind));
                handshake_sweep(kind, read_int());
            end
            "sweep_core": begin
                string kind;
                int first;
                void'($fscanf(case_file, "%s", kind));
                first = read_int();
                handshake_core_sweep(kind, first, read_int());
            end
            "irq_sweep": begin
                irq_crossing_sweep();
            end
            "swap_sweep": begin
                string order;
                void'($fscanf(case_file, "%s", order));
                swap_sweep_start(order);
            end
            "swap_step": begin
                swap_sweep_step();
            end
            "swap_next": begin
                swap_sweep_next();
            end
            "swap_reset": begin
                string kind;
                void'($fscanf(case_file, "%s", kind));
                swap_reset(kind, read_int());
            end
            "random_reg_reset": begin
                int seed;
                seed = read_int();
                random_register_reset(seed, read_int());
            end
            "registers_save": begin
                registers_save();
            end
            "registers_same": begin
                registers_same();
            end
            "request_reset": begin
                logic [7:0] read_address;
                logic [7:0] write_address;
                logic [31:0] write_value;
                logic [7:0] pin_address;
                read_address = read_hex();
                write_address = read_hex();
                write_value = read_hex();
                pin_address = read_hex();
                request_reset_sweep(read_address, write_address, write_value, pin_address, read_hex());
            end
            "held_reset": begin
                int first;
                int last;
                logic [7:0] held_address;
                logic [7:0] read_address;
                logic [7:0] write_address;
                first = read_int();
                last = read_int();
                held_address = read_hex();
                read_address = read_hex();
                write_address = read_hex();
                held_reset_sweep(first, last, held_address, read_address, write_address, read_hex());
            end
            "first_beats": begin
                int pixel;
                pixel = read_int();
                first_beats(pixel != 0, read_int() != 0);
            end
            "random_traffic": begin
                int seed;
                seed = read_int();
                random_traffic(seed, read_int());
            end
            "irq": begin
                irq_expect(read_int() != 0);
            end
            "clear_race": begin
                clear_race(read_int());
            end
            "irq_hold": begin
                int level;
                level = read_int();
                irq_hold(level != 0, read_int());
            end
            "irq_guard": begin
                irq_guard_start(read_int() != 0);
            end
            "irq_unguard": begin
                irq_guard_stop();
            end
            "error_race": begin
                error_race(read_int());
            end
            "irq_reg_reset": begin
                irq_register_reset(read_int() != 0);
            end
            "ready": begin
                wait_core_ready();
            end
            "figures": begin
                print_figures();
            end
            "end": begin
                finish_bench();
            end
            default: begin
                fail($sformatf("case file: unknown command '%s'", command));
                finish_bench();
            end
        endcase
    endtask

    // Main sequence
    initial begin : main
        string path;
        string command;
        void'($value$plusargs("test=%s", test_name));
        begin
            int seed;
            if ($value$plusargs("seed=%d", seed)) begin
                void'($urandom(seed));
            end
        end
        path = {"tests/cases/", test_name, ".txt"};
        case_file = $fopen(path, "r");
        if (case_file == 0) begin
            fail($sformatf("cannot open %s", path));
            finish_bench();
        end
        $display("%s: reading %s", test_name, path);

        // Find the macros
        #1;
        find_instances();
        bank_reset_state();

        // Reset both sides
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        repeat (CORE_RESET_MIN) @(posedge clk_core);
        repeat (REG_RESET_MIN + 1) @(posedge clk_reg);
        rst_reg_n = 1'b1;
        #0.31;
        rst_core_n = 1'b1;
        wait_core_ready();
        probe_suspend = 1'b0;
        core_ready = 1'b1;
        $display("%s: out of reset at core edge %0d", test_name, core_edge);

        // Run the commands
        while (!finished) begin
            if ($fscanf(case_file, "%s", command) != 1) begin
                break;
            end
            run_command(command);
        end
        finish_bench();
    end

endmodule
