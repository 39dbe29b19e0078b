// Offset map port

module map_port (
    input             clk,
    input             rst,

    input             map_rd_en,
    input      [7:0]  map_rd_addr,
    output reg [63:0] map_rd_data,

    input             build_write,
    input      [7:0]  build_addr,
    input      [63:0] build_data,
    input             map_built,
    input      [2:0]  frame_camera,

    input             release_request,
    input      [7:0]  release_seq,

    output            map0_ce,
    output            map0_we,
    output     [7:0]  map0_addr,
    output     [63:0] map0_wdata,
    input      [63:0] map0_rdata,
    output            map1_ce,
    output            map1_we,
    output     [7:0]  map1_addr,
    output     [63:0] map1_wdata,
    input      [63:0] map1_rdata,

    output            map_swap,
    output reg [7:0]  front_seq,
    output reg        front_released,
    output            back_ready,
    output reg [2:0]  front_camera
);

    reg       front_select;
    reg [1:0] written;
    reg [2:0] back_camera;

    reg       request_valid;
    reg [7:0] request_addr;
    reg       request_select;
    reg       request_live;

    (* keep *) reg [3:0] read_map0_copy;
    (* keep *) reg [3:0] read_map1_copy;

    wire read_map0;
    wire read_map1;
    wire write_map0;
    wire write_map1;

    // Swap when the back map is complete and the front is released
    assign back_ready = front_select ? written[0] : written[1];
    assign map_swap = back_ready & front_released;

    always @(posedge clk) begin
        if (rst) begin
            front_select <= 1'b0;
            written <= 2'b00;
            front_seq <= 8'd0;
            front_released <= 1'b1;
            back_camera <= 3'd0;
            front_camera <= 3'd0;
        end
        else begin
            if (map_built) begin
                written[~front_select] <= 1'b1;
                back_camera <= frame_camera;
            end
            if (map_swap) begin
                front_select <= ~front_select;
                written[front_select] <= 1'b0;
                front_seq <= front_seq + 8'd1;
                front_released <= 1'b0;
                front_camera <= back_camera;
            end
            else if (release_request && release_seq == front_seq) begin
                front_released <= 1'b1;
            end
        end
    end

    // Register the request with the front select of its edge
    always @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
            request_addr <= 8'd0;
            request_select <= 1'b0;
            request_live <= 1'b0;
        end
        else begin
            request_valid <= map_rd_en;
            request_addr <= map_rd_addr;
            request_select <= front_select;
            request_live <= written[front_select];
        end
    end

    // Read the selected macro unless the word is empty or past the map
    assign read_map0 = request_valid & request_live & ~request_select & (request_addr != 8'd255);
    assign read_map1 = request_valid & request_live & request_select & (request_addr != 8'd255);

    // Write the back map for the builder
    assign write_map0 = build_write & front_select;
    assign write_map1 = build_write & ~front_select;

    assign map0_ce = read_map0 | write_map0;
    assign map0_we = write_map0;
    assign map0_addr = write_map0 ? build_addr : request_addr;
    assign map0_wdata = build_data;

    assign map1_ce = read_map1 | write_map1;
    assign map1_we = write_map1;
    assign map1_addr = write_map1 ? build_addr : request_addr;
    assign map1_wdata = build_data;

    // Register the read data at the pins. The read flags are held in four
    // copies, each gating 16 data bits, to keep their fanout under 24.
    always @(posedge clk) begin
        if (rst) begin
            read_map0_copy <= 4'd0;
            read_map1_copy <= 4'd0;
        end
        else begin
            read_map0_copy <= {4{read_map0}};
            read_map1_copy <= {4{read_map1}};
        end
    end

    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_read_data
            always @(posedge clk) begin
                if (rst) begin
                    map_rd_data[16*quarter +: 16] <= 16'd0;
                end
                else begin
                    map_rd_data[16*quarter +: 16] <= ({16{read_map0_copy[quarter]}} & map0_rdata[16*quarter +: 16]) | ({16{read_map1_copy[quarter]}} & map1_rdata[16*quarter +: 16]);
                end
            end
        end
    endgenerate

endmodule
