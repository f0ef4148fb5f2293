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

    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [WIDTH-1:0] rd_data_q;

    // Load the initial contents
    initial
        if (INIT_FILE != "")
            $readmemh(INIT_FILE, memory);

    // Write, or read with the output held during a write
    always @(posedge clk)
        if (en) begin
            if (we)
                memory[addr] <= wr_data;
            else
                rd_data_q <= memory[addr];
        end

    assign rd_data = rd_data_q;

endmodule
