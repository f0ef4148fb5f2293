// Rectify and half scale

module rectify (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        phase,

    input  wire [10:0] cfg_width,
    input  wire [10:0] cfg_height,

    input  wire        pair_start,
    input  wire        pair_abort,
    input  wire        line_start,
    input  wire [10:0] line_index,
    input  wire        pix_valid,
    input  wire [10:0] pix_x,
    input  wire [11:0] pix_data,

    input  wire        grid_wr_en,
    input  wire [9:0]  grid_wr_index,
    input  wire [31:0] grid_wr_data,

    output reg         rect_valid,
    output reg  [10:0] rect_x,
    output reg  [10:0] rect_y,
    output reg  [11:0] rect_data,

    output wire        half_valid,
    output reg  [9:0]  half_x,
    output reg  [9:0]  half_y,
    output reg  [11:0] half_data
);

    wire clear = pair_start | pair_abort;

    // Count source rows modulo six
    // Row k goes to buffer k mod 6, and output row k - 3 reads rows k - 5 to
    // k - 1, which start in buffer (k + 1) mod 6.
    reg  [2:0] write_slot;
    reg  [2:0] base_slot;
    wire [2:0] next_slot = (line_index == 11'd0 || write_slot == 3'd5) ? 3'd0 : write_slot + 3'd1;
    wire       row_start = line_start && line_index >= 11'd3 && line_index < cfg_height + 11'd3;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_slot <= 3'd0;
            base_slot  <= 3'd0;
        end else if (line_start) begin
            write_slot <= next_slot;
            base_slot  <= (next_slot == 3'd5) ? 3'd0 : next_slot + 3'd1;
        end

    // Offsets of every output pixel
    wire               offset_valid;
    wire [10:0]        offset_x;
    wire [10:0]        offset_y;
    wire signed [9:0]  offset_dx;
    wire signed [5:0]  offset_dy;

    rectify_grid grid (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (clear),
        .width         (cfg_width),
        .grid_wr_en    (grid_wr_en),
        .grid_wr_index (grid_wr_index),
        .grid_wr_data  (grid_wr_data),
        .row_start     (row_start),
        .row_y         (line_index - 11'd3),
        .offset_valid  (offset_valid),
        .offset_x      (offset_x),
        .offset_y      (offset_y),
        .offset_dx     (offset_dx),
        .offset_dy     (offset_dy)
    );

    // Tags of the pixel pipeline, stages 1 to 7
    reg [7:1]  valid;
    reg [10:0] tag_x [1:7];
    reg [10:0] tag_y [1:7];
    integer    stage;
    integer    fraction_stage;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            valid <= 7'd0;
        else
            valid <= {valid[6:1], offset_valid} & {7{~clear}};

    always @(posedge clk) begin
        tag_x[1] <= offset_x;
        tag_y[1] <= offset_y;
        for (stage = 2; stage <= 7; stage = stage + 1) begin
            tag_x[stage] <= tag_x[stage - 1];
            tag_y[stage] <= tag_y[stage - 1];
        end
    end

    // Source position, clamped to the image
    wire [14:0]        x_limit  = {cfg_width - 11'd1, 4'd0};
    wire [14:0]        y_limit  = {cfg_height - 11'd1, 4'd0};
    wire signed [15:0] source_x = {1'b0, offset_x, 4'd0} + {{6{offset_dx[9]}}, offset_dx};
    wire signed [15:0] source_y = {1'b0, offset_y, 4'd0} + {{10{offset_dy[5]}}, offset_dy};
    reg  [14:0]        position_x;
    reg  [14:0]        position_y;

    always @(posedge clk) begin
        position_x <= source_x < 16'sd0 ? 15'd0 : (source_x[14:0] > x_limit ? x_limit : source_x[14:0]);
        position_y <= source_y < 16'sd0 ? 15'd0 : (source_y[14:0] > y_limit ? y_limit : source_y[14:0]);
    end

    // Pick the buffers and bank addresses
    // Even columns sit in bank 0 and odd ones in bank 1, so that ix and ix + 1
    // come out together. The row offset iy - y + 2 is 0 to 3.
    wire [10:0] ix         = position_x[14:4];
    wire [10:0] iy         = position_y[14:4];
    wire [1:0]  top_offset = iy[1:0] + 2'd2 - tag_y[1][1:0];
    wire [3:0]  top_sum    = {1'b0, base_slot} + {2'd0, top_offset};
    wire [3:0]  bottom_sum = top_sum + {3'd0, iy != cfg_height - 11'd1};
    reg  [9:0]  even_address;
    reg  [9:0]  odd_address;
    reg  [2:0]  top_slot [2:3];
    reg  [2:0]  bottom_slot [2:3];
    reg         odd_column [2:3];
    reg         last_column [2:3];
    reg  [3:0]  fraction_x [2:4];
    reg  [3:0]  fraction_y [2:6];

    function [2:0] wrap6;
        input [3:0] value;
        wrap6 = (value >= 4'd6) ? value[2:0] - 3'd6 : value[2:0];
    endfunction

    always @(posedge clk) begin
        even_address   <= ix[10:1] + {9'd0, ix[0]};
        odd_address    <= ix[10:1];
        top_slot[2]    <= wrap6(top_sum);
        bottom_slot[2] <= wrap6(bottom_sum);
        odd_column[2]  <= ix[0];
        last_column[2] <= ix == cfg_width - 11'd1;
        fraction_x[2]  <= position_x[3:0];
        fraction_y[2]  <= position_y[3:0];

        top_slot[3]    <= top_slot[2];
        bottom_slot[3] <= bottom_slot[2];
        odd_column[3]  <= odd_column[2];
        last_column[3] <= last_column[2];
        for (fraction_stage = 3; fraction_stage <= 4; fraction_stage = fraction_stage + 1)
            fraction_x[fraction_stage] <= fraction_x[fraction_stage - 1];
        for (fraction_stage = 3; fraction_stage <= 6; fraction_stage = fraction_stage + 1)
            fraction_y[fraction_stage] <= fraction_y[fraction_stage - 1];
    end

    // Six source rows in two banks each
    wire [12*12-1:0] bank_data;

    genvar slot;
    genvar bank;
    generate
        for (slot = 0; slot < 6; slot = slot + 1) begin : g_row
            for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
                localparam [2:0] SLOT = slot;

                lib_ram_1r1w #(
                    .WIDTH      (12),
                    .DEPTH      (1024),
                    .ADDR_WIDTH (10)
                ) source_row (
                    .wr_clk  (clk),
                    .wr_en   (pix_valid && write_slot == SLOT && pix_x[0] == bank),
                    .wr_addr (pix_x[10:1]),
                    .wr_data (pix_data),
                    .rd_clk  (clk),
                    .rd_en   (1'b1),
                    .rd_addr (bank ? odd_address : even_address),
                    .rd_data (bank_data[(slot*2 + bank)*12 +: 12])
                );
            end
        end
    endgenerate

    // Select the four neighbours
    // ix + 1 is clamped at the last column, where both samples come from
    // the odd bank.
    wire [11:0] top_even    = bank_data[(top_slot[3]*2)*12 +: 12];
    wire [11:0] top_odd     = bank_data[(top_slot[3]*2 + 1)*12 +: 12];
    wire [11:0] bottom_even = bank_data[(bottom_slot[3]*2)*12 +: 12];
    wire [11:0] bottom_odd  = bank_data[(bottom_slot[3]*2 + 1)*12 +: 12];
    wire [11:0] top_left    = odd_column[3] ? top_odd : top_even;
    wire [11:0] bottom_left = odd_column[3] ? bottom_odd : bottom_even;
    wire [11:0] top_right    = last_column[3] ? top_left : (odd_column[3] ? top_even : top_odd);
    wire [11:0] bottom_right = last_column[3] ? bottom_left : (odd_column[3] ? bottom_even : bottom_odd);

    reg [11:0]        top_base;
    reg [11:0]        bottom_base;
    reg signed [12:0] top_step;
    reg signed [12:0] bottom_step;

    always @(posedge clk) begin
        top_base    <= top_left;
        bottom_base <= bottom_left;
        top_step    <= {1'b0, top_right} - {1'b0, top_left};
        bottom_step <= {1'b0, bottom_right} - {1'b0, bottom_left};
    end

    // Interpolate along x, 16 * S0 + ax * (S1 - S0)
    // Both results fit 16 bits, so the products are kept to 16 bits too.
    wire signed [5:0]  weight_x       = {2'b00, fraction_x[4]};
    wire signed [15:0] top_product    = top_step * weight_x;
    wire signed [15:0] bottom_product = bottom_step * weight_x;
    reg  [15:0]        top;
    reg  [15:0]        bottom;

    always @(posedge clk) begin
        top    <= {top_base, 4'd0} + top_product;
        bottom <= {bottom_base, 4'd0} + bottom_product;
    end

    // Interpolate along y, 16 * top + ay * (bottom - top) + 128
    reg  [15:0]        upper;
    reg  signed [16:0] rise;
    wire signed [5:0]  weight_y     = {2'b00, fraction_y[6]};
    wire signed [19:0] rise_product = rise * weight_y;

    // The rounding bits below the result are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [19:0]        blend;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        upper <= top;
        rise  <= {1'b0, bottom} - {1'b0, top};
        blend <= {upper, 4'd0} + rise_product + 20'd128;
    end

    // Rectified pixel
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            rect_valid <= 1'b0;
        else
            rect_valid <= valid[7] & ~clear;

    always @(posedge clk) begin
        rect_x    <= tag_x[7];
        rect_y    <= tag_y[7];
        rect_data <= blend[19:8];
    end

    // Sum horizontal pairs, and keep those of even rows for the next row
    reg  [11:0] first_of_pair;
    wire [12:0] pair_sum = {1'b0, first_of_pair} + {1'b0, rect_data};
    wire [12:0] stored_sum;
    wire        pair_done = rect_valid && rect_x[0];

    always @(posedge clk)
        if (rect_valid && !rect_x[0])
            first_of_pair <= rect_data;

    lib_ram_1r1w #(
        .WIDTH      (13),
        .DEPTH      (1024),
        .ADDR_WIDTH (10)
    ) half_row (
        .wr_clk  (clk),
        .wr_en   (pair_done && !rect_y[0]),
        .wr_addr (rect_x[10:1]),
        .wr_data (pair_sum),
        .rd_clk  (clk),
        .rd_en   (rect_valid && !rect_x[0]),
        .rd_addr (rect_x[10:1]),
        .rd_data (stored_sum)
    );

    // Hold every half-scale sample for two clocks
    // One of the two clocks has the phase high on the FPGA, and exactly one
    // divided clock edge falls in them on the ASIC.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] quad_sum = {1'b0, stored_sum} + {1'b0, pair_sum} + 14'd2;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [1:0]  half_hold;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            half_hold <= 2'd0;
        else if (clear)
            half_hold <= 2'd0;
        else if (pair_done && rect_y[0])
            half_hold <= 2'd2;
        else if (half_hold != 2'd0)
            half_hold <= half_hold - 2'd1;

    always @(posedge clk)
        if (pair_done && rect_y[0]) begin
            half_x    <= rect_x[10:1];
            half_y    <= rect_y[10:1];
            half_data <= quad_sum[13:2];
        end

    assign half_valid = (half_hold != 2'd0) & phase;

endmodule
