// Smallest aggregated cost over all disparities

module stereo_winner #(
    parameter ND = 64,
    parameter DISPARITY_BITS = $clog2(ND)
) (
    input  wire            clk_half,
    input  wire            rst_n,
    input  wire            phase,
    input  wire            clear,

    input  wire            in_valid,
    input  wire [10:0]     in_x,
    input  wire [9:0]      in_y,
    input  wire [ND*7-1:0] in_cost,

    output wire            out_valid,
    output wire [10:0]     out_x,
    output wire [9:0]      out_y,
    output wire [DISPARITY_BITS-1:0]   out_disparity
);

    localparam LEVELS = $clog2(ND);

    function integer node_count;
        input integer level;
        node_count = (ND + (1 << level) - 1) >> level;
    endfunction

    function integer node_offset;
        input integer level;
        integer index;
        begin
            node_offset = 0;
            for (index = 0; index < level; index = index + 1)
                node_offset = node_offset + node_count(index);
        end
    endfunction

    localparam NODES = node_offset(LEVELS + 1);

    // Nodes of every level, leaves first
    // The cost of the root is not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [NODES*7-1:0]  node_cost;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [NODES*DISPARITY_BITS-1:0] node_index;
    wire [LEVELS:0]     level_valid;
    wire [LEVELS*11+10:0] level_x;
    wire [LEVELS*10+9:0]  level_y;

    assign level_valid[0]  = in_valid;
    assign level_x[10:0]   = in_x;
    assign level_y[9:0]    = in_y;

    genvar level;
    genvar node;
    generate
        for (node = 0; node < ND; node = node + 1) begin : g_leaf
            localparam [DISPARITY_BITS-1:0] DISPARITY = node;
            assign node_cost[node*7 +: 7]    = in_cost[node*7 +: 7];
            assign node_index[node*DISPARITY_BITS +: DISPARITY_BITS] = DISPARITY;
        end

        // One tree level per stage
        // A right child replaces the left one only when strictly smaller,
        // because the left subtree always holds the smaller disparities.
        for (level = 1; level <= LEVELS; level = level + 1) begin : g_level
            localparam BELOW = node_offset(level - 1);
            localparam HERE  = node_offset(level);
            localparam COUNT = node_count(level);
            localparam CHILDREN = node_count(level - 1);

            reg        valid_q;
            reg [10:0] x_q;
            reg [9:0]  y_q;

            always @(posedge clk_half or negedge rst_n)
                if (!rst_n)
                    valid_q <= 1'b0;
                else if (phase)
                    valid_q <= level_valid[level - 1] & ~clear;

            always @(posedge clk_half)
                if (phase) begin
                    x_q <= level_x[(level - 1)*11 +: 11];
                    y_q <= level_y[(level - 1)*10 +: 10];
                end

            assign level_valid[level]        = valid_q;
            assign level_x[level*11 +: 11]   = x_q;
            assign level_y[level*10 +: 10]   = y_q;

            for (node = 0; node < COUNT; node = node + 1) begin : g_node
                reg [6:0]    cost_q;
                reg [DISPARITY_BITS-1:0] index_q;
                wire [6:0]    left_cost   = node_cost[(BELOW + 2*node)*7 +: 7];
                wire [DISPARITY_BITS-1:0] left_index  = node_index[(BELOW + 2*node)*DISPARITY_BITS +: DISPARITY_BITS];

                if (2*node + 1 < CHILDREN) begin : g_pair
                    wire [6:0]    right_cost  = node_cost[(BELOW + 2*node + 1)*7 +: 7];
                    wire [DISPARITY_BITS-1:0] right_index = node_index[(BELOW + 2*node + 1)*DISPARITY_BITS +: DISPARITY_BITS];

                    always @(posedge clk_half)
                        if (phase) begin
                            cost_q  <= (right_cost < left_cost) ? right_cost : left_cost;
                            index_q <= (right_cost < left_cost) ? right_index : left_index;
                        end
                end else begin : g_single
                    always @(posedge clk_half)
                        if (phase) begin
                            cost_q  <= left_cost;
                            index_q <= left_index;
                        end
                end

                assign node_cost[(HERE + node)*7 +: 7]    = cost_q;
                assign node_index[(HERE + node)*DISPARITY_BITS +: DISPARITY_BITS] = index_q;
            end
        end
    endgenerate

    assign out_valid     = level_valid[LEVELS];
    assign out_x         = level_x[LEVELS*11 +: 11];
    assign out_y         = level_y[LEVELS*10 +: 10];
    assign out_disparity = node_index[node_offset(LEVELS)*DISPARITY_BITS +: DISPARITY_BITS];

endmodule
