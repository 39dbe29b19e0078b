// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

    localparam CORE_HALF = 0.4444;
    localparam REG_HALF = 2.5;
    localparam CORE_RESET_CYCLES = 48;
    localparam CORE_RESET_REG_CYCLES = 4;
    localparam REG_RESET_CYCLES = 4;
    localparam ID_VALUE = 32'h524F4902;
    localparam STATUS_VALUE = 32'h00000040;

    reg         clk_core = 1'b0;
    reg         clk_reg = 1'b0;
    reg         rst_core_n = 1'b1;
    reg         rst_reg_n = 1'b1;

    reg  [63:0] pix_tdata = 64'd0;
    reg         pix_tvalid = 1'b0;
    reg         pix_tlast = 1'b0;
    reg         pix_tuser = 1'b0;
    reg  [2:0]  pix_tid = 3'd0;
    reg  [63:0] wgt_tdata = 64'd0;
    reg         wgt_tvalid = 1'b0;
    reg         wgt_tlast = 1'b0;
    reg         map_rd_en = 1'b0;
    reg  [7:0]  map_rd_addr = 8'd0;
    reg         reg_req = 1'b0;
    reg         reg_wr = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;

    wire        pix_tready;
    wire        wgt_tready;
    wire [63:0] map_rd_data;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        irq;
    wire [15:0] scan_out;

    iksano_roi dut (
        .*,
        .scan_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (16'd0)
    );

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(REG_HALF) clk_reg = ~clk_reg;

    reg [8*32-1:0] test_name;
    integer phase_ps;
    reg     judge_core = 1'b0;
    reg     judge_reg = 1'b0;
    reg     judge_irq = 1'b0;
    integer failures = 0;
    integer core_samples = 0;
    integer reg_samples = 0;
    integer core_edges = 0;
    integer reg_edges = 0;
    reg [31:0] read_data;

    integer pix_accepted = 0;
    integer wgt_accepted = 0;

    // Count edges and accepted beats
    always @(posedge clk_core) begin
        core_edges <= core_edges + 1;
        if (pix_tvalid && pix_tready === 1'b1) pix_accepted <= pix_accepted + 1;
        if (wgt_tvalid && wgt_tready === 1'b1) wgt_accepted <= wgt_accepted + 1;
    end

    always @(posedge clk_reg) reg_edges <= reg_edges + 1;

    task fail(input [8*24-1:0] port, input [63:0] value);
        begin
            failures = failures + 1;
            if (failures <= 10) begin
                $display("FAIL %0t ps: %0s is %0h", $time, port, value);
            end
        end
    endtask

    // Sample the core outputs in the middle of each core cycle
    always @(negedge clk_core) begin
        if (judge_core) begin
            core_samples = core_samples + 1;
            if (^pix_tready === 1'bx) fail("pix_tready", pix_tready);
            if (^wgt_tready === 1'bx) fail("wgt_tready", wgt_tready);
            if (^map_rd_data === 1'bx) fail("map_rd_data", map_rd_data);
            if (^scan_out === 1'bx) fail("scan_out", scan_out);
        end
    end

    // Sample the register outputs in the middle of each register cycle
    always @(negedge clk_reg) begin
        if (judge_reg) begin
            reg_samples = reg_samples + 1;
            if (^reg_ack === 1'bx) fail("reg_ack", reg_ack);
            if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) fail("reg_rdata", reg_rdata);
        end
        if (judge_irq && ^irq === 1'bx) fail("irq", irq);
    end

    // Wait for a number of edges of each clock, watching both
    task wait_clock_edges(input integer core_count, input integer reg_count);
        integer core_start;
        integer reg_start;
        begin
            core_start = core_edges;
            reg_start = reg_edges;
            while (core_edges - core_start < core_count || reg_edges - reg_start < reg_count) begin
                @(posedge clk_core or posedge clk_reg);
                #0.001;
            end
        end
    endtask

    // Hold rst_core_n low for its minimum length in both clocks
    task core_reset;
        integer core_start;
        integer reg_start;
        begin
            @(negedge clk_core);
            rst_core_n = 1'b0;
            core_start = core_edges;
            wait_clock_edges(CORE_RESET_CYCLES, 0);
            reg_start = reg_edges;
            wait_clock_edges(0, CORE_RESET_REG_CYCLES);
            @(negedge clk_core);
            rst_core_n = 1'b1;
            $display("%0t ps: rst_core_n released after %0d core and %0d register edges",
                     $time, core_edges - core_start, reg_edges - reg_start);
        end
    endtask

    // Hold rst_reg_n low for its minimum length
    task reg_reset;
        begin
            @(negedge clk_reg);
            rst_reg_n = 1'b0;
            repeat (REG_RESET_CYCLES) @(posedge clk_reg);
            @(negedge clk_reg);
            rst_reg_n = 1'b1;
            $display("%0t ps: rst_reg_n released after %0d register edges", $time, REG_RESET_CYCLES);
        end
    endtask

    // Run one register access to completion, and repeat it after a register reset
    task reg_access(input write, input [7:0] address, input [31:0] data, output [31:0] result);
        integer wait_cycles;
        begin
            @(negedge clk_reg);
            reg_wr = write;
            reg_addr = address;
            reg_wdata = data;
            reg_req = 1'b1;
            wait_cycles = 0;
            while (reg_ack !== 1'b1 && wait_cycles < 400) begin
                @(negedge clk_reg);
                wait_cycles = wait_cycles + 1;
                if (rst_reg_n !== 1'b1) begin
                    reg_req = 1'b0;
                    wait (rst_reg_n === 1'b1);
                    @(negedge clk_reg);
                    reg_req = 1'b1;
                    $display("%0t ps: register access to %h repeated after the register reset", $time, address);
                end
            end
            if (reg_ack !== 1'b1) begin
                $display("FAIL %0t ps: no acknowledge for address %h", $time, address);
                failures = failures + 1;
            end
            result = reg_rdata;
            reg_req = 1'b0;
            wait_cycles = 0;
            while (reg_ack !== 1'b0 && wait_cycles < 400) begin
                @(negedge clk_reg);
                wait_cycles = wait_cycles + 1;
            end
        end
    endtask

    task reg_expect(input [7:0] address, input [31:0] expected);
        begin
            reg_access(1'b0, address, 32'd0, read_data);
            $display("%0t ps: read %h from register %h", $time, read_data, address);
            if (read_data !== expected) begin
                $display("FAIL %0t ps: register %h reads %h, expected %h", $time, address, read_data, expected);
                failures = failures + 1;
            end
        end
    endtask

    // Read the offset map on every core edge
    task map_reads(input integer cycles);
        integer index;
        begin
            for (index = 0; index < cycles; index = index + 1) begin
                @(negedge clk_core);
                map_rd_en = 1'b1;
                map_rd_addr = index;
            end
            @(negedge clk_core);
            map_rd_en = 1'b0;
        end
    endtask

    // Send pixel beats, the first few before a frame and then the start of a tile
    task pixel_beats(input integer discarded, input integer accepted);
        integer start;
        integer wait_cycles;
        begin
            start = pix_accepted;
            wait_cycles = 0;
            while (pix_accepted - start < discarded + accepted && wait_cycles < 1000) begin
                @(negedge clk_core);
                pix_tvalid = (pix_accepted - start < discarded + accepted);
                pix_tuser = (pix_accepted - start == discarded);
                pix_tid = 3'd2;
                pix_tdata = {$random, $random};
                wait_cycles = wait_cycles + 1;
            end
            pix_tvalid = 1'b0;
            pix_tuser = 1'b0;
        end
    endtask

    // Load one weight word
    task weight_load;
        integer start;
        integer wait_cycles;
        begin
            start = wgt_accepted;
            wait_cycles = 0;
            while (wgt_accepted - start < 2 && wait_cycles < 400) begin
                @(negedge clk_core);
                wgt_tvalid = (wgt_accepted - start < 2);
                wgt_tlast = (wgt_accepted - start == 1);
                wgt_tdata = {$random, $random};
                wait_cycles = wait_cycles + 1;
            end
            wgt_tvalid = 1'b0;
            wgt_tlast = 1'b0;
            if (wgt_accepted - start < 2) begin
                $display("%0t ps: weight load held off by wgt_tready", $time);
            end
        end
    endtask

    // Exercise every port for a few hundred cycles
    task traffic;
        begin
            fork
                begin
                    reg_expect(8'h00, ID_VALUE);
                    reg_access(1'b1, 8'h01, 32'd1, read_data);
                    reg_access(1'b1, 8'h06, 32'd1, read_data);
                    fork
                        reg_expect(8'h01, 32'd1);
                        begin
                            weight_load;
                            pixel_beats(20, 40);
                        end
                    join
                end
                map_reads(300);
            join
            repeat (50) @(negedge clk_core);
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "both";
        end
        if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
            phase_ps = 0;
        end
        $display("reset_x: test %0s, resets from %0d ps", test_name, 1000 + phase_ps);

        // Watchdog
        fork
            begin
                #50000;
                $display("FAIL: watchdog at %0t ps", $time);
                $display("RESET X FAIL");
                $finish;
            end
        join_none

        // Start with every register unknown and both clocks running
        #(1.0 + phase_ps / 1000.0);
        if (test_name == "both") begin
            // Both resets from power-up, with an access in the first cycle after them
            fork
                core_reset;
                reg_reset;
            join
            judge_core = 1'b1;
            judge_reg = 1'b1;
            judge_irq = 1'b1;
            fork
                reg_expect(8'h02, STATUS_VALUE);
                map_reads(8);
            join
            traffic;
        end
        else if (test_name == "core_alone" || test_name == "reg_alone") begin
            // One reset alone in mid-traffic, after both from power-up
            fork
                core_reset;
                reg_reset;
            join
            judge_core = 1'b1;
            judge_reg = 1'b1;
            judge_irq = 1'b1;
            traffic;
            fork
                begin
                    repeat (2) @(negedge clk_reg);
                    if (test_name == "core_alone") begin
                        core_reset;
                    end
                    else begin
                        reg_reset;
                    end
                end
                reg_access(1'b0, 8'h00, 32'd0, read_data);
                map_reads(120);
                pixel_beats(0, 30);
            join
            fork
                reg_access(1'b0, 8'h02, 32'd0, read_data);
                map_reads(8);
            join
            traffic;
        end
        else if (test_name == "core_power_up") begin
            // The core reset alone from power-up defines the core's outputs only
            core_reset;
            judge_core = 1'b1;
            fork
                map_reads(300);
                pixel_beats(20, 40);
            join
        end
        else if (test_name == "reg_power_up") begin
            // The register reset alone from power-up defines reg_ack only
            reg_reset;
            judge_reg = 1'b1;
            repeat (300) @(negedge clk_reg);
        end
        else begin
            $display("FAIL: unknown test %0s", test_name);
            failures = failures + 1;
        end

        $display("reset_x: %0d pixel beats and %0d weight beats accepted", pix_accepted, wgt_accepted);
        $display("reset_x: %0d core samples, %0d register samples, %0d failures", core_samples, reg_samples, failures);
        if (failures == 0 && core_samples + reg_samples > 0) begin
            $display("RESET X PASS");
        end
        else begin
            $display("RESET X FAIL");
        end
        $finish;
    end

endmodule
