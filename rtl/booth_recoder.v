// Radix-4 Booth recoder

module booth_recoder #(
    parameter DIGITS = 4
) (
    input  [2*DIGITS-1:0] multiplier,
    output [DIGITS-1:0]   one,
    output [DIGITS-1:0]   two,
    output [DIGITS-1:0]   negative
);

    wire [2*DIGITS:0] window = {multiplier, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : gen_digit
            assign one[digit] = window[2*digit+1] ^ window[2*digit];
            assign two[digit] = (window[2*digit+2] ^ window[2*digit+1]) & ~one[digit];
            assign negative[digit] = window[2*digit+2];
        end
    endgenerate

endmodule
