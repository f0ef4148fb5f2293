// Ground plane and column proposals

module ground_plane #(
    parameter ND             = 64,
    parameter DISPARITY_BITS = $clog2(ND),
    parameter MAX_BINS       = 270,
    parameter MAX_COLUMNS    = 255
) (
    input  wire                      clk_half,
    input  wire                      phase,
    input  wire                      rst_n,

    // Bit 0 of both is zero, because W and H are multiples of 8 and 4
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [10:0]               cfg_width,
    input  wire [10:0]               cfg_height,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [DISPARITY_BITS-1:0] cfg_u_margin,
    input  wire [8:0]                cfg_fit_first_bin,
    input  wire [8:0]                cfg_fit_last_bin,
    input  wire [8:0]                cfg_fit_min_count,
    input  wire [8:0]                cfg_fit_min_points,
    input  wire [31:0]               cfg_default_plane_a,
    input  wire [31:0]               cfg_default_plane_b,
    input  wire [DISPARITY_BITS-1:0] cfg_prop_min_disparity,
    input  wire [8:0]                cfg_prop_min_count,
    input  wire [3:0]                cfg_roi_width,
    input  wire [4:0]                cfg_roi_height,

    input  wire                      sod_wr_en,
    input  wire [6:0]                sod_wr_index,
    input  wire [4:0]                sod_wr_data,

    input  wire                      pair_start,
    input  wire                      pair_empty,
    input  wire                      pair_end,
    input  wire                      pair_abort,

    input  wire                      disp_valid,
    input  wire [9:0]                disp_x,
    input  wire [9:0]                disp_y,
    input  wire [DISPARITY_BITS-1:0] disp_value,
    input  wire                      disp_ok,

    output wire                      roi_write,
    output wire [1:0]                roi_lane,
    output wire [4:0]                roi_slot,
    output wire [10:0]               roi_x0,
    output wire [10:0]               roi_y0,
    output wire [4:0]                roi_scale,
    output reg                       roi_commit,
    output reg  [7:0]                roi_count,
    output reg  [7:0]                roi_dropped,

    output wire                      trace_valid,
    output wire [3:0]                trace_type,
    output wire [31:0]               trace_payload,

    output reg  [31:0]               plane_a,
    output reg  [31:0]               plane_b,
    output reg  [15:0]               fit_failures,
    output reg  [15:0]               drop_no_scale,
    output reg  [15:0]               drop_too_large,
    output reg  [15:0]               drop_no_lane,
    output reg  [15:0]               drop_duplicate,
    output reg                       overrun,
    output wire                      busy
);

    localparam integer V_DEPTH      = MAX_BINS * ND;
    localparam integer U_DEPTH      = MAX_COLUMNS * ND;
    localparam integer ADDRESS_BITS = $clog2(V_DEPTH > U_DEPTH ? V_DEPTH : U_DEPTH);
    localparam integer PASS_BINS    = MAX_BINS > MAX_COLUMNS ? MAX_BINS : MAX_COLUMNS;

    localparam integer V_ADDRESS_BITS = $clog2(V_DEPTH);
    localparam integer U_ADDRESS_BITS = $clog2(U_DEPTH);
    localparam [31:0]  LAST_LEVEL_WIDE = ND - 1;
    localparam [31:0]  FULL_LAST_WIDE  = PASS_BINS - 1;
    localparam [31:0]  FULL_BINS_WIDE  = MAX_BINS;
    localparam [31:0]  FULL_COLUMNS_WIDE = MAX_COLUMNS;

    localparam [DISPARITY_BITS-1:0] LAST_LEVEL   = LAST_LEVEL_WIDE[DISPARITY_BITS-1:0];
    localparam [8:0]                FULL_BINS    = FULL_BINS_WIDE[8:0];
    localparam [8:0]                FULL_COLUMNS = FULL_COLUMNS_WIDE[8:0];
    localparam [8:0]                FULL_LAST    = FULL_LAST_WIDE[8:0];
    localparam [8:0]                COUNT_LIMIT  = 9'd511;

    localparam [2:0] STATE_CLEAR = 3'd0;
    localparam [2:0] STATE_IDLE  = 3'd1;
    localparam [2:0] STATE_PASS  = 3'd2;
    localparam [2:0] STATE_FIT   = 3'd3;
    localparam [2:0] STATE_PLACE = 3'd4;
    localparam [2:0] STATE_HOLD  = 3'd5;

    // Multiply by ND with shifts and adds
    function [ADDRESS_BITS-1:0] times_levels;
        input [8:0] value;
        integer bit_index;
        begin
            times_levels = {ADDRESS_BITS{1'b0}};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                if (((ND >> bit_index) & 1) != 0)
                    times_levels = times_levels + ({{(ADDRESS_BITS-9){1'b0}}, value} << bit_index);
        end
    endfunction

    // Geometry
    wire [9:0] half_width_last  = cfg_width[10:1] - 10'd1;
    wire [9:0] half_height_last = cfg_height[10:1] - 10'd1;
    wire [8:0] bin_total             = cfg_height[10:2];
    wire [8:0] column_total          = {1'b0, cfg_width[10:3]};
    wire [8:0] last_fit_bin     = cfg_fit_last_bin < bin_total - 9'd1 ? cfg_fit_last_bin : bin_total - 9'd1;

    reg  [2:0] state;

    // Hold off the next pair while the histograms are read or cleared
    assign busy = state == STATE_CLEAR || state == STATE_PASS || state == STATE_FIT ||
                  state == STATE_PLACE;
    wire       accept = state == STATE_IDLE;

    // Plane in force
    reg signed [31:0] plane_next_a;
    reg signed [31:0] plane_next_b;
    reg signed [31:0] plane_fit_a;
    reg signed [31:0] plane_fit_b;
    reg signed [41:0] plane_limit_offset;
    reg               use_default;

    // Accumulation, sample stage
    reg                      sample_valid;
    reg                      sample_ok;
    reg                      sample_last;
    reg [9:0]                sample_x;
    reg [8:0]                sample_bin;
    reg [DISPARITY_BITS-1:0] sample_level;

    wire                    sample_v_read = sample_valid & sample_ok & (sample_x[1:0] == 2'b00) & accept;
    wire                    sample_u_read = sample_valid & sample_ok & accept;
    wire [ADDRESS_BITS-1:0] sample_v_address = times_levels(sample_bin) + {{(ADDRESS_BITS-DISPARITY_BITS){1'b0}}, sample_level};
    wire [ADDRESS_BITS-1:0] sample_u_address = times_levels({1'b0, sample_x[9:2]}) + {{(ADDRESS_BITS-DISPARITY_BITS){1'b0}}, sample_level};
    wire signed [31:0]      plane_a_signed = plane_a;
    wire signed [41:0]      sample_road_product = plane_a_signed * $signed({1'b0, sample_bin});

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_ok    <= 1'b0;
            sample_last  <= 1'b0;
        end else if (phase) begin
            sample_valid <= disp_valid & accept;
            sample_ok    <= disp_ok;
            sample_last  <= disp_valid & accept & (disp_x == half_width_last) & (disp_y == half_height_last);
        end

    always @(posedge clk_half)
        if (phase) begin
            sample_x     <= disp_x;
            sample_bin   <= disp_y[9:1];
            sample_level <= disp_value;
        end

    // Accumulation, update stage
    reg                      update_v;
    reg                      update_u;
    reg                      update_last;
    reg [DISPARITY_BITS-1:0] update_level;
    reg [ADDRESS_BITS-1:0]   update_v_address;
    reg [ADDRESS_BITS-1:0]   update_u_address;
    reg signed [41:0]        update_road_product;

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n) begin
            update_v    <= 1'b0;
            update_u    <= 1'b0;
            update_last <= 1'b0;
        end else if (phase) begin
            update_v    <= sample_v_read;
            update_u    <= sample_u_read;
            update_last <= sample_last & accept;
        end

    always @(posedge clk_half)
        if (phase) begin
            update_level        <= sample_level;
            update_v_address    <= sample_v_address;
            update_u_address    <= sample_u_address;
            update_road_product <= sample_road_product;
        end

    // Compare with the road plus margin
    // The margin is folded into the plane offset at the start of the pair,
    // which gives the same floor because it is a whole multiple of 2^16.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [41:0] limit_sum   = update_road_product + plane_limit_offset;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [25:0] limit       = limit_sum[41:16];
    wire               above_road  = $signed({{(26-DISPARITY_BITS){1'b0}}, update_level}) >= limit;

    // Forward the previous write
    // A sample that hits the address written in the previous tick reads
    // the RAM in the same edge as that write, so its count is taken from
    // the write register instead.
    wire [8:0] v_read_data;
    wire [8:0] u_read_data;
    reg        v_last_valid;
    reg        u_last_valid;
    reg [ADDRESS_BITS-1:0] v_last_address;
    reg [ADDRESS_BITS-1:0] u_last_address;
    reg [8:0]  v_last_data;
    reg [8:0]  u_last_data;

    wire [8:0] v_old = (v_last_valid && v_last_address == update_v_address) ? v_last_data : v_read_data;
    wire [8:0] u_old = (u_last_valid && u_last_address == update_u_address) ? u_last_data : u_read_data;
    wire [8:0] v_new = v_old == COUNT_LIMIT ? COUNT_LIMIT : v_old + 9'd1;
    wire [8:0] u_new = u_old == COUNT_LIMIT ? COUNT_LIMIT : u_old + 9'd1;
    wire       v_count = update_v & accept;
    wire       u_count = update_u & above_road & accept;

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n) begin
            v_last_valid <= 1'b0;
            u_last_valid <= 1'b0;
        end else if (phase) begin
            v_last_valid <= v_count;
            u_last_valid <= u_count;
        end

    always @(posedge clk_half)
        if (phase) begin
            v_last_address <= update_v_address;
            u_last_address <= update_u_address;
            v_last_data    <= v_new;
            u_last_data    <= u_new;
        end

    // Read and clear pass
    reg                      pass_request;
    reg                      pass_full;
    reg                      pass_issuing;
    reg [ADDRESS_BITS-1:0]   pass_address;
    reg [DISPARITY_BITS-1:0] pass_level;
    reg [8:0]                pass_bin;
    reg [16:0]               pass_square;
    reg [8:0]                pass_bins;
    reg [8:0]                pass_columns;
    reg [8:0]                pass_last_bin;

    wire pass_v = pass_bin < pass_bins;
    wire pass_u = pass_bin < pass_columns;

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n) begin
            pass_issuing  <= 1'b1;
            pass_address  <= {ADDRESS_BITS{1'b0}};
            pass_level    <= {DISPARITY_BITS{1'b0}};
            pass_bin      <= 9'd0;
            pass_square   <= 17'd0;
            pass_bins     <= FULL_BINS;
            pass_columns  <= FULL_COLUMNS;
            pass_last_bin <= FULL_LAST;
        end else if (phase) begin
            if (pass_request) begin
                pass_issuing  <= 1'b1;
                pass_address  <= {ADDRESS_BITS{1'b0}};
                pass_level    <= {DISPARITY_BITS{1'b0}};
                pass_bin      <= 9'd0;
                pass_square   <= 17'd0;
                pass_bins     <= pass_full ? FULL_BINS : bin_total;
                pass_columns  <= pass_full ? FULL_COLUMNS : column_total;
                pass_last_bin <= pass_full ? FULL_LAST : (bin_total > column_total ? bin_total : column_total) - 9'd1;
            end else if (pass_issuing) begin
                pass_address <= pass_address + 1'b1;
                if (pass_level == LAST_LEVEL) begin
                    pass_level  <= {DISPARITY_BITS{1'b0}};
                    pass_bin    <= pass_bin + 9'd1;
                    pass_square <= pass_square + {7'd0, pass_bin, 1'b1};
                    if (pass_bin == pass_last_bin)
                        pass_issuing <= 1'b0;
                end else
                    pass_level <= pass_level + 1'b1;
            end
        end

    // Pass data stage
    reg                      read_valid;
    reg                      read_v;
    reg                      read_u;
    reg [DISPARITY_BITS-1:0] read_level;
    reg [8:0]                read_bin;
    reg [16:0]               read_square;
    reg [ADDRESS_BITS-1:0]   read_address;
    reg [8:0]                v_best;
    reg [DISPARITY_BITS-1:0] v_best_level;
    reg [8:0]                u_best;
    reg [DISPARITY_BITS-1:0] u_best_level;

    wire [7:0] min_level  = {{(8-DISPARITY_BITS){1'b0}}, cfg_prop_min_disparity};
    wire [7:0] read_level_wide = {{(8-DISPARITY_BITS){1'b0}}, read_level};
    wire v_take = read_level == 1 || (read_level > 1 && v_read_data > v_best);
    wire u_take = read_level_wide == min_level || (read_level_wide > min_level && u_read_data > u_best);
    wire [8:0]                v_peak       = v_take ? v_read_data : v_best;
    wire [DISPARITY_BITS-1:0] v_peak_level = v_take ? read_level : v_best_level;
    wire [8:0]                u_peak       = u_take ? u_read_data : u_best;
    wire [DISPARITY_BITS-1:0] u_peak_level = u_take ? read_level : u_best_level;

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n)
            read_valid <= 1'b0;
        else if (phase)
            read_valid <= pass_issuing & ~pass_request;

    always @(posedge clk_half)
        if (phase) begin
            read_v       <= pass_v;
            read_u       <= pass_u;
            read_level   <= pass_level;
            read_bin     <= pass_bin;
            read_square  <= pass_square;
            read_address <= pass_address;
            if (read_valid) begin
                v_best       <= v_peak;
                v_best_level <= v_peak_level;
                u_best       <= u_peak;
                u_best_level <= u_peak_level;
            end
        end

    // Histogram RAMs
    wire pass_read = pass_issuing & ~pass_request;

    lib_ram_1r1w #(
        .WIDTH      (9),
        .DEPTH      (V_DEPTH),
        .ADDR_WIDTH (V_ADDRESS_BITS)
    ) u_v_disparity (
        .wr_clk  (clk_half),
        .wr_en   (phase & (read_valid ? read_v : v_count)),
        .wr_addr (read_valid ? read_address[V_ADDRESS_BITS-1:0] : update_v_address[V_ADDRESS_BITS-1:0]),
        .wr_data (read_valid ? 9'd0 : v_new),
        .rd_clk  (clk_half),
        .rd_en   (phase & (pass_read ? pass_v : sample_v_read)),
        .rd_addr (pass_read ? pass_address[V_ADDRESS_BITS-1:0] : sample_v_address[V_ADDRESS_BITS-1:0]),
        .rd_data (v_read_data)
    );

    lib_ram_1r1w #(
        .WIDTH      (9),
        .DEPTH      (U_DEPTH),
        .ADDR_WIDTH (U_ADDRESS_BITS)
    ) u_u_disparity (
        .wr_clk  (clk_half),
        .wr_en   (phase & (read_valid ? read_u : u_count)),
        .wr_addr (read_valid ? read_address[U_ADDRESS_BITS-1:0] : update_u_address[U_ADDRESS_BITS-1:0]),
        .wr_data (read_valid ? 9'd0 : u_new),
        .rd_clk  (clk_half),
        .rd_en   (phase & (pass_read ? pass_u : sample_u_read)),
        .rd_addr (pass_read ? pass_address[U_ADDRESS_BITS-1:0] : sample_u_address[U_ADDRESS_BITS-1:0]),
        .rd_data (u_read_data)
    );

    // Bin results stage
    reg                      bin_valid;
    reg                      bin_v;
    reg                      bin_u;
    reg [8:0]                bin_index;
    reg [16:0]               bin_square;
    reg [8:0]                bin_v_peak;
    reg [DISPARITY_BITS-1:0] bin_v_level;
    reg [8:0]                bin_u_peak;
    reg [DISPARITY_BITS-1:0] bin_u_level;

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n)
            bin_valid <= 1'b0;
        else if (phase)
            bin_valid <= read_valid && read_level == LAST_LEVEL;

    always @(posedge clk_half)
        if (phase) begin
            bin_v       <= read_v;
            bin_u       <= read_u;
            bin_index   <= read_bin;
            bin_square  <= read_square;
            bin_v_peak  <= v_peak;
            bin_v_level <= v_peak_level;
            bin_u_peak  <= u_peak;
            bin_u_level <= u_peak_level;
        end

    wire pass_finished = !pass_request && !pass_issuing && !read_valid && !bin_valid;
    wire discard       = state != STATE_PASS;

    // Fit sums
    reg [9:0]  fit_count;
    reg [16:0] fit_sum_bin;
    reg [15:0] fit_sum_level;
    reg [25:0] fit_sum_square;
    reg [23:0] fit_sum_product;

    wire        fit_point   = bin_valid && bin_v && !discard && bin_index >= cfg_fit_first_bin &&
                              bin_index <= last_fit_bin && bin_v_peak >= cfg_fit_min_count;
    wire [15:0] fit_product = bin_index * bin_v_level;

    always @(posedge clk_half)
        if (phase) begin
            if (pass_request) begin
                fit_count       <= 10'd0;
                fit_sum_bin     <= 17'd0;
                fit_sum_level   <= 16'd0;
                fit_sum_square  <= 26'd0;
                fit_sum_product <= 24'd0;
            end else if (fit_point) begin
                fit_count       <= fit_count + 10'd1;
                fit_sum_bin     <= fit_sum_bin + {8'd0, bin_index};
                fit_sum_level   <= fit_sum_level + {{(16-DISPARITY_BITS){1'b0}}, bin_v_level};
                fit_sum_square  <= fit_sum_square + {9'd0, bin_square};
                fit_sum_product <= fit_sum_product + {8'd0, fit_product};
            end
        end

    // Local maxima of the column peaks
    // A column is decided one column late, when the peak to its right is
    // known. The last column is decided after the pass against zero.
    reg                      candidate_valid;
    reg [7:0]                candidate_column;
    reg [8:0]                candidate_peak;
    reg [DISPARITY_BITS-1:0] candidate_level;
    reg [8:0]                left_peak;
    reg [7:0]                proposal_count;

    wire       column_done    = bin_valid && bin_u && !discard;
    wire       pass_close     = pass_finished && candidate_valid && !discard;
    wire [8:0] right_peak     = column_done ? bin_u_peak : 9'd0;
    wire       proposal_write = (column_done || pass_close) && candidate_valid &&
                                candidate_peak >= cfg_prop_min_count &&
                                candidate_peak > left_peak && candidate_peak >= right_peak;

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            proposal_count  <= 8'd0;
        end else if (phase) begin
            if (pass_request) begin
                candidate_valid <= 1'b0;
                proposal_count  <= 8'd0;
            end else begin
                if (proposal_write)
                    proposal_count <= proposal_count + 8'd1;
                if (column_done)
                    candidate_valid <= 1'b1;
                else if (pass_close)
                    candidate_valid <= 1'b0;
            end
        end

    always @(posedge clk_half)
        if (phase) begin
            if (pass_request)
                left_peak <= 9'd0;
            else if (column_done) begin
                if (candidate_valid)
                    left_peak <= candidate_peak;
                candidate_column <= bin_index[7:0];
                candidate_peak   <= bin_u_peak;
                candidate_level  <= bin_u_level;
            end
        end

    // Fit engine
    reg         fit_start;
    wire        fit_done;
    wire        fit_success;
    wire [31:0] fit_a;
    wire [31:0] fit_b;
    wire        work_cancel = (state == STATE_FIT || state == STATE_PLACE || state == STATE_HOLD) &&
                              (pair_start || pair_abort);

    ground_fit u_fit (
        .clk_half           (clk_half),
        .phase              (phase),
        .rst_n              (rst_n),
        .start              (fit_start),
        .cancel             (work_cancel),
        .cfg_fit_min_points (cfg_fit_min_points),
        .count              (fit_count),
        .sum_bin            (fit_sum_bin),
        .sum_disparity      (fit_sum_level),
        .sum_bin_square     (fit_sum_square),
        .sum_bin_disparity  (fit_sum_product),
        .done               (fit_done),
        .success            (fit_success),
        .fit_a              (fit_a),
        .fit_b              (fit_b)
    );

    // Placement
    reg        place_start;
    wire       place_done;
    wire [7:0] placed_count;
    wire [7:0] dropped_count;
    wire [7:0] pair_no_scale;
    wire [7:0] pair_too_large;
    wire [7:0] pair_no_lane;
    wire [7:0] pair_duplicate;

    ground_place #(
        .ND             (ND),
        .DISPARITY_BITS (DISPARITY_BITS)
    ) u_place (
        .clk_half               (clk_half),
        .phase                  (phase),
        .rst_n                  (rst_n),
        .cfg_width              (cfg_width),
        .cfg_height             (cfg_height),
        .cfg_roi_width          (cfg_roi_width),
        .cfg_roi_height         (cfg_roi_height),
        .cfg_prop_min_disparity (cfg_prop_min_disparity),
        .sod_wr_en              (sod_wr_en),
        .sod_wr_index           (sod_wr_index),
        .sod_wr_data            (sod_wr_data),
        .proposal_write         (proposal_write),
        .proposal_index         (proposal_count[6:0]),
        .proposal_column        (candidate_column),
        .proposal_disparity     (candidate_level),
        .start                  (place_start),
        .cancel                 (work_cancel),
        .proposal_count         (proposal_count),
        .plane_a                (plane_fit_a),
        .plane_b                (plane_fit_b),
        .done                   (place_done),
        .placed_count           (placed_count),
        .dropped_count          (dropped_count),
        .drop_no_scale          (pair_no_scale),
        .drop_too_large         (pair_too_large),
        .drop_no_lane           (pair_no_lane),
        .drop_duplicate         (pair_duplicate),
        .roi_write              (roi_write),
        .roi_lane               (roi_lane),
        .roi_slot               (roi_slot),
        .roi_x0                 (roi_x0),
        .roi_y0                 (roi_y0),
        .roi_scale              (roi_scale),
        .trace_valid            (trace_valid),
        .trace_type             (trace_type),
        .trace_payload          (trace_payload)
    );

    // Pair control
    reg pair_is_empty;
    reg end_seen;
    reg fit_failed;
    reg dirty;

    function [15:0] add_saturating;
        input [15:0] total;
        input [7:0]  amount;
        reg   [16:0] sum;
        begin
            sum = {1'b0, total} + {9'd0, amount};
            add_saturating = sum[16] ? 16'hffff : sum[15:0];
        end
    endfunction

    wire [41:0] margin_offset = {{(26-DISPARITY_BITS){1'b0}}, cfg_u_margin, 16'd0};

    task select_plane;
        input use_default_plane;
        begin
            if (use_default_plane) begin
                plane_a            <= cfg_default_plane_a;
                plane_b            <= cfg_default_plane_b;
                plane_limit_offset <= {{10{cfg_default_plane_b[31]}}, cfg_default_plane_b} + margin_offset;
            end else begin
                plane_a            <= plane_next_a;
                plane_b            <= plane_next_b;
                plane_limit_offset <= {{10{plane_next_b[31]}}, plane_next_b} + margin_offset;
            end
        end
    endtask

    task begin_clear;
        begin
            pass_request <= 1'b1;
            pass_full    <= 1'b0;
            dirty        <= 1'b0;
            state        <= STATE_CLEAR;
        end
    endtask

    task commit;
        begin
            roi_commit     <= 1'b1;
            roi_count      <= placed_count;
            roi_dropped    <= dropped_count;
            plane_next_a   <= plane_fit_a;
            plane_next_b   <= plane_fit_b;
            use_default    <= 1'b0;
            fit_failures   <= add_saturating(fit_failures, {7'd0, fit_failed});
            drop_no_scale  <= add_saturating(drop_no_scale, pair_no_scale);
            drop_too_large <= add_saturating(drop_too_large, pair_too_large);
            drop_no_lane   <= add_saturating(drop_no_lane, pair_no_lane);
            drop_duplicate <= add_saturating(drop_duplicate, pair_duplicate);
            state          <= STATE_IDLE;
        end
    endtask

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n) begin
            state              <= STATE_CLEAR;
            pass_request       <= 1'b0;
            pass_full          <= 1'b1;
            plane_a            <= 32'd0;
            plane_b            <= 32'd0;
            plane_limit_offset <= 42'sd0;
            plane_next_a       <= 32'sd0;
            plane_next_b       <= 32'sd0;
            plane_fit_a        <= 32'sd0;
            plane_fit_b        <= 32'sd0;
            use_default        <= 1'b1;
            pair_is_empty      <= 1'b0;
            end_seen           <= 1'b0;
            fit_failed         <= 1'b0;
            dirty              <= 1'b0;
            fit_start          <= 1'b0;
            place_start        <= 1'b0;
            roi_commit         <= 1'b0;
            roi_count          <= 8'd0;
            roi_dropped        <= 8'd0;
            fit_failures       <= 16'd0;
            drop_no_scale      <= 16'd0;
            drop_too_large     <= 16'd0;
            drop_no_lane       <= 16'd0;
            drop_duplicate     <= 16'd0;
            overrun            <= 1'b0;
        end else if (phase) begin
            pass_request <= 1'b0;
            fit_start    <= 1'b0;
            place_start  <= 1'b0;
            roi_commit   <= 1'b0;
            overrun      <= disp_valid & ~accept;

            if (v_count || u_count)
                dirty <= 1'b1;

            if (pair_start) begin
                pair_is_empty <= pair_empty;
                end_seen      <= 1'b0;
            end

            case (state)
                // Clear both histograms after reset or a lost pair
                STATE_CLEAR:
                    if (pair_start)
                        select_plane(use_default);
                    else if (pair_abort)
                        use_default <= 1'b1;
                    else if (pair_end) begin
                        use_default <= 1'b1;
                        if (!pair_is_empty)
                            overrun <= 1'b1;
                    end else if (pass_finished)
                        state <= STATE_IDLE;

                // Accumulate until the last sample of the pair
                STATE_IDLE:
                    if (pair_start)
                        select_plane(use_default);
                    else if (pair_abort) begin
                        use_default <= 1'b1;
                        if (dirty || v_count || u_count)
                            begin_clear;
                    end else if (pair_end) begin
                        use_default <= 1'b1;
                        if (!pair_is_empty) begin
                            overrun <= 1'b1;
                            if (dirty || v_count || u_count)
                                begin_clear;
                        end
                    end else if (update_last) begin
                        pass_request <= 1'b1;
                        pass_full    <= 1'b0;
                        dirty        <= 1'b0;
                        state        <= STATE_PASS;
                    end

                // Read and clear, forming the fit sums and the proposals
                STATE_PASS:
                    if (pair_start) begin
                        select_plane(1'b1);
                        overrun <= 1'b1;
                        state   <= STATE_CLEAR;
                    end else if (pair_abort) begin
                        use_default <= 1'b1;
                        state       <= STATE_CLEAR;
                    end else begin
                        if (pair_end)
                            end_seen <= 1'b1;
                        if (pass_finished) begin
                            fit_start <= 1'b1;
                            state     <= STATE_FIT;
                        end
                    end

                STATE_FIT:
                    if (pair_start) begin
                        select_plane(1'b1);
                        overrun <= 1'b1;
                        state   <= STATE_IDLE;
                    end else if (pair_abort) begin
                        use_default <= 1'b1;
                        state       <= STATE_IDLE;
                    end else begin
                        if (pair_end)
                            end_seen <= 1'b1;
                        if (fit_done) begin
                            plane_fit_a <= fit_success ? fit_a : plane_a;
                            plane_fit_b <= fit_success ? fit_b : plane_b;
                            fit_failed  <= ~fit_success;
                            place_start <= 1'b1;
                            state       <= STATE_PLACE;
                        end
                    end

                STATE_PLACE:
                    if (pair_start) begin
                        select_plane(1'b1);
                        overrun <= 1'b1;
                        state   <= STATE_IDLE;
                    end else if (pair_abort) begin
                        use_default <= 1'b1;
                        state       <= STATE_IDLE;
                    end else begin
                        if (pair_end)
                            end_seen <= 1'b1;
                        if (place_done) begin
                            if (end_seen || pair_end)
                                commit;
                            else
                                state <= STATE_HOLD;
                        end
                    end

                // Hold the ROI list until the pair ends normally
                STATE_HOLD:
                    if (pair_start) begin
                        select_plane(1'b1);
                        overrun <= 1'b1;
                        state   <= STATE_IDLE;
                    end else if (pair_abort) begin
                        use_default <= 1'b1;
                        state       <= STATE_IDLE;
                    end else if (pair_end)
                        commit;

                default:
                    state <= STATE_IDLE;
            endcase
        end

endmodule
