// Bank order queue

module bank_queue (
    input        clk,
    input        rst,
    input        push,
    input  [1:0] push_bank,
    input        pop,
    output       occupied,
    output [1:0] head_bank,
    output [1:0] head_next
);

    reg [7:0] entries;
    reg [2:0] count;

    wire [7:0] shifted = pop ? {2'b00, entries[7:2]} : entries;
    wire [2:0] remaining = count - {2'b00, pop};
    wire [7:0] entries_next = push ? (shifted | ({6'd0, push_bank} << {remaining[1:0], 1'b0})) : shifted;

    // Shift out the head and append behind the last entry
    always @(posedge clk) begin
        if (rst) begin
            entries <= 8'd0;
            count <= 3'd0;
        end
        else begin
            entries <= entries_next;
            count <= remaining + {2'b00, push};
        end
    end

    assign occupied = count != 3'd0;
    assign head_bank = entries[1:0];
    assign head_next = entries_next[1:0];

endmodule
