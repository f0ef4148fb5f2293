// Stereo pedestrian detector

module detector_top #(
    parameter ND               = 64,
    parameter RELEASE_MAJOR    = 1,
    parameter RELEASE_MINOR    = 0,
    parameter WEIGHT_BITS      = 12,
    parameter WEIGHT_INIT_FILE = "data/classifier/weights_q12_words.hex",
    parameter CLF_BIAS_RESET   = -1305744,
    parameter SDRAM_INIT_WAIT  = 12500,
    parameter LOSS_CLOCKS      = 500,
    parameter RETURN_CLOCKS    = 125
) (
    // left sensor
    input  wire        sen_l_clk_p,
    input  wire        sen_l_clk_n,
    input  wire [3:0]  sen_l_data_p,
    input  wire [3:0]  sen_l_data_n,
    inout  wire        sen_l_scl,
    inout  wire        sen_l_sda,
    output wire        sen_l_reset_n,
    output wire        sen_l_fsync,

    // right sensor
    input  wire        sen_r_clk_p,
    input  wire        sen_r_clk_n,
    input  wire [3:0]  sen_r_data_p,
    input  wire [3:0]  sen_r_data_n,
    inout  wire        sen_r_scl,
    inout  wire        sen_r_sda,
    output wire        sen_r_reset_n,
    output wire        sen_r_fsync,

    // SDRAM
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_addr,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    // host FIFO
    input  wire        usb_clkout,
    inout  wire [7:0]  usb_data,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,
    input  wire        usb_reset_n,

    // housekeeping
    input  wire        osc_25m,
    input  wire        button_reset_n,
    output wire [3:0]  led
);

    // Board clocks
    wire clk_sdram;
    wire clk_sdram_io;
    wire clk_core;
    wire core_pll_locked;
    wire clk_usb;

    lib_pll_core #(
        .PHASE_DEGREES (150)
    ) u_pll_core (
        .clk_ref_25   (osc_25m),
        .rst          (~button_reset_n),
        .clk_sdram    (clk_sdram),
        .clk_sdram_io (clk_sdram_io),
        .clk_core     (clk_core),
        .locked       (core_pll_locked)
    );

    lib_clock_buffer u_usb_clock (
        .clk_in  (usb_clkout),
        .clk_out (clk_usb)
    );

    // Sensor links
    wire       link_l_clk;
    wire [3:0] link_l_data;
    wire       link_r_clk;
    wire [3:0] link_r_data;

    lib_lvds_in u_lvds_l_clk (.pad_p (sen_l_clk_p), .pad_n (sen_l_clk_n), .out (link_l_clk));
    lib_lvds_in u_lvds_r_clk (.pad_p (sen_r_clk_p), .pad_n (sen_r_clk_n), .out (link_r_clk));

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lanes
            lib_lvds_in u_lvds_l (.pad_p (sen_l_data_p[lane]), .pad_n (sen_l_data_n[lane]), .out (link_l_data[lane]));
            lib_lvds_in u_lvds_r (.pad_p (sen_r_data_p[lane]), .pad_n (sen_r_data_n[lane]), .out (link_r_data[lane]));
        end
    endgenerate

    // Soft resets from the USB registers
    wire core_soft_reset;
    wire sdram_soft_reset;
    wire sensor_left_soft_reset;
    wire sensor_right_soft_reset;

    // Domain resets
    // Each reset is asserted asynchronously and released on its own clock.
    // A sensor domain is also held while the bridge holds its PLL after a loss.
    wire rst_sdram_n;
    wire rst_core_n;
    wire rst_usb_n;
    wire rst_cap_l_n;
    wire rst_sen_l_n;
    wire rst_cap_r_n;
    wire rst_sen_r_n;
    wire clk_cap_l;
    wire clk_sen_l;
    wire clk_cap_r;
    wire clk_sen_r;
    wire sen_l_locked;
    wire sen_r_locked;
    wire sen_l_hold;
    wire sen_r_hold;

    wire board_ready = button_reset_n & core_pll_locked;
    wire capture_l_ready = button_reset_n & sen_l_locked & ~sen_l_hold;
    wire capture_r_ready = button_reset_n & sen_r_locked & ~sen_r_hold;
    wire sensor_l_ready  = capture_l_ready & ~sensor_left_soft_reset;
    wire sensor_r_ready  = capture_r_ready & ~sensor_right_soft_reset;

    lib_reset_sync u_rst_sdram (.clk (clk_sdram), .rst_n_in (board_ready & ~sdram_soft_reset), .rst_n_out (rst_sdram_n));
    lib_reset_sync u_rst_core (.clk (clk_core), .rst_n_in (board_ready & ~core_soft_reset), .rst_n_out (rst_core_n));
    lib_reset_sync u_rst_usb (.clk (clk_usb), .rst_n_in (button_reset_n & usb_reset_n), .rst_n_out (rst_usb_n));
    lib_reset_sync u_rst_cap_l (.clk (clk_cap_l), .rst_n_in (capture_l_ready), .rst_n_out (rst_cap_l_n));
    lib_reset_sync u_rst_sen_l (.clk (clk_sen_l), .rst_n_in (sensor_l_ready), .rst_n_out (rst_sen_l_n));
    lib_reset_sync u_rst_cap_r (.clk (clk_cap_r), .rst_n_in (capture_r_ready), .rst_n_out (rst_cap_r_n));
    lib_reset_sync u_rst_sen_r (.clk (clk_sen_r), .rst_n_in (sensor_r_ready), .rst_n_out (rst_sen_r_n));

    // Board resets for what must outlive a domain reset
    // The loss accounts and the sensor pin controls take only these, so a
    // soft reset or a USB reset leaves them as they were.
    wire rst_core_board_n;
    wire rst_sdram_board_n;
    wire rst_usb_board_n;

    lib_reset_sync u_rst_core_board (.clk (clk_core), .rst_n_in (board_ready), .rst_n_out (rst_core_board_n));
    lib_reset_sync u_rst_sdram_board (.clk (clk_sdram), .rst_n_in (board_ready), .rst_n_out (rst_sdram_board_n));
    lib_reset_sync u_rst_usb_board (.clk (clk_usb), .rst_n_in (button_reset_n), .rst_n_out (rst_usb_board_n));

    // Frame geometry for the sensor domains
    wire [10:0] cfg_frame_width;
    wire [10:0] cfg_frame_height;
    wire [21:0] sen_l_geometry;
    wire [21:0] sen_r_geometry;
    wire        geometry_l_request;
    wire [21:0] geometry_l_word;
    wire        geometry_l_acknowledge;
    wire        geometry_r_request;
    wire [21:0] geometry_r_word;
    wire        geometry_r_acknowledge;

    // Receivers
    wire        sen_l_sof;
    wire        sen_l_activity;
    wire [3:0]  sen_l_lanes;
    wire [15:0] sen_l_frames;
    wire [10:0] sen_l_lines;
    wire [10:0] sen_l_pixels;
    wire [15:0] sen_l_geometry_errors;
    wire [15:0] sen_l_alignment_losses;
    wire        sen_l_phase_step;
    wire        sen_l_phase_later;
    wire [13:0] left_entry;
    wire        left_entry_valid;
    wire        left_entry_pop;
    wire [13:0] left_fifo_entry;
    wire        left_fifo_entry_valid;
    wire        left_fifo_entry_pop;

    sensor_rx u_sensor_left (
        .link_clk         (link_l_clk),
        .link_data        (link_l_data),
        .pll_reset        (sen_l_hold | ~button_reset_n),
        .phase_step       (sen_l_phase_step),
        .phase_later      (sen_l_phase_later),
        .pll_locked       (sen_l_locked),
        .clk_cap          (clk_cap_l),
        .clk_sen          (clk_sen_l),
        .activity         (sen_l_activity),
        .rst_cap_n        (rst_cap_l_n),
        .rst_sen_n        (rst_sen_l_n),
        .cfg_width        (sen_l_geometry[10:0]),
        .cfg_height       (sen_l_geometry[21:11]),
        .sof              (sen_l_sof),
        .lane_locked      (sen_l_lanes),
        .frame_count      (sen_l_frames),
        .frame_lines      (sen_l_lines),
        .frame_pixels     (sen_l_pixels),
        .geometry_errors  (sen_l_geometry_errors),
        .alignment_losses (sen_l_alignment_losses),
        .clk_sdram        (clk_sdram),
        .rst_sdram_n      (rst_sdram_n),
        .entry            (left_fifo_entry),
        .entry_valid      (left_fifo_entry_valid),
        .entry_pop        (left_fifo_entry_pop)
    );

    // Register the sensor FIFO's read port twice on its way to the bridge
    // The FIFO's block RAM sits by the sensor bank and the bridge by the
    // SDRAM pins, so the two slices split that distance, and the bridge and
    // the settings lock see only flops.
    wire [13:0] left_middle_entry;
    wire        left_middle_entry_valid;
    wire        left_middle_entry_pop;

    entry_slice #(.WIDTH(14)) u_left_slice_fifo (
        .clk       (clk_sdram),
        .rst_n     (rst_sdram_n),
        .in_data   (left_fifo_entry),
        .in_valid  (left_fifo_entry_valid),
        .in_pop    (left_fifo_entry_pop),
        .out_data  (left_middle_entry),
        .out_valid (left_middle_entry_valid),
        .out_pop   (left_middle_entry_pop)
    );

    entry_slice #(.WIDTH(14)) u_left_slice_bridge (
        .clk       (clk_sdram),
        .rst_n     (rst_sdram_n),
        .in_data   (left_middle_entry),
        .in_valid  (left_middle_entry_valid),
        .in_pop    (left_middle_entry_pop),
        .out_data  (left_entry),
        .out_valid (left_entry_valid),
        .out_pop   (left_entry_pop)
    );

    wire        sen_r_sof;
    wire        sen_r_activity;
    wire [3:0]  sen_r_lanes;
    wire [15:0] sen_r_frames;
    wire [10:0] sen_r_lines;
    wire [10:0] sen_r_pixels;
    wire [15:0] sen_r_geometry_errors;
    wire [15:0] sen_r_alignment_losses;
    wire        sen_r_phase_step;
    wire        sen_r_phase_later;
    wire [13:0] right_entry;
    wire        right_entry_valid;
    wire        right_entry_pop;
    wire [13:0] right_fifo_entry;
    wire        right_fifo_entry_valid;
    wire        right_fifo_entry_pop;

    sensor_rx u_sensor_right (
        .link_clk         (link_r_clk),
        .link_data        (link_r_data),
        .pll_reset        (sen_r_hold | ~button_reset_n),
        .phase_step       (sen_r_phase_step),
        .phase_later      (sen_r_phase_later),
        .pll_locked       (sen_r_locked),
        .clk_cap          (clk_cap_r),
        .clk_sen          (clk_sen_r),
        .activity         (sen_r_activity),
        .rst_cap_n        (rst_cap_r_n),
        .rst_sen_n        (rst_sen_r_n),
        .cfg_width        (sen_r_geometry[10:0]),
        .cfg_height       (sen_r_geometry[21:11]),
        .sof              (sen_r_sof),
        .lane_locked      (sen_r_lanes),
        .frame_count      (sen_r_frames),
        .frame_lines      (sen_r_lines),
        .frame_pixels     (sen_r_pixels),
        .geometry_errors  (sen_r_geometry_errors),
        .alignment_losses (sen_r_alignment_losses),
        .clk_sdram        (clk_sdram),
        .rst_sdram_n      (rst_sdram_n),
        .entry            (right_fifo_entry),
        .entry_valid      (right_fifo_entry_valid),
        .entry_pop        (right_fifo_entry_pop)
    );

    // Register the sensor FIFO's read port twice on its way to the bridge
    // The FIFO's block RAM sits by the sensor bank and the bridge by the
    // SDRAM pins, so the two slices split that distance, and the bridge and
    // the settings lock see only flops.
    wire [13:0] right_middle_entry;
    wire        right_middle_entry_valid;
    wire        right_middle_entry_pop;

    entry_slice #(.WIDTH(14)) u_right_slice_fifo (
        .clk       (clk_sdram),
        .rst_n     (rst_sdram_n),
        .in_data   (right_fifo_entry),
        .in_valid  (right_fifo_entry_valid),
        .in_pop    (right_fifo_entry_pop),
        .out_data  (right_middle_entry),
        .out_valid (right_middle_entry_valid),
        .out_pop   (right_middle_entry_pop)
    );

    entry_slice #(.WIDTH(14)) u_right_slice_bridge (
        .clk       (clk_sdram),
        .rst_n     (rst_sdram_n),
        .in_data   (right_middle_entry),
        .in_valid  (right_middle_entry_valid),
        .in_pop    (right_middle_entry_pop),
        .out_data  (right_entry),
        .out_valid (right_entry_valid),
        .out_pop   (right_entry_pop)
    );

    // SDRAM domain: pairing, bridge, controller and trace
    wire        cfg_capture_enable;
    wire [22:0] cfg_fsync_period;
    wire [15:0] cfg_skew_limit;
    wire        fsync_l_request;
    wire        fsync_r_request;
    wire [15:0] replay_left_data;
    wire        replay_left_valid;
    wire [11:0] replay_left_level;
    wire        replay_left_pop;
    wire [15:0] replay_right_data;
    wire        replay_right_valid;
    wire [11:0] replay_right_level;
    wire        replay_right_pop;
    wire        replay_pair_done;
    wire        replay_buffer_release;
    wire        replay_link_up;
    wire        core_trace_valid;
    wire [3:0]  core_trace_type;
    wire [31:0] core_trace_payload;
    wire [63:0] usb_trace_entry;
    wire        usb_trace_valid;
    wire        usb_trace_pop;
    wire        sdram_ready;
    wire [1:0]  sensor_up;
    wire [1:0]  sensor_clock_active;
    wire [15:0] drop_skew;
    wire [15:0] drop_missing;
    wire [15:0] drop_no_buffer;
    wire [15:0] drop_core_busy;
    wire [15:0] drop_overflow;
    wire [15:0] drop_link;
    wire [15:0] drop_abort;
    wire [15:0] drop_reset;
    wire [15:0] protocol_errors;
    wire [15:0] trace_ring_blocks;
    wire [31:0] pairs_taken;
    wire        bridge_idle;
    wire [15:0] trace_write_block;
    wire [15:0] trace_read_block;
    wire [15:0] trace_ring_lost;
    wire [31:0] trace_core_queued;
    wire [31:0] trace_core_taken;
    wire [31:0] trace_store_unsent;
    wire [31:0] trace_read_back;
    wire [31:0] sdram_dq_out;
    wire        sdram_dq_oe;

    bridge_top #(
        .INIT_WAIT     (SDRAM_INIT_WAIT),
        .LOSS_CLOCKS   (LOSS_CLOCKS),
        .RETURN_CLOCKS (RETURN_CLOCKS)
    ) u_bridge (
        .clk_sdram            (clk_sdram),
        .clk_sdram_io         (clk_sdram_io),
        .rst_sdram_n          (rst_sdram_n),
        .cfg_width            (cfg_frame_width),
        .cfg_height           (cfg_frame_height),
        .cfg_skew_limit       (cfg_skew_limit),
        .cfg_fsync_period     (cfg_fsync_period),
        .cfg_capture_enable   (cfg_capture_enable),
        .clk_sen_l            (clk_sen_l),
        .rst_sen_l_n          (rst_sen_l_n),
        .sen_l_sof            (sen_l_sof),
        .sen_l_activity       (sen_l_activity),
        .sen_l_locked         (sen_l_locked),
        .sen_l_fsync          (fsync_l_request),
        .sen_l_hold           (sen_l_hold),
        .left_entry           (left_entry),
        .left_entry_valid     (left_entry_valid),
        .left_entry_pop       (left_entry_pop),
        .clk_sen_r            (clk_sen_r),
        .rst_sen_r_n          (rst_sen_r_n),
        .sen_r_sof            (sen_r_sof),
        .sen_r_activity       (sen_r_activity),
        .sen_r_locked         (sen_r_locked),
        .sen_r_fsync          (fsync_r_request),
        .sen_r_hold           (sen_r_hold),
        .right_entry          (right_entry),
        .right_entry_valid    (right_entry_valid),
        .right_entry_pop      (right_entry_pop),
        .clk_core             (clk_core),
        .rst_core_n           (rst_core_n),
        .replay_left_data     (replay_left_data),
        .replay_left_valid    (replay_left_valid),
        .replay_left_level    (replay_left_level),
        .replay_left_pop      (replay_left_pop),
        .replay_right_data    (replay_right_data),
        .replay_right_valid   (replay_right_valid),
        .replay_right_level   (replay_right_level),
        .replay_right_pop     (replay_right_pop),
        .core_pair_done       (replay_pair_done),
        .core_buffer_release  (replay_buffer_release),
        .core_link_up         (replay_link_up),
        .core_trace_valid     (core_trace_valid),
        .core_trace_type      (core_trace_type),
        .core_trace_payload   (core_trace_payload),
        .clk_usb              (clk_usb),
        .rst_usb_n            (rst_usb_n),
        .usb_trace_entry      (usb_trace_entry),
        .usb_trace_valid      (usb_trace_valid),
        .usb_trace_pop        (usb_trace_pop),
        .sdram_ready          (sdram_ready),
        .sensor_up            (sensor_up),
        .clock_active         (sensor_clock_active),
        .drop_skew_count      (drop_skew),
        .drop_missing_count   (drop_missing),
        .drop_no_buffer_count (drop_no_buffer),
        .drop_core_busy_count (drop_core_busy),
        .drop_overflow_count  (drop_overflow),
        .drop_link_count      (drop_link),
        .drop_abort_count     (drop_abort),
        .drop_reset_count     (drop_reset),
        .protocol_errors      (protocol_errors),
        .pairs_taken          (pairs_taken),
        .bridge_idle          (bridge_idle),
        .trace_ring_blocks    (trace_ring_blocks),
        .trace_write_block    (trace_write_block),
        .trace_read_block     (trace_read_block),
        .trace_lost_count     (trace_ring_lost),
        .rst_core_board_n     (rst_core_board_n),
        .rst_sdram_board_n    (rst_sdram_board_n),
        .trace_core_queued    (trace_core_queued),
        .trace_core_taken     (trace_core_taken),
        .trace_store_unsent   (trace_store_unsent),
        .trace_read_back      (trace_read_back),
        .sdram_clk            (sdram_clk),
        .sdram_cke            (sdram_cke),
        .sdram_cs_n           (sdram_cs_n),
        .sdram_ras_n          (sdram_ras_n),
        .sdram_cas_n          (sdram_cas_n),
        .sdram_we_n           (sdram_we_n),
        .sdram_ba             (sdram_ba),
        .sdram_addr           (sdram_addr),
        .sdram_dqm            (sdram_dqm),
        .sdram_dq_out         (sdram_dq_out),
        .sdram_dq_oe          (sdram_dq_oe),
        .sdram_dq_in          (sdram_dq)
    );

    assign sdram_dq = sdram_dq_oe ? sdram_dq_out : 32'bz;

    // Core settings and tables
    localparam DISPARITY_BITS = $clog2(ND);

    wire [10:0]            cfg_width;
    wire [10:0]            cfg_height;
    wire [11:0]            cfg_line_period;
    wire [10:0]            cfg_pair_lines;
    wire [DISPARITY_BITS-1:0] cfg_u_margin;
    wire [8:0]             cfg_fit_first_bin;
    wire [8:0]             cfg_fit_last_bin;
    wire [8:0]             cfg_fit_min_count;
    wire [8:0]             cfg_fit_min_points;
    wire [31:0]            cfg_default_plane_a;
    wire [31:0]            cfg_default_plane_b;
    wire [DISPARITY_BITS-1:0] cfg_prop_min_disparity;
    wire [8:0]             cfg_prop_min_count;
    wire [3:0]             cfg_roi_width;
    wire [4:0]             cfg_roi_height;
    wire [31:0]            cfg_clf_bias;
    wire [31:0]            cfg_clf_threshold;
    wire                   sod_wr_en;
    wire [6:0]             sod_wr_index;
    wire [4:0]             sod_wr_data;
    wire                   grid_left_wr_en;
    wire                   grid_right_wr_en;
    wire [9:0]             grid_wr_index;
    wire [31:0]            grid_wr_data;
    wire                   weight_wr_en;
    wire [11:0]            weight_wr_index;
    wire [WEIGHT_BITS-1:0] weight_wr_data;

    // Core
    wire        rec_valid;
    wire [63:0] rec_data;
    wire        rec_ready;
    wire        core_busy;
    wire [15:0] replay_underruns;
    wire [15:0] fit_failures;
    wire [15:0] drop_no_scale;
    wire [15:0] drop_too_large;
    wire [15:0] drop_no_lane;
    wire [15:0] drop_duplicate;
    wire [15:0] clf_overruns;
    wire [15:0] clf_unfinished;
    wire [31:0] pairs_processed;
    wire [31:0] windows_scored;
    wire [31:0] detections;
    wire [31:0] detections_sent;
    wire [15:0] detection_overflows;
    wire [15:0] core_trace_lost;
    wire        pair_in_flight;
    wire [31:0] rois_placed;
    wire [31:0] proposals_dropped;
    wire [15:0] pairs_skipped;
    wire [31:0] plane_a;
    wire [31:0] plane_b;
    wire [2:0]  stream_errors;
    wire [31:0] records_queued;
    wire [31:0] pairs_unsent;
    wire [31:0] trace_held_unsent;

    core_top #(
        .ND               (ND),
        .WEIGHT_BITS      (WEIGHT_BITS),
        .WEIGHT_INIT_FILE (WEIGHT_INIT_FILE)
    ) u_core (
        .clk                    (clk_core),
        .rst_n                  (rst_core_n),
        .board_rst_n            (rst_core_board_n),
        .cfg_width              (cfg_width),
        .cfg_height             (cfg_height),
        .cfg_line_period        (cfg_line_period),
        .cfg_pair_lines         (cfg_pair_lines),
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
        .cfg_clf_bias           (cfg_clf_bias),
        .cfg_clf_threshold      (cfg_clf_threshold),
        .grid_left_wr_en        (grid_left_wr_en),
        .grid_right_wr_en       (grid_right_wr_en),
        .grid_wr_index          (grid_wr_index),
        .grid_wr_data           (grid_wr_data),
        .sod_wr_en              (sod_wr_en),
        .sod_wr_index           (sod_wr_index),
        .sod_wr_data            (sod_wr_data),
        .weight_wr_en           (weight_wr_en),
        .weight_wr_index        (weight_wr_index),
        .weight_wr_data         (weight_wr_data),
        .replay_left_data       (replay_left_data),
        .replay_left_valid      (replay_left_valid),
        .replay_left_level      (replay_left_level),
        .replay_left_pop        (replay_left_pop),
        .replay_right_data      (replay_right_data),
        .replay_right_valid     (replay_right_valid),
        .replay_right_level     (replay_right_level),
        .replay_right_pop       (replay_right_pop),
        .replay_link_up         (replay_link_up),
        .replay_pair_done       (replay_pair_done),
        .replay_buffer_release  (replay_buffer_release),
        .rec_valid              (rec_valid),
        .rec_data               (rec_data),
        .rec_ready              (rec_ready),
        .trace_valid            (core_trace_valid),
        .trace_type             (core_trace_type),
        .trace_payload          (core_trace_payload),
        .core_busy              (core_busy),
        .pair_in_flight         (pair_in_flight),
        .replay_underruns       (replay_underruns),
        .fit_failures           (fit_failures),
        .drop_no_scale          (drop_no_scale),
        .drop_too_large         (drop_too_large),
        .drop_no_lane           (drop_no_lane),
        .drop_duplicate         (drop_duplicate),
        .clf_overruns           (clf_overruns),
        .clf_unfinished         (clf_unfinished),
        .pairs_processed        (pairs_processed),
        .windows_scored         (windows_scored),
        .detections             (detections),
        .detections_sent        (detections_sent),
        .detection_overflows    (detection_overflows),
        .trace_lost             (core_trace_lost),
        .rois_placed            (rois_placed),
        .proposals_dropped      (proposals_dropped),
        .pairs_skipped          (pairs_skipped),
        .plane_a                (plane_a),
        .plane_b                (plane_b),
        .stream_errors          (stream_errors),
        .records_queued         (records_queued),
        .pairs_unsent           (pairs_unsent),
        .trace_held_unsent      (trace_held_unsent)
    );

    // Record FIFO to the host port
    wire [63:0] record_data;
    wire        record_valid;
    wire        record_pop;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  record_wr_level;
    wire [9:0]  record_rd_level;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(
        .WIDTH      (64),
        .ADDR_WIDTH (9)
    ) u_record_fifo (
        .wr_clk   (clk_core),
        .wr_rst_n (rst_core_n),
        .wr_en    (rec_valid & rec_ready),
        .wr_data  (rec_data),
        .wr_ready (rec_ready),
        .wr_level (record_wr_level),
        .rd_clk   (clk_usb),
        .rd_rst_n (rst_usb_n),
        .rd_en    (record_pop),
        .rd_data  (record_data),
        .rd_valid (record_valid),
        .rd_level (record_rd_level)
    );

    // Host FIFO port
    wire [7:0]  usb_data_out;
    wire        usb_data_oe;
    wire        cmd_valid;
    wire        cmd_write;
    wire [15:0] cmd_address;
    wire [31:0] cmd_data;
    wire        cmd_ready;
    wire        rsp_valid;
    wire [1:0]  rsp_status;
    wire [31:0] rsp_data;
    wire        trace_read_enable;
    wire        record_sent;
    wire        trace_sent;
    wire        record_delivered;
    wire        trace_delivered;
    wire        command_error;
    wire        command_timeout;

    host_port u_host (
        .clk               (clk_usb),
        .rst_n             (rst_usb_n),
        .usb_data_in       (usb_data),
        .usb_data_out      (usb_data_out),
        .usb_data_oe       (usb_data_oe),
        .usb_rxf_n         (usb_rxf_n),
        .usb_txe_n         (usb_txe_n),
        .usb_rd_n          (usb_rd_n),
        .usb_wr_n          (usb_wr_n),
        .usb_oe_n          (usb_oe_n),
        .usb_siwu_n        (usb_siwu_n),
        .cmd_valid         (cmd_valid),
        .cmd_write         (cmd_write),
        .cmd_address       (cmd_address),
        .cmd_data          (cmd_data),
        .cmd_ready         (cmd_ready),
        .rsp_valid         (rsp_valid),
        .rsp_status        (rsp_status),
        .rsp_data          (rsp_data),
        .record_data       (record_data),
        .record_valid      (record_valid),
        .record_pop        (record_pop),
        .trace_data        (usb_trace_entry),
        .trace_valid       (usb_trace_valid),
        .trace_pop         (usb_trace_pop),
        .trace_read_enable (trace_read_enable),
        .record_sent       (record_sent),
        .trace_sent        (trace_sent),
        .record_delivered  (record_delivered),
        .trace_delivered   (trace_delivered),
        .command_error     (command_error),
        .command_timeout   (command_timeout)
    );

    assign usb_data = usb_data_oe ? usb_data_out : 8'bz;

    // Register bus
    wire        usb_access;
    wire        usb_write;
    wire [7:0]  usb_address;
    wire [31:0] usb_wr_data;
    wire [31:0] usb_rd_data;
    wire        usb_error;
    wire [3:0]  domain_open;
    wire        timeout_event;
    wire        core_access;
    wire        core_write;
    wire [15:0] core_address;
    wire [31:0] core_wr_data;
    wire        core_done;
    wire [31:0] core_rd_data;
    wire        core_error;
    wire        core_refused;
    wire        core_settings_locked;
    wire        sdram_access;
    wire        sdram_write;
    wire [15:0] sdram_address;
    wire [31:0] sdram_wr_data;
    wire        sdram_done;
    wire [31:0] sdram_rd_data;
    wire        sdram_error;
    wire        sdram_refused;
    wire        sdram_settings_locked;
    wire        capture_run_seen;
    wire        sdram_draining;
    wire        sensor_left_access;
    wire        sensor_left_write;
    wire [15:0] sensor_left_address;
    wire [31:0] sensor_left_wr_data;
    wire        sensor_left_done;
    wire [31:0] sensor_left_rd_data;
    wire        sensor_left_error;
    wire        sensor_right_access;
    wire        sensor_right_write;
    wire [15:0] sensor_right_address;
    wire [31:0] sensor_right_wr_data;
    wire        sensor_right_done;
    wire [31:0] sensor_right_rd_data;
    wire        sensor_right_error;

    reg_bus u_reg_bus (
        .clk                  (clk_usb),
        .rst_n                (rst_usb_n),
        .cmd_valid            (cmd_valid),
        .cmd_write            (cmd_write),
        .cmd_address          (cmd_address),
        .cmd_data             (cmd_data),
        .cmd_ready            (cmd_ready),
        .rsp_valid            (rsp_valid),
        .rsp_status           (rsp_status),
        .rsp_data             (rsp_data),
        .usb_access           (usb_access),
        .usb_write            (usb_write),
        .usb_address          (usb_address),
        .usb_wr_data          (usb_wr_data),
        .usb_rd_data          (usb_rd_data),
        .usb_error            (usb_error),
        .domain_open          (domain_open),
        .timeout_event        (timeout_event),
        .core_clk             (clk_core),
        .core_rst_n           (rst_core_n),
        .core_access          (core_access),
        .core_write           (core_write),
        .core_address         (core_address),
        .core_wr_data         (core_wr_data),
        .core_done            (core_done),
        .core_rd_data         (core_rd_data),
        .core_error           (core_error),
        .core_refused         (core_refused),
        .core_locked          (core_settings_locked),
        .sdram_clk            (clk_sdram),
        .sdram_rst_n          (rst_sdram_n),
        .sdram_access         (sdram_access),
        .sdram_write          (sdram_write),
        .sdram_address        (sdram_address),
        .sdram_wr_data        (sdram_wr_data),
        .sdram_done           (sdram_done),
        .sdram_rd_data        (sdram_rd_data),
        .sdram_error          (sdram_error),
        .sdram_refused        (sdram_refused),
        .sdram_locked         (sdram_settings_locked),
        .sensor_left_clk      (clk_sen_l),
        .sensor_left_rst_n    (rst_sen_l_n),
        .sensor_left_access   (sensor_left_access),
        .sensor_left_write    (sensor_left_write),
        .sensor_left_address  (sensor_left_address),
        .sensor_left_wr_data  (sensor_left_wr_data),
        .sensor_left_done     (sensor_left_done),
        .sensor_left_rd_data  (sensor_left_rd_data),
        .sensor_left_error    (sensor_left_error),
        .sensor_right_clk     (clk_sen_r),
        .sensor_right_rst_n   (rst_sen_r_n),
        .sensor_right_access  (sensor_right_access),
        .sensor_right_write   (sensor_right_write),
        .sensor_right_address (sensor_right_address),
        .sensor_right_wr_data (sensor_right_wr_data),
        .sensor_right_done    (sensor_right_done),
        .sensor_right_rd_data (sensor_right_rd_data),
        .sensor_right_error   (sensor_right_error)
    );

    // USB-domain registers and sensor control
    wire sen_l_scl_drive_low;
    wire sen_l_sda_drive_low;
    wire sen_l_reset_drive_low;
    wire sen_r_scl_drive_low;
    wire sen_r_sda_drive_low;
    wire sen_r_reset_drive_low;
    wire sen_l_scl_level;
    wire sen_l_sda_level;
    wire sen_r_scl_level;
    wire sen_r_sda_level;
    wire        capture_phase_l_write;
    wire        capture_phase_r_write;
    wire [31:0] capture_phase_l_state;
    wire [31:0] capture_phase_r_state;

    regs_usb #(
        .ND            (ND),
        .WEIGHT_BITS   (WEIGHT_BITS),
        .RELEASE_MAJOR (RELEASE_MAJOR),
        .RELEASE_MINOR (RELEASE_MINOR)
    ) u_regs_usb (
        .clk                     (clk_usb),
        .rst_n                   (rst_usb_n),
        .board_rst_n             (rst_usb_board_n),
        .access                  (usb_access),
        .write                   (usb_write),
        .address                 (usb_address),
        .wr_data                 (usb_wr_data),
        .rd_data                 (usb_rd_data),
        .error                   (usb_error),
        .core_soft_reset         (core_soft_reset),
        .sdram_soft_reset        (sdram_soft_reset),
        .sensor_left_soft_reset  (sensor_left_soft_reset),
        .sensor_right_soft_reset (sensor_right_soft_reset),
        .trace_read_enable       (trace_read_enable),
        .sen_l_scl_drive_low     (sen_l_scl_drive_low),
        .sen_l_sda_drive_low     (sen_l_sda_drive_low),
        .sen_l_reset_drive_low   (sen_l_reset_drive_low),
        .sen_r_scl_drive_low     (sen_r_scl_drive_low),
        .sen_r_sda_drive_low     (sen_r_sda_drive_low),
        .sen_r_reset_drive_low   (sen_r_reset_drive_low),
        .capture_phase_left_write  (capture_phase_l_write),
        .capture_phase_right_write (capture_phase_r_write),
        .capture_phase_left        (capture_phase_l_state),
        .capture_phase_right       (capture_phase_r_state),
        .sen_l_scl               (sen_l_scl_level),
        .sen_l_sda               (sen_l_sda_level),
        .sen_r_scl               (sen_r_scl_level),
        .sen_r_sda               (sen_r_sda_level),
        .domain_open             (domain_open),
        .record_sent             (record_sent),
        .trace_sent              (trace_sent),
        .timeout_event           (timeout_event),
        .command_error           (command_error),
        .command_timeout         (command_timeout),
        .record_delivered        (record_delivered),
        .trace_delivered         (trace_delivered)
    );

    // Step each sensor's capture phase from the USB-domain registers
    // The register side takes the board reset only, like the sensor pins, so
    // the position it reports survives a USB reset as the PLL phase does.
    capture_phase u_phase_left (
        .clk_usb     (clk_usb),
        .rst_usb_n   (rst_usb_board_n),
        .write       (capture_phase_l_write),
        .wr_data     (usb_wr_data),
        .state       (capture_phase_l_state),
        .pll_locked  (sen_l_locked),
        .phase_step  (sen_l_phase_step),
        .phase_later (sen_l_phase_later),
        .clk_sen     (clk_sen_l),
        .rst_sen_n   (rst_sen_l_n)
    );

    capture_phase u_phase_right (
        .clk_usb     (clk_usb),
        .rst_usb_n   (rst_usb_board_n),
        .write       (capture_phase_r_write),
        .wr_data     (usb_wr_data),
        .state       (capture_phase_r_state),
        .pll_locked  (sen_r_locked),
        .phase_step  (sen_r_phase_step),
        .phase_later (sen_r_phase_later),
        .clk_sen     (clk_sen_r),
        .rst_sen_n   (rst_sen_r_n)
    );

    sensor_control u_control_left (
        .clk_usb       (clk_usb),
        .rst_usb_n     (rst_usb_board_n),
        .scl_drive     (sen_l_scl_drive_low),
        .sda_drive     (sen_l_sda_drive_low),
        .reset_drive   (sen_l_reset_drive_low),
        .scl_level     (sen_l_scl_level),
        .sda_level     (sen_l_sda_level),
        .clk_sdram     (clk_sdram),
        .rst_sdram_n   (rst_sdram_n),
        .fsync_request (fsync_l_request),
        .scl           (sen_l_scl),
        .sda           (sen_l_sda),
        .reset_n       (sen_l_reset_n),
        .fsync         (sen_l_fsync)
    );

    sensor_control u_control_right (
        .clk_usb       (clk_usb),
        .rst_usb_n     (rst_usb_board_n),
        .scl_drive     (sen_r_scl_drive_low),
        .sda_drive     (sen_r_sda_drive_low),
        .reset_drive   (sen_r_reset_drive_low),
        .scl_level     (sen_r_scl_level),
        .sda_level     (sen_r_sda_level),
        .clk_sdram     (clk_sdram),
        .rst_sdram_n   (rst_sdram_n),
        .fsync_request (fsync_r_request),
        .scl           (sen_r_scl),
        .sda           (sen_r_sda),
        .reset_n       (sen_r_reset_n),
        .fsync         (sen_r_fsync)
    );

    // Core-domain registers
    regs_core #(
        .ND             (ND),
        .WEIGHT_BITS    (WEIGHT_BITS),
        .CLF_BIAS_RESET (CLF_BIAS_RESET)
    ) u_regs_core (
        .clk                    (clk_core),
        .rst_n                  (rst_core_n),
        .access                 (core_access),
        .write                  (core_write),
        .address                (core_address),
        .wr_data                (core_wr_data),
        .done                   (core_done),
        .rd_data                (core_rd_data),
        .error                  (core_error),
        .refused                (core_refused),
        .capture_run            (cfg_capture_enable),
        .sdram_draining         (sdram_draining),
        .pair_in_flight         (pair_in_flight),
        .capture_run_seen       (capture_run_seen),
        .settings_locked        (core_settings_locked),
        .cfg_width              (cfg_width),
        .cfg_height             (cfg_height),
        .cfg_line_period        (cfg_line_period),
        .cfg_pair_lines         (cfg_pair_lines),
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
        .cfg_clf_bias           (cfg_clf_bias),
        .cfg_clf_threshold      (cfg_clf_threshold),
        .sod_wr_en              (sod_wr_en),
        .sod_wr_index           (sod_wr_index),
        .sod_wr_data            (sod_wr_data),
        .grid_left_wr_en        (grid_left_wr_en),
        .grid_right_wr_en       (grid_right_wr_en),
        .grid_wr_index          (grid_wr_index),
        .grid_wr_data           (grid_wr_data),
        .weight_wr_en           (weight_wr_en),
        .weight_wr_index        (weight_wr_index),
        .weight_wr_data         (weight_wr_data),
        .pairs_processed        (pairs_processed),
        .windows_scored         (windows_scored),
        .detections             (detections),
        .detections_sent        (detections_sent),
        .rois_placed            (rois_placed),
        .proposals_dropped      (proposals_dropped),
        .drop_no_scale          (drop_no_scale),
        .drop_too_large         (drop_too_large),
        .drop_no_lane           (drop_no_lane),
        .drop_over_cap          (16'd0),
        .drop_duplicate         (drop_duplicate),
        .fit_failures           (fit_failures),
        .clf_overruns           (clf_overruns),
        .clf_unfinished         (clf_unfinished),
        .replay_underruns       (replay_underruns),
        .detection_overflows    (detection_overflows),
        .pairs_skipped          (pairs_skipped),
        .plane_a                (plane_a),
        .plane_b                (plane_b),
        .records_queued         (records_queued),
        .pairs_unsent           (pairs_unsent),
        .trace_held_unsent      (trace_held_unsent),
        .trace_core_queued      (trace_core_queued)
    );

    // SDRAM-domain registers
    // The clock-active flags come from the bridge's loss monitor, so they
    // read as levels and not as the phase of the activity divider.
    wire [1:0] sensor_flags;

    lib_sync #(
        .WIDTH (2)
    ) u_sensor_flags (
        .clk   (clk_sdram),
        .rst_n (rst_sdram_n),
        .d     ({sen_r_locked, sen_l_locked}),
        .q     (sensor_flags)
    );

    regs_sdram u_regs_sdram (
        .clk                        (clk_sdram),
        .rst_n                      (rst_sdram_n),
        .access                     (sdram_access),
        .write                      (sdram_write),
        .address                    (sdram_address),
        .wr_data                    (sdram_wr_data),
        .done                       (sdram_done),
        .rd_data                    (sdram_rd_data),
        .error                      (sdram_error),
        .refused                    (sdram_refused),
        .cfg_capture_enable         (cfg_capture_enable),
        .cfg_fsync_period           (cfg_fsync_period),
        .cfg_skew_limit             (cfg_skew_limit),
        .cfg_frame_width            (cfg_frame_width),
        .cfg_frame_height           (cfg_frame_height),
        .core_rst_n                 (rst_core_n),
        .core_run_seen              (capture_run_seen),
        .core_pair_in_flight        (pair_in_flight),
        .bridge_busy                (!bridge_idle),
        .draining                   (sdram_draining),
        .settings_locked            (sdram_settings_locked),
        .fsync_left                 (fsync_l_request),
        .fsync_right                (fsync_r_request),
        .left_entry                 (left_entry),
        .left_entry_valid           (left_entry_valid),
        .left_entry_pop             (left_entry_pop),
        .right_entry                (right_entry),
        .right_entry_valid          (right_entry_valid),
        .right_entry_pop            (right_entry_pop),
        .geometry_left_request      (geometry_l_request),
        .geometry_left_word         (geometry_l_word),
        .geometry_left_acknowledge  (geometry_l_acknowledge),
        .geometry_right_request     (geometry_r_request),
        .geometry_right_word        (geometry_r_word),
        .geometry_right_acknowledge (geometry_r_acknowledge),
        .sensor_up                  (sensor_up),
        .sensor_locked              (sensor_flags[1:0]),
        .sensor_active              (sensor_clock_active),
        .sdram_ready                (sdram_ready),
        .drop_skew                  (drop_skew),
        .drop_missing               (drop_missing),
        .drop_no_buffer             (drop_no_buffer),
        .drop_core_busy             (drop_core_busy),
        .drop_overflow              (drop_overflow),
        .drop_link                  (drop_link),
        .drop_abort                 (drop_abort),
        .drop_reset                 (drop_reset),
        .pairs_taken                (pairs_taken),
        .protocol_errors            (protocol_errors),
        .trace_write_block          (trace_write_block),
        .trace_read_block           (trace_read_block),
        .trace_fill                 (trace_ring_blocks),
        .trace_lost                 (trace_ring_lost),
        .trace_core_taken           (trace_core_taken),
        .trace_store_unsent         (trace_store_unsent),
        .trace_read_back            (trace_read_back)
    );

    // Sensor-domain registers
    regs_sensor u_regs_sensor_left (
        .clk                  (clk_sen_l),
        .rst_n                (rst_sen_l_n),
        .access               (sensor_left_access),
        .write                (sensor_left_write),
        .address              (sensor_left_address),
        .wr_data              (sensor_left_wr_data),
        .done                 (sensor_left_done),
        .rd_data              (sensor_left_rd_data),
        .error                (sensor_left_error),
        .geometry_request     (geometry_l_request),
        .geometry_word        (geometry_l_word),
        .geometry_acknowledge (geometry_l_acknowledge),
        .cfg_frame_width      (sen_l_geometry[10:0]),
        .cfg_frame_height     (sen_l_geometry[21:11]),
        .lane_locked          (sen_l_lanes),
        .frame_lines          (sen_l_lines),
        .line_pixels          (sen_l_pixels),
        .geometry_errors      (sen_l_geometry_errors),
        .alignment_losses     (sen_l_alignment_losses),
        .frame_count          (sen_l_frames)
    );

    regs_sensor u_regs_sensor_right (
        .clk                  (clk_sen_r),
        .rst_n                (rst_sen_r_n),
        .access               (sensor_right_access),
        .write                (sensor_right_write),
        .address              (sensor_right_address),
        .wr_data              (sensor_right_wr_data),
        .done                 (sensor_right_done),
        .rd_data              (sensor_right_rd_data),
        .error                (sensor_right_error),
        .geometry_request     (geometry_r_request),
        .geometry_word        (geometry_r_word),
        .geometry_acknowledge (geometry_r_acknowledge),
        .cfg_frame_width      (sen_r_geometry[10:0]),
        .cfg_frame_height     (sen_r_geometry[21:11]),
        .lane_locked          (sen_r_lanes),
        .frame_lines          (sen_r_lines),
        .line_pixels          (sen_r_pixels),
        .geometry_errors      (sen_r_geometry_errors),
        .alignment_losses     (sen_r_alignment_losses),
        .frame_count          (sen_r_frames)
    );

    // Board LEDs
    // led[0] core PLL locked, led[1] both sensors up, led[2] heartbeat of the
    // core clock, led[3] SDRAM initialized.
    reg [24:0] heartbeat;

    always @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n)
            heartbeat <= 25'd0;
        else
            heartbeat <= heartbeat + 25'd1;

    assign led = {sdram_ready, heartbeat[24], &sensor_up, core_pll_locked};

    // Status kept for probes and later registers
    /* verilator lint_off UNUSEDSIGNAL */
    wire status_unused = core_busy | (|core_trace_lost) | (|stream_errors) |
                         (|sen_l_frames) | (|sen_r_frames) | (|sen_l_alignment_losses) |
                         (|sen_r_alignment_losses) | (|record_wr_level) | (|record_rd_level);
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
