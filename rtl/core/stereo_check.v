// Right-image winner and left-right check

module stereo_check #(
    parameter ND = 64,
    parameter DISPARITY_BITS = $clog2(ND)
) (
    input  wire            clk_half,
    input  wire            rst_n,
    input  wire            phase,
    input  wire            clear,
    input  wire [10:0]     half_width,

    input  wire            cost_valid,
    input  wire [ND*7-1:0] cost,

    input  wire            winner_valid,
    input  wire [10:0]     winner_x,
    input  wire [9:0]      winner_y,
    input  wire [DISPARITY_BITS-1:0]   winner,

    output reg             disp_valid,
    output reg  [9:0]      disp_x,
    output reg  [9:0]      disp_y,
    output reg  [DISPARITY_BITS-1:0]   disp_value,
    output reg             disp_ok
);

    localparam LEVELS = $clog2(ND);
    localparam GROUPS = (ND + 7) / 8;
    localparam [31:0] REACH_WIDE = ND - 1;
    localparam [10:0] REACH      = REACH_WIDE[10:0];

    // Running minimum along each diagonal x - d
    // Slot d holds the best of A(xr + d', d') for d' <= d, with xr = x - d.
    // Replacing only on a strictly smaller cost keeps the smallest d on ties.
    reg [ND*7-1:0]  diagonal_cost;
    reg [ND*DISPARITY_BITS-1:0] diagonal_index;
    integer         level;

    always @(posedge clk_half)
        if (phase && cost_valid) begin
            diagonal_cost[6:0]       <= cost[6:0];
            diagonal_index[DISPARITY_BITS-1:0]   <= {DISPARITY_BITS{1'b0}};
            for (level = 1; level < ND; level = level + 1)
                if (cost[level*7 +: 7] < diagonal_cost[(level - 1)*7 +: 7]) begin
                    diagonal_cost[level*7 +: 7]    <= cost[level*7 +: 7];
                    diagonal_index[level*DISPARITY_BITS +: DISPARITY_BITS] <= level[DISPARITY_BITS-1:0];
                end else begin
                    diagonal_cost[level*7 +: 7]    <= diagonal_cost[(level - 1)*7 +: 7];
                    diagonal_index[level*DISPARITY_BITS +: DISPARITY_BITS] <= diagonal_index[(level - 1)*DISPARITY_BITS +: DISPARITY_BITS];
                end
        end

    // Delay the right winner to meet the left one
    reg [DISPARITY_BITS-1:0] right_delay [0:LEVELS-2];
    integer      stage;

    always @(posedge clk_half)
        if (phase) begin
            right_delay[0] <= diagonal_index[(ND - 1)*DISPARITY_BITS +: DISPARITY_BITS];
            for (stage = 1; stage < LEVELS - 1; stage = stage + 1)
                right_delay[stage] <= right_delay[stage - 1];
        end

    // Keep the last ND winners of both images
    // After a shift, left_history holds DL(x) in its oldest slot and
    // right_history slot k holds DR(x - k), with x = winner_x - (ND - 1).
    reg [ND*DISPARITY_BITS-1:0] left_history;
    reg [ND*DISPARITY_BITS-1:0] right_history;
    reg             shift_valid;
    reg [9:0]       shift_x;
    reg [9:0]       shift_y;
    reg             shift_ok;

    always @(posedge clk_half)
        if (phase && winner_valid) begin
            left_history  <= {left_history[(ND-1)*DISPARITY_BITS-1:0], winner};
            right_history <= {right_history[(ND-1)*DISPARITY_BITS-1:0], right_delay[LEVELS-2]};
        end

    wire [10:0] position = winner_x - REACH;

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n)
            shift_valid <= 1'b0;
        else if (phase)
            shift_valid <= winner_valid & ~clear & (winner_x >= REACH) & (position < half_width);

    always @(posedge clk_half)
        if (phase) begin
            shift_x  <= position[9:0];
            shift_y  <= winner_y;
            shift_ok <= winner_x >= REACH + REACH;
        end

    // Select DR(x - DL(x)) in two steps, by the low three bits first
    // Pad the history to whole groups, so that no select runs past its end
    wire [DISPARITY_BITS-1:0] left = left_history[(ND - 1)*DISPARITY_BITS +: DISPARITY_BITS];
    wire [GROUPS*8*DISPARITY_BITS-1:0] right_groups = {{((GROUPS*8 - ND)*DISPARITY_BITS){1'b0}}, right_history};
    reg  [GROUPS*DISPARITY_BITS-1:0] candidate;
    integer              group;
    integer              member;

    always @* begin
        candidate = {GROUPS*DISPARITY_BITS{1'b0}};
        for (group = 0; group < GROUPS; group = group + 1)
            for (member = 0; member < 8; member = member + 1)
                if (group*8 + member < ND && left[2:0] == member[2:0])
                    candidate[group*DISPARITY_BITS +: DISPARITY_BITS] = right_groups[(group*8 + member)*DISPARITY_BITS +: DISPARITY_BITS];
    end

    reg                 select_valid;
    reg [9:0]           select_x;
    reg [9:0]           select_y;
    reg                 select_ok;
    reg [DISPARITY_BITS-1:0]        select_left;
    reg [GROUPS*DISPARITY_BITS-1:0] select_candidate;

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n)
            select_valid <= 1'b0;
        else if (phase)
            select_valid <= shift_valid & ~clear;

    always @(posedge clk_half)
        if (phase) begin
            select_x         <= shift_x;
            select_y         <= shift_y;
            select_ok        <= shift_ok;
            select_left      <= left;
            select_candidate <= candidate;
        end

    // Compare the two winners
    reg [DISPARITY_BITS-1:0] right;
    integer      slot;

    always @* begin
        right = {DISPARITY_BITS{1'b0}};
        for (slot = 0; slot < GROUPS; slot = slot + 1)
            if (select_left[DISPARITY_BITS-1:3] == slot[DISPARITY_BITS-4:0])
                right = select_candidate[slot*DISPARITY_BITS +: DISPARITY_BITS];
    end

    wire [DISPARITY_BITS:0] left_wide  = {1'b0, select_left};
    wire [DISPARITY_BITS:0] right_wide = {1'b0, right};
    wire        close      = (left_wide == right_wide) || (left_wide == right_wide + 1'b1) ||
                             (right_wide == left_wide + 1'b1);

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n)
            disp_valid <= 1'b0;
        else if (phase)
            disp_valid <= select_valid & ~clear;

    always @(posedge clk_half)
        if (phase) begin
            disp_x     <= select_x;
            disp_y     <= select_y;
            disp_value <= select_left;
            disp_ok    <= select_ok & close;
        end

endmodule
