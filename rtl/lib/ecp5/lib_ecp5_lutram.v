// Distributed RAM tile

module lib_ecp5_lutram #(
    parameter         INIT_FILE  = "",
    parameter integer INIT_WIDTH = 4,
    parameter integer INIT_DEPTH = 16,
    parameter integer TILE_ROW   = 0,
    parameter integer TILE_COL   = 0
) (
    input  wire       wr_clk,
    input  wire       wr_en,
    input  wire [3:0] wr_addr,
    input  wire [3:0] wr_data,
    input  wire [3:0] rd_addr,
    output wire [3:0] rd_data
);

    (* lib_init_file = INIT_FILE, lib_init_width = INIT_WIDTH, lib_init_depth = INIT_DEPTH,
       lib_tile_width = 4, lib_tile_row = TILE_ROW, lib_tile_col = TILE_COL *)
    TRELLIS_DPR16X4 #(
        .WCKMUX ("WCK"),
        .WREMUX ("WRE")
    ) u_lutram (
        .DI  (wr_data),
        .WAD (wr_addr),
        .WRE (wr_en),
        .WCK (wr_clk),
        .RAD (rd_addr),
        .DO  (rd_data)
    );

`ifndef SYNTHESIS
    // Load this tile's share of the initial contents
    reg [INIT_WIDTH-1:0] init_image [0:INIT_DEPTH-1];
    /* verilator lint_off UNUSEDSIGNAL */
    reg [INIT_WIDTH+3:0] init_word;
    /* verilator lint_on UNUSEDSIGNAL */
    integer              init_index;
    initial
        if (INIT_FILE != "") begin
            $readmemh(INIT_FILE, init_image);
            for (init_index = 0; init_index < 16; init_index = init_index + 1)
                if (TILE_ROW * 16 + init_index < INIT_DEPTH) begin
                    init_word = {4'd0, init_image[TILE_ROW * 16 + init_index]} >> (TILE_COL * 4);
                    u_lutram.memory[init_index] = init_word[3:0];
                end
        end
`endif

endmodule
