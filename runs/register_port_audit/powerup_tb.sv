// Power-up four-state check of the register port

`timescale 1ps/1ps

module powerup_tb;

    integer core_period;
    integer reg_period;
    integer phase;
    integer hold_request;
    integer clear_cycles;

    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_reg_n = 1'b0;

    reg        reg_req;
    reg        reg_wr;
    reg [7:0]  reg_addr;
    reg [31:0] reg_wdata;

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

    integer failures = 0;
    reg judge = 1'b0;
    reg judge_core = 1'b0;

    initial begin
        if (!$value$plusargs("core_ps=%d", core_period)) core_period = 889;
        if (!$value$plusargs("reg_ps=%d", reg_period)) reg_period = 5000;
        if (!$value$plusargs("phase=%d", phase)) phase = 0;
        if (!$value$plusargs("hold=%d", hold_request)) hold_request = 0;
        if (!$value$plusargs("clear=%d", clear_cycles)) clear_cycles = 2;
        // Mode 0: request low from power-up. Mode 1: a read of ID held from
        // power-up. Mode 2: an undriven master (every pin unknown) until the
        // first request after the resets.
        reg_req = (hold_request >= 2) ? 1'bx : (hold_request == 1);
        reg_wr = (hold_request >= 2) ? 1'bx : 1'b0;
        reg_addr = (hold_request >= 2) ? 8'hxx : 8'h00;
        reg_wdata = (hold_request >= 2) ? 32'hxxxxxxxx : 32'd0;
    end

    initial begin
        #1;
        #(phase % core_period);
        forever begin
            #(core_period / 2) clk_core = ~clk_core;
            #(core_period - core_period / 2) clk_core = ~clk_core;
        end
    end

    initial begin
        #1;
        #(phase);
        forever begin
            #(reg_period / 2) clk_reg = ~clk_reg;
            #(reg_period - reg_period / 2) clk_reg = ~clk_reg;
        end
    end

    // Judge the adapter's state from the first register edge after its reset
    always @(negedge clk_reg) begin
        if (judge) begin
            if (^reg_ack === 1'bx) begin failures = failures + 1; $display("FAIL %0t: reg_ack %b", $time, reg_ack); end
            if (^irq === 1'bx) begin failures = failures + 1; $display("FAIL %0t: irq %b", $time, irq); end
            if (^cross_req === 1'bx) begin failures = failures + 1; $display("FAIL %0t: cross_req %b", $time, cross_req); end
            if (^u_ra.hold_copy === 1'bx) begin failures = failures + 1; $display("FAIL %0t: hold_copy %b", $time, u_ra.hold_copy); end
            if (^u_ra.request_pin === 1'bx) begin failures = failures + 1; $display("FAIL %0t: request_pin %b", $time, u_ra.request_pin); end
            if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) begin failures = failures + 1; $display("FAIL %0t: reg_rdata %h", $time, reg_rdata); end
            if (cross_req === 1'b1 && (^cross_wr === 1'bx || ^cross_addr === 1'bx || ^cross_wdata === 1'bx)) begin
                failures = failures + 1;
                $display("FAIL %0t: cross fields unknown with cross_req: %b %h %h", $time, cross_wr, cross_addr, cross_wdata);
            end
        end
    end

    always @(negedge clk_core) begin
        if (judge_core) begin
            if (^cross_ack === 1'bx || ^u_rf.command_valid === 1'bx || ^u_rf.perform === 1'bx || ^irq_level === 1'bx) begin
                failures = failures + 1;
                $display("FAIL %0t: core handshake unknown ack %b valid %b perform %b irq_level %b", $time, cross_ack, u_rf.command_valid, u_rf.perform, irq_level);
            end
            if (u_rf.write_decode === 1'bx) begin
                failures = failures + 1;
                $display("FAIL %0t: write_decode unknown", $time);
            end
        end
    end

    integer core_edges = 0;
    integer reg_edges = 0;
    always @(posedge clk_core) core_edges = core_edges + 1;
    always @(posedge clk_reg) reg_edges = reg_edges + 1;

    integer start;
    integer cycles;
    reg [31:0] result;

    initial begin
        // Both resets low from power-up for exactly their minimum lengths
        #2;
        fork
            begin
                start = reg_edges;
                wait (reg_edges - start >= 4);
                #1;
                rst_reg_n = 1'b1;
            end
            begin
                wait (core_edges >= 48);
                start = reg_edges;
                wait (reg_edges - start >= 4);
                #1;
                rst_core_n = 1'b1;
            end
        join
        // The adapter leaves reset three edges after the pin
        repeat (3) @(posedge clk_reg);
        #1;
        judge = 1'b1;
        // Request in the first register cycle after the resets
        if (hold_request == 3) begin
            reg_req = 1'b0;
            repeat (clear_cycles) @(negedge clk_reg);
        end
        reg_req = 1'b1;
        reg_wr = 1'b0;
        reg_addr = 8'h00;
        reg_wdata = 32'd0;
        wait (core_edges > 0);
        judge_core = 1'b1;
        cycles = 0;
        while (reg_ack !== 1'b1 && cycles < 200) begin
            @(negedge clk_reg);
            cycles = cycles + 1;
        end
        result = reg_rdata;
        if (reg_ack !== 1'b1 || result !== 32'h524F4902) begin
            failures = failures + 1;
            $display("FAIL: first read gives ack %b data %h after %0d cycles", reg_ack, result, cycles);
        end
        @(negedge clk_reg);
        reg_req = 1'b0;
        repeat (20) @(negedge clk_reg);
        if (failures == 0) $display("POWERUP PASS phase %0d hold %0d: ID read %h after %0d register cycles", phase, hold_request, result, cycles);
        else $display("POWERUP FAIL phase %0d hold %0d", phase, hold_request);
        $finish;
    end

endmodule
