// Register crossing audit bench

`timescale 1ps/1ps

module xreg_tb;

    // Settings from plusargs
    integer core_period;
    integer reg_period;
    integer transactions;
    integer seed;
    integer slow_max;
    integer abandon_percent;
    integer reset_gap_min;
    integer reset_gap_max;
    integer reg_reset_percent;
    integer junk;
    integer verbose;
    integer abandon_after;
    integer reset_mode;
    integer meta;
    integer ignore_ack_in_reset;
    integer trace_from;
    integer trace_to;

    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_reg_n = 1'b0;

    reg        reg_req = 1'b0;
    reg        reg_wr = 1'b0;
    reg [7:0]  reg_addr = 8'd0;
    reg [31:0] reg_wdata = 32'd0;
    wire       reg_ack;
    wire [31:0] reg_rdata;
    wire       irq;

    // Crossing wires, adapter side and core side, with a skew of their own
    wire        a_cross_req;
    wire        a_cross_wr;
    wire [7:0]  a_cross_addr;
    wire [31:0] a_cross_wdata;
    wire        c_cross_ack;
    wire [31:0] c_cross_rdata;
    wire        c_irq_level;
    reg         c_cross_req = 1'b0;
    reg         c_cross_wr = 1'b0;
    reg  [7:0]  c_cross_addr = 8'd0;
    reg  [31:0] c_cross_wdata = 32'd0;
    reg         a_cross_ack = 1'b0;
    reg  [31:0] a_cross_rdata = 32'd0;
    reg         a_irq_level = 1'b0;
    reg         a_rst_core_n = 1'b0;
    reg         c_rst_core_n = 1'b0;

    integer delay_req;
    integer delay_fields;
    integer delay_ack;
    integer delay_rdata;
    integer delay_reset_reg;
    integer delay_reset_core;

    always @(a_cross_req) c_cross_req <= #(delay_req) a_cross_req;
    always @(a_cross_wr) c_cross_wr <= #(delay_fields) a_cross_wr;
    always @(a_cross_addr) c_cross_addr <= #(delay_fields) a_cross_addr;
    always @(a_cross_wdata) c_cross_wdata <= #(delay_fields) a_cross_wdata;
    always @(c_cross_ack) a_cross_ack <= #(delay_ack) c_cross_ack;
    always @(c_cross_rdata) a_cross_rdata <= #(delay_rdata) c_cross_rdata;
    always @(c_irq_level) a_irq_level <= #(delay_ack) c_irq_level;
    always @(rst_core_n) a_rst_core_n <= #(delay_reset_reg) rst_core_n;
    always @(rst_core_n) c_rst_core_n <= #(delay_reset_core) rst_core_n;

    wire stop;
    wire rst;
    reg  weight_error_in = 1'b0;

    core_reset u_core_reset (
        .clk        (clk_core),
        .rst_core_n (c_rst_core_n),
        .scan_mode  (1'b0),
        .stop       (stop),
        .rst        (rst)
    );

    register_file u_rf (
        .clk                (clk_core),
        .rst                (rst),
        .cross_req          (c_cross_req),
        .cross_wr           (c_cross_wr),
        .cross_addr         (c_cross_addr),
        .cross_wdata        (c_cross_wdata),
        .cross_ack          (c_cross_ack),
        .cross_rdata        (c_cross_rdata),
        .weights_loaded     (1'b0),
        .weight_error       (weight_error_in),
        .pixel_error        (1'b0),
        .load_active        (1'b0),
        .engine_busy        (1'b0),
        .frame_active       (1'b0),
        .map_swap           (1'b0),
        .back_ready         (1'b0),
        .front_released     (1'b1),
        .front_seq          (8'd0),
        .front_camera       (3'd0),
        .release_request    (),
        .release_seq        (),
        .layer_config       (),
        .weight_words       (),
        .clear_weight_error (),
        .clear_pixel_error  (),
        .threshold          (),
        .gate               (),
        .retire             (),
        .offset             (),
        .budget             (),
        .irq_level          (c_irq_level)
    );

    register_adapter u_ra (
        .clk_reg     (clk_reg),
        .rst_reg_n   (rst_reg_n),
        .rst_core_n  (a_rst_core_n),
        .scan_mode   (1'b0),
        .reg_req     (reg_req),
        .reg_wr      (reg_wr),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .irq         (irq),
        .cross_req   (a_cross_req),
        .cross_wr    (a_cross_wr),
        .cross_addr  (a_cross_addr),
        .cross_wdata (a_cross_wdata),
        .cross_ack   (a_cross_ack),
        .cross_rdata (a_cross_rdata),
        .irq_level   (a_irq_level)
    );

    integer rng_state = 1;

    function [31:0] urand();
        urand = $random(rng_state);
    endfunction

    // Clocks
    initial begin
        #1;
        #(core_period / 3);
        forever begin
            #(core_period / 2) clk_core = ~clk_core;
            #(core_period - core_period / 2) clk_core = ~clk_core;
        end
    end

    initial begin
        #1;
        #(reg_period / 7);
        forever begin
            #(reg_period / 2) clk_reg = ~clk_reg;
            #(reg_period - reg_period / 2) clk_reg = ~clk_reg;
        end
    end

    // Transaction records
    localparam MAX_T = 200000;
    reg        t_wr [0:MAX_T-1];
    reg [7:0]  t_addr [0:MAX_T-1];
    reg [31:0] t_wdata [0:MAX_T-1];
    reg        t_presented [0:MAX_T-1];
    reg        t_acked [0:MAX_T-1];
    reg        t_abandoned [0:MAX_T-1];
    integer    t_performs [0:MAX_T-1];
    time       t_last_perform [0:MAX_T-1];
    time       t_ack_time [0:MAX_T-1];
    integer    t_reset_mark [0:MAX_T-1];
    integer    reset_count = 0;
    integer    reset_count_half_ago = 0;
    integer    request_reset_mark = 0;

    integer failures = 0;
    integer current = -1;
    integer performs_total = 0;
    integer acks_total = 0;
    integer duplicates_after_reset = 0;
    integer abandons = 0;
    integer reg_resets = 0;
    integer core_resets = 0;
    integer last_perform_k = -1;
    reg [31:0] last_perform_data = 32'd0;
    time last_reset_start = 0;
    time last_reset_end = 0;
    reg checking = 1'b0;

    task fail(input [8*64-1:0] what, input integer k);
        begin
            failures = failures + 1;
            if (failures <= 20) begin
                $display("FAIL %0t ps: %0s (transaction %0d)", $time, what, k);
            end
        end
    endtask

    // Register shadow, updated where the core performs a write
    reg [1:0]  s_control;
    reg [8:0]  s_weight_words;
    reg [15:0] s_threshold;
    reg [7:0]  s_gate;
    reg [3:0]  s_retire;
    reg [15:0] s_offset;
    reg [11:0] s_budget;
    reg [31:0] s_layer [0:2];

    task shadow_reset;
        begin
            s_control = 0;
            s_weight_words = 0;
            s_threshold = 0;
            s_gate = 0;
            s_retire = 0;
            s_offset = 0;
            s_budget = 0;
            s_layer[0] = 0;
            s_layer[1] = 0;
            s_layer[2] = 0;
        end
    endtask

    function [31:0] shadow_read(input [7:0] address);
        case (address)
            8'h00: shadow_read = 32'h524F4902;
            8'h01: shadow_read = {30'd0, s_control};
            8'h02: shadow_read = 32'h40 | {30'd0, weight_error_in, 1'b0};
            8'h06: shadow_read = {23'd0, s_weight_words};
            8'h07: shadow_read = {16'd0, s_threshold};
            8'h08: shadow_read = {24'd0, s_gate};
            8'h09: shadow_read = {28'd0, s_retire};
            8'h0A: shadow_read = {16'd0, s_offset};
            8'h0B: shadow_read = {20'd0, s_budget};
            8'h10: shadow_read = s_layer[0];
            8'h11: shadow_read = s_layer[1];
            8'h12: shadow_read = s_layer[2];
            default: shadow_read = 32'd0;
        endcase
    endfunction

    task shadow_write(input [7:0] address, input [31:0] data);
        case (address)
            8'h01: s_control = data[1:0];
            8'h06: s_weight_words = data[8:0];
            8'h07: s_threshold = data[15:0];
            8'h08: s_gate = data[7:0];
            8'h09: s_retire = data[3:0];
            8'h0A: s_offset = data[15:0];
            8'h0B: s_budget = data[11:0];
            8'h10: s_layer[0] = data & 32'hFFFF7FFF;
            8'h11: s_layer[1] = data & 32'hFFFF7FFF;
            8'h12: s_layer[2] = data & 32'hFFFF7FFF;
            default: ;
        endcase
    endtask

    function [7:0] pick_address(input integer r);
        case (r % 18)
            0: pick_address = 8'h00;
            1: pick_address = 8'h01;
            2: pick_address = 8'h02;
            3: pick_address = 8'h03;
            4: pick_address = 8'h04;
            5: pick_address = 8'h05;
            6: pick_address = 8'h06;
            7: pick_address = 8'h07;
            8: pick_address = 8'h08;
            9: pick_address = 8'h09;
            10: pick_address = 8'h0A;
            11: pick_address = 8'h0B;
            12: pick_address = 8'h0C;
            13: pick_address = 8'h10;
            14: pick_address = 8'h11;
            15: pick_address = 8'h12;
            16: pick_address = 8'h30;
            default: pick_address = 8'hFF;
        endcase
    endfunction

    // Find the transaction whose fields the core performs
    function integer find_transaction(input wr, input [7:0] address, input [31:0] data);
        integer k;
        begin
            find_transaction = -1;
            for (k = current; k >= 0 && k > current - 16; k = k - 1) begin
                if (t_wr[k] == wr && t_addr[k] == address && t_wdata[k] == data && find_transaction < 0) begin
                    find_transaction = k;
                end
            end
        end
    endfunction

    // Watch the core perform each access
    integer k_seen;
    reg [31:0] expected_read;

    always @(posedge clk_core) begin
        if (rst === 1'b1) begin
            shadow_reset;
        end
        else if (u_rf.perform === 1'b1) begin
            performs_total = performs_total + 1;
            if (u_rf.command_addr_read !== u_rf.command_addr_write) begin
                fail("read and write address copies differ", -1);
            end
            k_seen = find_transaction(u_rf.command_wr, u_rf.command_addr_write, u_rf.command_wdata);
            if (k_seen < 0) begin
                fail("core performs a command that no request carried", -1);
                $display("    performed wr=%b addr=%h wdata=%h; current %0d wr=%b addr=%h wdata=%h",
                         u_rf.command_wr, u_rf.command_addr_write, u_rf.command_wdata,
                         current, t_wr[current], t_addr[current], t_wdata[current]);
                last_perform_k = -1;
            end
            else begin
                if (!t_presented[k_seen]) begin
                    fail("core performs fields the master never presented with reg_req", k_seen);
                end
                if (t_acked[k_seen]) begin
                    fail("core performs a request after its acknowledge reached the master", k_seen);
                end
                if (t_performs[k_seen] > 0) begin
                    if (reset_count > t_reset_mark[k_seen]) begin
                        duplicates_after_reset = duplicates_after_reset + 1;
                    end
                    else begin
                        fail("core performs a request twice with no reset between", k_seen);
                    end
                end
                t_performs[k_seen] = t_performs[k_seen] + 1;
                t_last_perform[k_seen] = $time;
                t_reset_mark[k_seen] = request_reset_mark;
                last_perform_k = k_seen;
                expected_read = u_rf.command_wr ? 32'd0 : shadow_read(u_rf.command_addr_read);
                if (u_rf.command_wr) begin
                    shadow_write(u_rf.command_addr_write, u_rf.command_wdata);
                end
                last_perform_data = expected_read;
                if (verbose) $display("%0t perform %0d wr=%b addr=%h", $time, k_seen, t_wr[k_seen], t_addr[k_seen]);
                #1;
                if (c_cross_rdata !== expected_read) begin
                    fail("core read data differs from the register shadow", k_seen);
                    $display("    addr %h wr %b expected %h got %h", u_rf.command_addr_read, u_rf.command_wr, expected_read, c_cross_rdata);
                end
            end
        end
    end

    // Note reset events of both domains
    always @(posedge u_ra.rst) begin
        last_reset_start = $time;
        reg_resets = reg_resets + 1;
    end

    always @(negedge u_ra.rst) last_reset_end = $time;

    always @(posedge u_ra.rst or posedge rst) reset_count = reset_count + 1;
    always @(negedge clk_reg) reset_count_half_ago <= reset_count;
    always @(posedge a_cross_req) request_reset_mark = reset_count_half_ago;

    always @(posedge rst) begin
        last_reset_start = $time;
        core_resets = core_resets + 1;
    end

    always @(negedge rst) last_reset_end = $time;

    // Master on the register clock, sampling and driving mid-cycle
    localparam M_IDLE = 0;
    localparam M_REQ = 1;
    localparam M_ACKED = 2;
    localparam M_WAITLOW = 3;
    localparam M_DROPPED = 4;

    integer m_state = M_IDLE;
    integer m_wait = 4;
    integer m_hold = 0;
    integer m_age = 0;
    integer done = 0;
    reg     m_last_ack = 1'b0;
    integer r;

    task new_transaction;
        begin
            current = current + 1;
            r = urand();
            t_wr[current] = urand() % 2;
            t_addr[current] = pick_address(urand());
            t_wdata[current] = urand();
            t_presented[current] = 1'b1;
            t_acked[current] = 1'b0;
            t_abandoned[current] = 1'b0;
            t_performs[current] = 0;
            t_last_perform[current] = 0;
            reg_wr = t_wr[current];
            reg_addr = t_addr[current];
            reg_wdata = t_wdata[current];
            reg_req = 1'b1;
            m_age = 0;
            if (verbose) $display("%0t start %0d wr=%b addr=%h", $time, current, t_wr[current], t_addr[current]);
        end
    endtask

    integer reset_low_cycles = 0;
    always @(negedge clk_reg) begin
        reset_low_cycles = (rst_reg_n === 1'b0) ? reset_low_cycles + 1 : 0;
    end

    always @(negedge clk_reg) begin
        if (checking) begin
            if (^reg_ack === 1'bx) fail("reg_ack unknown", current);
            if (^irq === 1'bx) fail("irq unknown", current);
            if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) fail("reg_rdata unknown with reg_ack", current);
            if (^u_ra.hold_copy === 1'bx) fail("adapter hold flag unknown", current);
            if (^u_ra.request_pin === 1'bx) fail("adapter request flag unknown", current);
            if (^u_ra.cross_req === 1'bx) fail("cross_req unknown", current);
            if (reg_ack === 1'b1 && !m_last_ack && m_state != M_REQ && !(ignore_ack_in_reset && rst_reg_n !== 1'b1)) begin
                fail("reg_ack rises with no request waiting for it", current);
            end
        end
        m_last_ack = reg_ack;

        case (m_state)
            M_IDLE: begin
                if (m_wait > 0) begin
                    m_wait = m_wait - 1;
                    if (junk) begin
                        reg_wr = urand();
                        reg_addr = urand();
                        reg_wdata = urand();
                    end
                end
                else if (done < transactions) begin
                    new_transaction;
                    m_state = M_REQ;
                end
            end
            M_REQ: begin
                m_age = m_age + 1;
                if (rst_reg_n !== 1'b1 || rst_core_n !== 1'b1 || u_ra.rst !== 1'b0 || rst !== 1'b0) begin
                    m_age = 0;
                end
                if (reg_ack === 1'b1 && !(ignore_ack_in_reset && rst_reg_n !== 1'b1)) begin
                    acks_total = acks_total + 1;
                    t_acked[current] = 1'b1;
                    t_ack_time[current] = $time;
                    if (t_performs[current] == 0) begin
                        fail("acknowledge of a request that the core never performed", current);
                        $display("    last perform %0d, wr %b addr %h", last_perform_k, t_wr[current], t_addr[current]);
                    end
                    else if (last_perform_k != current) begin
                        fail("acknowledge carries another access (last perform was another request)", current);
                        $display("    last perform %0d", last_perform_k);
                    end
                    else if (reg_rdata !== last_perform_data) begin
                        fail("read data of the acknowledge differs from the core's access", current);
                    end
                    if (!t_wr[current] && t_addr[current] != 8'h02 && reg_rdata !== shadow_read(t_addr[current]) && last_perform_k == current) begin
                        // The register may have been reset since; only report when no reset happened
                        if (last_reset_start < t_last_perform[current]) begin
                            fail("read data differs from the register value", current);
                        end
                    end
                    done = done + 1;
                    m_hold = (slow_max > 0) ? (urand() % (slow_max + 1)) : (urand() % 2);
                    m_state = M_ACKED;
                end
                else if (rst_reg_n === 1'b0 && reset_low_cycles >= abandon_after && (urand() % 100) < abandon_percent && !t_abandoned[current]) begin
                    // Give up the request during the register reset and start another
                    t_abandoned[current] = 1'b1;
                    abandons = abandons + 1;
                    new_transaction;
                    if (urand() % 2) begin
                        // Drop the request and show the other command's fields for a few cycles
                        reg_req = 1'b0;
                        t_presented[current] = 1'b0;
                        m_hold = 1 + urand() % 6;
                        m_state = M_DROPPED;
                    end
                end
                else if (m_age > 60) begin
                    fail("hang: no acknowledge 60 register cycles after the request or the last reset", current);
                    m_age = 0;
                end
            end
            M_ACKED: begin
                if (m_hold > 0) begin
                    m_hold = m_hold - 1;
                end
                else begin
                    reg_req = 1'b0;
                    m_state = M_WAITLOW;
                    if (junk) begin
                        reg_wr = urand();
                        reg_addr = urand();
                        reg_wdata = urand();
                    end
                end
            end
            M_DROPPED: begin
                if (m_hold > 0) begin
                    m_hold = m_hold - 1;
                end
                else begin
                    reg_req = 1'b1;
                    t_presented[current] = 1'b1;
                    m_age = 0;
                    m_state = M_REQ;
                end
            end
            default: begin
                if (reg_ack === 1'b0) begin
                    m_wait = urand() % 4;
                    m_state = M_IDLE;
                end
                else if (junk) begin
                    reg_wr = urand();
                    reg_addr = urand();
                    reg_wdata = urand();
                end
            end
        endcase
    end

    // Random resets of both domains at the specification's minimum lengths and longer
    integer gap;
    integer length;

    initial begin
        // Power-up: both resets together, at least their minimum lengths
        #1;
        #(48 * core_period + 4 * reg_period + 5 * reg_period);
        rst_reg_n = 1'b1;
        rst_core_n = 1'b1;
        #(40 * core_period + 6 * reg_period);
        checking = 1'b1;
        forever begin
            gap = reset_gap_min + urand() % (reset_gap_max - reset_gap_min + 1);
            #(gap * reg_period + urand() % reg_period);
            if ((urand() % 100) < reg_reset_percent) begin
                length = 4 * reg_period + ((urand() % 3 == 0) ? 0 : urand() % (3 * reg_period));
                rst_reg_n = 1'b0;
                #(length);
                rst_reg_n = 1'b1;
            end
            else if ((urand() % 4 != 0 && reset_mode != 3) || reset_mode == 2) begin
                length = 48 * core_period + 4 * reg_period + ((urand() % 3 == 0) ? 0 : urand() % (20 * core_period));
                rst_core_n = 1'b0;
                #(length);
                rst_core_n = 1'b1;
            end
            else begin
                // Both, overlapping at a random offset
                length = 48 * core_period + 4 * reg_period + urand() % (10 * core_period);
                rst_core_n = 1'b0;
                #(urand() % (length / 2));
                rst_reg_n = 1'b0;
                #(4 * reg_period + urand() % reg_period);
                rst_reg_n = 1'b1;
                #(length);
                rst_core_n = 1'b1;
            end
        end
    end

    // Let the error flag move so that the interrupt crossing toggles
    always begin
        #1;
        #(reg_period * (50 + urand() % 200));
        weight_error_in = ~weight_error_in;
    end

    initial begin
        if (!$value$plusargs("core_ps=%d", core_period)) core_period = 889;
        if (!$value$plusargs("reg_ps=%d", reg_period)) reg_period = 5000;
        if (!$value$plusargs("transactions=%d", transactions)) transactions = 5000;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("slow=%d", slow_max)) slow_max = 0;
        if (!$value$plusargs("abandon=%d", abandon_percent)) abandon_percent = 30;
        if (!$value$plusargs("gap_min=%d", reset_gap_min)) reset_gap_min = 5;
        if (!$value$plusargs("gap_max=%d", reset_gap_max)) reset_gap_max = 120;
        if (!$value$plusargs("reg_reset=%d", reg_reset_percent)) reg_reset_percent = 60;
        if (!$value$plusargs("junk=%d", junk)) junk = 1;
        if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
        if (!$value$plusargs("abandon_after=%d", abandon_after)) abandon_after = 0;
        if (!$value$plusargs("reset_mode=%d", reset_mode)) reset_mode = 0;
        if (!$value$plusargs("meta=%d", meta)) meta = 0;
        if (reset_mode == 1) reg_reset_percent = 100;
        if (reset_mode >= 2) reg_reset_percent = 0;
        if (!$value$plusargs("ignore=%d", ignore_ack_in_reset)) ignore_ack_in_reset = 1;
        if (!$value$plusargs("from=%d", trace_from)) trace_from = 0;
        if (!$value$plusargs("to=%d", trace_to)) trace_to = 0;
        rng_state = seed;
        delay_req = urand() % core_period;
        delay_fields = urand() % core_period;
        delay_ack = urand() % core_period;
        delay_rdata = urand() % core_period;
        delay_reset_reg = urand() % core_period;
        delay_reset_core = urand() % core_period;
        if (meta) begin
            // A synchronizer's first stage that resolves late acts as one more period of delay
            delay_req = urand() % (2 * core_period);
            delay_ack = urand() % (core_period + reg_period);
            delay_reset_reg = urand() % (core_period + reg_period);
            delay_reset_core = urand() % (2 * core_period);
        end
        shadow_reset;
        $display("xreg: core %0d ps, register %0d ps, seed %0d, slow %0d, abandon %0d%% after %0d low cycles, ack ignored in reset %0d", core_period, reg_period, seed, slow_max, abandon_percent, abandon_after, ignore_ack_in_reset);
        $display("xreg: skews req %0d fields %0d ack %0d rdata %0d reset(reg side) %0d reset(core side) %0d", delay_req, delay_fields, delay_ack, delay_rdata, delay_reset_reg, delay_reset_core);
    end

    always @(posedge clk_reg or negedge clk_reg) begin
        if (verbose > 1 && $time >= trace_from && $time <= trace_to) begin
            $display("%0t %s rst_reg_n=%b rst=%b core_blocked=%b req=%b pin=%b hold=%b start=%b cross_req=%b ack_seen=%b reg_ack=%b m_state=%0d cur=%0d | core rst=%b req_seen=%b cv=%b perf=%b cack=%b",
                $time, clk_reg ? "P" : "n", rst_reg_n, u_ra.rst, u_ra.core_blocked, reg_req, u_ra.request_pin, u_ra.hold_copy[1], u_ra.start, u_ra.cross_req, u_ra.ack_seen, reg_ack, m_state, current,
                rst, u_rf.request_seen, u_rf.command_valid, u_rf.perform, u_rf.cross_ack);
        end
    end

    always @(posedge clk_reg) begin
        if (done >= transactions) begin
            $display("xreg: %0d transactions, %0d acknowledges, %0d performs, %0d repeated after a reset, %0d abandoned in a reset, %0d register resets, %0d core resets",
                     current + 1, acks_total, performs_total, duplicates_after_reset, abandons, reg_resets, core_resets);
            $display("xreg: %0d failures", failures);
            if (failures == 0) $display("XREG PASS");
            else $display("XREG FAIL");
            $finish;
        end
    end

endmodule
