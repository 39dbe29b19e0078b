// Multiply-accumulate unit

module mac_unit (
    input         clk,
    input  [7:0]  feature,
    input  [11:0] weight_digits,
    input         clear,
    input         valid,
    output [23:0] accumulator
);

    // The sign constant is minus 2^(2i+8) summed over the four rows, modulo
    // 2^24. With it, each row carries only its inverted sign bit instead of a
    // sign extension.
    localparam [23:0] SIGN_CONSTANT = 24'hFFAB00;

    // Copy the operands for this unit
    // The weight arrives as its four radix-4 digits, each a negative, two
    // and one flag, so that every digit flag drives its row select directly.
    (* keep *) reg [7:0]  feature_copy_reg;
    (* keep *) reg [11:0] weight_digit_copy_reg;

    (* keep *)
    always @(posedge clk) begin
        feature_copy_reg <= feature;
    end

    (* keep *)
    always @(posedge clk) begin
        weight_digit_copy_reg <= weight_digits;
    end

    // Copy the flags for groups of accumulator bits
    // Once the adder is mapped, the clear flag can reach four gates per bit
    // and the valid flag three, so a clear copy serves four bits and a valid
    // copy six.
    wire [5:0] clear_group;
    wire [3:0] valid_group;

    genvar group;
    generate
        for (group = 0; group < 6; group = group + 1) begin : gen_clear_group
            (* keep *) reg clear_copy_reg;

            (* keep *)
            always @(posedge clk) begin
                clear_copy_reg <= clear;
            end

            assign clear_group[group] = clear_copy_reg;
        end

        for (group = 0; group < 4; group = group + 1) begin : gen_valid_group
            (* keep *) reg valid_copy_reg;

            (* keep *)
            always @(posedge clk) begin
                valid_copy_reg <= valid;
            end

            assign valid_group[group] = valid_copy_reg;
        end
    endgenerate

    // Split the digit flags
    wire [3:0] digit_one = weight_digit_copy_reg[3:0];
    wire [3:0] digit_two = weight_digit_copy_reg[7:4];
    wire [3:0] digit_negative = weight_digit_copy_reg[11:8];

    // Select the partial products
    wire [9:0]  multiplicand = {feature_copy_reg[7], feature_copy_reg, 1'b0};
    wire [23:0] partial_row [0:3];

    genvar digit;
    generate
        for (digit = 0; digit < 4; digit = digit + 1) begin : gen_row
            wire [8:0] multiple = ({9{digit_one[digit]}} & multiplicand[9:1]) | ({9{digit_two[digit]}} & multiplicand[8:0]);
            wire [8:0] row_bits = multiple ^ {9{digit_negative[digit]}};

            assign partial_row[digit] = {15'b0, ~row_bits[8], row_bits[7:0]} << (2 * digit);
        end
    endgenerate

    wire [23:0] negative_row = {17'b0, digit_negative[3], 1'b0, digit_negative[2], 1'b0, digit_negative[1], 1'b0, digit_negative[0]};

    // Compress the rows to carry-save form
    wire [23:0] low_sum;
    wire [23:0] low_carry;
    wire [23:0] high_sum;
    wire [23:0] high_carry;
    wire [23:0] merge_sum;
    wire [23:0] merge_carry;
    wire [23:0] product_sum;
    wire [23:0] product_carry;

    carry_save_adder #(.WIDTH(24)) u_low_rows  (.a(partial_row[0]), .b(partial_row[1]), .c(partial_row[2]), .sum(low_sum), .carry(low_carry));
    carry_save_adder #(.WIDTH(24)) u_high_rows (.a(partial_row[3]), .b(negative_row), .c(SIGN_CONSTANT), .sum(high_sum), .carry(high_carry));
    carry_save_adder #(.WIDTH(24)) u_merge     (.a(low_sum), .b(low_carry), .c(high_sum), .sum(merge_sum), .carry(merge_carry));
    carry_save_adder #(.WIDTH(24)) u_product   (.a(merge_sum), .b(merge_carry), .c(high_carry), .sum(product_sum), .carry(product_carry));

    // Register the product rows
    // Bits that are constant for every operand pair are not stored. Bits 23
    // to 15 of the sum row are one, and bits 23 to 16, 3, 1 and 0 of the
    // carry row are zero.
    reg [14:0] product_sum_reg;
    reg [15:4] product_carry_reg;
    reg        product_carry_low_reg;

    always @(posedge clk) begin
        product_sum_reg <= product_sum[14:0];
        product_carry_reg <= product_carry[15:4];
        product_carry_low_reg <= product_carry[2];
    end

    // Merge the product into the accumulator
    reg  [23:0] accumulator_reg;
    wire [23:0] kept = accumulator_reg & ~{{4{clear_group[5]}}, {4{clear_group[4]}}, {4{clear_group[3]}}, {4{clear_group[2]}}, {4{clear_group[1]}}, {4{clear_group[0]}}};
    wire [23:0] stored_sum = {9'h1FF, product_sum_reg};
    wire [23:0] stored_carry = {8'h00, product_carry_reg, 1'b0, product_carry_low_reg, 2'b00};
    wire [23:0] add_sum;
    wire [23:0] add_carry;

    carry_save_adder #(.WIDTH(24)) u_accumulate (.a(kept), .b(stored_sum), .c(stored_carry), .sum(add_sum), .carry(add_carry));

    wire [23:0] total = add_sum + add_carry;

    always @(posedge clk) begin
        if (valid_group[0])
            accumulator_reg[5:0] <= total[5:0];
        if (valid_group[1])
            accumulator_reg[11:6] <= total[11:6];
        if (valid_group[2])
            accumulator_reg[17:12] <= total[17:12];
        if (valid_group[3])
            accumulator_reg[23:18] <= total[23:18];
    end

    assign accumulator = accumulator_reg;

endmodule
