// Requantizer lane

module requant_lane #(
    parameter PIXELS = 4
) (
    input                     constant_clk,
    input                     lane_clk,
    input                     take,

    input  [2*PIXELS*24-1:0]  candidate,
    input  [23:0]             first_bias,
    input  [23:0]             second_bias,
    input  [15:0]             first_scale,
    input  [15:0]             second_scale,
    input  [15:0]             shift_select,
    input  [14:0]             overflow_mask,
    input                     relu,

    output [7:0]              result
);

    // The sign constant is minus 2^(2i+25) summed over the nine rows, modulo
    // 2^42. With it, each row carries only its inverted sign bit instead of a
    // sign extension.
    localparam ISSUES = 2 * PIXELS;
    localparam [41:0] SIGN_CONSTANT = 42'h155_5600_0000;

    // Recode both scales of this lane
    wire [8:0] first_one;
    wire [8:0] first_two;
    wire [8:0] first_negative;
    wire [8:0] second_one;
    wire [8:0] second_two;
    wire [8:0] second_negative;

    booth_recoder #(
        .DIGITS (9)
    ) u_first_recoder (
        .multiplier ({2'b00, first_scale}),
        .one        (first_one),
        .two        (first_two),
        .negative   (first_negative)
    );

    booth_recoder #(
        .DIGITS (9)
    ) u_second_recoder (
        .multiplier ({2'b00, second_scale}),
        .one        (second_one),
        .two        (second_two),
        .negative   (second_negative)
    );

    // Load the constants of the pass
    // The top digit of a zero-extended scale is never two or negative, and
    // its one flag equals the negative flag of digit 7 (both are scale bit
    // 15), so only digits 0 to 7 are stored.
    reg [23:0] first_bias_reg;
    reg [23:0] second_bias_reg;
    reg [7:0]  first_one_reg;
    reg [7:0]  first_two_reg;
    reg [7:0]  first_negative_reg;
    reg [7:0]  second_one_reg;
    reg [7:0]  second_two_reg;
    reg [7:0]  second_negative_reg;

    always @(posedge constant_clk) begin
        first_bias_reg <= first_bias;
        second_bias_reg <= second_bias;
        first_one_reg <= first_one[7:0];
        first_two_reg <= first_two[7:0];
        first_negative_reg <= first_negative[7:0];
        second_one_reg <= second_one[7:0];
        second_two_reg <= second_two[7:0];
        second_negative_reg <= second_negative[7:0];
    end

    // Copy the shift and ReLU settings for this lane
    (* keep *) reg [15:0] shift_copy_reg;
    (* keep *) reg [14:0] overflow_copy_reg;
    (* keep *) reg        relu_copy_reg;

    (* keep *)
    always @(posedge constant_clk) begin
        shift_copy_reg <= shift_select;
    end

    (* keep *)
    always @(posedge constant_clk) begin
        overflow_copy_reg <= overflow_mask;
    end

    (* keep *)
    always @(posedge constant_clk) begin
        relu_copy_reg <= relu;
    end

    // Step the issue select
    // The select is kept twice, once for each half of the accumulator, to
    // hold each bit to 12 multiplexer loads. It has no reset, because the
    // lane clock runs during reset and shifts it clear in 2 x PIXELS cycles.
    (* keep *) reg [ISSUES-1:0] select_low_copy_reg;
    (* keep *) reg [ISSUES-1:0] select_high_copy_reg;

    (* keep *)
    always @(posedge lane_clk) begin
        select_low_copy_reg <= {select_low_copy_reg[ISSUES-2:0], take};
    end

    (* keep *)
    always @(posedge lane_clk) begin
        select_high_copy_reg <= {select_high_copy_reg[ISSUES-2:0], take};
    end

    // Find the half of the next issue
    // An issue at an even position is followed by one of the second half.
    // The flag is copied for three bias bytes and five digit groups, since
    // each multiplexer takes it in both polarities.
    reg     next_half;
    integer position;

    always @(*) begin
        next_half = 1'b0;
        for (position = 0; position < ISSUES; position = position + 2)
            next_half = next_half | select_low_copy_reg[position];
    end

    wire [2:0] bias_half;
    wire [4:0] digit_half;

    genvar group;
    generate
        for (group = 0; group < 3; group = group + 1) begin : gen_bias_group
            (* keep *) reg bias_half_copy_reg;

            (* keep *)
            always @(posedge lane_clk) begin
                bias_half_copy_reg <= next_half;
            end

            assign bias_half[group] = bias_half_copy_reg;
        end

        for (group = 0; group < 5; group = group + 1) begin : gen_digit_group
            (* keep *) reg digit_half_copy_reg;

            (* keep *)
            always @(posedge lane_clk) begin
                digit_half_copy_reg <= next_half;
            end

            assign digit_half[group] = digit_half_copy_reg;
        end
    endgenerate

    // Select the issued accumulator
    reg [23:0] selected;
    integer issue;

    always @(*) begin
        selected = 24'b0;
        for (issue = 0; issue < ISSUES; issue = issue + 1) begin
            selected[11:0] = selected[11:0] | (candidate[24*issue +: 12] & {12{select_low_copy_reg[issue]}});
            selected[23:12] = selected[23:12] | (candidate[24*issue+12 +: 12] & {12{select_high_copy_reg[issue]}});
        end
    end

    // Add the bias
    wire [23:0] bias;

    generate
        for (group = 0; group < 3; group = group + 1) begin : gen_bias
            assign bias[8*group +: 8] = bias_half[group] ? second_bias_reg[8*group +: 8] : first_bias_reg[8*group +: 8];
        end
    endgenerate

    wire [24:0] bias_sum = {selected[23], selected} + {bias[23], bias};

    reg [24:0] bias_sum_reg;

    always @(posedge lane_clk) begin
        bias_sum_reg <= bias_sum;
    end

    // Select the digits of the issued half
    // The digits are held as {negative[7:0], two[7:0], one[8:0]}.
    wire [24:0] digit_next;

    genvar digit;
    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : gen_digit_select
            wire half = digit_half[digit/2];

            assign digit_next[digit] = half ? second_one_reg[digit] : first_one_reg[digit];
            assign digit_next[9+digit] = half ? second_two_reg[digit] : first_two_reg[digit];
            assign digit_next[17+digit] = half ? second_negative_reg[digit] : first_negative_reg[digit];
        end
    endgenerate

    assign digit_next[8] = digit_half[4] ? second_negative_reg[7] : first_negative_reg[7];

    // Copy the digits for each half of the rows
    // Every digit flag reaches all 26 bits of its row, so one copy serves
    // bits 12 to 0 and the other bits 25 to 13.
    (* keep *) reg [24:0] low_digit_reg;
    (* keep *) reg [24:0] high_digit_reg;

    (* keep *)
    always @(posedge lane_clk) begin
        low_digit_reg <= digit_next;
    end

    (* keep *)
    always @(posedge lane_clk) begin
        high_digit_reg <= digit_next;
    end

    // Select the partial products of the scale
    wire [26:0] multiplicand = {bias_sum_reg[24], bias_sum_reg, 1'b0};
    wire [41:0] partial_row [0:8];

    generate
        for (digit = 0; digit < 9; digit = digit + 1) begin : gen_row
            wire [25:0] multiple;
            wire [25:0] row_bits;

            if (digit < 8) begin : gen_signed_digit
                assign multiple = ({{13{high_digit_reg[digit]}}, {13{low_digit_reg[digit]}}} & multiplicand[26:1]) | ({{13{high_digit_reg[9+digit]}}, {13{low_digit_reg[9+digit]}}} & multiplicand[25:0]);
                assign row_bits = multiple ^ {{13{high_digit_reg[17+digit]}}, {13{low_digit_reg[17+digit]}}};
            end else begin : gen_top_digit
                assign multiple = {{13{high_digit_reg[8]}}, {13{low_digit_reg[8]}}} & multiplicand[26:1];
                assign row_bits = multiple;
            end

            assign partial_row[digit] = {16'b0, ~row_bits[25], row_bits[24:0]} << (2 * digit);
        end
    endgenerate

    // Place the rounding bit 2^(S-1) above the negation bits
    wire [41:0] correction_row = {11'b0, shift_copy_reg, low_digit_reg[24], 1'b0, low_digit_reg[23], 1'b0, low_digit_reg[22], 1'b0, low_digit_reg[21], 1'b0, low_digit_reg[20], 1'b0, low_digit_reg[19], 1'b0, low_digit_reg[18], 1'b0, low_digit_reg[17]};

    // Compress eleven rows to two
    wire [41:0] first_sum;
    wire [41:0] first_carry;
    wire [41:0] second_sum;
    wire [41:0] second_carry;
    wire [41:0] third_sum;
    wire [41:0] third_carry;
    wire [41:0] fourth_sum;
    wire [41:0] fourth_carry;
    wire [41:0] fifth_sum;
    wire [41:0] fifth_carry;
    wire [41:0] sixth_sum;
    wire [41:0] sixth_carry;
    wire [41:0] seventh_sum;
    wire [41:0] seventh_carry;
    wire [41:0] eighth_sum;
    wire [41:0] eighth_carry;
    wire [41:0] final_sum;
    wire [41:0] final_carry;

    carry_save_adder #(.WIDTH(42)) u_level1_first  (.a(partial_row[0]), .b(partial_row[1]), .c(partial_row[2]), .sum(first_sum), .carry(first_carry));
    carry_save_adder #(.WIDTH(42)) u_level1_second (.a(partial_row[3]), .b(partial_row[4]), .c(partial_row[5]), .sum(second_sum), .carry(second_carry));
    carry_save_adder #(.WIDTH(42)) u_level1_third  (.a(partial_row[6]), .b(partial_row[7]), .c(partial_row[8]), .sum(third_sum), .carry(third_carry));
    carry_save_adder #(.WIDTH(42)) u_level2_first  (.a(first_sum), .b(first_carry), .c(second_sum), .sum(fourth_sum), .carry(fourth_carry));
    carry_save_adder #(.WIDTH(42)) u_level2_second (.a(second_carry), .b(third_sum), .c(third_carry), .sum(fifth_sum), .carry(fifth_carry));
    carry_save_adder #(.WIDTH(42)) u_level3_first  (.a(fourth_sum), .b(fourth_carry), .c(fifth_sum), .sum(sixth_sum), .carry(sixth_carry));
    carry_save_adder #(.WIDTH(42)) u_level3_second (.a(fifth_carry), .b(correction_row), .c(SIGN_CONSTANT), .sum(seventh_sum), .carry(seventh_carry));
    carry_save_adder #(.WIDTH(42)) u_level4        (.a(sixth_sum), .b(sixth_carry), .c(seventh_sum), .sum(eighth_sum), .carry(eighth_carry));
    carry_save_adder #(.WIDTH(42)) u_level5        (.a(eighth_sum), .b(eighth_carry), .c(seventh_carry), .sum(final_sum), .carry(final_carry));

    // Register the two rows
    // Carry bits 5, 3, 1 and 0 are zero for every input, so sum bits 1 and 0
    // can never carry and are not stored either.
    reg [41:2] sum_row_reg;
    reg [41:6] carry_row_reg;
    reg [1:0]  carry_low_reg;

    always @(posedge lane_clk) begin
        sum_row_reg <= final_sum[41:2];
        carry_row_reg <= final_carry[41:6];
        carry_low_reg <= {final_carry[4], final_carry[2]};
    end

    // Add the rows
    wire [41:0] total = {sum_row_reg, 2'b00} + {carry_row_reg, 1'b0, carry_low_reg[1], 1'b0, carry_low_reg[0], 2'b00};
    wire        total_negative = total[41];

    // Shift right by S
    reg [7:0] window;
    integer   shift;

    always @(*) begin
        window = 8'b0;
        for (shift = 0; shift < 16; shift = shift + 1)
            window = window | (total[16+shift +: 8] & {8{shift_copy_reg[shift]}});
    end

    // Detect a value outside the INT8 range
    // Bits 40 down to S+7 must all equal the sign bit. The mask selects the
    // bits from S+7 to 37, and bits 40 to 38 are always compared.
    wire [17:0] differs = total[40:23] ^ {18{total_negative}};
    wire        saturate = |(differs & {3'b111, overflow_copy_reg});

    // Apply ReLU and saturation
    reg [7:0] result_reg;

    always @(posedge lane_clk) begin
        if (relu_copy_reg & total_negative)
            result_reg <= 8'h00;
        else if (saturate)
            result_reg <= {total_negative, {7{~total_negative}}};
        else
            result_reg <= window;
    end

    assign result = result_reg;

endmodule
