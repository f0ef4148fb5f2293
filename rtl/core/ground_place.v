// ROI placement and lane packing

module ground_place #(
    parameter ND             = 64,
    parameter DISPARITY_BITS = $clog2(ND)
) (
    input  wire                      clk_half,
    input  wire                      phase,
    input  wire                      rst_n,

    input  wire [10:0]               cfg_width,
    input  wire [10:0]               cfg_height,
    input  wire [3:0]                cfg_roi_width,
    input  wire [4:0]                cfg_roi_height,
    input  wire [DISPARITY_BITS-1:0] cfg_prop_min_disparity,

    input  wire                      sod_wr_en,
    input  wire [6:0]                sod_wr_index,
    input  wire [4:0]                sod_wr_data,

    input  wire                      proposal_write,
    input  wire [6:0]                proposal_index,
    input  wire [7:0]                proposal_column,
    input  wire [DISPARITY_BITS-1:0] proposal_disparity,

    input  wire                      start,
    input  wire                      cancel,
    input  wire [7:0]                proposal_count,
    input  wire signed [31:0]        plane_a,
    input  wire signed [31:0]        plane_b,

    output reg                       done,
    output reg  [7:0]                placed_count,
    output reg  [7:0]                dropped_count,
    output reg  [7:0]                drop_no_scale,
    output reg  [7:0]                drop_too_large,
    output reg  [7:0]                drop_no_lane,
    output reg  [7:0]                drop_duplicate,

    output reg                       roi_write,
    output reg  [1:0]                roi_lane,
    output reg  [4:0]                roi_slot,
    output reg  [10:0]               roi_x0,
    output reg  [10:0]               roi_y0,
    output reg  [4:0]                roi_scale,

    output reg                       trace_valid,
    output wire [3:0]                trace_type,
    output reg  [31:0]               trace_payload
);

    localparam integer LEVEL_BITS = $clog2(ND + 1);
    localparam [31:0] LEVELS_WIDE     = ND;
    localparam [31:0] LAST_LEVEL_WIDE = ND - 1;
    localparam [LEVEL_BITS-1:0] LEVELS     = LEVELS_WIDE[LEVEL_BITS-1:0];
    localparam [LEVEL_BITS-1:0] LAST_LEVEL = LAST_LEVEL_WIDE[LEVEL_BITS-1:0];

    localparam [3:0] STATE_IDLE    = 4'd0;
    localparam [3:0] STATE_FOOT    = 4'd1;
    localparam [3:0] STATE_SCAN    = 4'd2;
    localparam [3:0] STATE_LOOKUP  = 4'd3;
    localparam [3:0] STATE_STEP    = 4'd4;
    localparam [3:0] STATE_SPAN_X  = 4'd5;
    localparam [3:0] STATE_SPAN_Y  = 4'd6;
    localparam [3:0] STATE_LIFT    = 4'd7;
    localparam [3:0] STATE_ORIGIN  = 4'd8;
    localparam [3:0] STATE_CHECK   = 4'd9;
    localparam [3:0] STATE_DECIDE  = 4'd10;

    localparam [2:0] REASON_NO_SCALE  = 3'd1;
    localparam [2:0] REASON_TOO_LARGE = 3'd2;
    localparam [2:0] REASON_NO_LANE   = 3'd3;
    localparam [2:0] REASON_DUPLICATE = 3'd5;

    localparam [4:0] NO_SCALE = 5'd31;

    function [17:0] pyramid_step;
        input [4:0] scale;
        case (scale)
            5'd0:  pyramid_step = 18'd4096;
            5'd1:  pyramid_step = 18'd4598;
            5'd2:  pyramid_step = 18'd5161;
            5'd3:  pyramid_step = 18'd5793;
            5'd4:  pyramid_step = 18'd6502;
            5'd5:  pyramid_step = 18'd7298;
            5'd6:  pyramid_step = 18'd8192;
            5'd7:  pyramid_step = 18'd9195;
            5'd8:  pyramid_step = 18'd10321;
            5'd9:  pyramid_step = 18'd11585;
            5'd10: pyramid_step = 18'd13004;
            5'd11: pyramid_step = 18'd14596;
            5'd12: pyramid_step = 18'd16384;
            5'd13: pyramid_step = 18'd18390;
            5'd14: pyramid_step = 18'd20643;
            5'd15: pyramid_step = 18'd23170;
            5'd16: pyramid_step = 18'd26008;
            5'd17: pyramid_step = 18'd29193;
            5'd18: pyramid_step = 18'd32768;
            5'd19: pyramid_step = 18'd36781;
            5'd20: pyramid_step = 18'd41285;
            5'd21: pyramid_step = 18'd46341;
            5'd22: pyramid_step = 18'd52016;
            5'd23: pyramid_step = 18'd58386;
            5'd24: pyramid_step = 18'd65536;
            5'd25: pyramid_step = 18'd73562;
            5'd26: pyramid_step = 18'd82570;
            5'd27: pyramid_step = 18'd92682;
            5'd28: pyramid_step = 18'd104032;
            5'd29: pyramid_step = 18'd116772;
            default: pyramid_step = 18'd131072;
        endcase
    endfunction

    assign trace_type = 4'd5;

    // Scale table
    wire [5*ND-1:0] scale_entries;

    scale_table #(
        .ND (ND)
    ) u_scale_table (
        .clk      (clk_half),
        .enable   (phase),
        .rst_n    (rst_n),
        .wr_en    (sod_wr_en),
        .wr_index (sod_wr_index),
        .wr_data  (sod_wr_data),
        .entries  (scale_entries)
    );

    // Geometry
    wire [8:0]  bin_total         = cfg_height[10:2];
    wire [10:0] width_last   = cfg_width - 11'd1;
    wire [10:0] height_last  = cfg_height - 11'd1;

    reg  [3:0]  state;

    // Foot sweep state
    reg signed [41:0]          road_sum;
    reg signed [31:0]          slope;
    reg [9:0]                  foot_bin;
    reg [LEVEL_BITS-1:0]       foot_level;
    wire signed [25:0]         road_here  = road_sum[41:16];
    wire                       foot_at_end = foot_bin == {1'b0, bin_total};
    wire                       foot_reached = $signed({{(26-LEVEL_BITS){1'b0}}, foot_level}) <= road_here;
    wire                       foot_write = state == STATE_FOOT && foot_level != LEVELS &&
                                            (foot_at_end || foot_reached);

    // Scan state
    reg [LEVEL_BITS-1:0]       level;
    reg [7:0]                  scan_issue;
    reg                        scan_valid;
    reg [6:0]                  scan_index;
    reg [7:0]                  proposals;
    wire                       scan_read = state == STATE_SCAN && scan_issue < proposals;

    // Current proposal
    reg [7:0]                  column;
    reg [DISPARITY_BITS-1:0]   disparity;
    wire [6:0]                 trace_disparity = {{(7 - DISPARITY_BITS){1'b0}}, disparity};
    reg [4:0]                  scale;
    reg [8:0]                  foot;
    reg [17:0]                 step;
    reg [11:0]                 span_x;
    reg [11:0]                 span_y;
    reg [12:0]                 lift;
    reg [10:0]                 origin_x;
    reg [10:0]                 origin_y;
    reg [10:0]                 end_x;
    reg [10:0]                 end_y;

    // Footprint check state
    reg [7:0]                  check_issue;
    reg                        check_valid;
    reg [3:0]                  conflict;
    reg                        duplicate;
    reg [23:0]                 lane_count;
    wire                       check_read = state == STATE_CHECK && check_issue < placed_count;

    // Proposal list
    wire [DISPARITY_BITS+7:0] proposal_entry;

    lib_ram_1r1w #(
        .WIDTH      (DISPARITY_BITS + 8),
        .DEPTH      (128),
        .ADDR_WIDTH (7)
    ) u_proposals (
        .wr_clk  (clk_half),
        .wr_en   (proposal_write & phase),
        .wr_addr (proposal_index),
        .wr_data ({proposal_disparity, proposal_column}),
        .rd_clk  (clk_half),
        .rd_en   (scan_read & phase),
        .rd_addr (scan_issue[6:0]),
        .rd_data (proposal_entry)
    );

    wire [7:0]                entry_column    = proposal_entry[7:0];
    wire [DISPARITY_BITS-1:0] entry_disparity = proposal_entry[DISPARITY_BITS+7:8];

    // Foot bin of every disparity
    wire [8:0] foot_entry;

    lib_ram_1r1w #(
        .WIDTH      (9),
        .DEPTH      (ND),
        .ADDR_WIDTH (DISPARITY_BITS)
    ) u_foot (
        .wr_clk  (clk_half),
        .wr_en   (foot_write & phase),
        .wr_addr (foot_level[DISPARITY_BITS-1:0]),
        .wr_data (foot_at_end ? bin_total - 9'd1 : foot_bin[8:0]),
        .rd_clk  (clk_half),
        .rd_en   ((state == STATE_LOOKUP) & phase),
        .rd_addr (disparity),
        .rd_data (foot_entry)
    );

    // Span arithmetic
    // One multiplier serves the three spans in turn.
    reg  [6:0]  span_factor;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] span_product = step * span_factor;
    /* verilator lint_on UNUSEDSIGNAL */

    // Limit the ROI to 16 cells from scale 24 up
    wire       short_roi  = scale >= 5'd24 && cfg_roi_height > 5'd16;
    wire [4:0] roi_height = short_roi ? 5'd16 : cfg_roi_height;

    always @* begin
        case (state)
            STATE_SPAN_X: span_factor = {1'b0, cfg_roi_width, 2'b01};
            STATE_SPAN_Y: span_factor = {roi_height, 2'b01};
            default:      span_factor = {roi_height - 5'd1, 2'b01};
        endcase
    end

    // Origin and clamps
    wire signed [13:0] raw_x    = $signed({3'd0, column, 3'd4}) - $signed({3'd0, span_x[11:1]});
    wire signed [13:0] raw_y    = $signed({3'd0, foot, 2'd2}) - $signed({1'b0, lift});
    wire signed [13:0] high_x   = $signed({3'd0, width_last}) - $signed({2'd0, span_x});
    wire signed [13:0] high_y   = $signed({3'd0, height_last}) - $signed({2'd0, span_y});
    wire signed [13:0] floor_x  = raw_x < 14'sd0 ? 14'sd0 : raw_x;
    wire signed [13:0] floor_y  = raw_y < 14'sd0 ? 14'sd0 : raw_y;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [13:0] clamp_x  = floor_x > high_x ? high_x : floor_x;
    wire signed [13:0] clamp_y  = floor_y > high_y ? high_y : floor_y;
    /* verilator lint_on UNUSEDSIGNAL */
    wire               too_large = span_x > {1'b0, width_last} || span_y > {1'b0, height_last};

    // Lane choice
    reg  [1:0] chosen_lane;
    reg        lane_found;
    integer    lane_index;

    always @* begin
        chosen_lane = 2'd0;
        lane_found  = 1'b0;
        for (lane_index = 3; lane_index >= 0; lane_index = lane_index - 1)
            if (!conflict[lane_index] && lane_count[6*lane_index +: 6] < 6'd32) begin
                chosen_lane = lane_index[1:0];
                lane_found  = 1'b1;
            end
    end

    wire place_now = state == STATE_DECIDE && !duplicate && lane_found;

    // Placed footprints
    wire [50:0] placed_entry;

    lib_ram_1r1w #(
        .WIDTH      (51),
        .DEPTH      (128),
        .ADDR_WIDTH (7)
    ) u_placed (
        .wr_clk  (clk_half),
        .wr_en   (place_now & phase),
        .wr_addr (placed_count[6:0]),
        .wr_data ({chosen_lane, scale, origin_x, origin_y, end_x, end_y}),
        .rd_clk  (clk_half),
        .rd_en   (check_read & phase),
        .rd_addr (check_issue[6:0]),
        .rd_data (placed_entry)
    );

    wire [1:0]  placed_lane  = placed_entry[50:49];
    wire [4:0]  placed_scale = placed_entry[48:44];
    wire [10:0] placed_x0    = placed_entry[43:33];
    wire [10:0] placed_y0    = placed_entry[32:22];
    wire [10:0] placed_x1    = placed_entry[21:11];
    wire [10:0] placed_y1    = placed_entry[10:0];

    wire overlaps = origin_x <= placed_x1 && placed_x0 <= end_x &&
                    origin_y <= placed_y1 && placed_y0 <= end_y;
    wire same_roi = origin_x == placed_x0 && origin_y == placed_y0 && scale == placed_scale;

    // Count a drop
    task record_drop;
        input [2:0] reason;
        begin
            trace_valid   <= 1'b1;
            trace_payload <= {2'd0, reason, 7'd0, scale, trace_disparity, column};
            if (dropped_count != 8'd255)
                dropped_count <= dropped_count + 8'd1;
            case (reason)
                REASON_NO_SCALE:  drop_no_scale  <= drop_no_scale + 8'd1;
                REASON_TOO_LARGE: drop_too_large <= drop_too_large + 8'd1;
                REASON_NO_LANE:   drop_no_lane   <= drop_no_lane + 8'd1;
                default:          drop_duplicate <= drop_duplicate + 8'd1;
            endcase
            state <= STATE_SCAN;
        end
    endtask

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n) begin
            state          <= STATE_IDLE;
            done           <= 1'b0;
            placed_count   <= 8'd0;
            dropped_count  <= 8'd0;
            drop_no_scale  <= 8'd0;
            drop_too_large <= 8'd0;
            drop_no_lane   <= 8'd0;
            drop_duplicate <= 8'd0;
            roi_write      <= 1'b0;
            roi_lane       <= 2'd0;
            roi_slot       <= 5'd0;
            roi_x0         <= 11'd0;
            roi_y0         <= 11'd0;
            roi_scale      <= 5'd0;
            trace_valid    <= 1'b0;
            trace_payload  <= 32'd0;
            road_sum       <= 42'sd0;
            slope          <= 32'sd0;
            foot_bin       <= 10'd0;
            foot_level     <= {LEVEL_BITS{1'b0}};
            level          <= {LEVEL_BITS{1'b0}};
            scan_issue     <= 8'd0;
            scan_valid     <= 1'b0;
            scan_index     <= 7'd0;
            proposals      <= 8'd0;
            column         <= 8'd0;
            disparity      <= {DISPARITY_BITS{1'b0}};
            scale          <= 5'd0;
            foot           <= 9'd0;
            step           <= 18'd0;
            span_x         <= 12'd0;
            span_y         <= 12'd0;
            lift           <= 13'd0;
            origin_x       <= 11'd0;
            origin_y       <= 11'd0;
            end_x          <= 11'd0;
            end_y          <= 11'd0;
            check_issue    <= 8'd0;
            check_valid    <= 1'b0;
            conflict       <= 4'd0;
            duplicate      <= 1'b0;
            lane_count     <= 24'd0;
        end else if (phase) begin
            done        <= 1'b0;
            roi_write   <= 1'b0;
            trace_valid <= 1'b0;

            if (cancel)
                state <= STATE_IDLE;
            else case (state)
                // Start a pass with the plane after the fit
                STATE_IDLE:
                    if (start) begin
                        road_sum       <= {{10{plane_b[31]}}, plane_b};
                        slope          <= plane_a;
                        foot_bin       <= 10'd0;
                        foot_level     <= {LEVEL_BITS{1'b0}};
                        proposals      <= proposal_count;
                        placed_count   <= 8'd0;
                        dropped_count  <= 8'd0;
                        drop_no_scale  <= 8'd0;
                        drop_too_large <= 8'd0;
                        drop_no_lane   <= 8'd0;
                        drop_duplicate <= 8'd0;
                        lane_count     <= 24'd0;
                        state          <= STATE_FOOT;
                    end

                // Sweep the road once for the foot bin of every disparity
                STATE_FOOT:
                    if (foot_level == LEVELS) begin
                        level      <= LAST_LEVEL;
                        scan_issue <= 8'd0;
                        scan_valid <= 1'b0;
                        if (proposals == 8'd0) begin
                            done  <= 1'b1;
                            state <= STATE_IDLE;
                        end else
                            state <= STATE_SCAN;
                    end else if (foot_write)
                        foot_level <= foot_level + 1'b1;
                    else begin
                        foot_bin <= foot_bin + 10'd1;
                        road_sum <= road_sum + {{10{slope[31]}}, slope};
                    end

                // Find the proposals of this disparity in column order
                STATE_SCAN: begin
                    scan_valid <= scan_read;
                    scan_index <= scan_issue[6:0];
                    if (scan_read)
                        scan_issue <= scan_issue + 8'd1;

                    if (scan_valid && entry_disparity == level[DISPARITY_BITS-1:0]) begin
                        column     <= entry_column;
                        disparity  <= entry_disparity;
                        scan_issue <= {1'b0, scan_index} + 8'd1;
                        scan_valid <= 1'b0;
                        state      <= STATE_LOOKUP;
                    end else if (!scan_valid && !scan_read) begin
                        if (level <= {{(LEVEL_BITS-DISPARITY_BITS){1'b0}}, cfg_prop_min_disparity} || level == 0) begin
                            done  <= 1'b1;
                            state <= STATE_IDLE;
                        end else begin
                            level      <= level - 1'b1;
                            scan_issue <= 8'd0;
                        end
                    end
                end

                STATE_LOOKUP: begin
                    scale <= scale_entries[5*disparity +: 5];
                    state <= STATE_STEP;
                end

                STATE_STEP: begin
                    foot <= foot_entry;
                    step <= pyramid_step(scale);
                    if (scale == NO_SCALE)
                        record_drop(REASON_NO_SCALE);
                    else
                        state <= STATE_SPAN_X;
                end

                STATE_SPAN_X: begin
                    span_x <= span_product[23:12] + 12'd1;
                    state  <= STATE_SPAN_Y;
                end

                STATE_SPAN_Y: begin
                    span_y <= span_product[23:12] + 12'd1;
                    state  <= STATE_LIFT;
                end

                STATE_LIFT: begin
                    lift  <= span_product[24:12];
                    state <= STATE_ORIGIN;
                end

                STATE_ORIGIN:
                    if (too_large)
                        record_drop(REASON_TOO_LARGE);
                    else begin
                        origin_x    <= clamp_x[10:0];
                        origin_y    <= clamp_y[10:0];
                        end_x       <= clamp_x[10:0] + span_x[10:0];
                        end_y       <= clamp_y[10:0] + span_y[10:0];
                        check_issue <= 8'd0;
                        check_valid <= 1'b0;
                        conflict    <= 4'd0;
                        duplicate   <= 1'b0;
                        state       <= STATE_CHECK;
                    end

                // Compare with every placed footprint
                STATE_CHECK: begin
                    check_valid <= check_read;
                    if (check_read)
                        check_issue <= check_issue + 8'd1;
                    if (check_valid) begin
                        if (overlaps)
                            conflict[placed_lane] <= 1'b1;
                        if (same_roi)
                            duplicate <= 1'b1;
                    end
                    if (!check_valid && !check_read)
                        state <= STATE_DECIDE;
                end

                STATE_DECIDE:
                    if (duplicate)
                        record_drop(REASON_DUPLICATE);
                    else if (!lane_found)
                        record_drop(REASON_NO_LANE);
                    else begin
                        roi_write     <= 1'b1;
                        roi_lane      <= chosen_lane;
                        roi_slot      <= lane_count[6*chosen_lane +: 5];
                        roi_x0        <= origin_x;
                        roi_y0        <= origin_y;
                        roi_scale     <= scale;
                        trace_valid   <= 1'b1;
                        trace_payload <= {5'd0, lane_count[6*chosen_lane +: 5], chosen_lane, scale,
                                          trace_disparity, column};
                        lane_count[6*chosen_lane +: 6] <= lane_count[6*chosen_lane +: 6] + 6'd1;
                        placed_count  <= placed_count + 8'd1;
                        state         <= STATE_SCAN;
                    end

                default:
                    state <= STATE_IDLE;
            endcase
        end

endmodule
