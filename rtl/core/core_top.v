// Detector core

module core_top #(
    parameter ND               = 64,
    parameter DISPARITY_BITS   = $clog2(ND),
    parameter WEIGHT_BITS      = 12,
    parameter WEIGHT_INIT_FILE = ""
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   board_rst_n,

    // settings
    input  wire [10:0]            cfg_width,
    input  wire [10:0]            cfg_height,
    input  wire [11:0]            cfg_line_period,
    input  wire [10:0]            cfg_pair_lines,
    input  wire [DISPARITY_BITS-1:0] cfg_u_margin,
    input  wire [8:0]             cfg_fit_first_bin,
    input  wire [8:0]             cfg_fit_last_bin,
    input  wire [8:0]             cfg_fit_min_count,
    input  wire [8:0]             cfg_fit_min_points,
    input  wire [31:0]            cfg_default_plane_a,
    input  wire [31:0]            cfg_default_plane_b,
    input  wire [DISPARITY_BITS-1:0] cfg_prop_min_disparity,
    input  wire [8:0]             cfg_prop_min_count,
    input  wire [3:0]             cfg_roi_width,
    input  wire [4:0]             cfg_roi_height,
    input  wire [31:0]            cfg_clf_bias,
    input  wire [31:0]            cfg_clf_threshold,

    // table writes
    input  wire                   grid_left_wr_en,
    input  wire                   grid_right_wr_en,
    input  wire [9:0]             grid_wr_index,
    input  wire [31:0]            grid_wr_data,
    input  wire                   sod_wr_en,
    input  wire [6:0]             sod_wr_index,
    input  wire [4:0]             sod_wr_data,
    input  wire                   weight_wr_en,
    input  wire [11:0]            weight_wr_index,
    input  wire [WEIGHT_BITS-1:0] weight_wr_data,

    // replay FIFOs, read side
    input  wire [15:0]            replay_left_data,
    input  wire                   replay_left_valid,
    input  wire [11:0]            replay_left_level,
    output wire                   replay_left_pop,
    input  wire [15:0]            replay_right_data,
    input  wire                   replay_right_valid,
    input  wire [11:0]            replay_right_level,
    output wire                   replay_right_pop,
    input  wire                   replay_link_up,
    output wire                   replay_pair_done,
    output wire                   replay_buffer_release,

    // record FIFO, write side
    output wire                   rec_valid,
    output wire [63:0]            rec_data,
    input  wire                   rec_ready,

    // trace events
    output wire                   trace_valid,
    output wire [3:0]             trace_type,
    output wire [31:0]            trace_payload,

    // status
    output wire                   core_busy,
    output wire                   pair_in_flight,
    output wire [15:0]            replay_underruns,
    output wire [15:0]            fit_failures,
    output wire [15:0]            drop_no_scale,
    output wire [15:0]            drop_too_large,
    output wire [15:0]            drop_no_lane,
    output wire [15:0]            drop_duplicate,
    output wire [15:0]            clf_overruns,
    output wire [15:0]            clf_unfinished,
    output wire [31:0]            pairs_processed,
    output wire [31:0]            windows_scored,
    output wire [31:0]            detections,
    output wire [31:0]            detections_sent,
    output wire [15:0]            detection_overflows,
    output wire [15:0]            trace_lost,
    output wire [31:0]            rois_placed,
    output wire [31:0]            proposals_dropped,
    output wire [15:0]            pairs_skipped,
    output wire [31:0]            plane_a,
    output wire [31:0]            plane_b,
    output wire [2:0]             stream_errors,

    // loss accounts, kept through a core reset
    output wire [31:0]            records_queued,
    output wire [31:0]            pairs_unsent,
    output wire [31:0]            trace_held_unsent
);

    // Reset copies, one for each unit
    // The core reset reaches thousands of flops across the device, so each
    // unit gets its own synchronizer stage pair fed by the already
    // synchronized reset. Every copy releases on the same edge, two clocks
    // after rst_n, and an even delay keeps the divided phase in step.
    wire rst_local_n;
    wire rst_input_n;
    wire rst_rectify_left_n;
    wire rst_rectify_right_n;
    wire rst_stereo_n;
    wire rst_ground_n;
    wire rst_pyramid_n;
    wire rst_classifier_n;
    wire rst_merge_n;
    wire rst_trace_n;

    lib_reset_sync u_rst_local (.clk (clk), .rst_n_in (rst_n), .rst_n_out (rst_local_n));
    lib_reset_sync u_rst_input (.clk (clk), .rst_n_in (rst_n), .rst_n_out (rst_input_n));
    lib_reset_sync u_rst_rectify_left (.clk (clk), .rst_n_in (rst_n), .rst_n_out (rst_rectify_left_n));
    lib_reset_sync u_rst_rectify_right (.clk (clk), .rst_n_in (rst_n), .rst_n_out (rst_rectify_right_n));
    lib_reset_sync u_rst_stereo (.clk (clk), .rst_n_in (rst_n), .rst_n_out (rst_stereo_n));
    lib_reset_sync u_rst_ground (.clk (clk), .rst_n_in (rst_n), .rst_n_out (rst_ground_n));
    lib_reset_sync u_rst_pyramid (.clk (clk), .rst_n_in (rst_n), .rst_n_out (rst_pyramid_n));
    lib_reset_sync u_rst_classifier (.clk (clk), .rst_n_in (rst_n), .rst_n_out (rst_classifier_n));
    lib_reset_sync u_rst_merge (.clk (clk), .rst_n_in (rst_n), .rst_n_out (rst_merge_n));
    lib_reset_sync u_rst_trace (.clk (clk), .rst_n_in (rst_n), .rst_n_out (rst_trace_n));

    // Divided clock for the matcher and the ground plane
    // The matcher and the ground plane each take the phase from a divider
    // of their own, so the phase net stays inside each unit.
    wire clk_half;
    wire stereo_phase;
    wire ground_phase;

    /* verilator lint_off PINCONNECTEMPTY */
    lib_clock_div2 u_divider (
        .clk_in  (clk),
        .rst_n   (rst_n),
        .clk_out (clk_half),
        .phase   ()
    );

    lib_clock_div2 u_stereo_divider (
        .clk_in  (clk),
        .rst_n   (rst_stereo_n),
        .clk_out (),
        .phase   (stereo_phase)
    );

    lib_clock_div2 u_ground_divider (
        .clk_in  (clk),
        .rst_n   (rst_ground_n),
        .clk_out (),
        .phase   (ground_phase)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Track the divided edge on the full-rate side
    // These registers toggle exactly like the divider's own phase flop, so
    // each is high in every core cycle that ends in a divided rising edge, in
    // the ASIC model as well, where the divider's phase output is tied high.
    // Each consumer has its own copy, kept apart in synthesis.
    (* keep = 1 *) reg divided_edge;
    (* keep = 1 *) reg rectify_left_edge;
    (* keep = 1 *) reg rectify_right_edge;

    always @(posedge clk or negedge rst_local_n)
        if (!rst_local_n)
            divided_edge <= 1'b0;
        else
            divided_edge <= ~divided_edge;

    always @(posedge clk or negedge rst_rectify_left_n)
        if (!rst_rectify_left_n)
            rectify_left_edge <= 1'b0;
        else
            rectify_left_edge <= ~rectify_left_edge;

    always @(posedge clk or negedge rst_rectify_right_n)
        if (!rst_rectify_right_n)
            rectify_right_edge <= 1'b0;
        else
            rectify_right_edge <= ~rectify_right_edge;

    // Replay timeline
    wire        pair_start;
    wire [11:0] pair_sequence;
    wire        pair_stereo_lost;
    wire        pair_empty;
    wire        line_start;
    wire [10:0] line_index;
    wire        pix_valid;
    wire [10:0] pix_x;
    wire [10:0] pix_y;
    wire [11:0] pix_left;
    wire [11:0] pix_right;
    wire        pair_end;
    wire        pair_abort;
    wire        input_trace_valid;
    wire [3:0]  input_trace_type;
    wire [31:0] input_trace_payload;
    wire        ground_busy;

    core_input u_input (
        .clk              (clk),
        .rst_n            (rst_input_n),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .cfg_line_period  (cfg_line_period),
        .cfg_pair_lines   (cfg_pair_lines),
        .hold             (ground_busy),
        .link_up          (replay_link_up),
        .pair_done        (replay_pair_done),
        .buffer_release   (replay_buffer_release),
        .left_data        (replay_left_data),
        .left_valid       (replay_left_valid),
        .left_level       (replay_left_level),
        .left_pop         (replay_left_pop),
        .right_data       (replay_right_data),
        .right_valid      (replay_right_valid),
        .right_level      (replay_right_level),
        .right_pop        (replay_right_pop),
        .pair_start       (pair_start),
        .pair_sequence    (pair_sequence),
        .pair_stereo_lost (pair_stereo_lost),
        .pair_empty       (pair_empty),
        .line_start       (line_start),
        .line_index       (line_index),
        .pix_valid        (pix_valid),
        .pix_x            (pix_x),
        .pix_y            (pix_y),
        .pix_left         (pix_left),
        .pix_right        (pix_right),
        .pair_end         (pair_end),
        .pair_abort       (pair_abort),
        .busy             (core_busy),
        .underrun_count   (replay_underruns),
        .trace_valid      (input_trace_valid),
        .trace_type       (input_trace_type),
        .trace_payload    (input_trace_payload)
    );

    // Stretch pulses for the divided clock
    reg pair_start_held;
    reg pair_end_held;
    reg pair_abort_held;
    reg sod_wr_held;
    reg [6:0] sod_index_held;
    reg [4:0] sod_data_held;

    always @(posedge clk or negedge rst_local_n)
        if (!rst_local_n) begin
            pair_start_held <= 1'b0;
            pair_end_held   <= 1'b0;
            pair_abort_held <= 1'b0;
            sod_wr_held     <= 1'b0;
            sod_index_held  <= 7'd0;
            sod_data_held   <= 5'd0;
        end else begin
            pair_start_held <= pair_start;
            pair_end_held   <= pair_end;
            pair_abort_held <= pair_abort;
            sod_wr_held     <= sod_wr_en;
            if (sod_wr_en) begin
                sod_index_held <= sod_wr_index;
                sod_data_held  <= sod_wr_data;
            end
        end

    wire half_pair_start = pair_start | pair_start_held;
    wire half_pair_end   = pair_end | pair_end_held;
    wire half_pair_abort = pair_abort | pair_abort_held;

    // Report a pair in flight to the settings lock
    // A pair counts from its start-of-pair entry at the FIFO head, which
    // core_input takes before pair_start and then reports as busy, until its
    // buffer is released and the ground plane has committed its ROIs. After
    // an abort the ground plane only clears its histograms, which can take
    // far longer than a pair gap and reads no setting, so it is not waited
    // for.
    reg pair_held;
    reg pair_active;
    reg pair_aborted;

    always @(posedge clk or negedge rst_local_n)
        if (!rst_local_n) begin
            pair_held    <= 1'b0;
            pair_active  <= 1'b0;
            pair_aborted <= 1'b0;
        end else begin
            if (!replay_link_up || replay_buffer_release)
                pair_held <= 1'b0;
            else if (pair_start)
                pair_held <= 1'b1;

            if (pair_start)
                pair_aborted <= 1'b0;
            else if (pair_abort)
                pair_aborted <= 1'b1;

            if (pair_start)
                pair_active <= 1'b1;
            else if (!pair_held && (!ground_busy || pair_aborted) && !half_pair_end && !half_pair_abort)
                pair_active <= 1'b0;
        end

    assign pair_in_flight = replay_left_valid || replay_right_valid || core_busy || pair_held || pair_active;
    wire half_sod_wr     = sod_wr_en | sod_wr_held;
    wire [6:0] half_sod_index = sod_wr_en ? sod_wr_index : sod_index_held;
    wire [4:0] half_sod_data  = sod_wr_en ? sod_wr_data : sod_data_held;

    // Rectify both views
    wire        rect_valid;
    wire [10:0] rect_x;
    wire [10:0] rect_y;
    wire [11:0] rect_data;
    wire        right_rect_valid;
    wire [10:0] right_rect_x;
    wire [10:0] right_rect_y;
    wire [11:0] right_rect_data;
    wire        half_left_valid;
    wire [9:0]  half_left_x;
    wire [9:0]  half_left_y;
    wire [11:0] half_left_data;
    wire        half_right_valid;
    wire [9:0]  half_right_x;
    wire [9:0]  half_right_y;
    wire [11:0] half_right_data;

    rectify u_rectify_left (
        .clk           (clk),
        .rst_n         (rst_rectify_left_n),
        .phase         (rectify_left_edge),
        .cfg_width     (cfg_width),
        .cfg_height    (cfg_height),
        .pair_start    (pair_start),
        .pair_abort    (pair_abort),
        .line_start    (line_start),
        .line_index    (line_index),
        .pix_valid     (pix_valid),
        .pix_x         (pix_x),
        .pix_data      (pix_left),
        .grid_wr_en    (grid_left_wr_en),
        .grid_wr_index (grid_wr_index),
        .grid_wr_data  (grid_wr_data),
        .rect_valid    (rect_valid),
        .rect_x        (rect_x),
        .rect_y        (rect_y),
        .rect_data     (rect_data),
        .half_valid    (half_left_valid),
        .half_x        (half_left_x),
        .half_y        (half_left_y),
        .half_data     (half_left_data)
    );

    rectify u_rectify_right (
        .clk           (clk),
        .rst_n         (rst_rectify_right_n),
        .phase         (rectify_right_edge),
        .cfg_width     (cfg_width),
        .cfg_height    (cfg_height),
        .pair_start    (pair_start),
        .pair_abort    (pair_abort),
        .line_start    (line_start),
        .line_index    (line_index),
        .pix_valid     (pix_valid),
        .pix_x         (pix_x),
        .pix_data      (pix_right),
        .grid_wr_en    (grid_right_wr_en),
        .grid_wr_index (grid_wr_index),
        .grid_wr_data  (grid_wr_data),
        .rect_valid    (right_rect_valid),
        .rect_x        (right_rect_x),
        .rect_y        (right_rect_y),
        .rect_data     (right_rect_data),
        .half_valid    (half_right_valid),
        .half_x        (half_right_x),
        .half_y        (half_right_y),
        .half_data     (half_right_data)
    );

    // Match at half scale
    wire                      disp_valid;
    wire [9:0]                disp_x;
    wire [9:0]                disp_y;
    wire [DISPARITY_BITS-1:0] disp_value;
    wire                      disp_ok;
    wire                      stereo_error;

    stereo_match #(
        .ND (ND)
    ) u_stereo (
        .clk_half         (clk_half),
        .phase            (stereo_phase),
        .rst_n            (rst_stereo_n),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .pair_start       (half_pair_start),
        .pair_abort       (half_pair_abort),
        .half_left_valid  (half_left_valid),
        .half_left_x      (half_left_x),
        .half_left_y      (half_left_y),
        .half_left_data   (half_left_data),
        .half_right_valid (half_right_valid),
        .half_right_x     (half_right_x),
        .half_right_y     (half_right_y),
        .half_right_data  (half_right_data),
        .disp_valid       (disp_valid),
        .disp_x           (disp_x),
        .disp_y           (disp_y),
        .disp_value       (disp_value),
        .disp_ok          (disp_ok),
        .stream_error     (stereo_error)
    );

    // Fit the road and place ROIs
    wire        ground_roi_write;
    wire [1:0]  roi_lane;
    wire [4:0]  roi_slot;
    wire [10:0] roi_x0;
    wire [10:0] roi_y0;
    wire [4:0]  roi_scale;
    wire        ground_roi_commit;
    wire [7:0]  roi_count;
    wire [7:0]  roi_dropped;
    wire        ground_trace_valid;
    wire [3:0]  ground_trace_type;
    wire [31:0] ground_trace_payload;
    wire        ground_overrun;

    ground_plane #(
        .ND (ND)
    ) u_ground (
        .clk_half               (clk_half),
        .phase                  (ground_phase),
        .rst_n                  (rst_ground_n),
        .cfg_width              (cfg_width),
        .cfg_height             (cfg_height),
        .cfg_u_margin           (cfg_u_margin),
        .cfg_fit_first_bin      (cfg_fit_first_bin),
        .cfg_fit_last_bin       (cfg_fit_last_bin),
        .cfg_fit_min_count      (cfg_fit_min_count),
        .cfg_fit_min_points     (cfg_fit_min_points),
        .cfg_default_plane_a    (cfg_default_plane_a),
        .cfg_default_plane_b    (cfg_default_plane_b),
        .cfg_prop_min_disparity (cfg_prop_min_disparity),
        .cfg_prop_min_count     (cfg_prop_min_count),
        .cfg_roi_width          (cfg_roi_width),
        .cfg_roi_height         (cfg_roi_height),
        .sod_wr_en              (half_sod_wr),
        .sod_wr_index           (half_sod_index),
        .sod_wr_data            (half_sod_data),
        .pair_start             (half_pair_start),
        .pair_empty             (pair_empty),
        .pair_end               (half_pair_end),
        .pair_abort             (half_pair_abort),
        .disp_valid             (disp_valid),
        .disp_x                 (disp_x),
        .disp_y                 (disp_y),
        .disp_value             (disp_value),
        .disp_ok                (disp_ok),
        .roi_write              (ground_roi_write),
        .roi_lane               (roi_lane),
        .roi_slot               (roi_slot),
        .roi_x0                 (roi_x0),
        .roi_y0                 (roi_y0),
        .roi_scale              (roi_scale),
        .roi_commit             (ground_roi_commit),
        .roi_count              (roi_count),
        .roi_dropped            (roi_dropped),
        .trace_valid            (ground_trace_valid),
        .trace_type             (ground_trace_type),
        .trace_payload          (ground_trace_payload),
        .plane_a                (plane_a),
        .plane_b                (plane_b),
        .fit_failures           (fit_failures),
        .drop_no_scale          (drop_no_scale),
        .drop_too_large         (drop_too_large),
        .drop_no_lane           (drop_no_lane),
        .drop_duplicate         (drop_duplicate),
        .overrun                (ground_overrun),
        .busy                   (ground_busy)
    );

    // Take every half-rate strobe once, on the divided edge
    wire roi_write  = ground_roi_write & divided_edge;
    wire roi_commit = ground_roi_commit & divided_edge;
    wire ground_event = ground_trace_valid & divided_edge;

    // Cell histograms in four lanes
    wire [3:0]    cellrow_done;
    wire [3:0]    cellrow_start;
    wire [19:0]   cellrow_slot;
    wire [19:0]   cellrow_index;
    wire [3:0]    fetch_valid;
    wire [19:0]   fetch_slot;
    wire [19:0]   fetch_row;
    wire [15:0]   fetch_column;
    wire [1535:0] fetch_data;
    wire [3:0]    lane_overrun;

    pyramid u_pyramid (
        .clk            (clk),
        .rst_n          (rst_pyramid_n),
        .cfg_width      (cfg_width),
        .cfg_height     (cfg_height),
        .cfg_roi_width  (cfg_roi_width),
        .cfg_roi_height (cfg_roi_height),
        .pair_start     (pair_start),
        .pair_abort     (pair_abort),
        .rect_valid     (rect_valid),
        .rect_x         (rect_x),
        .rect_y         (rect_y),
        .rect_data      (rect_data),
        .roi_write      (roi_write),
        .roi_lane       (roi_lane),
        .roi_slot       (roi_slot),
        .roi_x0         (roi_x0),
        .roi_y0         (roi_y0),
        .roi_scale      (roi_scale),
        .roi_commit     (roi_commit),
        .cellrow_done   (cellrow_done),
        .cellrow_start  (cellrow_start),
        .cellrow_slot   (cellrow_slot),
        .cellrow_index  (cellrow_index),
        .fetch_valid    (fetch_valid),
        .fetch_slot     (fetch_slot),
        .fetch_row      (fetch_row),
        .fetch_column   (fetch_column),
        .fetch_data     (fetch_data),
        .lane_overrun   (lane_overrun)
    );

    // Score windows
    wire        win_valid;
    wire [11:0] win_x;
    wire [11:0] win_y;
    wire [11:0] win_width;
    wire [11:0] win_height;
    wire [4:0]  win_scale;
    wire [31:0] win_score;
    wire        win_detect;

    window_clf #(
        .WEIGHT_BITS      (WEIGHT_BITS),
        .WEIGHT_INIT_FILE (WEIGHT_INIT_FILE)
    ) u_classifier (
        .clk               (clk),
        .rst_n             (rst_classifier_n),
        .pair_start        (pair_start),
        .pair_end          (pair_end),
        .pair_abort        (pair_abort),
        .cfg_roi_width     (cfg_roi_width),
        .cfg_roi_height    (cfg_roi_height),
        .cfg_clf_bias      (cfg_clf_bias),
        .cfg_clf_threshold (cfg_clf_threshold),
        .roi_write         (roi_write),
        .roi_lane          (roi_lane),
        .roi_slot          (roi_slot),
        .roi_x0            (roi_x0),
        .roi_y0            (roi_y0),
        .roi_scale         (roi_scale),
        .roi_commit        (roi_commit),
        .cellrow_done      (cellrow_done),
        .cellrow_start     (cellrow_start),
        .cellrow_slot      (cellrow_slot),
        .cellrow_index     (cellrow_index),
        .fetch_valid       (fetch_valid),
        .fetch_slot        (fetch_slot),
        .fetch_row         (fetch_row),
        .fetch_column      (fetch_column),
        .fetch_data        (fetch_data),
        .weight_wr_en      (weight_wr_en),
        .weight_wr_index   (weight_wr_index),
        .weight_wr_data    (weight_wr_data),
        .win_valid         (win_valid),
        .win_x             (win_x),
        .win_y             (win_y),
        .win_width         (win_width),
        .win_height        (win_height),
        .win_scale         (win_scale),
        .win_score         (win_score),
        .win_detect        (win_detect),
        .clf_overruns      (clf_overruns),
        .clf_unfinished    (clf_unfinished)
    );

    // Merge detections and send records
    wire        merge_trace_valid;
    wire [3:0]  merge_trace_type;
    wire [31:0] merge_trace_payload;

    det_merge u_merge (
        .clk                 (clk),
        .rst_n               (rst_merge_n),
        .pair_start          (pair_start),
        .pair_sequence       (pair_sequence),
        .pair_stereo_lost    (pair_stereo_lost),
        .pair_empty          (pair_empty),
        .pair_end            (pair_end),
        .pair_abort          (pair_abort),
        .win_valid           (win_valid),
        .win_x               (win_x),
        .win_y               (win_y),
        .win_width           (win_width),
        .win_height          (win_height),
        .win_scale           (win_scale),
        .win_score           (win_score),
        .win_detect          (win_detect),
        .roi_commit          (roi_commit),
        .roi_count           (roi_count),
        .roi_dropped         (roi_dropped),
        .rec_valid           (rec_valid),
        .rec_data            (rec_data),
        .rec_ready           (rec_ready),
        .trace_valid         (merge_trace_valid),
        .trace_type          (merge_trace_type),
        .trace_payload       (merge_trace_payload),
        .pairs_processed     (pairs_processed),
        .windows_scored      (windows_scored),
        .detections          (detections),
        .detections_sent     (detections_sent),
        .rois_placed         (rois_placed),
        .proposals_dropped   (proposals_dropped),
        .detection_overflows (detection_overflows),
        .pairs_skipped       (pairs_skipped),
        .board_rst_n         (board_rst_n),
        .records_queued      (records_queued),
        .pairs_unsent        (pairs_unsent)
    );

    // Merge trace events
    trace_merge #(
        .SOURCES (3)
    ) u_trace (
        .clk           (clk),
        .rst_n         (rst_trace_n),
        .event_valid   ({merge_trace_valid, ground_event, input_trace_valid}),
        .event_type    ({merge_trace_type, ground_trace_type, input_trace_type}),
        .event_payload ({merge_trace_payload, ground_trace_payload, input_trace_payload}),
        .trace_valid   (trace_valid),
        .trace_type    (trace_type),
        .trace_payload (trace_payload),
        .lost_count    (trace_lost),
        .board_rst_n   (board_rst_n),
        .held_unsent   (trace_held_unsent)
    );

    assign stream_errors = {ground_overrun, stereo_error, |lane_overrun};

    // Unused right rectified stream and row index
    /* verilator lint_off UNUSEDSIGNAL */
    wire right_rect_unused = right_rect_valid | (|right_rect_x) | (|right_rect_y) | (|right_rect_data) | (|pix_y);
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
