// Behavioural model of fakeram7_128x64

module fakeram7_128x64 (
    output reg [63:0] rd_out,
    input      [6:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);

    import sram_probe_pkg::*;

    reg [63:0] mem [0:127];

    int instance_id;
    integer index;

    // Register with the probe
    initial begin
        instance_id = register_instance(KIND_128X64, $sformatf("%m"));
    end

    // Access on the rising edge
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                // Corrupt the whole array, because an unknown enable or address can hit any word.
                for (index = 0; index < 128; index = index + 1) begin
                    mem[index] <= 'x;
                end
                rd_out <= 'x;
                $display("warning: %m: ce_in=1 with we_in=%b addr_in=%h at %0t", we_in, addr_in, $time);
            end
            else if (we_in) begin
                // Write the word plainly and show the old word on rd_out, as the kit model does.
                mem[addr_in] <= wd_in;
                rd_out <= mem[addr_in];
                record(instance_id, 1'b1, {25'b0, addr_in}, {64'b0, wd_in});
            end
            else begin
                rd_out <= mem[addr_in];
                record(instance_id, 1'b0, {25'b0, addr_in}, {64'b0, mem[addr_in]});
            end
        end
        else begin
            // Make rd_out unknown, so that a read of stale data shows.
            rd_out <= 'x;
        end
    end

endmodule
