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

    // The tile-shape functions below are called only from localparams during elaboration
    // verilator coverage_off
    function integer mode_width;
        input integer mode_select;
        case (mode_select)
            0:       mode_width = 1;
            1:       mode_width = 2;
            2:       mode_width = 4;
            3:       mode_width = 9;
            4:       mode_width = 18;
            default: mode_width = 36;
        endcase
    endfunction

    // Pick the block RAM mode with the fewest tiles, then the fewest rows
    function integer best_mode;
        input integer ram_width;
        input integer ram_depth;
        integer candidate;
        integer candidate_rows;
        integer candidate_tiles;
        integer best_rows;
        integer best_tiles;
        begin
            best_mode  = 4;
            best_rows  = 32'h7fffffff;
            best_tiles = 32'h7fffffff;
            for (candidate = 0; candidate < 6; candidate = candidate + 1) begin
                candidate_rows  = (ram_depth + (16384 >> candidate) - 1) / (16384 >> candidate);
                candidate_tiles = candidate_rows * ((ram_width + mode_width(candidate) - 1) / mode_width(candidate));
                if (candidate_tiles < best_tiles || (candidate_tiles == best_tiles && candidate_rows < best_rows)) begin
                    best_mode  = candidate;
                    best_rows  = candidate_rows;
                    best_tiles = candidate_tiles;
                end
            end
        end
    endfunction

    function integer clog2;
        input integer clog2_argument;
        begin
            clog2 = 0;
            while ((1 << clog2) < clog2_argument)
                clog2 = clog2 + 1;
        end
    endfunction
    // verilator coverage_on

    // Tiling
    // Below 1 kbit the RAM goes to TRELLIS_DPR16X4 cells with a fabric
    // output register. Above it, DP16KD tiles register the output in the EBR.
    localparam [0:0]   USE_LUTRAM = (WIDTH * DEPTH < 1024) ? 1'b1 : 1'b0;
    localparam integer MODE       = best_mode(WIDTH, DEPTH);
    localparam integer TILE_WIDTH = USE_LUTRAM ? 4 : mode_width(MODE);
    localparam integer TILE_DEPTH = USE_LUTRAM ? 16 : (16384 >> MODE);
    localparam integer LOCAL_BITS = clog2(TILE_DEPTH);
    localparam integer ROWS       = (DEPTH + TILE_DEPTH - 1) / TILE_DEPTH;
    localparam integer COLS       = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
    localparam integer ROW_BITS   = (ROWS > 1) ? clog2(ROWS) : 1;
    localparam integer ROW_BITS_WIDE = ROW_BITS + LOCAL_BITS;
    localparam integer ROW_WIDTH  = COLS * TILE_WIDTH;

    // Split the addresses into tile row and local address
    function [ROW_BITS_WIDE-1:0] widen_address;
        input [ADDR_WIDTH-1:0] narrow_address;
        integer address_bit;
        begin
            widen_address = {ROW_BITS_WIDE{1'b0}};
            for (address_bit = 0; address_bit < ADDR_WIDTH && address_bit < ROW_BITS_WIDE; address_bit = address_bit + 1)
                widen_address[address_bit] = narrow_address[address_bit];
        end
    endfunction

    function [ROW_WIDTH-1:0] widen_data;
        input [WIDTH-1:0] narrow_data;
        begin
            widen_data = {ROW_WIDTH{1'b0}};
            widen_data[WIDTH-1:0] = narrow_data;
        end
    endfunction

    function [35:0] tile_slice;
        input [ROW_WIDTH-1:0] row_word;
        input integer         tile_column;
        integer slice_bit;
        begin
            tile_slice = 36'd0;
            for (slice_bit = 0; slice_bit < TILE_WIDTH; slice_bit = slice_bit + 1)
                tile_slice[slice_bit] = row_word[tile_column * TILE_WIDTH + slice_bit];
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    wire [ROW_BITS_WIDE-1:0] wr_addr_wide = widen_address(wr_addr);
    wire [ROW_BITS_WIDE-1:0] rd_addr_wide = widen_address(rd_addr);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [ROW_WIDTH-1:0]     wr_data_wide = widen_data(wr_data);

    wire [ROW_BITS-1:0]   wr_row   = wr_addr_wide[LOCAL_BITS +: ROW_BITS];
    wire [ROW_BITS-1:0]   rd_row   = rd_addr_wide[LOCAL_BITS +: ROW_BITS];
    wire [LOCAL_BITS-1:0] wr_local = wr_addr_wide[LOCAL_BITS-1:0];
    wire [LOCAL_BITS-1:0] rd_local = rd_addr_wide[LOCAL_BITS-1:0];

    wire [ROWS*ROW_WIDTH-1:0] tile_data;

    genvar row;
    genvar col;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            localparam [ROW_BITS-1:0] ROW_INDEX = row;
            wire row_write = wr_en && (wr_row == ROW_INDEX);

            for (col = 0; col < COLS; col = col + 1) begin : g_col
                if (USE_LUTRAM) begin : g_lutram
                    lib_ecp5_lutram #(
                        .INIT_FILE  (INIT_FILE),
                        .INIT_WIDTH (WIDTH),
                        .INIT_DEPTH (DEPTH),
                        .TILE_ROW   (row),
                        .TILE_COL   (col)
                    ) u_tile (
                        .wr_clk  (wr_clk),
                        .wr_en   (row_write),
                        .wr_addr (wr_local),
                        .wr_data (wr_data_wide[col*4 +: 4]),
                        .rd_addr (rd_local),
                        .rd_data (tile_data[row*ROW_WIDTH + col*4 +: 4])
                    );
                end else begin : g_ebr
                    /* verilator lint_off UNUSEDSIGNAL */
                    wire [35:0] tile_out;
                    /* verilator lint_on UNUSEDSIGNAL */
                    wire [35:0] tile_in = tile_slice(wr_data_wide, col);

                    lib_ecp5_ebr #(
                        .MODE       (MODE),
                        .INIT_FILE  (INIT_FILE),
                        .INIT_WIDTH (WIDTH),
                        .INIT_DEPTH (DEPTH),
                        .TILE_ROW   (row),
                        .TILE_COL   (col)
                    ) u_tile (
                        .wr_clk  (wr_clk),
                        .wr_en   (row_write),
                        .wr_addr (wr_local),
                        .wr_data (tile_in),
                        .rd_clk  (rd_clk),
                        .rd_en   (rd_en),
                        .rd_addr (rd_local),
                        .rd_data (tile_out)
                    );

                    assign tile_data[row*ROW_WIDTH + col*TILE_WIDTH +: TILE_WIDTH] = tile_out[TILE_WIDTH-1:0];
                end
            end
        end

        if (USE_LUTRAM) begin : g_lutram_out
            // Register the selected row in fabric
            reg [WIDTH-1:0] rd_data_q;
            always @(posedge rd_clk)
                if (rd_en)
                    rd_data_q <= tile_data[rd_row*ROW_WIDTH +: WIDTH];
            assign rd_data = rd_data_q;
        end else begin : g_ebr_out
            // Hold the row select with the EBR output
            reg [ROW_BITS-1:0] rd_row_q;
            always @(posedge rd_clk)
                if (rd_en)
                    rd_row_q <= rd_row;
            assign rd_data = tile_data[rd_row_q*ROW_WIDTH +: WIDTH];
        end
    endgenerate

endmodule
