// Census transform of one view

module stereo_census (
    input  wire        clk_half,
    input  wire        phase,

    input  wire        read_enable,
    input  wire [9:0]  read_address,
    input  wire        load,
    input  wire [11:0] pixel,

    input  wire        write_enable,
    input  wire [9:0]  write_address,
    input  wire        top_row,
    input  wire        repeat_row,
    input  wire        first_column,
    input  wire        shift,

    output reg  [23:0] census
);

    reg  [11:0] pixel_q;
    wire [47:0] rows_above;
    wire [11:0] newest;

    // Hold the last pixel and the last column read, so that the steps past
    // the right border repeat the last column
    always @(posedge clk_half)
        if (phase && load)
            pixel_q <= pixel;

    // Four rows above the incoming one, oldest in the top bits
    lib_ram_1r1w #(
        .WIDTH      (48),
        .DEPTH      (1024),
        .ADDR_WIDTH (10)
    ) line_buffer (
        .wr_clk  (clk_half),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (top_row ? {4{pixel_q}} : {rows_above[35:0], newest}),
        .rd_clk  (clk_half),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (rows_above)
    );

    // Repeat the last row below the image
    assign newest = repeat_row ? rows_above[11:0] : pixel_q;
    wire [59:0] column = {rows_above, newest};

    // Shift the 5x5 window, column 4 newest
    // Slots 2 and 3 take column 0 as it arrives, which makes columns -2 and
    // -1 equal to column 0 two steps later.
    reg [59:0] window [0:4];

    always @(posedge clk_half)
        if (phase && shift) begin
            window[0] <= window[1];
            window[1] <= window[2];
            window[2] <= first_column ? column : window[3];
            window[3] <= first_column ? column : window[4];
            window[4] <= column;
        end

    // Compare every neighbour with the centre
    // A column word holds row -2 in bits [59:48] down to row +2 in bits
    // [11:0], so tap (dx, dy) sits at bit 12 * (2 - dy) of column dx + 2.
    reg [23:0] code;
    integer    dx;
    integer    dy;
    integer    bit_index;

    always @* begin
        code      = 24'd0;
        bit_index = 0;
        for (dy = -2; dy <= 2; dy = dy + 1)
            for (dx = -2; dx <= 2; dx = dx + 1)
                if (dx != 0 || dy != 0) begin
                    code[bit_index] = window[dx + 2][12 * (2 - dy) +: 12] < window[2][24 +: 12];
                    bit_index = bit_index + 1;
                end
    end

    always @(posedge clk_half)
        if (phase)
            census <= code;

endmodule
