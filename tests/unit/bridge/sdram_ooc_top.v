// SDRAM domain out of context

module sdram_ooc_top (
    input  wire        clk_sdram,
    input  wire        clk_sdram_io,
    input  wire        rst_sdram_n,
    input  wire        rst_sdram_board_n,
    input  wire        rst_core_board_n,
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
    output reg         sen_l_push_ready,
    output reg  [11:0] sen_l_push_level,
    input  wire        sen_l_sof,
    input  wire        sen_l_activity,
    input  wire        sen_l_locked,
    output reg         sen_l_fsync,
    output reg         sen_l_hold,

    // right sensor
    input  wire        clk_sen_r,
    input  wire        rst_sen_r_n,
    input  wire [13:0] sen_r_push_data,
    input  wire        sen_r_push,
    output reg         sen_r_push_ready,
    output reg  [11:0] sen_r_push_level,
    input  wire        sen_r_sof,
    input  wire        sen_r_activity,
    input  wire        sen_r_locked,
    output reg         sen_r_fsync,
    output reg         sen_r_hold,

    // core domain
    input  wire        clk_core,
    input  wire        rst_core_n,
    output reg  [15:0] replay_left_data,
    output reg         replay_left_valid,
    output reg  [11:0] replay_left_level,
    input  wire        replay_left_pop,
    output reg  [15:0] replay_right_data,
    output reg         replay_right_valid,
    output reg  [11:0] replay_right_level,
    input  wire        replay_right_pop,
    input  wire        core_pair_done,
    input  wire        core_buffer_release,
    output reg         core_link_up,
    input  wire        core_trace_valid,
    input  wire [3:0]  core_trace_type,
    input  wire [31:0] core_trace_payload,

    // USB domain
    input  wire        clk_usb,
    input  wire        rst_usb_n,
    output reg  [63:0] usb_trace_entry,
    output reg         usb_trace_valid,
    input  wire        usb_trace_pop,

    // status
    output reg         sdram_ready,
    output reg  [1:0]  sensor_up,
    output reg  [1:0]  clock_active,
    output reg  [15:0] drop_skew_count,
    output reg  [15:0] drop_missing_count,
    output reg  [15:0] drop_no_buffer_count,
    output reg  [15:0] drop_core_busy_count,
    output reg  [15:0] drop_overflow_count,
    output reg  [15:0] drop_link_count,
    output reg  [15:0] drop_abort_count,
    output reg  [15:0] protocol_errors,
    output reg  [31:0] pairs_taken,
    output reg         bridge_idle,
    output reg  [15:0] trace_ring_blocks,
    output reg  [15:0] trace_lost_count,
    output reg  [15:0] trace_write_block,
    output reg  [15:0] trace_read_block,
    output reg  [31:0] trace_core_queued,
    output reg  [31:0] trace_core_taken,
    output reg  [31:0] trace_store_unsent,
    output reg  [31:0] trace_read_back,

    // SDRAM pins
    output reg         sdram_clk,
    output reg         sdram_cke,
    output reg         sdram_cs_n,
    output reg         sdram_ras_n,
    output reg         sdram_cas_n,
    output reg         sdram_we_n,
    output reg  [1:0]  sdram_ba,
    output reg  [12:0] sdram_addr,
    output reg  [3:0]  sdram_dqm,
    output reg  [31:0] sdram_dq_out,
    output reg         sdram_dq_oe,
    input  wire [31:0] sdram_dq_in
);

    // Pass every port through a register of its own clock, so that paths
    // from settings and resets start at a flop as they do on the device.

    // SDRAM domain inputs
    reg        sdram_reset_q;
    reg        sdram_board_reset_q;
    reg        core_board_reset_q;
    wire [31:0] core_queued, core_taken, store_unsent, read_back;
    reg [10:0] width_q;
    reg [10:0] height_q;
    reg [15:0] skew_limit_q;
    reg [22:0] fsync_period_q;
    reg        capture_enable_q;
    reg [31:0] dq_in_q;

    always @(posedge clk_sdram) begin
        sdram_reset_q    <= rst_sdram_n;
        sdram_board_reset_q <= rst_sdram_board_n;
        trace_store_unsent  <= store_unsent;
        trace_read_back     <= read_back;
        trace_core_taken    <= core_taken;
        width_q          <= cfg_width;
        height_q         <= cfg_height;
        skew_limit_q     <= cfg_skew_limit;
        fsync_period_q   <= cfg_fsync_period;
        capture_enable_q <= cfg_capture_enable;
        dq_in_q          <= sdram_dq_in;
    end

    // Sensor inputs
    reg        left_reset_q;
    reg [13:0] left_push_data_q;
    reg        left_push_q;
    reg        left_sof_q;
    reg        left_activity_q;
    reg        left_locked_q;
    reg        right_reset_q;
    reg [13:0] right_push_data_q;
    reg        right_push_q;
    reg        right_sof_q;
    reg        right_activity_q;
    reg        right_locked_q;

    always @(posedge clk_sen_l) begin
        left_reset_q     <= rst_sen_l_n;
        left_push_data_q <= sen_l_push_data;
        left_push_q      <= sen_l_push;
        left_sof_q       <= sen_l_sof;
        left_activity_q  <= sen_l_activity;
        left_locked_q    <= sen_l_locked;
    end

    always @(posedge clk_sen_r) begin
        right_reset_q     <= rst_sen_r_n;
        right_push_data_q <= sen_r_push_data;
        right_push_q      <= sen_r_push;
        right_sof_q       <= sen_r_sof;
        right_activity_q  <= sen_r_activity;
        right_locked_q    <= sen_r_locked;
    end

    // Core and USB inputs
    reg        core_reset_q;
    reg        left_pop_q;
    reg        right_pop_q;
    reg        pair_done_q;
    reg        buffer_release_q;
    reg        core_trace_valid_q;
    reg [3:0]  core_trace_type_q;
    reg [31:0] core_trace_payload_q;
    reg        usb_reset_q;
    reg        usb_pop_q;

    always @(posedge clk_core) begin
        core_reset_q         <= rst_core_n;
        core_board_reset_q   <= rst_core_board_n;
        trace_core_queued    <= core_queued;
        left_pop_q           <= replay_left_pop;
        right_pop_q          <= replay_right_pop;
        pair_done_q          <= core_pair_done;
        buffer_release_q     <= core_buffer_release;
        core_trace_valid_q   <= core_trace_valid;
        core_trace_type_q    <= core_trace_type;
        core_trace_payload_q <= core_trace_payload;
    end

    always @(posedge clk_usb) begin
        usb_reset_q <= rst_usb_n;
        usb_pop_q   <= usb_trace_pop;
    end

    // Unit outputs
    wire        left_push_ready;
    wire [11:0] left_push_level;
    wire        left_fsync;
    wire        left_hold;
    wire        right_push_ready;
    wire [11:0] right_push_level;
    wire        right_fsync;
    wire        right_hold;
    wire [15:0] left_replay_data;
    wire        left_replay_valid;
    wire [11:0] left_replay_level;
    wire [15:0] right_replay_data;
    wire        right_replay_valid;
    wire [11:0] right_replay_level;
    wire        link_up;
    wire [63:0] trace_entry;
    wire        trace_valid;
    wire        ready;
    wire [1:0]  up;
    wire [1:0]  active;
    wire        idle;
    wire [15:0] skew_count;
    wire [15:0] missing_count;
    wire [15:0] no_buffer_count;
    wire [15:0] core_busy_count;
    wire [15:0] overflow_count;
    wire [15:0] link_count;
    wire [15:0] abort_count;
    wire [15:0] errors;
    wire [31:0] pairs;
    wire [15:0] ring_blocks;
    wire [15:0] lost_count;
    wire [15:0] write_block;
    wire [15:0] read_block;
    wire        pin_clk;
    wire        pin_cke;
    wire        pin_cs_n;
    wire        pin_ras_n;
    wire        pin_cas_n;
    wire        pin_we_n;
    wire [1:0]  pin_ba;
    wire [12:0] pin_addr;
    wire [3:0]  pin_dqm;
    wire [31:0] pin_dq_out;
    wire        pin_dq_oe;

    wire [13:0] left_entry;
    wire        left_entry_valid;
    wire        left_entry_pop;
    wire [11:0] unused_left_level;
    wire [13:0] right_entry;
    wire        right_entry_valid;
    wire        right_entry_pop;
    wire [11:0] unused_right_level;

    // Sensor FIFOs as the receivers instantiate them, and the slices of
    // detector_top
    wire [13:0] left_fifo_entry, left_middle_entry, right_fifo_entry, right_middle_entry;
    wire        left_fifo_valid, left_fifo_pop, left_middle_valid, left_middle_pop;
    wire        right_fifo_valid, right_fifo_pop, right_middle_valid, right_middle_pop;

    async_fifo #(.WIDTH(14), .ADDR_WIDTH(11)) left_fifo (
        .wr_clk(clk_sen_l), .wr_rst_n(left_reset_q), .wr_en(left_push_q), .wr_data(left_push_data_q),
        .wr_ready(left_push_ready), .wr_level(left_push_level),
        .rd_clk(clk_sdram), .rd_rst_n(sdram_reset_q), .rd_en(left_fifo_pop), .rd_data(left_fifo_entry),
        .rd_valid(left_fifo_valid), .rd_level(unused_left_level));

    async_fifo #(.WIDTH(14), .ADDR_WIDTH(11)) right_fifo (
        .wr_clk(clk_sen_r), .wr_rst_n(right_reset_q), .wr_en(right_push_q), .wr_data(right_push_data_q),
        .wr_ready(right_push_ready), .wr_level(right_push_level),
        .rd_clk(clk_sdram), .rd_rst_n(sdram_reset_q), .rd_en(right_fifo_pop), .rd_data(right_fifo_entry),
        .rd_valid(right_fifo_valid), .rd_level(unused_right_level));

    // The two register slices of detector_top between each FIFO and the bridge
    entry_slice #(.WIDTH(14)) left_slice_fifo (
        .clk(clk_sdram), .rst_n(sdram_reset_q), .in_data(left_fifo_entry), .in_valid(left_fifo_valid),
        .in_pop(left_fifo_pop), .out_data(left_middle_entry), .out_valid(left_middle_valid), .out_pop(left_middle_pop));
    entry_slice #(.WIDTH(14)) left_slice_bridge (
        .clk(clk_sdram), .rst_n(sdram_reset_q), .in_data(left_middle_entry), .in_valid(left_middle_valid),
        .in_pop(left_middle_pop), .out_data(left_entry), .out_valid(left_entry_valid), .out_pop(left_entry_pop));
    entry_slice #(.WIDTH(14)) right_slice_fifo (
        .clk(clk_sdram), .rst_n(sdram_reset_q), .in_data(right_fifo_entry), .in_valid(right_fifo_valid),
        .in_pop(right_fifo_pop), .out_data(right_middle_entry), .out_valid(right_middle_valid), .out_pop(right_middle_pop));
    entry_slice #(.WIDTH(14)) right_slice_bridge (
        .clk(clk_sdram), .rst_n(sdram_reset_q), .in_data(right_middle_entry), .in_valid(right_middle_valid),
        .in_pop(right_middle_pop), .out_data(right_entry), .out_valid(right_entry_valid), .out_pop(right_entry_pop));

    bridge_top bridge (
        .clk_sdram(clk_sdram), .clk_sdram_io(clk_sdram_io), .rst_sdram_n(sdram_reset_q),
        .cfg_width(width_q), .cfg_height(height_q),
        .cfg_skew_limit(skew_limit_q), .cfg_fsync_period(fsync_period_q),
        .cfg_capture_enable(capture_enable_q),
        .clk_sen_l(clk_sen_l), .rst_sen_l_n(left_reset_q), .sen_l_sof(left_sof_q),
        .sen_l_activity(left_activity_q), .sen_l_locked(left_locked_q),
        .sen_l_fsync(left_fsync), .sen_l_hold(left_hold),
        .left_entry(left_entry), .left_entry_valid(left_entry_valid), .left_entry_pop(left_entry_pop),
        .clk_sen_r(clk_sen_r), .rst_sen_r_n(right_reset_q), .sen_r_sof(right_sof_q),
        .sen_r_activity(right_activity_q), .sen_r_locked(right_locked_q),
        .sen_r_fsync(right_fsync), .sen_r_hold(right_hold),
        .right_entry(right_entry), .right_entry_valid(right_entry_valid), .right_entry_pop(right_entry_pop),
        .clk_core(clk_core), .rst_core_n(core_reset_q),
        .replay_left_data(left_replay_data), .replay_left_valid(left_replay_valid),
        .replay_left_level(left_replay_level), .replay_left_pop(left_pop_q),
        .replay_right_data(right_replay_data), .replay_right_valid(right_replay_valid),
        .replay_right_level(right_replay_level), .replay_right_pop(right_pop_q),
        .core_pair_done(pair_done_q), .core_buffer_release(buffer_release_q),
        .core_link_up(link_up),
        .core_trace_valid(core_trace_valid_q), .core_trace_type(core_trace_type_q),
        .core_trace_payload(core_trace_payload_q),
        .clk_usb(clk_usb), .rst_usb_n(usb_reset_q),
        .usb_trace_entry(trace_entry), .usb_trace_valid(trace_valid), .usb_trace_pop(usb_pop_q),
        .sdram_ready(ready), .sensor_up(up), .clock_active(active),
        .drop_skew_count(skew_count), .drop_missing_count(missing_count),
        .drop_no_buffer_count(no_buffer_count), .drop_core_busy_count(core_busy_count),
        .drop_overflow_count(overflow_count), .drop_link_count(link_count),
        .drop_abort_count(abort_count), .protocol_errors(errors), .pairs_taken(pairs), .bridge_idle(idle),
        .trace_ring_blocks(ring_blocks), .trace_lost_count(lost_count),
        .trace_write_block(write_block), .trace_read_block(read_block),
        .rst_core_board_n(core_board_reset_q), .rst_sdram_board_n(sdram_board_reset_q),
        .trace_core_queued(core_queued), .trace_core_taken(core_taken),
        .trace_store_unsent(store_unsent), .trace_read_back(read_back),
        .sdram_clk(pin_clk), .sdram_cke(pin_cke), .sdram_cs_n(pin_cs_n),
        .sdram_ras_n(pin_ras_n), .sdram_cas_n(pin_cas_n), .sdram_we_n(pin_we_n),
        .sdram_ba(pin_ba), .sdram_addr(pin_addr), .sdram_dqm(pin_dqm),
        .sdram_dq_out(pin_dq_out), .sdram_dq_oe(pin_dq_oe), .sdram_dq_in(dq_in_q));

    // Register the outputs by domain
    always @(posedge clk_sen_l) begin
        sen_l_push_ready <= left_push_ready;
        sen_l_push_level <= left_push_level;
    end

    always @(posedge clk_sen_r) begin
        sen_r_push_ready <= right_push_ready;
        sen_r_push_level <= right_push_level;
    end

    always @(posedge clk_core) begin
        replay_left_data   <= left_replay_data;
        replay_left_valid  <= left_replay_valid;
        replay_left_level  <= left_replay_level;
        replay_right_data  <= right_replay_data;
        replay_right_valid <= right_replay_valid;
        replay_right_level <= right_replay_level;
        core_link_up       <= link_up;
    end

    always @(posedge clk_usb) begin
        usb_trace_entry <= trace_entry;
        usb_trace_valid <= trace_valid;
    end

    always @(posedge clk_sdram) begin
        sen_l_fsync          <= left_fsync;
        sen_l_hold           <= left_hold;
        sen_r_fsync          <= right_fsync;
        sen_r_hold           <= right_hold;
        sdram_ready          <= ready;
        sensor_up            <= up;
        clock_active         <= active;
        drop_skew_count      <= skew_count;
        drop_missing_count   <= missing_count;
        drop_no_buffer_count <= no_buffer_count;
        drop_core_busy_count <= core_busy_count;
        drop_overflow_count  <= overflow_count;
        drop_link_count      <= link_count;
        drop_abort_count     <= abort_count;
        protocol_errors      <= errors;
        pairs_taken          <= pairs;
        bridge_idle          <= idle;
        trace_ring_blocks    <= ring_blocks;
        trace_lost_count     <= lost_count;
        trace_write_block    <= write_block;
        trace_read_block     <= read_block;
        sdram_cke            <= pin_cke;
        sdram_cs_n           <= pin_cs_n;
        sdram_ras_n          <= pin_ras_n;
        sdram_cas_n          <= pin_cas_n;
        sdram_we_n           <= pin_we_n;
        sdram_ba             <= pin_ba;
        sdram_addr           <= pin_addr;
        sdram_dqm            <= pin_dqm;
        sdram_dq_out         <= pin_dq_out;
        sdram_dq_oe          <= pin_dq_oe;
    end

    always @(posedge clk_sdram_io)
        sdram_clk <= pin_clk;

endmodule
