// Core-domain registers

module regs_core #(
    parameter ND                  = 64,
    parameter DISPARITY_BITS      = $clog2(ND),
    parameter WEIGHT_BITS         = 12,
    parameter CLF_BIAS_RESET      = -1305744,
    parameter CLF_THRESHOLD_RESET = 0
) (
    input  wire                   clk,
    input  wire                   rst_n,

    // register bus target
    input  wire                   access,
    input  wire                   write,
    input  wire [15:0]            address,
    input  wire [31:0]            wr_data,
    output reg                    done,
    output reg  [31:0]            rd_data,
    output reg                    error,
    output reg                    refused,

    // settings lock
    input  wire                   capture_run,
    input  wire                   sdram_draining,
    input  wire                   pair_in_flight,
    output wire                   capture_run_seen,
    output reg                    settings_locked,

    // settings
    output reg  [10:0]            cfg_width,
    output reg  [10:0]            cfg_height,
    output reg  [11:0]            cfg_line_period,
    output reg  [10:0]            cfg_pair_lines,
    output reg  [DISPARITY_BITS-1:0] cfg_u_margin,
    output reg  [8:0]             cfg_fit_first_bin,
    output reg  [8:0]             cfg_fit_last_bin,
    output reg  [8:0]             cfg_fit_min_count,
    output reg  [8:0]             cfg_fit_min_points,
    output reg  [31:0]            cfg_default_plane_a,
    output reg  [31:0]            cfg_default_plane_b,
    output reg  [DISPARITY_BITS-1:0] cfg_prop_min_disparity,
    output reg  [8:0]             cfg_prop_min_count,
    output reg  [3:0]             cfg_roi_width,
    output reg  [4:0]             cfg_roi_height,
    output reg  [31:0]            cfg_clf_bias,
    output reg  [31:0]            cfg_clf_threshold,

    // table writes
    output reg                    sod_wr_en,
    output reg  [6:0]             sod_wr_index,
    output reg  [4:0]             sod_wr_data,
    output reg                    grid_left_wr_en,
    output reg                    grid_right_wr_en,
    output reg  [9:0]             grid_wr_index,
    output reg  [31:0]            grid_wr_data,
    output reg                    weight_wr_en,
    output reg  [11:0]            weight_wr_index,
    output reg  [WEIGHT_BITS-1:0] weight_wr_data,

    // counters and status
    input  wire [31:0]            pairs_processed,
    input  wire [31:0]            windows_scored,
    input  wire [31:0]            detections,
    input  wire [31:0]            detections_sent,
    input  wire [31:0]            rois_placed,
    input  wire [31:0]            proposals_dropped,
    input  wire [15:0]            drop_no_scale,
    input  wire [15:0]            drop_too_large,
    input  wire [15:0]            drop_no_lane,
    input  wire [15:0]            drop_over_cap,
    input  wire [15:0]            drop_duplicate,
    input  wire [15:0]            fit_failures,
    input  wire [15:0]            clf_overruns,
    input  wire [15:0]            clf_unfinished,
    input  wire [15:0]            replay_underruns,
    input  wire [15:0]            detection_overflows,
    input  wire [15:0]            pairs_skipped,
    input  wire [31:0]            plane_a,
    input  wire [31:0]            plane_b,

    // loss accounts
    input  wire [31:0]            records_queued,
    input  wire [31:0]            pairs_unsent,
    input  wire [31:0]            trace_held_unsent,
    input  wire [31:0]            trace_core_queued
);

    localparam [31:0] BIAS_RESET      = CLF_BIAS_RESET;
    localparam [31:0] THRESHOLD_RESET = CLF_THRESHOLD_RESET;

    localparam [DISPARITY_BITS-1:0] U_MARGIN_RESET = 2;
    localparam [DISPARITY_BITS-1:0] PROP_MIN_RESET = 4;

    // Address groups
    wire        in_settings = address[15:8] == 8'h20 && address[7:0] <= 8'h10;
    wire        in_counters = address[15:8] == 8'h20 && address[7:0] >= 8'h40 && address[7:0] <= 8'h52;
    wire        in_scale    = address[15:8] == 8'h21 && {24'd0, address[7:0]} < ND;
    wire        in_left     = address[15:10] == 6'b001001 && address[9:0] < 10'd576;
    wire        in_right    = address[15:10] == 6'b001010 && address[9:0] < 10'd576;
    wire        in_weights  = address[15:12] == 4'h3 && address[11:0] < 12'd3360;
    wire        in_losses   = address[15:8] == 8'h20 && address[7:0] >= 8'h53 && address[7:0] <= 8'h56;
    wire        in_lock     = address == 16'h2058;
    wire        mapped      = in_settings || in_counters || in_lock || in_scale || in_left || in_right ||
                              in_weights ||
                              in_losses;

    // Lock settings and tables while capture runs or a pair is in flight
    // Both synchronizers reset to 1, so the lock holds after a core reset
    // until the SDRAM-domain levels have passed through them.
    wire capture_run_s;
    wire sdram_draining_s;

    lib_sync #(.WIDTH(1), .RESET_VALUE(1)) run_sync (
        .clk(clk), .rst_n(rst_n), .d(capture_run), .q(capture_run_s));

    lib_sync #(.WIDTH(1), .RESET_VALUE(1)) draining_sync (
        .clk(clk), .rst_n(rst_n), .d(sdram_draining), .q(sdram_draining_s));

    assign capture_run_seen = capture_run_s;
    wire locked_now = capture_run_s || sdram_draining_s || pair_in_flight;

    // Register the lock for the USB side
    // The level crosses into a synchronizer, so it must come from a flop.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            settings_locked <= 1'b1;
        else
            settings_locked <= locked_now;

    wire locked_group = in_settings || in_scale || in_left || in_right || in_weights;
    wire refuse       = access && write && locked_group && locked_now;
    wire take_write   = access && write && !refuse;

    // Scale table copy for read-back
    wire [5*ND-1:0] scale_entries;
    wire [4:0]      scale_entry = scale_entries[5*address[6:0] +: 5];

    scale_table #(
        .ND (ND)
    ) u_scale_table (
        .clk      (clk),
        .enable   (1'b1),
        .rst_n    (rst_n),
        .wr_en    (take_write && in_scale),
        .wr_index (address[6:0]),
        .wr_data  (wr_data[4:0]),
        .entries  (scale_entries)
    );

    // Read multiplexer
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (in_settings)
            case (address[4:0])
                5'h00: read_value = {21'd0, cfg_width};
                5'h01: read_value = {21'd0, cfg_height};
                5'h02: read_value = {20'd0, cfg_line_period};
                5'h03: read_value = {21'd0, cfg_pair_lines};
                5'h04: read_value = {{(32-DISPARITY_BITS){1'b0}}, cfg_u_margin};
                5'h05: read_value = {23'd0, cfg_fit_first_bin};
                5'h06: read_value = {23'd0, cfg_fit_last_bin};
                5'h07: read_value = {23'd0, cfg_fit_min_count};
                5'h08: read_value = {23'd0, cfg_fit_min_points};
                5'h09: read_value = cfg_default_plane_a;
                5'h0a: read_value = cfg_default_plane_b;
                5'h0b: read_value = {{(32-DISPARITY_BITS){1'b0}}, cfg_prop_min_disparity};
                5'h0c: read_value = {23'd0, cfg_prop_min_count};
                5'h0d: read_value = {28'd0, cfg_roi_width};
                5'h0e: read_value = {27'd0, cfg_roi_height};
                5'h0f: read_value = cfg_clf_bias;
                default: read_value = cfg_clf_threshold;
            endcase
        else if (in_counters)
            case (address[4:0])
                5'h00: read_value = pairs_processed;
                5'h01: read_value = windows_scored;
                5'h02: read_value = detections;
                5'h03: read_value = detections_sent;
                5'h04: read_value = rois_placed;
                5'h05: read_value = proposals_dropped;
                5'h06: read_value = {16'd0, drop_no_scale};
                5'h07: read_value = {16'd0, drop_too_large};
                5'h08: read_value = {16'd0, drop_no_lane};
                5'h09: read_value = {16'd0, drop_over_cap};
                5'h0a: read_value = {16'd0, drop_duplicate};
                5'h0b: read_value = {16'd0, fit_failures};
                5'h0c: read_value = {16'd0, clf_overruns};
                5'h0d: read_value = {16'd0, clf_unfinished};
                5'h0e: read_value = {16'd0, replay_underruns};
                5'h0f: read_value = {16'd0, detection_overflows};
                5'h10: read_value = plane_a;
                5'h11: read_value = plane_b;
                default: read_value = {16'd0, pairs_skipped};
            endcase
        else if (in_scale)
            read_value = {27'd0, scale_entry};
        else if (in_losses)
            case (address[2:0])
                3'd3:    read_value = records_queued;
                3'd4:    read_value = pairs_unsent;
                3'd5:    read_value = trace_held_unsent;
                default: read_value = trace_core_queued;
            endcase
        else if (in_lock)
            read_value = {29'd0, pair_in_flight, sdram_draining_s, capture_run_s};
    end

    // Settings
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cfg_width              <= 11'd1920;
            cfg_height             <= 11'd1080;
            cfg_line_period        <= 12'd2940;
            cfg_pair_lines         <= 11'd1125;
            cfg_u_margin           <= U_MARGIN_RESET;
            cfg_fit_first_bin      <= 9'd135;
            cfg_fit_last_bin       <= 9'd259;
            cfg_fit_min_count      <= 9'd20;
            cfg_fit_min_points     <= 9'd8;
            cfg_default_plane_a    <= 32'd32768;
            cfg_default_plane_b    <= 32'hffbc8000;
            cfg_prop_min_disparity <= PROP_MIN_RESET;
            cfg_prop_min_count     <= 9'd24;
            cfg_roi_width          <= 4'd10;
            cfg_roi_height         <= 5'd18;
            cfg_clf_bias           <= BIAS_RESET;
            cfg_clf_threshold      <= THRESHOLD_RESET;
        end else if (take_write) begin
            if (in_settings)
                case (address[4:0])
                    5'h00: cfg_width              <= wr_data[10:0];
                    5'h01: cfg_height             <= wr_data[10:0];
                    5'h02: cfg_line_period        <= wr_data[11:0];
                    5'h03: cfg_pair_lines         <= wr_data[10:0];
                    5'h04: cfg_u_margin           <= wr_data[DISPARITY_BITS-1:0];
                    5'h05: cfg_fit_first_bin      <= wr_data[8:0];
                    5'h06: cfg_fit_last_bin       <= wr_data[8:0];
                    5'h07: cfg_fit_min_count      <= wr_data[8:0];
                    5'h08: cfg_fit_min_points     <= wr_data[8:0];
                    5'h09: cfg_default_plane_a    <= wr_data;
                    5'h0a: cfg_default_plane_b    <= wr_data;
                    5'h0b: cfg_prop_min_disparity <= wr_data[DISPARITY_BITS-1:0];
                    5'h0c: cfg_prop_min_count     <= wr_data[8:0];
                    5'h0d: cfg_roi_width          <= wr_data[3:0];
                    5'h0e: cfg_roi_height         <= wr_data[4:0];
                    5'h0f: cfg_clf_bias           <= wr_data;
                    default: cfg_clf_threshold    <= wr_data;
                endcase
        end

    // Table write strobes
    // The scale write is held for two clocks because the ground-plane unit
    // takes it only in a clock where its phase is high.
    reg sod_hold;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sod_wr_en        <= 1'b0;
            sod_wr_index     <= 7'd0;
            sod_wr_data      <= 5'd0;
            sod_hold         <= 1'b0;
            grid_left_wr_en  <= 1'b0;
            grid_right_wr_en <= 1'b0;
            grid_wr_index    <= 10'd0;
            grid_wr_data     <= 32'd0;
            weight_wr_en     <= 1'b0;
            weight_wr_index  <= 12'd0;
            weight_wr_data   <= {WEIGHT_BITS{1'b0}};
        end else begin
            sod_hold         <= 1'b0;
            sod_wr_en        <= sod_hold;
            grid_left_wr_en  <= 1'b0;
            grid_right_wr_en <= 1'b0;
            weight_wr_en     <= 1'b0;
            if (take_write) begin
                if (in_scale) begin
                    sod_wr_en    <= 1'b1;
                    sod_hold     <= 1'b1;
                    sod_wr_index <= address[6:0];
                    sod_wr_data  <= wr_data[4:0];
                end
                if (in_left || in_right) begin
                    grid_left_wr_en  <= in_left;
                    grid_right_wr_en <= in_right;
                    grid_wr_index    <= address[9:0];
                    grid_wr_data     <= wr_data;
                end
                if (in_weights) begin
                    weight_wr_en    <= 1'b1;
                    weight_wr_index <= address[11:0];
                    weight_wr_data  <= wr_data[WEIGHT_BITS-1:0];
                end
            end
        end

    // Answer in the next clock
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            done    <= 1'b0;
            rd_data <= 32'd0;
            error   <= 1'b0;
            refused <= 1'b0;
        end else begin
            done    <= access;
            rd_data <= read_value;
            error   <= access && !mapped;
            refused <= refuse;
        end

endmodule
