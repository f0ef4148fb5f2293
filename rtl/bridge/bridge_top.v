// SDRAM domain subsystem

module bridge_top #(
    parameter INIT_WAIT     = 12500,
    parameter READ_LATENCY  = 10,
    parameter LOSS_CLOCKS   = 500,
    parameter RETURN_CLOCKS = 125,
    parameter FLUSH_IDLE    = 131072
) (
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
    input  wire        sen_l_sof,
    input  wire        sen_l_activity,
    input  wire        sen_l_locked,
    output wire        sen_l_fsync,
    output wire        sen_l_hold,
    input  wire [13:0] left_entry,
    input  wire        left_entry_valid,
    output wire        left_entry_pop,

    // right sensor
    input  wire        clk_sen_r,
    input  wire        rst_sen_r_n,
    input  wire        sen_r_sof,
    input  wire        sen_r_activity,
    input  wire        sen_r_locked,
    output wire        sen_r_fsync,
    output wire        sen_r_hold,
    input  wire [13:0] right_entry,
    input  wire        right_entry_valid,
    output wire        right_entry_pop,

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

    // USB domain trace read-back
    input  wire        clk_usb,
    input  wire        rst_usb_n,
    output wire [63:0] usb_trace_entry,
    output wire        usb_trace_valid,
    input  wire        usb_trace_pop,

    // status in the SDRAM domain
    output wire        sdram_ready,
    output wire [1:0]  sensor_up,
    output wire [1:0]  clock_active,
    output wire [15:0] drop_skew_count,
    output wire [15:0] drop_missing_count,
    output wire [15:0] drop_no_buffer_count,
    output wire [15:0] drop_core_busy_count,
    output wire [15:0] drop_overflow_count,
    output wire [15:0] drop_link_count,
    output wire [15:0] drop_abort_count,
    output reg  [15:0] drop_reset_count,
    output wire [15:0] protocol_errors,
    output wire [31:0] pairs_taken,
    output wire        bridge_idle,
    output wire [15:0] trace_ring_blocks,
    output wire [15:0] trace_write_block,
    output wire [15:0] trace_read_block,
    output wire [15:0] trace_lost_count,

    // trace loss accounts, kept through the domain resets
    input  wire        rst_core_board_n,
    input  wire        rst_sdram_board_n,
    output wire [31:0] trace_core_queued,
    output wire [31:0] trace_core_taken,
    output wire [31:0] trace_store_unsent,
    output wire [31:0] trace_read_back,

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

    // Controller ports
    wire        view0_req, view0_ack, view0_pull;
    wire [15:0] view0_block;
    wire [4:0]  view0_len;
    wire [31:0] view0_word;
    wire        view1_req, view1_ack, view1_pull;
    wire [15:0] view1_block;
    wire [4:0]  view1_len;
    wire [31:0] view1_word;
    wire        replay_req, replay_ack, replay_valid;
    wire [15:0] replay_block;
    wire [4:0]  replay_len;
    wire        trace_wr_req, trace_wr_ack, trace_wr_pull;
    wire [15:0] trace_wr_block;
    wire [4:0]  trace_wr_len;
    wire [63:0] trace_wr_pair;
    wire        trace_wr_high;
    wire        trace_rd_req, trace_rd_ack, trace_rd_valid;
    wire [15:0] trace_rd_block;

    assign trace_write_block = trace_wr_block;
    assign trace_read_block  = trace_rd_block;
    wire [4:0]  trace_rd_len;
    wire [31:0] rd_word;

    // Replay FIFOs, write side
    wire [15:0] push_left_data, push_right_data;
    wire        push_left, push_right;
    wire        left_ready, right_ready;
    /* verilator lint_off UNUSEDSIGNAL */ wire [11:0] left_level, right_level; /* verilator lint_on UNUSEDSIGNAL */

    // Keep headroom in each replay FIFO
    // The room flags are registered, and the bridge registers its push a
    // clock after it sees them, so two pushes can still land after the level
    // was read. A flag therefore asks for three free entries.
    reg         left_room;
    reg         right_room;

    always @(posedge clk_sdram or negedge rst_sdram_n)
        if (!rst_sdram_n) begin
            left_room  <= 1'b0;
            right_room <= 1'b0;
        end else begin
            // A level below 2,046 is one below 2,048 whose bits [10:1] are
            // not all set, tested without a second carry chain behind the
            // level's subtraction
            left_room  <= left_ready && !left_level[11] && left_level[10:1] != 10'h3ff;
            right_room <= right_ready && !right_level[11] && right_level[10:1] != 10'h3ff;
        end

    // Bridge trace events
    wire        bridge_trace_valid;
    wire [3:0]  bridge_trace_type;
    wire [31:0] bridge_trace_payload;
    wire        bridge_trace_ready;
    wire        bridge_trace_lost;

    wire [2:0]  pairs_held;

    speed_bridge #(.LOSS_CLOCKS(LOSS_CLOCKS), .RETURN_CLOCKS(RETURN_CLOCKS)) bridge (
        .clk(clk_sdram), .rst_n(rst_sdram_n),
        .cfg_width(cfg_width), .cfg_height(cfg_height),
        .cfg_skew_limit(cfg_skew_limit), .cfg_fsync_period(cfg_fsync_period),
        .cfg_capture_enable(cfg_capture_enable),
        .clk_sen_l(clk_sen_l), .rst_sen_l_n(rst_sen_l_n), .sen_l_sof(sen_l_sof),
        .sen_l_activity(sen_l_activity), .sen_l_locked(sen_l_locked),
        .sen_l_fsync(sen_l_fsync), .sen_l_hold(sen_l_hold),
        .clk_sen_r(clk_sen_r), .rst_sen_r_n(rst_sen_r_n), .sen_r_sof(sen_r_sof),
        .sen_r_activity(sen_r_activity), .sen_r_locked(sen_r_locked),
        .sen_r_fsync(sen_r_fsync), .sen_r_hold(sen_r_hold),
        .left_entry(left_entry), .left_entry_valid(left_entry_valid), .left_entry_pop(left_entry_pop),
        .right_entry(right_entry), .right_entry_valid(right_entry_valid), .right_entry_pop(right_entry_pop),
        .view0_req(view0_req), .view0_block(view0_block), .view0_len(view0_len),
        .view0_ack(view0_ack), .view0_pull(view0_pull), .view0_word(view0_word),
        .view1_req(view1_req), .view1_block(view1_block), .view1_len(view1_len),
        .view1_ack(view1_ack), .view1_pull(view1_pull), .view1_word(view1_word),
        .replay_req(replay_req), .replay_block(replay_block), .replay_len(replay_len),
        .replay_ack(replay_ack), .replay_valid(replay_valid), .rd_word(rd_word),
        .replay_left_data(push_left_data), .replay_left_push(push_left), .replay_left_ready(left_room),
        .replay_right_data(push_right_data), .replay_right_push(push_right), .replay_right_ready(right_room),
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .core_pair_done(core_pair_done), .core_buffer_release(core_buffer_release),
        .core_link_up(core_link_up),
        .sensor_up(sensor_up), .clock_active(clock_active),
        .drop_skew_count(drop_skew_count), .drop_missing_count(drop_missing_count),
        .drop_no_buffer_count(drop_no_buffer_count), .drop_core_busy_count(drop_core_busy_count),
        .drop_overflow_count(drop_overflow_count), .drop_link_count(drop_link_count),
        .drop_abort_count(drop_abort_count), .pairs_held(pairs_held),
        .protocol_errors(protocol_errors), .pairs_taken(pairs_taken),
        .bridge_idle(bridge_idle),
        .trace_valid(bridge_trace_valid), .trace_type(bridge_trace_type),
        .trace_payload(bridge_trace_payload), .trace_ready(bridge_trace_ready),
        .trace_lost(bridge_trace_lost));

    // Count pairs lost with a reset of this domain
    // The copy and the count take only the board reset. The domain reset
    // clears the bridge and the running flag at once, so the copy stops
    // following the bridge in the same clock, and the synchronized reset
    // then moves the copy into the count.
    reg        domain_running;
    wire       domain_reset;
    reg  [2:0] held_copy;
    wire [16:0] reset_sum = {1'b0, drop_reset_count} + {14'd0, held_copy};

    always @(posedge clk_sdram or negedge rst_sdram_n)
        if (!rst_sdram_n)
            domain_running <= 1'b0;
        else
            domain_running <= 1'b1;

    lib_sync #(.WIDTH(1), .RESET_VALUE(1)) domain_reset_sync (
        .clk(clk_sdram), .rst_n(rst_sdram_board_n), .d(!domain_running), .q(domain_reset));

    always @(posedge clk_sdram or negedge rst_sdram_board_n)
        if (!rst_sdram_board_n) begin
            held_copy        <= 3'd0;
            drop_reset_count <= 16'd0;
        end else if (domain_reset) begin
            held_copy        <= 3'd0;
            drop_reset_count <= reset_sum[16] ? 16'hffff : reset_sum[15:0];
        end else if (domain_running) begin
            held_copy <= pairs_held;
        end

    async_fifo #(.WIDTH(16), .ADDR_WIDTH(11)) replay_left (
        .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n), .wr_en(push_left), .wr_data(push_left_data),
        .wr_ready(left_ready), .wr_level(left_level),
        .rd_clk(clk_core), .rd_rst_n(rst_core_n), .rd_en(replay_left_pop), .rd_data(replay_left_data),
        .rd_valid(replay_left_valid), .rd_level(replay_left_level));

    async_fifo #(.WIDTH(16), .ADDR_WIDTH(11)) replay_right (
        .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n), .wr_en(push_right), .wr_data(push_right_data),
        .wr_ready(right_ready), .wr_level(right_level),
        .rd_clk(clk_core), .rd_rst_n(rst_core_n), .rd_en(replay_right_pop), .rd_data(replay_right_data),
        .rd_valid(replay_right_valid), .rd_level(replay_right_level));

    trace_store #(.FLUSH_IDLE(FLUSH_IDLE)) trace (
        .clk_core(clk_core), .rst_core_n(rst_core_n), .board_core_rst_n(rst_core_board_n),
        .core_trace_valid(core_trace_valid), .core_trace_type(core_trace_type),
        .core_trace_payload(core_trace_payload),
        .clk(clk_sdram), .rst_n(rst_sdram_n), .board_rst_n(rst_sdram_board_n),
        .bridge_trace_valid(bridge_trace_valid), .bridge_trace_type(bridge_trace_type),
        .bridge_trace_payload(bridge_trace_payload), .bridge_trace_ready(bridge_trace_ready),
        .bridge_trace_lost(bridge_trace_lost),
        .sdram_wr_req(trace_wr_req), .sdram_wr_block(trace_wr_block), .sdram_wr_len(trace_wr_len),
        .sdram_wr_ack(trace_wr_ack), .sdram_wr_pull(trace_wr_pull), .sdram_wr_pair(trace_wr_pair),
        .sdram_wr_high(trace_wr_high),
        .sdram_rd_req(trace_rd_req), .sdram_rd_block(trace_rd_block), .sdram_rd_len(trace_rd_len),
        .sdram_rd_ack(trace_rd_ack), .sdram_rd_valid(trace_rd_valid), .sdram_rd_word(rd_word),
        .ring_blocks(trace_ring_blocks), .lost_count(trace_lost_count),
        .core_queued(trace_core_queued), .core_taken(trace_core_taken),
        .store_unsent(trace_store_unsent), .read_back(trace_read_back),
        .clk_usb(clk_usb), .rst_usb_n(rst_usb_n),
        .usb_entry(usb_trace_entry), .usb_entry_valid(usb_trace_valid), .usb_entry_pop(usb_trace_pop));

    sdram_ctrl #(.INIT_WAIT(INIT_WAIT), .READ_LATENCY(READ_LATENCY)) controller (
        .clk(clk_sdram), .clk_io(clk_sdram_io), .rst_n(rst_sdram_n), .init_done(sdram_ready),
        .view0_req(view0_req), .view0_block(view0_block), .view0_len(view0_len),
        .view0_ack(view0_ack), .view0_pull(view0_pull), .view0_word(view0_word),
        .view1_req(view1_req), .view1_block(view1_block), .view1_len(view1_len),
        .view1_ack(view1_ack), .view1_pull(view1_pull), .view1_word(view1_word),
        .replay_req(replay_req), .replay_block(replay_block), .replay_len(replay_len),
        .replay_ack(replay_ack), .replay_valid(replay_valid),
        .trace_wr_req(trace_wr_req), .trace_wr_block(trace_wr_block), .trace_wr_len(trace_wr_len),
        .trace_wr_ack(trace_wr_ack), .trace_wr_pull(trace_wr_pull), .trace_wr_pair(trace_wr_pair),
        .trace_wr_high(trace_wr_high),
        .trace_rd_req(trace_rd_req), .trace_rd_block(trace_rd_block), .trace_rd_len(trace_rd_len),
        .trace_rd_ack(trace_rd_ack), .trace_rd_valid(trace_rd_valid),
        .rd_word(rd_word),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_addr(sdram_addr), .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out), .sdram_dq_oe(sdram_dq_oe), .sdram_dq_in(sdram_dq_in));

endmodule
