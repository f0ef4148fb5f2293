// Single-port RAM

module lib_ram_1rw #(
    parameter WIDTH      = 8,
    parameter DEPTH      = 256,
    parameter ADDR_WIDTH = 8,
    parameter INIT_FILE  = ""
) (
    input  wire                  clk,
    input  wire                  en,
    input  wire                  we,
    input  wire [ADDR_WIDTH-1:0] addr,
    input  wire [WIDTH-1:0]      wr_data,
    output wire [WIDTH-1:0]      rd_data
);

    // Map onto the dual-port tiles, the read side idle during a write
    lib_ram_1r1w #(
        .WIDTH      (WIDTH),
        .DEPTH      (DEPTH),
        .ADDR_WIDTH (ADDR_WIDTH),
        .INIT_FILE  (INIT_FILE)
    ) u_ram (
        .wr_clk  (clk),
        .wr_en   (en & we),
        .wr_addr (addr),
        .wr_data (wr_data),
        .rd_clk  (clk),
        .rd_en   (en & ~we),
        .rd_addr (addr),
        .rd_data (rd_data)
    );

endmodule
