// SDRAM domain out of context

module sdram_ooc_top (
    input  wire        clk_sdram,
    input  wire        clk_sdram_io,
    input  wire        rst_sdram_n,
    input  wire [10:0] cfg_width,
    input  wire [10:0] cfg_height,
    input  wire [15:0] cfg_skew_limit,
    input  wire [22:0] cfg_fsync_period,
    input  wire        cfg_capture_enable,

    // left sensor
    input  wire        clk_sen_l,
    input  wire        rst_sen_l_n,
    input  wire [13:0] sen_l_push_data,
    input  wire        sen_l_push,
    output wire        sen_l_push_ready,
    output wire [11:0] sen_l_push_level,
    input  wire        sen_l_sof,
    input  wire        sen_l_activity,
    input  wire        sen_l_locked,
    output wire        sen_l_fsync,
    output wire        sen_l_hold,

    // right sensor
    input  wire        clk_sen_r,
    input  wire        rst_sen_r_n,
    input  wire [13:0] sen_r_push_data,
    input  wire        sen_r_push,
    output wire        sen_r_push_ready,
    output wire [11:0] sen_r_push_level,
    input  wire        sen_r_sof,
    input  wire        sen_r_activity,
    input  wire        sen_r_locked,
    output wire        sen_r_fsync,
    output wire        sen_r_hold,

    // core domain
    input  wire        clk_core,
    input  wire        rst_core_n,
    output wire [15:0] replay_left_data,
    output wire        replay_left_valid,
    output wire [11:0] replay_left_level,
    input  wire        replay_left_pop,
    output wire [15:0] replay_right_data,
    output wire        replay_right_valid,
    output wire [11:0] replay_right_level,
    input  wire        replay_right_pop,
    input  wire        core_pair_done,
    input  wire        core_buffer_release,
    output wire        core_link_up,
    input  wire        core_trace_valid,
    input  wire [3:0]  core_trace_type,
    input  wire [31:0] core_trace_payload,

    // USB domain
    input  wire        clk_usb,
    input  wire        rst_usb_n,
    output wire [63:0] usb_trace_entry,
    output wire        usb_trace_valid,
    input  wire        usb_trace_pop,

    // status
    output wire        sdram_ready,
    output wire [1:0]  sensor_up,
    output wire [15:0] drop_skew_count,
    output wire [15:0] drop_missing_count,
    output wire [15:0] drop_no_buffer_count,
    output wire [15:0] drop_core_busy_count,
    output wire [15:0] drop_overflow_count,
    output wire [15:0] drop_link_count,
    output wire [15:0] drop_abort_count,
    output wire [15:0] protocol_errors,
    output wire [15:0] trace_ring_blocks,
    output wire [15:0] trace_lost_count,

    // SDRAM pins
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_addr,
    output wire [3:0]  sdram_dqm,
    output wire [31:0] sdram_dq_out,
    output wire        sdram_dq_oe,
    input  wire [31:0] sdram_dq_in
);

    wire [13:0] left_entry;
    wire        left_entry_valid;
    wire        left_entry_pop;
    wire [11:0] unused_left_level;
    wire [13:0] right_entry;
    wire        right_entry_valid;
    wire        right_entry_pop;
    wire [11:0] unused_right_level;

    // Sensor FIFOs as the receivers instantiate them
    async_fifo #(.WIDTH(14), .ADDR_WIDTH(11)) left_fifo (
        .wr_clk(clk_sen_l), .wr_rst_n(rst_sen_l_n), .wr_en(sen_l_push), .wr_data(sen_l_push_data),
        .wr_ready(sen_l_push_ready), .wr_level(sen_l_push_level),
        .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n), .rd_en(left_entry_pop), .rd_data(left_entry),
        .rd_valid(left_entry_valid), .rd_level(unused_left_level));

    async_fifo #(.WIDTH(14), .ADDR_WIDTH(11)) right_fifo (
        .wr_clk(clk_sen_r), .wr_rst_n(rst_sen_r_n), .wr_en(sen_r_push), .wr_data(sen_r_push_data),
        .wr_ready(sen_r_push_ready), .wr_level(sen_r_push_level),
        .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n), .rd_en(right_entry_pop), .rd_data(right_entry),
        .rd_valid(right_entry_valid), .rd_level(unused_right_level));

    bridge_top bridge (
        .clk_sdram(clk_sdram), .clk_sdram_io(clk_sdram_io), .rst_sdram_n(rst_sdram_n),
        .cfg_width(cfg_width), .cfg_height(cfg_height),
        .cfg_skew_limit(cfg_skew_limit), .cfg_fsync_period(cfg_fsync_period),
        .cfg_capture_enable(cfg_capture_enable),
        .clk_sen_l(clk_sen_l), .rst_sen_l_n(rst_sen_l_n), .sen_l_sof(sen_l_sof),
        .sen_l_activity(sen_l_activity), .sen_l_locked(sen_l_locked),
        .sen_l_fsync(sen_l_fsync), .sen_l_hold(sen_l_hold),
        .left_entry(left_entry), .left_entry_valid(left_entry_valid), .left_entry_pop(left_entry_pop),
        .clk_sen_r(clk_sen_r), .rst_sen_r_n(rst_sen_r_n), .sen_r_sof(sen_r_sof),
        .sen_r_activity(sen_r_activity), .sen_r_locked(sen_r_locked),
        .sen_r_fsync(sen_r_fsync), .sen_r_hold(sen_r_hold),
        .right_entry(right_entry), .right_entry_valid(right_entry_valid), .right_entry_pop(right_entry_pop),
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .replay_left_data(replay_left_data), .replay_left_valid(replay_left_valid),
        .replay_left_level(replay_left_level), .replay_left_pop(replay_left_pop),
        .replay_right_data(replay_right_data), .replay_right_valid(replay_right_valid),
        .replay_right_level(replay_right_level), .replay_right_pop(replay_right_pop),
        .core_pair_done(core_pair_done), .core_buffer_release(core_buffer_release),
        .core_link_up(core_link_up),
        .core_trace_valid(core_trace_valid), .core_trace_type(core_trace_type),
        .core_trace_payload(core_trace_payload),
        .clk_usb(clk_usb), .rst_usb_n(rst_usb_n),
        .usb_trace_entry(usb_trace_entry), .usb_trace_valid(usb_trace_valid), .usb_trace_pop(usb_trace_pop),
        .sdram_ready(sdram_ready), .sensor_up(sensor_up),
        .drop_skew_count(drop_skew_count), .drop_missing_count(drop_missing_count),
        .drop_no_buffer_count(drop_no_buffer_count), .drop_core_busy_count(drop_core_busy_count),
        .drop_overflow_count(drop_overflow_count), .drop_link_count(drop_link_count),
        .drop_abort_count(drop_abort_count), .protocol_errors(protocol_errors),
        .trace_ring_blocks(trace_ring_blocks), .trace_lost_count(trace_lost_count),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_addr(sdram_addr), .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out), .sdram_dq_oe(sdram_dq_oe), .sdram_dq_in(sdram_dq_in));

endmodule
