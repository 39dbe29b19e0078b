// Register port adapter

module register_adapter (
    input             clk_reg,
    input             rst_reg_n,
    input             rst_core_n,
    input             scan_mode,

    input             reg_req,
    input             reg_wr,
    input      [7:0]  reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,
    output reg        irq,

    output reg        cross_req,
    output reg        cross_wr,
    output reg [7:0]  cross_addr,
    output reg [31:0] cross_wdata,
    input             cross_ack,
    input      [31:0] cross_rdata,
    input             irq_level
);

    wire rst;
    wire core_blocked;
    wire ack_seen;
    wire irq_seen;

    reg  request_pin;
    wire request_next;

    (* keep *) reg [3:0] hold_copy;

    wire start;
    (* keep *) wire accept;

    // Synchronize the resets of both domains
    reset_sync u_reset_sync (
        .clk       (clk_reg),
        .rst_n     (rst_reg_n),
        .scan_mode (scan_mode),
        .rst       (rst)
    );

    reset_sync u_core_reset_sync (
        .clk       (clk_reg),
        .rst_n     (rst_core_n),
        .scan_mode (scan_mode),
        .rst       (core_blocked)
    );

    // Synchronize the acknowledge and the interrupt level
    sync_cell #(
        .STAGES (2)
    ) u_ack_sync (
        .clk      (clk_reg),
        .data_in  (cross_ack),
        .data_out (ack_seen)
    );

    sync_cell #(
        .STAGES (2)
    ) u_irq_sync (
        .clk      (clk_reg),
        .data_in  (irq_level),
        .data_out (irq_seen)
    );

    // Register the request pin. A new request is taken only at an edge that
    // also loads the command fields (hold flag clear), so the fields that go
    // out with it are the ones that came with it.
    assign request_next = reg_req & (request_pin | ~hold_copy[1]);

    always @(posedge clk_reg) begin
        if (rst) begin
            request_pin <= 1'b0;
        end
        else begin
            request_pin <= request_next;
        end
    end

    // Start a request when the previous one has ended
    assign start = request_pin & ~cross_req & ~reg_ack;

    // Take no acknowledge while the core is in reset
    // The accept term is kept as one net, so that the synchronized acknowledge
    // drives one gate rather than every read data enable. It is not copied,
    // because copies of a synchronizer output could resolve differently.
    // An accepted request raises reg_ack only while the master still holds it.
    // A request that a register reset ended and the master still held is
    // started again when the reset ends; if the master has lowered it before
    // its acknowledge comes, no reg_ack is raised, so that acknowledge cannot
    // reach the master's next request, which waits in the pins until the hold
    // flag falls.
    assign accept = cross_req & ack_seen & ~core_blocked;

    always @(posedge clk_reg) begin
        if (rst) begin
            cross_req <= 1'b0;
            reg_ack <= 1'b0;
        end
        else if (start) begin
            cross_req <= 1'b1;
        end
        else if (accept) begin
            cross_req <= 1'b0;
            reg_ack <= request_next;
        end
        else if (reg_ack & ~request_pin) begin
            reg_ack <= 1'b0;
        end
    end

    // Follow the command pins while idle, take them at the edge that takes
    // the request, and hold them until the handshake has ended. A register
    // reset that ends a request holds them one edge longer, for the core that
    // may still be taking that request. The hold flag is kept in four copies,
    // because each flop's hold mux loads it twice and a copy must stay under
    // 24 loads.
    always @(posedge clk_reg) begin
        if (rst) begin
            hold_copy <= {4{cross_req}};
        end
        else begin
            hold_copy <= {4{request_next | start | cross_req | (reg_ack & request_pin)}};
        end
    end

    always @(posedge clk_reg) begin
        if (~hold_copy[0]) begin
            cross_wr <= reg_wr;
            cross_addr <= reg_addr;
            cross_wdata[1:0] <= reg_wdata[1:0];
        end
        if (~hold_copy[1]) begin
            cross_wdata[11:2] <= reg_wdata[11:2];
        end
        if (~hold_copy[2]) begin
            cross_wdata[21:12] <= reg_wdata[21:12];
        end
        if (~hold_copy[3]) begin
            cross_wdata[31:22] <= reg_wdata[31:22];
        end
    end

    // Capture the read data with the acknowledge
    always @(posedge clk_reg) begin
        if (rst) begin
            reg_rdata <= 32'd0;
        end
        else if (accept) begin
            reg_rdata <= cross_rdata;
        end
    end

    // Drive the interrupt
    always @(posedge clk_reg) begin
        if (rst) begin
            irq <= 1'b0;
        end
        else begin
            irq <= irq_seen;
        end
    end

endmodule
