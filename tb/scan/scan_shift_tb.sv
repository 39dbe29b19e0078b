// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 16;
    localparam MAX_BITS = 16384;
    localparam HALF_PERIOD = 5;

    reg         clk_core;
    reg         clk_reg;
    reg         rst_core_n;
    reg         rst_reg_n;
    reg         scan_mode;
    reg         scan_en;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;

    wire        pix_tready;
    wire        wgt_tready;
    wire [63:0] map_rd_data;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        irq;

    iksano_roi dut (
        .pix_tdata   (64'b0),
        .pix_tvalid  (1'b0),
        .pix_tready  (pix_tready),
        .pix_tlast   (1'b0),
        .pix_tuser   (1'b0),
        .pix_tid     (3'b0),
        .wgt_tdata   (64'b0),
        .wgt_tvalid  (1'b0),
        .wgt_tready  (wgt_tready),
        .wgt_tlast   (1'b0),
        .map_rd_en   (1'b0),
        .map_rd_addr (8'b0),
        .map_rd_data (map_rd_data),
        .reg_req     (1'b0),
        .reg_wr      (1'b0),
        .reg_addr    (8'b0),
        .reg_wdata   (32'b0),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .irq         (irq),
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .clk_reg     (clk_reg),
        .rst_reg_n   (rst_reg_n),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    reg [31:0] chain_table [0:2*CHAINS-1];
    reg        pattern [0:CHAINS*MAX_BITS-1];
    integer    length [0:CHAINS-1];
    integer    parity [0:CHAINS-1];
    integer    checked [0:CHAINS-1];
    integer    wrong [0:CHAINS-1];
    integer    unknown [0:CHAINS-1];
    integer    first_known [0:CHAINS-1];

    reg [8*256-1:0] table_path;
    integer longest;
    integer pattern_bits;
    integer cycles;
    integer cycle;
    integer chain;
    integer bit_index;
    integer seed;
    integer failures;
    reg     expected;

    initial begin
        // Read the chain lengths and inversions
        if (!$value$plusargs("chains=%s", table_path)) begin
            $display("SCAN SHIFT FAIL: no +chains=FILE");
            $finish;
        end
        for (chain = 0; chain < 2 * CHAINS; chain = chain + 1) begin
            chain_table[chain] = 32'hx;
        end
        $readmemh(table_path, chain_table);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = chain_table[chain];
            parity[chain] = chain_table[CHAINS + chain];
            if ((^chain_table[chain] === 1'bx) || length[chain] < 1) begin
                $display("SCAN SHIFT FAIL: chain %0d has no length in %0s", chain, table_path);
                $finish;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end

        // Build a walking one, a walking zero and random bits for each chain
        pattern_bits = longest + 64;
        cycles = pattern_bits + longest;
        if (cycles > MAX_BITS) begin
            $display("SCAN SHIFT FAIL: chains of %0d flops exceed the pattern store", longest);
            $finish;
        end
        seed = 20;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            for (bit_index = 0; bit_index < MAX_BITS; bit_index = bit_index + 1) begin
                if (bit_index < 16) begin
                    pattern[chain * MAX_BITS + bit_index] = (bit_index == chain);
                end
                else if (bit_index < 32) begin
                    pattern[chain * MAX_BITS + bit_index] = (bit_index - 16 != chain);
                end
                else begin
                    pattern[chain * MAX_BITS + bit_index] = $random(seed);
                end
            end
            checked[chain] = 0;
            wrong[chain] = 0;
            unknown[chain] = 0;
            first_known[chain] = -1;
        end
        $display("shifting %0d bits through chains of up to %0d flops, %0d cycles", pattern_bits, longest, cycles);

        // Enter shift mode
        clk_core = 1'b0;
        clk_reg = 1'b0;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = 16'b0;

        // Apply bit N before edge N, and read bit N - length before it
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern[chain * MAX_BITS + cycle];
            end

            // Toggle the resets at random, since the shift constraints leave
            // them free and the reset pins reach the flops directly in scan mode.
            rst_core_n = $random(seed);
            rst_reg_n = $random(seed);
            #(HALF_PERIOD - 1);

            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (first_known[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)) begin
                    first_known[chain] = cycle;
                end
                if (cycle >= length[chain] && cycle - length[chain] < pattern_bits) begin
                    expected = pattern[chain * MAX_BITS + cycle - length[chain]] ^ (parity[chain] != 0);
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                        unknown[chain] = unknown[chain] + 1;
                        if (unknown[chain] <= 3) begin
                            $display("chain %0d: scan_out is %b at cycle %0d", chain, scan_out[chain], cycle);
                        end
                    end
                    else if (scan_out[chain] !== expected) begin
                        wrong[chain] = wrong[chain] + 1;
                        if (wrong[chain] <= 3) begin
                            $display("chain %0d: bit %0d came out as %b at cycle %0d, expected %b",
                                     chain, cycle - length[chain], scan_out[chain], cycle, expected);
                        end
                    end
                end
            end
            #1;

            clk_core = 1'b1;
            clk_reg = 1'b1;
            #HALF_PERIOD;
            clk_core = 1'b0;
            clk_reg = 1'b0;

            if (cycle % 256 == 255) begin
                $display("cycle %0d of %0d", cycle + 1, cycles);
            end
        end

        // Report each chain
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %2d: checked %0d bits, %0d wrong, %0d unknown, first known at cycle %0d",
                     chain, checked[chain], wrong[chain], unknown[chain], first_known[chain]);
            if (wrong[chain] != 0 || unknown[chain] != 0 || checked[chain] != pattern_bits) begin
                failures = failures + 1;
            end
        end
        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end
        else begin
            $display("SCAN SHIFT FAIL: %0d chains", failures);
        end
        $finish;
    end

endmodule
