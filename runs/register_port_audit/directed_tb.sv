// Directed register port cases

`timescale 1ps/1ps

module directed_tb;

    integer core_period;
    integer reg_period;
    integer scenario;
    integer offset;
    integer hold_cycles;
    integer verbose;

    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_reg_n = 1'b0;

    reg        reg_req = 1'b0;
    reg        reg_wr = 1'b0;
    reg [7:0]  reg_addr = 8'd0;
    reg [31:0] reg_wdata = 32'd0;

    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        irq;
    wire        cross_req;
    wire        cross_wr;
    wire [7:0]  cross_addr;
    wire [31:0] cross_wdata;
    wire        cross_ack;
    wire [31:0] cross_rdata;
    wire        irq_level;
    wire        stop;
    wire        rst;

    core_reset u_core_reset (
        .clk        (clk_core),
        .rst_core_n (rst_core_n),
        .scan_mode  (1'b0),
        .stop       (stop),
        .rst        (rst)
    );

    register_file u_rf (
        .clk                (clk_core),
        .rst                (rst),
        .cross_req          (cross_req),
        .cross_wr           (cross_wr),
        .cross_addr         (cross_addr),
        .cross_wdata        (cross_wdata),
        .cross_ack          (cross_ack),
        .cross_rdata        (cross_rdata),
        .weights_loaded     (1'b0),
        .weight_error       (1'b0),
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
        .irq_level          (irq_level)
    );

    register_adapter u_ra (
        .clk_reg     (clk_reg),
        .rst_reg_n   (rst_reg_n),
        .rst_core_n  (rst_core_n),
        .scan_mode   (1'b0),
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

    initial begin
        if (!$value$plusargs("core_ps=%d", core_period)) core_period = 889;
        if (!$value$plusargs("reg_ps=%d", reg_period)) reg_period = 5000;
        if (!$value$plusargs("scenario=%d", scenario)) scenario = 1;
        if (!$value$plusargs("offset=%d", offset)) offset = 0;
        if (!$value$plusargs("hold=%d", hold_cycles)) hold_cycles = 9;
        if (!$value$plusargs("verbose=%d", verbose)) verbose = 1;
    end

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
        forever begin
            #(reg_period / 2) clk_reg = ~clk_reg;
            #(reg_period - reg_period / 2) clk_reg = ~clk_reg;
        end
    end

    // Event log
    integer performs = 0;
    integer bad = 0;

    reg        last_wr = 1'b0;
    reg [7:0]  last_addr = 8'hFF;
    reg [31:0] last_wdata = 32'd0;
    reg        acked_write = 1'b0;

    always @(posedge clk_core) begin
        if (rst === 1'b0 && u_rf.perform === 1'b1) begin
            performs = performs + 1;
            last_wr = u_rf.command_wr;
            last_addr = u_rf.command_addr_write;
            last_wdata = u_rf.command_wdata;
            if (acked_write && u_rf.command_wr && u_rf.command_addr_write == 8'h08) begin
                bad = bad + 1;
                $display("RESULT FAIL: %8.3f ns the core performs the write of GATE after its reg_ack reached the master", $time / 1000.0);
            end
            if (verbose) $display("%8.3f ns  core performs %s addr %h wdata %h", $time / 1000.0,
                                  u_rf.command_wr ? "write" : "read ", u_rf.command_addr_write, u_rf.command_wdata);
        end
    end

    always @(posedge u_ra.rst) if (verbose) $display("%8.3f ns  adapter reset asserts (cross_req was %b)", $time / 1000.0, u_ra.cross_req);
    always @(negedge u_ra.rst) if (verbose) $display("%8.3f ns  adapter reset ends", $time / 1000.0);
    always @(negedge rst_reg_n) if (verbose) $display("%8.3f ns  rst_reg_n falls", $time / 1000.0);
    always @(posedge rst_reg_n) if (verbose) $display("%8.3f ns  rst_reg_n rises", $time / 1000.0);
    always @(posedge cross_req) if (verbose) $display("%8.3f ns  cross_req rises with %s addr %h wdata %h", $time / 1000.0, cross_wr ? "write" : "read ", cross_addr, cross_wdata);
    always @(negedge cross_req) if (verbose) $display("%8.3f ns  cross_req falls", $time / 1000.0);
    always @(posedge cross_ack) if (verbose) $display("%8.3f ns  cross_ack rises, cross_rdata %h", $time / 1000.0, cross_rdata);
    always @(negedge cross_ack) if (verbose) $display("%8.3f ns  cross_ack falls", $time / 1000.0);
    always @(posedge reg_ack) if (verbose) $display("%8.3f ns  reg_ack rises, reg_rdata %h", $time / 1000.0, reg_rdata);
    always @(negedge reg_ack) if (verbose) $display("%8.3f ns  reg_ack falls", $time / 1000.0);

    // Master actions, each taken at a falling edge of clk_reg
    task drive(input req, input wr, input [7:0] address, input [31:0] data);
        begin
            reg_req = req;
            reg_wr = wr;
            reg_addr = address;
            reg_wdata = data;
            if (verbose) $display("%8.3f ns  master drives reg_req %b %s addr %h wdata %h", $time / 1000.0, req, wr ? "write" : "read ", address, data);
        end
    endtask

    task wait_ack(output [31:0] data, output ok, input integer limit, input ignore_in_reset);
        integer cycles;
        begin
            cycles = 0;
            ok = 1'b0;
            while (!ok && cycles < limit) begin
                @(negedge clk_reg);
                cycles = cycles + 1;
                if (reg_ack === 1'b1 && !(ignore_in_reset && rst_reg_n !== 1'b1)) ok = 1'b1;
            end
            data = reg_rdata;
            if (ok && (last_wr !== reg_wr || last_addr !== reg_addr || (reg_wr && last_wdata !== reg_wdata))) begin
                bad = bad + 1;
                $display("RESULT FAIL: %8.3f ns reg_ack for %s addr %h, but the core's last access was %s addr %h", $time / 1000.0,
                         reg_wr ? "write" : "read", reg_addr, last_wr ? "write" : "read", last_addr);
            end
            if (verbose) begin
                if (ok) $display("%8.3f ns  master takes reg_ack, data %h", $time / 1000.0, data);
                else $display("%8.3f ns  master sees no reg_ack in %0d cycles", $time / 1000.0, limit);
            end
        end
    endtask

    // A plain access, as the interface describes it
    task access(input wr, input [7:0] address, input [31:0] data_in, output [31:0] data_out);
        reg ok;
        begin
            @(negedge clk_reg);
            drive(1'b1, wr, address, data_in);
            wait_ack(data_out, ok, 100, 1'b1);
            @(negedge clk_reg);
            drive(1'b0, wr, address, data_in);
            while (reg_ack !== 1'b0) @(negedge clk_reg);
        end
    endtask

    reg [31:0] data;
    reg [31:0] check;
    reg        ok;
    integer    performs_before;
    reg        switched = 1'b0;
    integer    sequence_index;

    initial begin
        #2;
        // Power-up resets
        #(60 * core_period + 6 * reg_period);
        rst_reg_n = 1'b1;
        rst_core_n = 1'b1;
        #(60 * core_period + 8 * reg_period);

        if (scenario == 1) begin
            // Slow master: reg_req stays high for some cycles after reg_ack, and
            // a register reset comes in that time
            $display("scenario 1: write GATE, register reset after reg_ack while reg_req is still high for %0d cycles", hold_cycles);
            access(1'b1, 8'h08, 32'h0000_0011, data);
            @(negedge clk_reg);
            drive(1'b1, 1'b1, 8'h08, 32'h0000_005A);
            wait_ack(data, ok, 100, 1'b1);
            // Reset pulse of the minimum length
            fork
                begin
                    #(offset);
                    rst_reg_n = 1'b0;
                    #(4 * reg_period);
                    rst_reg_n = 1'b1;
                end
                begin
                    repeat (hold_cycles) @(negedge clk_reg);
                    drive(1'b0, 1'b1, 8'h08, 32'h0000_005A);
                end
            join
            while (reg_ack !== 1'b0) @(negedge clk_reg);
            @(negedge clk_reg);
            // Next access: read ID
            drive(1'b1, 1'b0, 8'h00, 32'h0);
            performs_before = performs;
            wait_ack(data, ok, 100, 1'b1);
            @(negedge clk_reg);
            drive(1'b0, 1'b0, 8'h00, 32'h0);
            repeat (20) @(negedge clk_reg);
            if (data !== 32'h524F4902) begin
                bad = bad + 1;
                $display("RESULT FAIL: read of ID returned %h", data);
            end
            access(1'b0, 8'h00, 32'h0, check);
            $display("RESULT: read of ID again returns %h", check);
        end

        else if (scenario == 2) begin
            // Register reset at a time offset after the request, the master
            // holding the request through the reset as the documents say
            $display("scenario 2: write GATE, register reset %0d ps after the request, request held; then read ID", offset);
            @(negedge clk_reg);
            fork
                begin
                    #(4 * reg_period + offset);
                    rst_reg_n = 1'b0;
                    #(4 * reg_period);
                    rst_reg_n = 1'b1;
                end
                begin
                    repeat (4) @(negedge clk_reg);
                    drive(1'b1, 1'b1, 8'h08, 32'h0000_005A);
                    wait_ack(data, ok, 200, 1'b1);
                    acked_write = 1'b1;
                end
            join
            @(negedge clk_reg);
            drive(1'b0, 1'b1, 8'h08, 32'h0000_005A);
            while (reg_ack !== 1'b0) @(negedge clk_reg);
            @(negedge clk_reg);
            drive(1'b1, 1'b0, 8'h00, 32'h0);
            wait_ack(data, ok, 200, 1'b1);
            @(negedge clk_reg);
            drive(1'b0, 1'b0, 8'h00, 32'h0);
            while (reg_ack !== 1'b0) @(negedge clk_reg);
            repeat (20) @(negedge clk_reg);
            if (data !== 32'h524F4902) begin
                bad = bad + 1;
                $display("RESULT FAIL: read of ID returned %h", data);
            end
            acked_write = 1'b0;
            access(1'b0, 8'h08, 32'h0, check);
            if (check !== 32'h5A) begin
                bad = bad + 1;
                $display("RESULT FAIL: GATE reads %h", check);
            end
        end

        else if (scenario == 3) begin
            // Master changes its request at the first falling edge that shows
            // rst_reg_n low, and takes reg_ack whenever it sees it
            $display("scenario 3: read ID, rst_reg_n falls %0d ps after the request, master then writes GATE and takes any reg_ack", offset);
            @(negedge clk_reg);
            drive(1'b1, 1'b0, 8'h00, 32'h0);
            fork
                begin
                    #(offset);
                    rst_reg_n = 1'b0;
                    #(4 * reg_period);
                    rst_reg_n = 1'b1;
                end
                begin
                    ok = 1'b0;
                    while (!ok) begin
                        @(negedge clk_reg);
                        if (reg_ack === 1'b1) begin
                            ok = 1'b1;
                            $display("%8.3f ns  master takes reg_ack for the read of ID, data %h", $time / 1000.0, reg_rdata);
                            @(negedge clk_reg);
                            drive(1'b0, 1'b0, 8'h00, 32'h0);
                        end
                        else if (rst_reg_n === 1'b0) begin
                            switched = 1'b1;
                            drive(1'b1, 1'b1, 8'h08, 32'h0000_005A);
                            wait_ack(data, ok, 200, 1'b0);
                            ok = 1'b1;
                            @(negedge clk_reg);
                            drive(1'b0, 1'b1, 8'h08, 32'h0000_005A);
                        end
                    end
                end
            join
            while (reg_ack !== 1'b0) @(negedge clk_reg);
            repeat (20) @(negedge clk_reg);
            access(1'b0, 8'h08, 32'h0, check);
            $display("RESULT: GATE reads %h", check);
            if (switched && check !== 32'h5A) begin
                bad = bad + 1;
                $display("RESULT FAIL: the acknowledged write of GATE was not performed");
            end
        end

        else if (scenario == 4) begin
            // Master drops its request in the register reset and shows the
            // fields of a write that it never requests
            $display("scenario 4: read STATUS, rst_reg_n falls %0d ps after the request; master drops reg_req and shows a write of OFFSET that it never requests", offset);
            @(negedge clk_reg);
            drive(1'b1, 1'b0, 8'h02, 32'h0);
            fork
                begin
                    #(offset);
                    rst_reg_n = 1'b0;
                    #(4 * reg_period);
                    rst_reg_n = 1'b1;
                end
                begin
                    ok = 1'b0;
                    while (!ok) begin
                        @(negedge clk_reg);
                        if (reg_ack === 1'b1) begin
                            ok = 1'b1;
                        end
                        else if (rst_reg_n === 1'b0) begin
                            drive(1'b0, 1'b1, 8'h0A, 32'h0000_1234);
                            ok = 1'b1;
                        end
                    end
                end
            join
            @(negedge clk_reg);
            drive(1'b0, 1'b1, 8'h0A, 32'h0000_1234);
            while (reg_ack !== 1'b0 || rst_reg_n !== 1'b1 || u_ra.rst !== 1'b0) @(negedge clk_reg);
            repeat (20) @(negedge clk_reg);
            access(1'b0, 8'h0A, 32'h0, check);
            $display("RESULT: OFFSET reads %h", check);
            if (check !== 32'h0) begin
                bad = bad + 1;
                $display("RESULT FAIL: the core performed a write of OFFSET that no request carried");
            end
        end

        if (scenario == 5) begin
            // As scenario 2, then back-to-back accesses with no idle cycle
            $display("scenario 5: write GATE, register reset %0d ps after the request, request held; then back-to-back accesses", offset);
            @(negedge clk_reg);
            fork
                begin
                    #(4 * reg_period + offset);
                    rst_reg_n = 1'b0;
                    #(4 * reg_period);
                    rst_reg_n = 1'b1;
                end
                begin
                    repeat (4) @(negedge clk_reg);
                    drive(1'b1, 1'b1, 8'h08, 32'h0000_005A);
                    wait_ack(data, ok, 200, 1'b1);
                end
            join
            @(negedge clk_reg);
            drive(1'b0, 1'b1, 8'h08, 32'h0000_005A);
            while (reg_ack !== 1'b0) @(negedge clk_reg);
            for (sequence_index = 0; sequence_index < 8; sequence_index = sequence_index + 1) begin
                @(negedge clk_reg);
                if (sequence_index % 2 == 0) begin
                    drive(1'b1, 1'b1, 8'h07, 32'h1000 + sequence_index);
                end
                else begin
                    drive(1'b1, 1'b0, 8'h07, 32'h0);
                end
                wait_ack(data, ok, 200, 1'b1);
                if (sequence_index % 2 == 1 && data !== 32'h1000 + sequence_index - 1) begin
                    bad = bad + 1;
                    $display("RESULT FAIL: read of THRESHOLD %0d returns %h, expected %h", sequence_index, data, 32'h1000 + sequence_index - 1);
                end
                drive(1'b0, reg_wr, reg_addr, reg_wdata);
                while (reg_ack !== 1'b0) @(negedge clk_reg);
            end
        end

        if (bad == 0) $display("DIRECTED PASS scenario %0d offset %0d core %0d reg %0d", scenario, offset, core_period, reg_period);
        else $display("DIRECTED FAIL scenario %0d offset %0d core %0d reg %0d", scenario, offset, core_period, reg_period);
        $finish;
    end

    initial begin
        #(5000000);
        $display("DIRECTED FAIL scenario %0d offset %0d: watchdog", scenario, offset);
        $finish;
    end

endmodule
