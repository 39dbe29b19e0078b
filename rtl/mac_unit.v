// Multiply-accumulate unit

module mac_unit (
    input         clk,
    input  [7:0]  feature,
    input  [7:0]  weight,
    input         clear,
    input         valid,
    output [23:0] accumulator
);

    localparam [23:0] SIGN_CONSTANT = 24'hFFAB00;

    // Copy the operands for this unit
    (* keep *) reg [7:0] feature_copy_reg;
    (* keep *) reg [7:0] weight_copy_reg;

    (* keep *)
    always @(posedge clk) begin
        feature_copy_reg <= feature;
    end

    (* keep *)
    always @(posedge clk) begin
        weight_copy_reg <= weight;
    end

    // Copy the flags for each byte of the accumulator
    // A flag reaches up to three gates per accumulator bit once the adder is
    // mapped, so each copy serves eight bits to stay within 24 loads.
    wire [2:0] clear_group;
    wire [2:0] valid_group;

    genvar group;
    generate
        for (group = 0; group < 3; group = group + 1) begin : gen_group
            (* keep *) reg clear_copy_reg;
            (* keep *) reg valid_copy_reg;

            (* keep *)
            always @(posedge clk) begin
                clear_copy_reg <= clear;
            end

            (* keep *)
            always @(posedge clk) begin
                valid_copy_reg <= valid;
            end

            assign clear_group[group] = clear_copy_reg;
            assign valid_group[group] = valid_copy_reg;
        end
    endgenerate

    // Recode the weight
    wire [3:0] digit_one;
    wire [3:0] digit_two;
    wire [3:0] digit_negative;

    booth_recoder #(
        .DIGITS (4)
    ) u_recoder (
        .multiplier (weight_copy_reg),
        .one        (digit_one),
        .two        (digit_two),
        .negative   (digit_negative)
    );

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
    wire [23:0] kept = accumulator_reg & ~{{8{clear_group[2]}}, {8{clear_group[1]}}, {8{clear_group[0]}}};
    wire [23:0] stored_sum = {9'h1FF, product_sum_reg};
    wire [23:0] stored_carry = {8'h00, product_carry_reg, 1'b0, product_carry_low_reg, 2'b00};
    wire [23:0] add_sum;
    wire [23:0] add_carry;

    carry_save_adder #(.WIDTH(24)) u_accumulate (.a(kept), .b(stored_sum), .c(stored_carry), .sum(add_sum), .carry(add_carry));

    wire [23:0] total = add_sum + add_carry;

    always @(posedge clk) begin
        if (valid_group[0])
            accumulator_reg[7:0] <= total[7:0];
        if (valid_group[1])
            accumulator_reg[15:8] <= total[15:8];
        if (valid_group[2])
            accumulator_reg[23:16] <= total[23:16];
    end

    assign accumulator = accumulator_reg;

endmodule
