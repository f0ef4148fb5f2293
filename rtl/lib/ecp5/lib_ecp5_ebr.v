// Block RAM tile

module lib_ecp5_ebr #(
    parameter integer MODE       = 4,
    parameter         INIT_FILE  = "",
    parameter integer INIT_WIDTH = 18,
    parameter integer INIT_DEPTH = 1024,
    parameter integer TILE_ROW   = 0,
    parameter integer TILE_COL   = 0
) (
    input  wire             wr_clk,
    input  wire             wr_en,
    input  wire [13-MODE:0] wr_addr,
    input  wire [35:0]      wr_data,
    input  wire             rd_clk,
    input  wire             rd_en,
    input  wire [13-MODE:0] rd_addr,
    output wire [35:0]      rd_data
);

    // Port widths 1, 2, 4, 9, 18 and 36 (pseudo dual-port) by MODE
    localparam integer TILE_WIDTH = (MODE == 0) ? 1 : (MODE == 1) ? 2 : (MODE == 2) ? 4 :
                                    (MODE == 3) ? 9 : (MODE == 4) ? 18 : 36;
    localparam integer TILE_DEPTH = 16384 >> MODE;

    // Place the byte enables below the address in the x18 and x36 modes
    localparam [13:0] BYTE_ENABLES = (MODE == 4) ? 14'h0003 : (MODE == 5) ? 14'h000f : 14'h0000;

    function [13:0] pin_address;
        input [13-MODE:0] tile_word_address;
        integer pin_bit;
        begin
            pin_address = 14'd0;
            for (pin_bit = 0; pin_bit <= 13 - MODE; pin_bit = pin_bit + 1)
                pin_address[pin_bit + MODE] = tile_word_address[pin_bit];
        end
    endfunction

    wire [13:0] address_a    = pin_address(wr_addr) | BYTE_ENABLES;
    wire [13:0] address_b    = pin_address(rd_addr);

    wire [35:0] data_in      = wr_data;
    wire        write_strobe = (MODE == 5) ? 1'b1 : wr_en;
    wire [17:0] data_a_out;
    wire [17:0] data_b_out;

    // Take the read word from port B, or from both ports in x36 mode
    assign rd_data = (MODE == 5) ? {data_b_out, data_a_out} : {18'd0, data_b_out};

    (* lib_init_file = INIT_FILE, lib_init_width = INIT_WIDTH, lib_init_depth = INIT_DEPTH,
       lib_tile_width = TILE_WIDTH, lib_tile_row = TILE_ROW, lib_tile_col = TILE_COL *)
    DP16KD #(
        .DATA_WIDTH_A        (TILE_WIDTH),
        .DATA_WIDTH_B        (TILE_WIDTH),
        .REGMODE_A           ("NOREG"),
        .REGMODE_B           ("NOREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .WRITEMODE_A         ("NORMAL"),
        .WRITEMODE_B         ("NORMAL"),
        .GSR                 ("AUTO")
    ) u_ebr (
        .CLKA  (wr_clk),
        .CEA   (wr_en),
        .WEA   (write_strobe),
        .OCEA  (1'b0),
        .RSTA  (1'b0),
        .CSA2  (1'b0),
        .CSA1  (1'b0),
        .CSA0  (1'b0),
        .ADA0  (address_a[0]),
        .ADA1  (address_a[1]),
        .ADA2  (address_a[2]),
        .ADA3  (address_a[3]),
        .ADA4  (address_a[4]),
        .ADA5  (address_a[5]),
        .ADA6  (address_a[6]),
        .ADA7  (address_a[7]),
        .ADA8  (address_a[8]),
        .ADA9  (address_a[9]),
        .ADA10 (address_a[10]),
        .ADA11 (address_a[11]),
        .ADA12 (address_a[12]),
        .ADA13 (address_a[13]),
        .DIA0  (data_in[0]),
        .DIA1  (data_in[1]),
        .DIA2  (data_in[2]),
        .DIA3  (data_in[3]),
        .DIA4  (data_in[4]),
        .DIA5  (data_in[5]),
        .DIA6  (data_in[6]),
        .DIA7  (data_in[7]),
        .DIA8  (data_in[8]),
        .DIA9  (data_in[9]),
        .DIA10 (data_in[10]),
        .DIA11 (data_in[11]),
        .DIA12 (data_in[12]),
        .DIA13 (data_in[13]),
        .DIA14 (data_in[14]),
        .DIA15 (data_in[15]),
        .DIA16 (data_in[16]),
        .DIA17 (data_in[17]),
        .DOA0  (data_a_out[0]),
        .DOA1  (data_a_out[1]),
        .DOA2  (data_a_out[2]),
        .DOA3  (data_a_out[3]),
        .DOA4  (data_a_out[4]),
        .DOA5  (data_a_out[5]),
        .DOA6  (data_a_out[6]),
        .DOA7  (data_a_out[7]),
        .DOA8  (data_a_out[8]),
        .DOA9  (data_a_out[9]),
        .DOA10 (data_a_out[10]),
        .DOA11 (data_a_out[11]),
        .DOA12 (data_a_out[12]),
        .DOA13 (data_a_out[13]),
        .DOA14 (data_a_out[14]),
        .DOA15 (data_a_out[15]),
        .DOA16 (data_a_out[16]),
        .DOA17 (data_a_out[17]),
        .CLKB  (rd_clk),
        .CEB   (rd_en),
        .WEB   (1'b0),
        .OCEB  (1'b1),
        .RSTB  (1'b0),
        .CSB2  (1'b0),
        .CSB1  (1'b0),
        .CSB0  (1'b0),
        .ADB0  (address_b[0]),
        .ADB1  (address_b[1]),
        .ADB2  (address_b[2]),
        .ADB3  (address_b[3]),
        .ADB4  (address_b[4]),
        .ADB5  (address_b[5]),
        .ADB6  (address_b[6]),
        .ADB7  (address_b[7]),
        .ADB8  (address_b[8]),
        .ADB9  (address_b[9]),
        .ADB10 (address_b[10]),
        .ADB11 (address_b[11]),
        .ADB12 (address_b[12]),
        .ADB13 (address_b[13]),
        .DIB0  (data_in[18]),
        .DIB1  (data_in[19]),
        .DIB2  (data_in[20]),
        .DIB3  (data_in[21]),
        .DIB4  (data_in[22]),
        .DIB5  (data_in[23]),
        .DIB6  (data_in[24]),
        .DIB7  (data_in[25]),
        .DIB8  (data_in[26]),
        .DIB9  (data_in[27]),
        .DIB10 (data_in[28]),
        .DIB11 (data_in[29]),
        .DIB12 (data_in[30]),
        .DIB13 (data_in[31]),
        .DIB14 (data_in[32]),
        .DIB15 (data_in[33]),
        .DIB16 (data_in[34]),
        .DIB17 (data_in[35]),
        .DOB0  (data_b_out[0]),
        .DOB1  (data_b_out[1]),
        .DOB2  (data_b_out[2]),
        .DOB3  (data_b_out[3]),
        .DOB4  (data_b_out[4]),
        .DOB5  (data_b_out[5]),
        .DOB6  (data_b_out[6]),
        .DOB7  (data_b_out[7]),
        .DOB8  (data_b_out[8]),
        .DOB9  (data_b_out[9]),
        .DOB10 (data_b_out[10]),
        .DOB11 (data_b_out[11]),
        .DOB12 (data_b_out[12]),
        .DOB13 (data_b_out[13]),
        .DOB14 (data_b_out[14]),
        .DOB15 (data_b_out[15]),
        .DOB16 (data_b_out[16]),
        .DOB17 (data_b_out[17])
    );

`ifndef SYNTHESIS
    // Load this tile's share of the initial contents
    // Synthesis gets the same contents as INITVAL parameters, which the flow
    // writes into the netlist from the lib_init attributes above.
    reg [INIT_WIDTH-1:0]  init_image [0:INIT_DEPTH-1];
    /* verilator lint_off UNUSEDSIGNAL */
    reg [INIT_WIDTH+35:0] init_word;
    /* verilator lint_on UNUSEDSIGNAL */
    integer               init_index;
    initial
        if (INIT_FILE != "") begin
            $readmemh(INIT_FILE, init_image);
            for (init_index = 0; init_index < TILE_DEPTH; init_index = init_index + 1)
                if (TILE_ROW * TILE_DEPTH + init_index < INIT_DEPTH) begin
                    init_word = {36'd0, init_image[TILE_ROW * TILE_DEPTH + init_index]} >> (TILE_COL * TILE_WIDTH);
                    u_ebr.memory[init_index] = init_word[TILE_WIDTH-1:0];
                end
        end
`endif

endmodule
