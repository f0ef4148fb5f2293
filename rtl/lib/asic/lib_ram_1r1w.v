// Simple dual-port RAM, one read and one write port

module lib_ram_1r1w #(
    parameter WIDTH      = 8,
    parameter DEPTH      = 256,
    parameter ADDR_WIDTH = 8,
    parameter INIT_FILE  = ""
) (
    input  wire                  wr_clk,
    input  wire                  wr_en,
    input  wire [ADDR_WIDTH-1:0] wr_addr,
    input  wire [WIDTH-1:0]      wr_data,
    input  wire                  rd_clk,
    input  wire                  rd_en,
    input  wire [ADDR_WIDTH-1:0] rd_addr,
    output wire [WIDTH-1:0]      rd_data
);

    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [WIDTH-1:0] rd_data_q;

    // Load the initial contents
    initial
        if (INIT_FILE != "")
            $readmemh(INIT_FILE, memory);

    // Stamp each access for the collision check
    // Stamps move only by nonblocking assignment, so the check does not depend
    // on which port's process runs first on a shared edge. A write that meets
    // the last read on its address leaves a sticky mark at the next write.
    realtime             write_time;
    realtime             read_time;
    realtime             collided_read_time;
    reg [ADDR_WIDTH-1:0] write_addr_seen;
    reg [ADDR_WIDTH-1:0] read_addr_seen;
    initial begin
        write_time         = -1.0;
        read_time          = -2.0;
        collided_read_time = -3.0;
    end

    // Write port
    always @(posedge wr_clk)
        if (wr_en) begin
            memory[wr_addr] <= wr_data;
            write_time      <= $realtime;
            write_addr_seen <= wr_addr;
            if (write_time == read_time && write_addr_seen == read_addr_seen)
                collided_read_time <= read_time;
        end

    // Read port
    always @(posedge rd_clk)
        if (rd_en) begin
            read_time      <= $realtime;
            read_addr_seen <= rd_addr;
            rd_data_q      <= memory[rd_addr];
        end

    wire collided = (write_time == read_time && write_addr_seen == read_addr_seen) ||
                    collided_read_time == read_time;

    assign rd_data = collided ? {WIDTH{1'bx}} : rd_data_q;

endmodule
