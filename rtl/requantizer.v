// Requantizer

module requantizer #(
    parameter PIXELS = 4,
    parameter TAG_W  = 16
) (
    input                     clk,
    input                     rst,
    input                     scan_en,

    input  [PIXELS*8*24-1:0]  snapshot,
    input                     snapshot_take,
    input                     snapshot_valid,
    input  [TAG_W-1:0]        snapshot_tag,

    input  [8*24-1:0]         const_bias,
    input  [8*16-1:0]         const_scale,
    input  [4:0]              const_shift,
    input                     const_relu,

    output                    result_valid,
    output [31:0]             result_data,
    output [2:0]              result_pixel,
    output                    result_half,
    output [TAG_W-1:0]        result_tag
);

    localparam ISSUES = 2 * PIXELS;

    // Count the issues of a snapshot
    reg       issue_active_reg;
    reg [3:0] issue_index_reg;
    reg       stage1_valid_reg;
    reg [3:0] stage1_index_reg;
    reg       stage2_valid_reg;
    reg [3:0] stage2_index_reg;
    reg       result_valid_reg;
    reg [3:0] result_index_reg;

    wire issuing = snapshot_valid | issue_active_reg;
    wire issue_last = issue_index_reg == ISSUES - 1;

    always @(posedge clk) begin
        if (rst) begin
            issue_active_reg <= 1'b0;
            issue_index_reg <= 4'd0;
            stage1_valid_reg <= 1'b0;
            stage1_index_reg <= 4'd0;
            stage2_valid_reg <= 1'b0;
            stage2_index_reg <= 4'd0;
            result_valid_reg <= 1'b0;
            result_index_reg <= 4'd0;
        end else begin
            issue_active_reg <= issuing & ~issue_last;
            if (issuing)
                issue_index_reg <= issue_last ? 4'd0 : issue_index_reg + 4'd1;
            stage1_valid_reg <= issuing;
            stage1_index_reg <= issue_index_reg;
            stage2_valid_reg <= stage1_valid_reg;
            stage2_index_reg <= stage1_index_reg;
            result_valid_reg <= stage2_valid_reg;
            result_index_reg <= stage2_index_reg;
        end
    end

    // Gate the constant and lane clocks
    wire constant_clk;
    wire lane_enable = snapshot_take | issuing | stage1_valid_reg | stage2_valid_reg | rst;

    clock_gate u_constant_gate (
        .clk         (clk),
        .enable      (snapshot_take | rst),
        .test_enable (scan_en),
        .gated_clk   (constant_clk)
    );

    // Decode the shift
    // S lies from 16 to 31, so only its low four bits are decoded.
    wire [15:0] shift_select = 16'h0001 << const_shift[3:0];
    wire [14:0] overflow_mask = 15'h7FFF << const_shift[3:0];

    // Build the lanes
    genvar lane;
    genvar issue;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
            wire                   lane_clk;
            wire [ISSUES*24-1:0]   candidate;

            clock_gate u_lane_gate (
                .clk         (clk),
                .enable      (lane_enable),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            for (issue = 0; issue < ISSUES; issue = issue + 1) begin : gen_candidate
                assign candidate[24*issue +: 24] = snapshot[((issue/2)*8+(issue%2)*4+lane)*24 +: 24];
            end

            requant_lane #(
                .PIXELS (PIXELS)
            ) u_lane (
                .constant_clk  (constant_clk),
                .lane_clk      (lane_clk),
                .take          (snapshot_take),
                .candidate     (candidate),
                .first_bias    (const_bias[24*lane +: 24]),
                .second_bias   (const_bias[24*(lane+4) +: 24]),
                .first_scale   (const_scale[16*lane +: 16]),
                .second_scale  (const_scale[16*(lane+4) +: 16]),
                .shift_select  (shift_select),
                .overflow_mask (overflow_mask),
                .relu          (const_relu),
                .result        (result_data[8*lane +: 8])
            );
        end
    endgenerate

    // Drive the results
    // The tag is read straight from the snapshot, which holds it until the
    // next snapshot, long after the last result of this one.
    assign result_valid = result_valid_reg;
    assign result_pixel = result_index_reg[3:1];
    assign result_half = result_index_reg[0];
    assign result_tag = snapshot_tag;

endmodule
