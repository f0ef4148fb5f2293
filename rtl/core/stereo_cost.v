// Matching cost and horizontal aggregation

module stereo_cost #(
    parameter ND = 64
) (
    input  wire            clk_half,
    input  wire            rst_n,
    input  wire            phase,
    input  wire            clear,
    input  wire [10:0]     half_width,

    input  wire            in_valid,
    input  wire [10:0]     in_x,
    input  wire [9:0]      in_y,
    input  wire [23:0]     census_left,
    input  wire [23:0]     census_right,

    output reg             out_valid,
    output reg  [10:0]     out_x,
    output reg  [9:0]      out_y,
    output wire [ND*7-1:0] out_cost
);

    localparam [6:0] NO_MATCH = 7'd127;

    function [3:0] ones12;
        input [11:0] bits;
        integer index;
        begin
            ones12 = 4'd0;
            for (index = 0; index < 12; index = index + 1)
                ones12 = ones12 + {3'd0, bits[index]};
        end
    endfunction

    // Tags of stages 1 to 6
    reg        valid_1, valid_2, valid_3, valid_4, valid_5;
    reg [10:0] x_1, x_2, x_3, x_4, x_5;
    reg [9:0]  y_1, y_2, y_3, y_4, y_5;

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n) begin
            valid_1   <= 1'b0;
            valid_2   <= 1'b0;
            valid_3   <= 1'b0;
            valid_4   <= 1'b0;
            valid_5   <= 1'b0;
            out_valid <= 1'b0;
        end else if (phase) begin
            valid_1   <= in_valid & ~clear;
            valid_2   <= valid_1 & ~clear;
            valid_3   <= valid_2 & ~clear;
            valid_4   <= valid_3 & ~clear & (x_3 >= 11'd2);
            valid_5   <= valid_4 & ~clear;
            out_valid <= valid_5 & ~clear;
        end

    always @(posedge clk_half)
        if (phase) begin
            x_1   <= in_x;
            x_2   <= x_1;
            x_3   <= x_2;
            x_4   <= x_3 - 11'd2;
            x_5   <= x_4;
            out_x <= x_5;
            y_1   <= in_y;
            y_2   <= y_1;
            y_3   <= y_2;
            y_4   <= y_3;
            y_5   <= y_4;
            out_y <= y_5;
        end

    // Shift the right census history by one column
    // The inside flags clear at column 0 and then fill from level 0, so flag
    // d marks x - d >= 0 without a comparator per level. Past the right
    // border nothing shifts, which repeats the costs of column W2 - 1.
    reg [23:0]      left_1;
    reg [ND*24-1:0] right_1;
    reg [ND-1:0]    inside_1;
    wire            advance = in_valid && in_x < half_width;

    always @(posedge clk_half)
        if (phase && advance) begin
            left_1   <= census_left;
            right_1  <= {right_1[(ND-1)*24-1:0], census_right};
            inside_1 <= {inside_1[ND-2:0] & {(ND-1){in_x != 11'd0}}, 1'b1};
        end

    genvar d;
    generate
        for (d = 0; d < ND; d = d + 1) begin : g_level
            reg [3:0]  ones_low_2;
            reg [3:0]  ones_high_2;
            reg        inside_2;
            reg [4:0]  cost_3;
            reg [4:0]  window_4 [0:4];
            reg [5:0]  pair_low_5;
            reg [5:0]  pair_high_5;
            reg [4:0]  last_5;
            reg [6:0]  total_6;
            wire [23:0] difference = left_1 ^ right_1[d*24 +: 24];

            // Count differing bits in two halves
            always @(posedge clk_half)
                if (phase) begin
                    ones_low_2  <= ones12(difference[11:0]);
                    ones_high_2 <= ones12(difference[23:12]);
                    inside_2    <= inside_1[d];
                end

            // Charge 24 where x - d falls left of the image
            always @(posedge clk_half)
                if (phase)
                    cost_3 <= inside_2 ? {1'b0, ones_low_2} + {1'b0, ones_high_2} : 5'd24;

            // Load slots 2 and 3 with the cost of column 0
            // They become columns -2 and -1 when column 2 arrives.
            always @(posedge clk_half)
                if (phase && valid_3) begin
                    window_4[0] <= window_4[1];
                    window_4[1] <= window_4[2];
                    window_4[2] <= (x_3 == 11'd0) ? cost_3 : window_4[3];
                    window_4[3] <= (x_3 == 11'd0) ? cost_3 : window_4[4];
                    window_4[4] <= cost_3;
                end

            // Add the five costs
            always @(posedge clk_half)
                if (phase) begin
                    pair_low_5  <= {1'b0, window_4[0]} + {1'b0, window_4[1]};
                    pair_high_5 <= {1'b0, window_4[2]} + {1'b0, window_4[3]};
                    last_5      <= window_4[4];
                end

            // Mark columns right of the image as no match
            always @(posedge clk_half)
                if (phase)
                    total_6 <= (x_5 >= half_width) ? NO_MATCH :
                               {1'b0, pair_low_5} + {1'b0, pair_high_5} + {2'd0, last_5};

            assign out_cost[d*7 +: 7] = total_6;
        end
    endgenerate

endmodule
