// Speed bridge

module speed_bridge #(
    parameter LOSS_CLOCKS   = 500,
    parameter RETURN_CLOCKS = 125,
    parameter FSYNC_WIDTH   = 64
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [10:0] cfg_width,
    input  wire [10:0] cfg_height,
    input  wire [15:0] cfg_skew_limit,
    input  wire [22:0] cfg_fsync_period,
    input  wire        cfg_capture_enable,

    // sensor control
    input  wire        clk_sen_l,
    input  wire        rst_sen_l_n,
    input  wire        sen_l_sof,
    input  wire        sen_l_activity,
    input  wire        sen_l_locked,
    output reg         sen_l_fsync,
    output wire        sen_l_hold,
    input  wire        clk_sen_r,
    input  wire        rst_sen_r_n,
    input  wire        sen_r_sof,
    input  wire        sen_r_activity,
    input  wire        sen_r_locked,
    output reg         sen_r_fsync,
    output wire        sen_r_hold,

    // sensor FIFOs, read side
    input  wire [13:0] left_entry,
    input  wire        left_entry_valid,
    output wire        left_entry_pop,
    input  wire [13:0] right_entry,
    input  wire        right_entry_valid,
    output wire        right_entry_pop,

    // SDRAM controller ports
    output wire        view0_req,
    output wire [15:0] view0_block,
    output wire [4:0]  view0_len,
    input  wire        view0_ack,
    input  wire        view0_pull,
    output wire [31:0] view0_word,
    output wire        view1_req,
    output wire [15:0] view1_block,
    output wire [4:0]  view1_len,
    input  wire        view1_ack,
    input  wire        view1_pull,
    output wire [31:0] view1_word,
    output wire        replay_req,
    output wire [15:0] replay_block,
    output wire [4:0]  replay_len,
    input  wire        replay_ack,
    input  wire        replay_valid,
    input  wire [31:0] rd_word,

    // replay FIFOs, write side
    output reg  [15:0] replay_left_data,
    output reg         replay_left_push,
    input  wire        replay_left_ready,
    output reg  [15:0] replay_right_data,
    output reg         replay_right_push,
    input  wire        replay_right_ready,

    // core events
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        core_pair_done,
    input  wire        core_buffer_release,
    output wire        core_link_up,

    // status
    output wire [1:0]  sensor_up,
    output wire [1:0]  clock_active,
    output wire [15:0] drop_skew_count,
    output wire [15:0] drop_missing_count,
    output wire [15:0] drop_no_buffer_count,
    output wire [15:0] drop_core_busy_count,
    output wire [15:0] drop_overflow_count,
    output wire [15:0] drop_link_count,
    output wire [15:0] drop_abort_count,
    output wire [2:0]  pairs_held,
    output reg  [15:0] protocol_errors,
    output reg  [31:0] pairs_taken,
    output reg         bridge_idle,

    // trace events
    output wire        trace_valid,
    output wire [3:0]  trace_type,
    output wire [31:0] trace_payload,
    input  wire        trace_ready,
    output reg         trace_lost
);

    localparam [2:0] REASON_MISSING   = 3'd2;
    localparam [2:0] REASON_NO_BUFFER = 3'd3;
    localparam [2:0] REASON_CORE_BUSY = 3'd4;
    localparam [2:0] REASON_OVERFLOW  = 3'd5;
    localparam [2:0] REASON_LINK      = 3'd6;
    localparam [2:0] REASON_ABORT     = 3'd7;

    localparam [1:0] KIND_PIXEL = 2'b00;
    localparam [1:0] KIND_LINE  = 2'b01;
    localparam [1:0] KIND_EOF   = 2'b10;

    localparam [11:0] ERROR_OVERFLOW = 12'd2;

    // Buffer states
    localparam [2:0] B_FREE      = 3'd0;
    localparam [2:0] B_FILL      = 3'd1;
    localparam [2:0] B_FILL_READ = 3'd2;
    localparam [2:0] B_FULL      = 3'd3;
    localparam [2:0] B_READ      = 3'd4;
    localparam [2:0] B_HELD      = 3'd5;

    // Sensor supervision

    localparam [1:0] S_WAIT = 2'd0;
    localparam [1:0] S_UP   = 2'd1;
    localparam [1:0] S_LOST = 2'd2;

    wire [1:0] activity_s;
    wire [1:0] locked_s;
    wire [1:0] link_up;
    reg  [1:0] activity_q;
    reg  [1:0] sensor_state [0:1];
    reg  [9:0] quiet_clocks [0:1];
    reg  [1:0] quiet_full;
    reg  [1:0] clock_seen;
    reg  [9:0] return_clocks [0:1];
    reg  [1:0] return_edges [0:1];
    reg  [1:0] came_up;
    reg  [1:0] went_down;
    reg  [1:0] goes_down;
    reg        lost_any;
    reg        error_any;
    reg        view_fault;
    reg  [1:0] up_flag;

    lib_sync #(.WIDTH(2), .RESET_VALUE(0)) activity_sync (
        .clk(clk), .rst_n(rst_n), .d({sen_r_activity, sen_l_activity}), .q(activity_s));
    lib_sync #(.WIDTH(2), .RESET_VALUE(0)) locked_sync (
        .clk(clk), .rst_n(rst_n), .d({sen_r_locked, sen_l_locked}), .q(locked_s));

    // A sensor that is up goes down in this clock
    always @(*) begin : sensor_loss
        integer v;
        for (v = 0; v < 2; v = v + 1)
            goes_down[v] = sensor_state[v] == S_UP &&
                           (quiet_full[v] || !locked_s[v] || !link_up[v]);
    end

    always @(posedge clk or negedge rst_n) begin : sensor_watch
        integer v;
        if (!rst_n) begin
            activity_q <= 2'b00;
            came_up    <= 2'b00;
            went_down  <= 2'b00;
            up_flag    <= 2'b00;
            quiet_full <= {2{LOSS_CLOCKS[9:0] == 10'd0}};
            clock_seen <= 2'b00;
            for (v = 0; v < 2; v = v + 1) begin
                sensor_state[v]  <= S_WAIT;
                quiet_clocks[v]  <= 10'd0;
                return_clocks[v] <= 10'd0;
                return_edges[v]  <= 2'd0;
            end
        end else begin
            activity_q <= activity_s;
            came_up    <= 2'b00;
            went_down  <= goes_down;
            for (v = 0; v < 2; v = v + 1) begin
                // Time since the last divider edge, and whether it has
                // reached the loss time, kept a clock ahead
                if (activity_s[v] != activity_q[v]) begin
                    quiet_clocks[v] <= 10'd0;
                    quiet_full[v]   <= LOSS_CLOCKS[9:0] == 10'd0;
                end else if (!quiet_full[v]) begin
                    quiet_clocks[v] <= quiet_clocks[v] + 1'b1;
                    quiet_full[v]   <= quiet_clocks[v] == LOSS_CLOCKS[9:0] - 10'd1;
                end

                // The clock is active from a divider edge until the loss
                // time passes without one
                if (activity_s[v] != activity_q[v])
                    clock_seen[v] <= 1'b1;
                else if (quiet_full[v])
                    clock_seen[v] <= 1'b0;

                case (sensor_state[v])
                    S_WAIT:
                        if (quiet_full[v]) begin
                            sensor_state[v]  <= S_LOST;
                            return_clocks[v] <= 10'd0;
                            return_edges[v]  <= 2'd0;
                        end else if (locked_s[v] && link_up[v]) begin
                            sensor_state[v] <= S_UP;
                            up_flag[v]      <= 1'b1;
                            came_up[v]      <= 1'b1;
                        end

                    S_UP:
                        if (quiet_full[v] || !locked_s[v]) begin
                            sensor_state[v]  <= S_LOST;
                            return_clocks[v] <= 10'd0;
                            return_edges[v]  <= 2'd0;
                            up_flag[v]       <= 1'b0;
                        end else if (!link_up[v]) begin
                            sensor_state[v] <= S_WAIT;
                            up_flag[v]      <= 1'b0;
                        end

                    default: begin
                        // Release the hold after 1 us of toggling without a gap
                        if (quiet_full[v]) begin
                            return_clocks[v] <= 10'd0;
                            return_edges[v]  <= 2'd0;
                        end else begin
                            if (activity_s[v] != activity_q[v] && return_edges[v] != 2'd3)
                                return_edges[v] <= return_edges[v] + 1'b1;
                            if (return_edges[v] != 2'd0 && return_clocks[v] != RETURN_CLOCKS[9:0])
                                return_clocks[v] <= return_clocks[v] + 1'b1;
                        end
                        if (return_clocks[v] == RETURN_CLOCKS[9:0] && return_edges[v] >= 2'd2)
                            sensor_state[v] <= S_WAIT;
                    end
                endcase
            end
        end
    end

    // Keep the up state in flags set and cleared with the state, because
    // the frame ticks that feed the buffer table need it straight from a flop
    assign sensor_up  = up_flag;
    assign clock_active = clock_seen;
    assign sen_l_hold = sensor_state[0] == S_LOST;
    assign sen_r_hold = sensor_state[1] == S_LOST;

    wire both_up = &sensor_up;

    // Exactly one sensor up, in a flop of its own for the empty-pair tick
    reg  [1:0] comes_up;
    reg        one_up;

    always @(*) begin : sensor_return
        integer v;
        for (v = 0; v < 2; v = v + 1)
            comes_up[v] = sensor_state[v] == S_WAIT && !quiet_full[v] &&
                          locked_s[v] && link_up[v];
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            one_up <= 1'b0;
        else
            one_up <= ^((up_flag & ~goes_down) | comes_up);

    // Frame sync and frame periods

    reg  [22:0] fsync_count;
    reg  [1:0]  periods;
    reg         frame_tick;
    reg         capture_enable;
    reg  [22:0] fsync_last;
    wire [1:0]  periods_next = (periods == 2'd2) ? 2'd2 : periods + 1'b1;
    wire        take_tick  = frame_tick && periods != 2'd0 && both_up;
    wire        empty_tick = frame_tick && periods != 2'd0 && one_up;
    wire        pair_formed;

    // Take the settings from local registers, because frame_tick feeds the buffer table
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            capture_enable <= 1'b0;
            fsync_last     <= 23'd0;
        end else begin
            capture_enable <= cfg_capture_enable;
            fsync_last     <= cfg_fsync_period - 1'b1;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fsync_count <= 23'd0;
            frame_tick  <= 1'b0;
            sen_l_fsync <= 1'b0;
            sen_r_fsync <= 1'b0;
            periods     <= 2'd2;
        end else if (!capture_enable) begin
            // Hold the frame sync so that it starts at once when capture is enabled
            // The tick is formed with the enable that capture_enable will
            // hold in the clock of the tick.
            fsync_count <= 23'd0;
            frame_tick  <= cfg_capture_enable;
            sen_l_fsync <= 1'b0;
            sen_r_fsync <= 1'b0;
            periods     <= 2'd2;
        end else begin
            // Flag the clock in which the count is zero a clock ahead
            frame_tick  <= fsync_count >= fsync_last && cfg_capture_enable;
            fsync_count <= (fsync_count >= fsync_last) ? 23'd0 : fsync_count + 1'b1;
            sen_l_fsync <= fsync_count < FSYNC_WIDTH;
            sen_r_fsync <= fsync_count < FSYNC_WIDTH;

            if (came_up != 2'b00)
                periods <= 2'd2;
            else if (pair_formed || empty_tick)
                periods <= 2'd0;
            else if (frame_tick)
                periods <= periods_next;
        end

    // Pairing

    wire        sof_left;
    wire        sof_right;
    wire        pair_open;
    wire        pair_open_view;
    wire [15:0] unused_pair_skew;
    wire        pair_failed;
    reg         pair_cancel;
    reg         bridge_drop;
    reg  [2:0]  bridge_drop_reason;
    wire        drop_valid;
    wire [2:0]  drop_reason;
    wire        window_late;

    frame_pair pairing (
        .clk_sen_l(clk_sen_l), .rst_sen_l_n(rst_sen_l_n), .sen_l_sof(sen_l_sof),
        .clk_sen_r(clk_sen_r), .rst_sen_r_n(rst_sen_r_n), .sen_r_sof(sen_r_sof),
        .clk(clk), .rst_n(rst_n), .cfg_skew_limit(cfg_skew_limit),
        .frame_tick(frame_tick), .arm(take_tick), .enable(capture_enable), .cancel(pair_cancel),
        .sof_left(sof_left), .sof_right(sof_right),
        .left_link_up(link_up[0]), .right_link_up(link_up[1]),
        .pair_open(pair_open), .pair_open_view(pair_open_view), .pair_formed(pair_formed),
        .pair_skew(unused_pair_skew), .pair_failed(pair_failed),
        .bridge_drop(bridge_drop), .bridge_drop_reason(bridge_drop_reason),
        .drop_valid(drop_valid), .drop_reason(drop_reason),
        .drop_skew_count(drop_skew_count), .drop_missing_count(drop_missing_count),
        .drop_no_buffer_count(drop_no_buffer_count), .drop_core_busy_count(drop_core_busy_count),
        .drop_overflow_count(drop_overflow_count), .drop_link_count(drop_link_count),
        .drop_abort_count(drop_abort_count), .window_late(window_late));

    // Core events

    wire       done_pulse;
    wire       release_pulse;
    wire       done_link_up;
    wire       release_link_up;
    wire       core_done_ready;
    wire       core_release_ready;

    event_sync done_sync (
        .src_clk(clk_core), .src_rst_n(rst_core_n), .src_pulse(core_pair_done), .src_ready(core_done_ready),
        .dst_clk(clk), .dst_rst_n(rst_n), .dst_pulse(done_pulse), .dst_ready(done_link_up));

    event_sync release_sync (
        .src_clk(clk_core), .src_rst_n(rst_core_n), .src_pulse(core_buffer_release), .src_ready(core_release_ready),
        .dst_clk(clk), .dst_rst_n(rst_n), .dst_pulse(release_pulse), .dst_ready(release_link_up));

    assign core_link_up = core_done_ready && core_release_ready;

    // Register the link state once more, as one more synchronizer stage, to
    // keep the link decode off the buffer table
    reg core_up;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            core_up <= 1'b0;
        else
            core_up <= done_link_up && release_link_up;

    // Buffer table and pair state

    localparam [1:0] P_NONE   = 2'd0;
    localparam [1:0] P_OPEN   = 2'd1;
    localparam [1:0] P_PAIRED = 2'd2;

    localparam [1:0] SLOT_NONE   = 2'd0;
    localparam [1:0] SLOT_BUFFER = 2'd1;
    localparam [1:0] SLOT_EMPTY  = 2'd2;

    // Bit 1 of a view state is set once the view has started its frame, and
    // bit 0 while it writes, so each test is a single flop (2'b01 is never used)
    localparam [1:0] V_IDLE  = 2'b00;
    localparam [1:0] V_WRITE = 2'b11;
    localparam [1:0] V_DONE  = 2'b10;

    // The table in the encoding of the specification, read by the unit testbench
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [2:0]  buffer_state [0:2];
    /* verilator lint_on UNUSEDSIGNAL */

    // Bits of the one-hot buffer states
    localparam S_FREE = 0, S_FILL = 1, S_FILL_READ = 2, S_FULL = 3, S_READ = 4, S_HELD = 5;
    reg  [5:0]  buffer_onehot [0:2];
    reg  [1:0]  pair_phase;
    // P_PAIRED is the only phase with bit 1 set, and 2'd3 is never used
    wire        pair_live   = pair_phase != P_NONE;
    wire        pair_paired = pair_phase[1];
    reg  [1:0]  write_buffer;
    reg  [1:0]  view_take;
    reg  [1:0]  view_state [0:1];
    wire [1:0]  view_started = {view_state[1][1], view_state[0][1]};
    wire [1:0]  view_writing = {view_state[1][0], view_state[0][0]};
    wire [1:0]  view_done    = view_started & ~view_writing;
    reg  [1:0]  pending;
    reg  [1:0]  pending_buffer;
    reg  [1:0]  replay_slot;
    reg  [1:0]  replay_buffer;
    reg         replay_lost;
    reg         replay_abort;
    reg         held_valid;
    reg         done_seen;
    reg         release_seen;
    reg  [11:0] pair_sequence;

    // Buffer roles as one-hot vectors
    // The roles (the buffer being written and the waiting, presented and
    // held buffer) are kept in registers of their own, set with the slots
    // that they decode (below), so that the table reads them from flops. The
    // unit testbench compares them with the slots in every clock. Whether no
    // pair waits is kept the same way.
    reg  [2:0] in_free;
    reg  [2:0] write_role;
    reg  [2:0] pending_role;
    reg  [2:0] replay_role;
    reg  [2:0] held_role;
    reg        pending_none;

    always @(*) begin : free_flags
        integer b;
        for (b = 0; b < 3; b = b + 1) begin
            in_free[b] = buffer_onehot[b][S_FREE];
        end
    end

    // States of the buffers being written and replayed, kept in flags of their own
    reg  write_fill;
    reg  write_fill_read;
    reg  replay_fill_read;

    wire [1:0] free_buffer = in_free[0] ? 2'd0 : in_free[1] ? 2'd1 : 2'd2;
    wire       free_exists = in_free != 3'b000;

    // Count pairs formed in a buffer
    // The event is registered and counted a clock later, to keep the buffer
    // table off the enable of the 32-bit count.
    wire pair_taken = pair_formed && ((pair_open && free_exists) || (!pair_open && pair_phase == P_OPEN));
    reg  pair_taken_q;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pair_taken_q <= 1'b0;
            pairs_taken  <= 32'd0;
        end else begin
            pair_taken_q <= pair_taken;
            if (pair_taken_q && pairs_taken != 32'hFFFFFFFF)
                pairs_taken <= pairs_taken + 1'b1;
        end

    // Frame size per buffer
    // Copy the size when a pair opens in the buffer, so that a write of the
    // settings takes effect with the next pair and the write and replay of a
    // pair always use the same size.
    reg [10:0] buffer_width [0:2];
    reg [10:0] buffer_height [0:2];
    // The write side keeps the figures of the width that its position
    // flags compare against: any pixel, a single pixel, and the index of the
    // pixel before the last.
    reg        width_open;
    reg        width_single;
    reg [10:0] width_before_last;

    always @(posedge clk or negedge rst_n) begin : buffer_geometry
        integer b;
        if (!rst_n) begin
            width_open        <= 1'b0;
            width_single      <= 1'b0;
            width_before_last <= 11'd0;
            for (b = 0; b < 3; b = b + 1) begin
                buffer_width[b]  <= 11'd0;
                buffer_height[b] <= 11'd0;
            end
        end else if (pair_open && free_exists) begin
            width_open                 <= cfg_width != 11'd0;
            width_single               <= cfg_width == 11'd1;
            width_before_last          <= cfg_width - 11'd2;
            buffer_width[free_buffer]  <= cfg_width;
            buffer_height[free_buffer] <= cfg_height;
        end
    end

    // Drop requests collected for frame_pair, one reason per clock
    reg  [7:2] drop_flags;
    reg  [7:2] drop_set;

    // Write side per view

    reg  [1:0]  write_overflow;
    reg  [10:0] lines_written [0:1];

    // Replay engine
    localparam [2:0] R_IDLE  = 3'd0;
    localparam [2:0] R_START = 3'd1;
    localparam [2:0] R_WAIT  = 3'd2;
    localparam [2:0] R_MARK  = 3'd3;
    localparam [2:0] R_DATA  = 3'd4;
    localparam [2:0] R_END   = 3'd5;

    reg  [2:0]  replay_state;
    reg  [10:0] replay_line;
    wire        markers_ready = replay_left_ready && replay_right_ready;
    wire        line_pushed;
    wire        reads_idle;

    // Present the waiting pair first, so pairs reach the core in order
    // The readiness of the replay side is registered, and a pair is presented
    // a clock later. While the replay side is idle only a presentation or the
    // core link can end the readiness, so the link is checked again and the
    // register is cleared when a pair is presented. The readiness and that
    // check share one flop, which takes the value that the registered link
    // state takes in the clock of the presentation. The pair being written is
    // not presented in the clock of its drop or completion, which would leave
    // its buffer in FILL_READ with no pair behind it.
    wire pair_done_now;
    reg  present_go;
    wire can_present         = replay_state == R_IDLE && replay_slot == SLOT_NONE && core_up &&
                               done_seen && release_seen && reads_idle;
    wire present_pending     = present_go && !pending_none;
    wire writing_presentable = present_go && pending_none && pair_paired && write_fill;
    wire present_writing     = writing_presentable && !pair_done_now;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            present_go <= 1'b0;
        else
            present_go <= can_present && !present_pending && !present_writing &&
                          done_link_up && release_link_up;

    // Take completion from a flag registered a clock after both views are
    // done. The flag is still set in the clock after completion, when
    // pair_phase has already left P_PAIRED.
    reg  views_done;
    wire pair_complete = pair_paired && views_done;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            views_done <= 1'b0;
        else
            views_done <= view_done[0] && view_done[1];

    // A view lost or ended by an error drops the pair. Whether any sensor
    // went down or any view took an error, and either of the two, are kept in
    // flags set in the clock of the pulses, so that the drop is two LUTs from
    // flops.
    wire view_lost     = pair_live && lost_any;
    wire view_error    = pair_live && error_any;

    // A formed pair whose view has not started by the next frame sync is
    // dropped, so that it never takes the frame of a later period
    wire view_stale    = frame_tick && pair_paired &&
                         !(view_started[0] && view_started[1]);
    wire drop_pair     = pair_failed || (pair_live && view_fault) || view_stale;
    assign pair_done_now = drop_pair || views_done;
    wire core_lost     = !core_up && (replay_slot != SLOT_NONE || held_valid || !done_seen || !release_seen);
    // A presented pair is open until its pair done is seen. Until its start
    // of pair is pushed, done_seen still belongs to the pair before.
    wire presented_open = !replay_lost && !replay_abort &&
                          (!done_seen || (replay_slot == SLOT_BUFFER &&
                                          (replay_state == R_IDLE || replay_state == R_START)));
    // Where the loss of the core port acts on the presented or held buffer,
    // the port state alone is enough, because either buffer makes the core
    // busy. This keeps the wide busy test out of the table and the views.
    wire core_down     = !core_up;
    wire sequence_push = replay_state == R_START && markers_ready;
    wire end_push      = replay_state == R_END && markers_ready;

    // Next state of each buffer
    // The table keeps each buffer's state one-hot, and each state moves only
    // on the events of the roles that a buffer in that state has: the buffer
    // being written (FILL, FILL_READ), the waiting one (FULL), the presented
    // one (FILL_READ, READ) and the held one (HELD). Within a state the events
    // keep the priority of the pair state updates below. The unit testbench
    // checks in every clock that each role is held by exactly the buffers in
    // its states. The presentation of the pair being written is taken without
    // its drop and completion terms, which come first in its state anyway.
    reg  [5:0] buffer_next [0:2];
    reg  [2:0] open_here;
    wire       drop_taken = drop_pair && !pair_open;

    always @(*) begin : buffer_table
        integer b;
        open_here[0] = pair_open && in_free[0];
        open_here[1] = pair_open && !in_free[0] && in_free[1];
        open_here[2] = pair_open && !in_free[0] && !in_free[1] && in_free[2];
        for (b = 0; b < 3; b = b + 1) begin
            buffer_next[b] = 6'd0;
            if (buffer_onehot[b][S_FREE])
                buffer_next[b][open_here[b] ? S_FILL : S_FREE] = 1'b1;
            if (buffer_onehot[b][S_FILL]) begin
                if (write_role[b] && drop_taken)
                    buffer_next[b][S_FREE] = 1'b1;
                else if (write_role[b] && pair_complete)
                    buffer_next[b][write_fill_read ? S_READ : S_FULL] = 1'b1;
                else if (write_role[b] && writing_presentable)
                    buffer_next[b][S_FILL_READ] = 1'b1;
                else
                    buffer_next[b][S_FILL] = 1'b1;
            end
            if (buffer_onehot[b][S_FILL_READ]) begin
                if (replay_role[b] && core_down)
                    buffer_next[b][S_FREE] = 1'b1;
                else if (replay_role[b] && end_push)
                    buffer_next[b][S_HELD] = 1'b1;
                else if (write_role[b] && drop_taken)
                    buffer_next[b][S_READ] = 1'b1;
                else if (write_role[b] && pair_complete)
                    buffer_next[b][write_fill_read ? S_READ : S_FULL] = 1'b1;
                else
                    buffer_next[b][S_FILL_READ] = 1'b1;
            end
            if (buffer_onehot[b][S_FULL]) begin
                if (pending_role[b] && present_pending)
                    buffer_next[b][S_READ] = 1'b1;
                else if (pending_role[b] && (empty_tick ||
                                             (pair_complete && !drop_taken && !write_fill_read)))
                    buffer_next[b][S_FREE] = 1'b1;
                else
                    buffer_next[b][S_FULL] = 1'b1;
            end
            if (buffer_onehot[b][S_READ]) begin
                if (replay_role[b] && core_down)
                    buffer_next[b][S_FREE] = 1'b1;
                else if (replay_role[b] && end_push)
                    buffer_next[b][S_HELD] = 1'b1;
                else
                    buffer_next[b][S_READ] = 1'b1;
            end
            if (buffer_onehot[b][S_HELD])
                buffer_next[b][(held_role[b] && (core_down || release_pulse)) ? S_FREE : S_HELD] = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin : buffer_update
        integer b;
        if (!rst_n)
            for (b = 0; b < 3; b = b + 1)
                buffer_onehot[b] <= 6'd1 << S_FREE;
        else
            for (b = 0; b < 3; b = b + 1)
                buffer_onehot[b] <= buffer_next[b];
    end

    always @(*) begin : buffer_codes
        integer b;
        for (b = 0; b < 3; b = b + 1)
            buffer_state[b] = buffer_onehot[b][S_FILL]      ? B_FILL :
                              buffer_onehot[b][S_FILL_READ] ? B_FILL_READ :
                              buffer_onehot[b][S_FULL]      ? B_FULL :
                              buffer_onehot[b][S_READ]      ? B_READ :
                              buffer_onehot[b][S_HELD]      ? B_HELD : B_FREE;
    end

    // Follow the buffer being written through the same events as the table
    // A buffer in FILL is never the waiting, presented or held one, and a
    // buffer in FILL_READ is already read when its end-of-pair entry is
    // pushed, so only the events below reach these flags. The unit
    // testbench compares every flag with the table in every clock.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_fill      <= 1'b0;
            write_fill_read <= 1'b0;
        end else if (pair_open && free_exists) begin
            write_fill      <= 1'b1;
            write_fill_read <= 1'b0;
        end else begin
            if ((drop_pair && !pair_open) || pair_complete || writing_presentable)
                write_fill <= 1'b0;
            if (present_writing)
                write_fill_read <= 1'b1;
            else if ((drop_pair && !pair_open) || pair_complete || (core_down && replay_fill_read))
                write_fill_read <= 1'b0;
        end

    // Roles, following the slot updates of the pair state below
    wire complete_taken = pair_complete && !(drop_pair && !pair_open) && !write_fill_read;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_role   <= 3'b001;
            pending_role <= 3'b000;
            replay_role  <= 3'b000;
            held_role    <= 3'b000;
            pending_none <= 1'b1;
        end else begin
            if (pair_open && free_exists)
                write_role <= {free_buffer == 2'd2, free_buffer == 2'd1, free_buffer == 2'd0};

            if (empty_tick)
                pending_role <= 3'b000;
            else if (complete_taken)
                pending_role <= write_role;
            else if (present_pending)
                pending_role <= 3'b000;
            pending_none <= !empty_tick && !complete_taken && (present_pending || pending_none);

            if (core_down || end_push)
                replay_role <= 3'b000;
            else if (present_pending)
                replay_role <= pending_role;
            else if (present_writing)
                replay_role <= write_role;

            if (core_down || (release_pulse && held_valid))
                held_role <= 3'b000;
            else if (end_push && replay_slot == SLOT_BUFFER)
                held_role <= replay_role;
        end

    // Only the pair being written can be in FILL_READ, so a drop or completion
    // of that pair ends the flag of the replayed buffer
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            replay_fill_read <= 1'b0;
        else if (core_down)
            replay_fill_read <= 1'b0;
        else if (present_writing)
            replay_fill_read <= 1'b1;
        else if (((drop_pair && !pair_open) || pair_complete) && write_fill_read)
            replay_fill_read <= 1'b0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pair_phase      <= P_NONE;
            write_buffer    <= 2'd0;
            view_take       <= 2'b00;
            pending         <= SLOT_NONE;
            pending_buffer  <= 2'd0;
            replay_slot     <= SLOT_NONE;
            replay_buffer   <= 2'd0;
            replay_lost     <= 1'b0;
            replay_abort    <= 1'b0;
            held_valid      <= 1'b0;
            done_seen       <= 1'b1;
            release_seen    <= 1'b1;
            pair_sequence   <= 12'd0;
            pair_cancel     <= 1'b0;
            protocol_errors <= 16'd0;
            drop_set        <= 6'd0;
        end else begin
            pair_cancel <= 1'b0;
            drop_set    <= 6'd0;

            // Open a pair at the first start of frame of a take period
            if (pair_open) begin
                if (free_exists) begin
                    write_buffer <= free_buffer;
                    pair_phase   <= pair_formed ? P_PAIRED : P_OPEN;
                    view_take    <= pair_formed ? 2'b11 : (pair_open_view ? 2'b10 : 2'b01);
                end else begin
                    drop_set[REASON_NO_BUFFER] <= 1'b1;
                    pair_cancel                <= 1'b1;
                end
            end else if (pair_formed && pair_phase == P_OPEN) begin
                pair_phase <= P_PAIRED;
                view_take  <= 2'b11;
            end

            // Hand the waiting pair over
            // A pair completed or formed in the same clock takes the slot
            // below, and only a pair that is not presented is dropped.
            if (present_pending)
                pending <= SLOT_NONE;

            // Drop the pair being written
            if (drop_pair && !pair_open) begin
                pair_phase <= P_NONE;
                view_take  <= 2'b00;
                if (!pair_failed)
                    pair_cancel <= 1'b1;
                if (write_fill) begin
                    if ((view_lost || view_stale) && !pair_failed)
                        drop_set[REASON_MISSING] <= 1'b1;
                    else if (view_error && !pair_failed)
                        drop_set[write_overflow != 2'b00 ? REASON_OVERFLOW : REASON_LINK] <= 1'b1;
                end else if (write_fill_read) begin
                    replay_abort           <= 1'b1;
                    drop_set[REASON_ABORT] <= 1'b1;
                end
            end else if (pair_complete) begin
                // A completed pair replaces an older waiting one
                pair_phase <= P_NONE;
                view_take  <= 2'b00;
                if (!write_fill_read) begin
                    pending        <= SLOT_BUFFER;
                    pending_buffer <= write_buffer;
                    if (pending != SLOT_NONE && !present_go)
                        drop_set[REASON_CORE_BUSY] <= 1'b1;
                end
            end

            // Empty pairs while one sensor is up
            if (empty_tick) begin
                if (pending != SLOT_NONE && !present_go)
                    drop_set[REASON_CORE_BUSY] <= 1'b1;
                pending <= SLOT_EMPTY;
            end

            // Present a pair
            if (present_pending) begin
                replay_slot   <= pending;
                replay_buffer <= pending_buffer;
                replay_lost   <= pending == SLOT_EMPTY;
                replay_abort  <= 1'b0;
            end else if (present_writing) begin
                replay_slot   <= SLOT_BUFFER;
                replay_buffer <= write_buffer;
                replay_lost   <= 1'b0;
                replay_abort  <= 1'b0;
            end

            if (sequence_push) begin
                done_seen     <= 1'b0;
                release_seen  <= 1'b0;
                pair_sequence <= pair_sequence + 1'b1;
            end

            // End of the presented pair
            if (end_push) begin
                replay_slot <= SLOT_NONE;
                if (replay_slot == SLOT_BUFFER)
                    held_valid <= 1'b1;
            end

            // Toggles from the core, in either order
            if (done_pulse) begin
                if (done_seen)
                    protocol_errors <= protocol_errors + 1'b1;
                done_seen <= 1'b1;
            end
            if (release_pulse) begin
                if (release_seen)
                    protocol_errors <= protocol_errors + 1'b1;
                release_seen <= 1'b1;
                if (held_valid)
                    held_valid <= 1'b0;
            end

            // Reclaim the core's pair when the core port goes down
            if (core_lost) begin
                done_seen    <= 1'b1;
                release_seen <= 1'b1;
                replay_slot  <= SLOT_NONE;
                held_valid   <= 1'b0;
                // Count also a pair whose lines are all replayed but whose
                // pair done is not yet seen, because the core loses it
                if ((replay_slot == SLOT_BUFFER && !replay_abort) || presented_open)
                    drop_set[REASON_ABORT] <= 1'b1;
                if (replay_slot == SLOT_BUFFER) begin
                    if (replay_fill_read) begin
                        pair_phase <= P_NONE;
                        view_take  <= 2'b00;
                    end
                end
            end
        end

    // Report no pair in the bridge
    // Every hand-over between the pair being written, the waiting pair, the
    // presented pair and the held buffer happens in one clock, so the flag
    // never shows idle between two of them.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            bridge_idle <= 1'b1;
        else
            bridge_idle <= pair_phase == P_NONE && pending == SLOT_NONE && replay_slot == SLOT_NONE &&
                           !held_valid;

    // Count the pairs that a reset of this domain would lose
    // A pair in FILL_READ is counted as the presented pair, and a window
    // that missed the skew limit holds a pair whose drop is not yet counted.
    assign pairs_held = {2'b00, write_fill} + {2'b00, pending == SLOT_BUFFER} + {2'b00, presented_open} +
                        {2'b00, window_late};

    // Hand drop reasons to frame_pair one at a time
    wire [7:2] drop_waiting = drop_flags | drop_set;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            drop_flags         <= 6'd0;
            bridge_drop        <= 1'b0;
            bridge_drop_reason <= 3'd0;
        end else begin
            bridge_drop <= drop_waiting != 6'd0;
            if (drop_waiting[2]) begin
                bridge_drop_reason <= 3'd2;
                drop_flags         <= drop_waiting & 6'b111110;
            end else if (drop_waiting[3]) begin
                bridge_drop_reason <= 3'd3;
                drop_flags         <= drop_waiting & 6'b111101;
            end else if (drop_waiting[4]) begin
                bridge_drop_reason <= 3'd4;
                drop_flags         <= drop_waiting & 6'b111011;
            end else if (drop_waiting[5]) begin
                bridge_drop_reason <= 3'd5;
                drop_flags         <= drop_waiting & 6'b110111;
            end else if (drop_waiting[6]) begin
                bridge_drop_reason <= 3'd6;
                drop_flags         <= drop_waiting & 6'b101111;
            end else begin
                bridge_drop_reason <= 3'd7;
                drop_flags         <= 6'd0;
            end
        end

    // Write side

    // Each view stages one burst in its own half of a shared RAM. A view
    // writes a packed word only in its own clock parity, so the two views
    // never meet on the write port.
    reg         slot;
    reg  [13:0] head [0:1];
    reg  [1:0]  head_valid;
    reg  [1:0]  head_sof;
    reg  [13:0] spare [0:1];
    reg  [1:0]  spare_valid;
    reg  [1:0]  spare_sof;
    reg  [13:0] fifo_entry [0:1];
    reg  [1:0]  consume;
    reg  [1:0]  sof_pending;
    reg  [10:0] write_line [0:1];
    reg  [10:0] write_x [0:1];
    reg  [1:0]  x_open;
    reg  [1:0]  x_last;
    reg  [1:0]  write_burst [0:1];
    reg  [8:0]  staged_words [0:1];
    reg  [1:0]  staged_zero;
    reg  [11:0] low_pixel [0:1];
    reg  [1:0]  eof_seen;
    reg  [1:0]  stage_busy;
    reg  [11:0] sof_wait [0:1];
    reg  [1:0]  sof_expired;
    reg  [1:0]  request_valid;
    reg  [15:0] request_block [0:1];
    reg  [4:0]  request_len [0:1];
    reg  [10:0] request_lines [0:1];
    reg  [1:0]  request_last;
    reg  [8:0]  pull_count [0:1];
    reg  [8:0]  pull_total [0:1];
    reg  [1:0]  pull_last;
    reg  [8:0]  pull_due [0:1];
    reg  [1:0]  ram_write;
    reg  [8:0]  ram_write_addr;
    reg  [31:0] ram_write_data;

    wire [1:0]  acks  = {view1_ack, view0_ack};
    wire [1:0]  pulls = {view1_pull, view0_pull};
    wire [1:0]  entry_valid = {right_entry_valid, left_entry_valid};

    // Input queue per view

    // Entries enter a head and a spare register. The FIFO is popped whenever
    // the spare is free, so the pop never waits for the decisions below, and
    // the head still takes one entry per clock while they consume.
    wire [1:0] pop = entry_valid & ~spare_valid;

    always @(*) begin
        fifo_entry[0] = left_entry;
        fifo_entry[1] = right_entry;
    end

    assign left_entry_pop  = pop[0];
    assign right_entry_pop = pop[1];

    function start_of_frame;
        input [1:0]  kind;
        input [10:0] line;
        start_of_frame = kind == KIND_LINE && line == 11'd0;
    endfunction

    always @(posedge clk or negedge rst_n) begin : queue_fill
        integer v;
        if (!rst_n) begin
            head_valid  <= 2'b00;
            spare_valid <= 2'b00;
        end else begin
            for (v = 0; v < 2; v = v + 1)
                if (spare_valid[v]) begin
                    if (consume[v])
                        spare_valid[v] <= 1'b0;
                end else if (head_valid[v] && !consume[v]) begin
                    spare_valid[v] <= pop[v];
                end else begin
                    head_valid[v] <= pop[v];
                end
        end
    end

    // Load the spare whenever it is free, so only the head waits for the decision
    always @(posedge clk) begin : queue_load
        integer v;
        for (v = 0; v < 2; v = v + 1) begin
            if (!spare_valid[v]) begin
                spare[v]     <= fifo_entry[v];
                spare_sof[v] <= start_of_frame(fifo_entry[v][13:12], fifo_entry[v][10:0]);
            end
            if (!head_valid[v] || consume[v]) begin
                head[v]     <= spare_valid[v] ? spare[v] : fifo_entry[v];
                head_sof[v] <= spare_valid[v] ? spare_sof[v]
                                              : start_of_frame(fifo_entry[v][13:12], fifo_entry[v][10:0]);
            end
        end
    end

    // Decide what each view takes from its queue this clock
    reg [1:0] take_sof;
    reg [1:0] take_pixel;
    reg [1:0] take_line;
    reg [1:0] take_eof;
    reg [1:0] take_error;
    reg [1:0] word_done;
    reg [1:0] marker_flush;

    always @(*) begin : take_decision
        integer v;
        for (v = 0; v < 2; v = v + 1) begin
            take_sof[v]   = 1'b0;
            take_pixel[v] = 1'b0;
            take_line[v]  = 1'b0;
            take_eof[v]   = 1'b0;
            take_error[v] = 1'b0;
            word_done[v]  = 1'b0;
            marker_flush[v] = 1'b0;
            if (head_valid[v]) begin
                if (head_sof[v]) begin
                    // A start of frame waits for its pulse, or is discarded
                    // when none comes within two lines
                    take_sof[v] = (sof_pending[v] || sof_expired[v]) &&
                                  (!view_writing[v] || (!stage_busy[v] && !request_valid[v]));
                end else if (view_writing[v]) begin
                    case (head[v][13:12])
                        KIND_PIXEL:
                            if (!stage_busy[v] && x_open[v]) begin
                                take_pixel[v] = !write_x[v][0] || slot == v[0];
                                word_done[v]  = write_x[v][0] && slot == v[0];
                            end
                        KIND_LINE: begin
                            take_line[v]    = !stage_busy[v] && staged_zero[v];
                            marker_flush[v] = !stage_busy[v] && !staged_zero[v];
                        end
                        KIND_EOF: begin
                            take_eof[v]     = !stage_busy[v] && staged_zero[v];
                            marker_flush[v] = !stage_busy[v] && !staged_zero[v];
                        end
                        default:
                            take_error[v] = 1'b1;
                    endcase
                end
            end
        end
    end

    // Flags of the drop causes: a sensor went down, a view took an error
    // entry or a new frame inside a frame being written (a link error)
    reg [1:0] error_event;

    always @(*) begin : error_flags
        integer v;
        for (v = 0; v < 2; v = v + 1)
            error_event[v] = take_error[v] || (take_sof[v] && view_writing[v]);
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            lost_any   <= 1'b0;
            error_any  <= 1'b0;
            view_fault <= 1'b0;
        end else begin
            lost_any   <= goes_down != 2'b00;
            error_any  <= error_event != 2'b00;
            view_fault <= goes_down != 2'b00 || error_event != 2'b00;
        end

    // Whether the head leaves the queue this clock
    // This is the OR of the decisions above, together with the entries that
    // are discarded (pixels past the line and anything outside a written
    // frame). It is written flat, because the queue control needs it
    // earliest and the nested form maps to twice the depth.
    always @(*) begin : consume_flags
        integer v;
        for (v = 0; v < 2; v = v + 1)
            consume[v] = head_valid[v] &&
                         (head_sof[v] ? (sof_pending[v] || sof_expired[v]) &&
                                        (!view_writing[v] || (!stage_busy[v] && !request_valid[v])) :
                          !view_writing[v] || head[v][13:12] == 2'b11 ||
                          (head[v][13:12] == KIND_PIXEL ? !x_open[v] || (!stage_busy[v] && (!write_x[v][0] || slot == v[0]))
                                                        : !stage_busy[v] && staged_zero[v]));
    end

    // Commands of eight words for the staged words, counting the word
    // written in this clock
    // The increment is formed from the registered count alone and the word
    // decision only selects it, to keep the decision off the carry chain.
    reg [5:0] burst_commands [0:1];
    reg [5:0] commands_up [0:1];

    always @(*) begin : command_count
        integer v;
        for (v = 0; v < 2; v = v + 1) begin
            commands_up[v]    = staged_words[v][8:3] + 6'd1;
            burst_commands[v] = (word_done[v] || staged_words[v][2:0] != 3'd0) ? commands_up[v]
                                                                               : staged_words[v][8:3];
        end
    end

    always @(*) begin
        ram_write      = word_done;
        ram_write_addr = word_done[1] ? {1'b1, staged_words[1][7:0]} : {1'b0, staged_words[0][7:0]};
        ram_write_data = word_done[1] ? {4'd0, head[1][11:0], 4'd0, low_pixel[1]}
                                      : {4'd0, head[0][11:0], 4'd0, low_pixel[0]};
    end

    wire [31:0] stage_word;
    wire [8:0]  pull_address = pulls[1] ? {1'b1, pull_count[1][7:0]} : {1'b0, pull_count[0][7:0]};

    lib_ram_1r1w #(.WIDTH(32), .DEPTH(512), .ADDR_WIDTH(9)) write_stage (
        .wr_clk(clk), .wr_en(ram_write != 2'b00), .wr_addr(ram_write_addr), .wr_data(ram_write_data),
        .rd_clk(clk), .rd_en(pulls != 2'b00), .rd_addr(pull_address), .rd_data(stage_word));

    assign view0_word = stage_word;
    assign view1_word = stage_word;

    // Buffer base in blocks of 1,024, 10,240 per buffer and 5,120 per view
    // Written as a table, because yosys maps the product onto a DSP block
    // whose delay does not fit the clock.
    function [5:0] buffer_base;
        input [1:0] buffer;
        input       view;
        case ({buffer, view})
            3'b001:  buffer_base = 6'd5;
            3'b010:  buffer_base = 6'd10;
            3'b011:  buffer_base = 6'd15;
            3'b100:  buffer_base = 6'd20;
            3'b101:  buffer_base = 6'd25;
            default: buffer_base = 6'd0;
        endcase
    endfunction

    function [15:0] view_block;
        input [1:0]  buffer;
        input        view;
        input [10:0] line;
        input [1:0]  burst;
        view_block = {buffer_base(buffer, view), 10'd0} + {3'd0, line, burst};
    endfunction

    // Take a frame end with the start-of-frame flags last
    // The pending flag of a start of frame follows the link of the sync
    // crossing, and once it met the frame end's head terms in the take
    // decision it reached the flag through four LUT levels. The head terms
    // of a start of frame are formed apart and the two flags enter last.
    (* keep *) wire [1:0] sof_ready = head_valid & head_sof & (~view_writing | (~stage_busy & ~request_valid));
    wire [1:0]            eof_clear = sof_ready & (sof_pending | sof_expired);

    // A pulse counts as seen only after the pairing has acted on it, three
    // clocks later, so the start-of-frame entry is never taken first
    reg  [1:0] sof_delay_1;
    reg  [1:0] sof_delay_2;
    reg  [1:0] sof_delayed;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sof_delay_1 <= 2'b00;
            sof_delay_2 <= 2'b00;
            sof_delayed <= 2'b00;
        end else begin
            sof_delay_1 <= {sof_right, sof_left};
            sof_delay_2 <= sof_delay_1;
            sof_delayed <= sof_delay_2;
        end

    always @(posedge clk or negedge rst_n) begin : write_side
        integer v;
        if (!rst_n) begin
            slot           <= 1'b0;
            sof_pending    <= 2'b00;
            eof_seen       <= 2'b00;
            write_overflow <= 2'b00;
            stage_busy     <= 2'b00;
            request_valid  <= 2'b00;
            request_last   <= 2'b00;
            x_open         <= 2'b11;
            staged_zero    <= 2'b11;
            x_last         <= 2'b00;
            sof_expired    <= 2'b00;
            for (v = 0; v < 2; v = v + 1) begin
                view_state[v]    <= V_IDLE;
                sof_wait[v]      <= 12'd0;
                lines_written[v] <= 11'd0;
                write_line[v]    <= 11'd0;
                write_x[v]       <= 11'd0;
                write_burst[v]   <= 2'd0;
                staged_words[v]  <= 9'd0;
                low_pixel[v]     <= 12'd0;
                request_block[v] <= 16'd0;
                request_len[v]   <= 5'd0;
                request_lines[v] <= 11'd0;
                pull_count[v]    <= 9'd0;
                pull_total[v]    <= 9'd0;
                pull_last[v]     <= 1'b0;
                pull_due[v]      <= 9'd0;
            end
        end else begin
            slot        <= ~slot;

            for (v = 0; v < 2; v = v + 1) begin
                // Pulses and frames
                if (sof_delayed[v])
                    sof_pending[v] <= 1'b1;
                else if (take_sof[v] || !link_up[v])
                    sof_pending[v] <= 1'b0;

                if (head_valid[v] && head_sof[v] && !sof_pending[v] && !sof_expired[v]) begin
                    sof_wait[v]    <= sof_wait[v] + 1'b1;
                    sof_expired[v] <= sof_wait[v] == 12'hffe;
                end else if (!(head_valid[v] && head_sof[v])) begin
                    sof_wait[v]    <= 12'd0;
                    sof_expired[v] <= 1'b0;
                end

                if (take_sof[v]) begin
                    write_line[v]   <= 11'd0;
                    write_x[v]      <= 11'd0;
                    x_open[v]       <= width_open;
                    x_last[v]       <= width_single;
                    write_burst[v]  <= 2'd0;
                    staged_words[v] <= 9'd0;
                    staged_zero[v]  <= 1'b1;
                    if (view_take[v] && pair_live && !view_started[v] && sof_pending[v]) begin
                        view_state[v] <= V_WRITE;
                    end else begin
                        view_state[v] <= V_IDLE;
                    end
                end

                // Pack pixels
                // The position flags are kept a clock ahead from the
                // registered count, to keep the comparisons out of the take
                // decision.
                if (take_pixel[v]) begin
                    write_x[v] <= write_x[v] + 1'b1;
                    // A pixel is taken only while x_open, so the next one
                    // exists unless this one is the last, and it is the last
                    // when this one is the pixel before it. A width of 0 or
                    // 1 never gets here with write_x equal to W - 2.
                    x_open[v]  <= !x_last[v];
                    x_last[v]  <= write_x[v] == width_before_last;
                    if (!write_x[v][0])
                        low_pixel[v] <= head[v][11:0];
                end
                if (word_done[v]) begin
                    staged_words[v] <= staged_words[v] + 1'b1;
                    staged_zero[v]  <= 1'b0;
                end

                // Line and frame markers
                if (take_line[v]) begin
                    write_line[v]  <= head[v][10:0];
                    write_x[v]     <= 11'd0;
                    x_open[v]      <= width_open;
                    x_last[v]      <= width_single;
                    write_burst[v] <= 2'd0;
                end
                if (take_eof[v] || eof_clear[v])
                    eof_seen[v] <= take_eof[v];
                if (take_error[v])
                    write_overflow[v] <= head[v][11:0] == ERROR_OVERFLOW;

                // Request a burst when it is full, the line is complete or a
                // marker ends a short line
                if (view_writing[v] && !stage_busy[v] &&
                    ((word_done[v] && (staged_words[v] == 9'd255 || x_last[v])) ||
                     marker_flush[v])) begin
                    stage_busy[v]    <= 1'b1;
                    request_valid[v] <= 1'b1;
                    request_block[v] <= view_block(write_buffer, v[0], write_line[v], write_burst[v]);
                    request_lines[v] <= write_line[v] + 1'b1;
                    request_last[v]  <= marker_flush[v] || x_last[v];
                    write_burst[v]   <= write_burst[v] + 1'b1;
                    request_len[v]   <= burst_commands[v][4:0];
                    pull_total[v]    <= {burst_commands[v], 3'b000};
                end

                // Burst taken by the controller, lines counted from the pair's opening
                if (acks[v]) begin
                    request_valid[v] <= 1'b0;
                    pull_count[v]    <= 9'd0;
                    pull_last[v]     <= pull_total[v] == 9'd1;
                    pull_due[v]      <= pull_total[v] - 9'd2;
                end
                if (pair_open)
                    lines_written[v] <= 11'd0;
                else if (acks[v] && request_last[v] && view_writing[v])
                    lines_written[v] <= request_lines[v];
                // Whether the next pull is the last is kept a clock ahead, from
                // the count of the pull before the last, taken at the acknowledge
                if (pulls[v]) begin
                    pull_count[v] <= pull_count[v] + 1'b1;
                    pull_last[v]  <= pull_count[v] == pull_due[v];
                    if (pull_last[v]) begin
                        stage_busy[v]   <= 1'b0;
                        staged_words[v] <= 9'd0;
                        staged_zero[v]  <= 1'b1;
                    end
                end

                // Frame written
                if (view_writing[v] && eof_seen[v] && !stage_busy[v] && !request_valid[v])
                    view_state[v] <= V_DONE;

                // Leave a dropped or finished pair
                if ((drop_pair || pair_complete || (core_down && replay_fill_read)) && view_started[v]) begin
                    view_state[v] <= V_IDLE;
                    if (!acks[v] && request_valid[v]) begin
                        request_valid[v] <= 1'b0;
                        stage_busy[v]    <= 1'b0;
                        staged_words[v]  <= 9'd0;
                        staged_zero[v]   <= 1'b1;
                    end
                end
            end
        end
    end

    assign view0_req   = request_valid[0];
    assign view1_req   = request_valid[1];
    assign view0_block = request_block[0];
    assign view1_block = request_block[1];
    assign view0_len   = request_len[0];
    assign view1_len   = request_len[1];

    // Replay side

    // Read bursts land in the view's half of a second RAM, and each view's
    // pusher moves two pixels per word into its replay FIFO. The read port
    // alternates between the views by clock parity.
    reg  [2:0]  burst_next [0:1];
    reg  [1:0]  stage_full;
    reg  [1:0]  stage_reading;
    reg  [1:0]  view_line_done;
    reg         request_on;
    reg         request_view;
    reg  [15:0] read_block;
    reg  [4:0]  read_len;
    reg  [1:0]  queue_count;
    reg         queue_view [0:1];
    reg  [8:0]  second_last;
    reg  [8:0]  head_left;
    reg         head_zero;
    reg  [8:0]  arrive_count;
    reg  [9:0]  push_total [0:1];
    // The count of the pixel before the last of a burst
    reg  [9:0]  push_due [0:1];
    reg  [1:0]  total_more;
    reg  [1:0]  total_one;

    // Line figures of the presented pair
    // Every burst of a line has 512 pixels except burst W / 512, which has
    // W mod 512. A line whose width is a multiple of 512 never reaches it.
    reg  [10:0] replay_height;
    reg  [2:0]  bursts_in_line;
    reg  [1:0]  tail_burst;
    reg  [9:0]  tail_pixels;
    reg  [9:0]  tail_due;
    reg  [4:0]  tail_len;
    reg  [15:0] line_block [0:1];
    reg  [1:0]  burst_left;
    reg  [1:0]  burst_tail;
    reg  [1:0]  left_after;
    reg  [1:0]  tail_after;
    reg         right_first;
    reg         tail_more;
    reg         tail_one;
    reg  [10:0] replay_width;
    reg         start_seen;

    // Derive the figures a clock after the start, from a registered copy of
    // the width, so the buffer lookup and the arithmetic take a clock each.
    // They are first used in the marker state, at least three clocks after
    // the start.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            replay_width   <= 11'd0;
            start_seen     <= 1'b0;
            replay_height  <= 11'd0;
            bursts_in_line <= 3'd0;
            tail_burst     <= 2'd0;
            tail_pixels    <= 10'd0;
            tail_due       <= 10'd0;
            tail_more      <= 1'b0;
            tail_one       <= 1'b0;
            tail_len       <= 5'd0;
            line_block[0]  <= 16'd0;
            line_block[1]  <= 16'd0;
        end else begin
            start_seen <= replay_state == R_START;
            if (replay_state == R_START) begin
                replay_width  <= buffer_width[replay_buffer];
                replay_height <= buffer_height[replay_buffer];
            end
            if (start_seen) begin
                bursts_in_line <= {1'b0, replay_width[10:9]} + (replay_width[8:0] != 9'd0 ? 3'd1 : 3'd0) - 1'b1;
                tail_burst     <= replay_width[10:9];
                tail_pixels    <= {1'b0, replay_width[8:0]};
                tail_due       <= {1'b0, replay_width[8:0]} - 10'd2;
                tail_more      <= replay_width[8:0] != 9'd0;
                tail_one       <= replay_width[8:0] == 9'd1;
                tail_len       <= replay_width[8:4] + (replay_width[3:0] != 4'd0 ? 5'd1 : 5'd0);
            end

            // Follow the line a clock behind, which is settled before the data state
            line_block[0] <= view_block(replay_buffer, 1'b0, replay_line, 2'd0);
            line_block[1] <= view_block(replay_buffer, 1'b1, replay_line, 2'd0);
        end

    assign reads_idle = queue_count == 2'd0 && !request_on;

    // Choose the next read: a view whose half is free and has bursts left
    wire [1:0] wants_read;
    assign wants_read[0] = replay_state == R_DATA && !view_line_done[0] && !stage_full[0] && !stage_reading[0] &&
                           burst_left[0];
    assign wants_read[1] = replay_state == R_DATA && !view_line_done[1] && !stage_full[1] && !stage_reading[1] &&
                           burst_left[1];
    // The burst comparisons are kept in flags a clock ahead, set whenever a
    // burst number changes: the view whose next burst is earlier, and
    // whether the burst after the next one is in the line and is the last.
    wire       pick_view   = wants_read[0] ? (wants_read[1] ? right_first : 1'b0) : 1'b1;
    wire       read_now    = !request_on && wants_read != 2'b00 && queue_count != 2'd2;
    wire [2:0] burst_after [0:1];
    wire [3:0] burst_later [0:1];
    assign burst_after[0] = burst_next[0] + 1'b1;
    assign burst_after[1] = burst_next[1] + 1'b1;
    assign burst_later[0] = {1'b0, burst_next[0]} + 4'd2;
    assign burst_later[1] = {1'b0, burst_next[1]} + 4'd2;

    // The last word of the oldest burst in flight arrives
    wire burst_end = replay_valid && head_zero;

    assign replay_req   = request_on;
    assign replay_block = read_block;
    assign replay_len   = read_len;

    // Pushers
    reg  [1:0]  have_word;
    reg  [1:0]  high_half;
    reg  [9:0]  pushed [0:1];
    reg  [1:0]  push_more;
    reg  [1:0]  push_final;
    reg  [8:0]  fetch_index [0:1];
    reg  [1:0]  fetch_more;
    reg  [1:0]  fetching;
    reg  [1:0]  next_valid;
    // Each view keeps its current word and the one fetched ahead in two
    // slots, and head_slot names the current one. A fetched word goes into a
    // slot straight from the RAM output, with no multiplexer in front.
    reg  [1:0]  head_slot;
    reg  [31:0] word_a [0:1];
    reg  [31:0] word_b [0:1];
    wire [31:0] word [0:1];
    assign word[0] = head_slot[0] ? word_b[0] : word_a[0];
    assign word[1] = head_slot[1] ? word_b[1] : word_a[1];
    wire [31:0] replay_stage_word;
    wire [1:0]  fifo_ready = {replay_right_ready, replay_left_ready};
    reg  [1:0]  push_pixel;
    reg  [1:0]  word_used;
    reg  [1:0]  fetch;

    always @(*) begin : fetch_decision
        integer v;
        for (v = 0; v < 2; v = v + 1) begin
            push_pixel[v] = replay_state == R_DATA && stage_full[v] && have_word[v] && fifo_ready[v] &&
                            push_more[v];
            word_used[v]  = push_pixel[v] && (high_half[v] || push_final[v]);
            fetch[v]      = replay_state == R_DATA && stage_full[v] && slot == v[0] && !fetching[v] &&
                            fetch_more[v] &&
                            ({1'b0, have_word[v]} + {1'b0, next_valid[v]} + {1'b0, fetching[v]} -
                             {1'b0, word_used[v]}) < 2'd2;
        end
    end

    // Read the half of the view in its slot in every data clock. A pusher
    // takes the word only in the clock after its own fetch, so the read port
    // needs neither the fetch decision nor a hold.
    lib_ram_1r1w #(.WIDTH(32), .DEPTH(512), .ADDR_WIDTH(9)) replay_stage (
        .wr_clk(clk), .wr_en(replay_valid), .wr_addr({queue_view[0], arrive_count[7:0]}), .wr_data(rd_word),
        .rd_clk(clk), .rd_en(replay_state == R_DATA && stage_full != 2'b00),
        .rd_addr(slot ? {1'b1, fetch_index[1][7:0]} : {1'b0, fetch_index[0][7:0]}),
        .rd_data(replay_stage_word));

    // The presented buffer is in READ exactly while a buffer is presented
    // and is not the one being written, which the flags give without the table
    wire write_finished = replay_slot == SLOT_BUFFER && !replay_fill_read;
    assign line_pushed = view_line_done == 2'b11;

    // Register the line checks and act on them from the second clock of a
    // wait, when they already see the line number of that wait
    // The line is ready when the pair is written, or when both views have
    // written past it into the buffer being replayed. The three parts are
    // registered apart, because the two line comparisons and the table
    // lookup do not fit one clock together.
    reg  read_done_q;
    reg  lines_ahead_q;
    reg  write_same_q;
    reg  last_line_q;
    reg  wait_settled;
    wire line_ready_q = read_done_q || (lines_ahead_q && write_same_q);

    always @(posedge clk or negedge rst_n) begin : replay_side
        integer v;
        if (!rst_n) begin
            replay_state      <= R_IDLE;
            replay_line       <= 11'd0;
            read_done_q       <= 1'b0;
            lines_ahead_q     <= 1'b0;
            write_same_q      <= 1'b0;
            last_line_q       <= 1'b0;
            wait_settled      <= 1'b0;
            replay_left_data  <= 16'd0;
            replay_left_push  <= 1'b0;
            replay_right_data <= 16'd0;
            replay_right_push <= 1'b0;
            request_on        <= 1'b0;
            request_view      <= 1'b0;
            read_block        <= 16'd0;
            read_len          <= 5'd0;
            queue_count       <= 2'd0;
            arrive_count      <= 9'd0;
            second_last       <= 9'd0;
            head_left         <= 9'd0;
            head_zero         <= 1'b0;
            total_more        <= 2'b00;
            total_one         <= 2'b00;
            left_after        <= 2'b00;
            tail_after        <= 2'b00;
            right_first       <= 1'b0;
            stage_full        <= 2'b00;
            stage_reading     <= 2'b00;
            view_line_done    <= 2'b00;
            have_word         <= 2'b00;
            head_slot         <= 2'b00;
            high_half         <= 2'b00;
            fetching          <= 2'b00;
            next_valid        <= 2'b00;
            push_more         <= 2'b00;
            push_final        <= 2'b00;
            fetch_more        <= 2'b00;
            for (v = 0; v < 2; v = v + 1) begin
                burst_next[v]  <= 3'd0;
                burst_left[v]  <= 1'b0;
                burst_tail[v]  <= 1'b0;
                queue_view[v]  <= 1'b0;
                push_total[v]  <= 10'd0;
                push_due[v]    <= 10'd0;
                word_a[v]      <= 32'd0;
                word_b[v]      <= 32'd0;
                pushed[v]      <= 10'd0;
                fetch_index[v] <= 9'd0;
            end
        end else begin
            replay_left_push  <= 1'b0;
            replay_right_push <= 1'b0;
            read_done_q       <= replay_slot == SLOT_BUFFER && write_finished;
            lines_ahead_q     <= lines_written[0] > replay_line && lines_written[1] > replay_line;
            write_same_q      <= replay_slot == SLOT_BUFFER && pair_phase == P_PAIRED && write_buffer == replay_buffer;
            last_line_q       <= replay_line == replay_height;
            wait_settled      <= replay_state == R_WAIT;

            case (replay_state)
                R_IDLE:
                    if (present_pending || present_writing)
                        replay_state <= R_START;

                R_START:
                    if (markers_ready) begin
                        replay_left_push  <= 1'b1;
                        replay_right_push <= 1'b1;
                        replay_left_data  <= {2'b10, replay_lost, replay_slot == SLOT_EMPTY, pair_sequence};
                        replay_right_data <= {2'b10, replay_lost, replay_slot == SLOT_EMPTY, pair_sequence};
                        replay_line       <= 11'd0;
                        replay_state      <= (replay_slot == SLOT_EMPTY) ? R_END : R_WAIT;
                    end

                R_WAIT:
                    if (replay_abort || (wait_settled && last_line_q && write_finished))
                        replay_state <= R_END;
                    else if (wait_settled && !last_line_q && line_ready_q)
                        replay_state <= R_MARK;

                R_MARK:
                    if (markers_ready) begin
                        replay_left_push  <= 1'b1;
                        replay_right_push <= 1'b1;
                        replay_left_data  <= {5'b01000, replay_line};
                        replay_right_data <= {5'b01000, replay_line};
                        view_line_done    <= 2'b00;
                        burst_next[0]     <= 3'd0;
                        burst_next[1]     <= 3'd0;
                        burst_left        <= 2'b11;
                        burst_tail[0]     <= tail_burst == 2'd0;
                        burst_tail[1]     <= tail_burst == 2'd0;
                        left_after        <= {2{bursts_in_line != 3'd0}};
                        tail_after        <= {2{tail_burst == 2'd1}};
                        right_first       <= 1'b0;
                        replay_state      <= R_DATA;
                    end

                R_DATA:
                    if (line_pushed) begin
                        replay_line  <= replay_line + 1'b1;
                        replay_state <= R_WAIT;
                    end

                default:
                    if (markers_ready) begin
                        replay_left_push  <= 1'b1;
                        replay_right_push <= 1'b1;
                        replay_left_data  <= {2'b11, 13'd0, replay_abort};
                        replay_right_data <= {2'b11, 13'd0, replay_abort};
                        replay_state      <= R_IDLE;
                    end
            endcase

            // Read requests, one at a time
            if (read_now) begin
                request_on   <= 1'b1;
                request_view <= pick_view;
                read_block   <= line_block[pick_view] | {14'd0, burst_next[pick_view][1:0]};
                read_len     <= burst_tail[pick_view] ? tail_len : 5'd0;
                right_first  <= pick_view ? burst_after[1] < burst_next[0]
                                          : burst_next[1] < burst_after[0];
                // Each view's figures are formed apart and the choice only
                // enables them
                for (v = 0; v < 2; v = v + 1)
                    if (pick_view == v[0]) begin
                        stage_reading[v] <= 1'b1;
                        push_total[v]    <= burst_tail[v] ? tail_pixels : 10'd512;
                        push_due[v]      <= burst_tail[v] ? tail_due : 10'd510;
                        total_more[v]    <= !burst_tail[v] || tail_more;
                        total_one[v]     <= burst_tail[v] && tail_one;
                        burst_next[v]    <= burst_after[v];
                        burst_left[v]    <= left_after[v];
                        burst_tail[v]    <= tail_after[v];
                        left_after[v]    <= burst_later[v] <= {1'b0, bursts_in_line};
                        tail_after[v]    <= burst_later[v] == {2'b00, tail_burst};
                    end
            end

            // Bursts in flight, oldest first. The words left in the oldest
            // one are counted down, and whether none is left after the next
            // word is kept in a flag a clock ahead. Every burst has at least
            // eight words.
            if (replay_ack) begin
                request_on <= 1'b0;
                queue_view[queue_count == 2'd0 ? 0 : 1] <= request_view;
                if (queue_count == 2'd0) begin
                    head_left <= {1'b0, read_len - 5'd1, 3'b111};
                    head_zero <= 1'b0;
                end else begin
                    second_last <= {1'b0, read_len - 5'd1, 3'b111};
                end
            end

            // Read data arriving in request order
            if (replay_valid) begin
                arrive_count <= arrive_count + 1'b1;
                head_left    <= head_left - 1'b1;
                head_zero    <= head_left == 9'd1;
                if (head_zero) begin
                    arrive_count <= 9'd0;
                    head_left    <= second_last;
                    head_zero    <= 1'b0;
                    queue_view[0] <= queue_view[1];
                    stage_reading[queue_view[0]] <= 1'b0;
                    if (replay_state == R_DATA) begin
                        stage_full[queue_view[0]]    <= 1'b1;
                        pushed[queue_view[0]]        <= 10'd0;
                        fetch_index[queue_view[0]]   <= 9'd0;
                        high_half[queue_view[0]]     <= 1'b0;
                        push_more[queue_view[0]]     <= total_more[queue_view[0]];
                        push_final[queue_view[0]]    <= total_one[queue_view[0]];
                        fetch_more[queue_view[0]]    <= total_more[queue_view[0]];
                    end
                end
            end
            if (replay_ack && !burst_end)
                queue_count <= queue_count + 1'b1;
            else if (!replay_ack && burst_end)
                queue_count <= queue_count - 1'b1;
            if (replay_ack && burst_end && queue_count == 2'd1) begin
                queue_view[0] <= request_view;
                head_left     <= {1'b0, read_len - 5'd1, 3'b111};
                head_zero     <= 1'b0;
            end

            // Pushers
            for (v = 0; v < 2; v = v + 1) begin
                // The count flags are kept a clock ahead from the registered
                // counts, to keep the comparisons out of the push and fetch
                // decisions.
                if (fetch[v]) begin
                    fetching[v]    <= 1'b1;
                    fetch_index[v] <= fetch_index[v] + 1'b1;
                    fetch_more[v]  <= {fetch_index[v] + 9'd1, 1'b0} < push_total[v];
                end else begin
                    fetching[v] <= 1'b0;
                end

                // Words move in order: current, then the one fetched ahead.
                // The word fetched ahead becomes the current one by a switch
                // of the slots, and a fetched word goes into the slot that is
                // free after this clock: the current one's when it is used or
                // empty, else the other one.
                if (word_used[v] || !have_word[v]) begin
                    if (next_valid[v]) begin
                        head_slot[v]  <= ~head_slot[v];
                        have_word[v]  <= 1'b1;
                        next_valid[v] <= fetching[v];
                    end else if (fetching[v]) begin
                        have_word[v] <= 1'b1;
                    end else begin
                        have_word[v] <= 1'b0;
                    end
                end else if (fetching[v]) begin
                    next_valid[v] <= 1'b1;
                end
                if (fetching[v]) begin
                    if (head_slot[v] == (word_used[v] || !have_word[v]))
                        word_b[v] <= replay_stage_word;
                    else
                        word_a[v] <= replay_stage_word;
                end

                if (push_pixel[v]) begin
                    pushed[v]     <= pushed[v] + 1'b1;
                    push_more[v]  <= !push_final[v];
                    push_final[v] <= pushed[v] == push_due[v];
                    high_half[v]  <= ~high_half[v];
                    if (v == 0) begin
                        replay_left_push <= 1'b1;
                        replay_left_data <= {4'b0000, high_half[0] ? word[0][27:16] : word[0][11:0]};
                    end else begin
                        replay_right_push <= 1'b1;
                        replay_right_data <= {4'b0000, high_half[1] ? word[1][27:16] : word[1][11:0]};
                    end
                    if (push_final[v]) begin
                        stage_full[v] <= 1'b0;
                        have_word[v]  <= 1'b0;
                        next_valid[v] <= 1'b0;
                        if (!burst_left[v])
                            view_line_done[v] <= 1'b1;
                    end
                end
            end

            // Drop the presented pair when the core port goes down
            // Clear a fetch in flight as well, because it would load a word
            // of the dropped pair ahead of line 0 of the next one.
            if (core_lost) begin
                replay_state   <= R_IDLE;
                stage_full     <= 2'b00;
                have_word      <= 2'b00;
                next_valid     <= 2'b00;
                fetching       <= 2'b00;
                view_line_done <= 2'b00;
                if (request_on && !replay_ack) begin
                    request_on                  <= 1'b0;
                    stage_reading[request_view] <= 1'b0;
                end
            end
        end
    end

    // Trace events

    // Each source keeps one event until the output takes it. A second event
    // of the same source in that time is lost and counted.
    reg  [3:0]  event_pending;
    reg  [31:0] event_payload [0:3];
    reg         stereo_was_lost;

    wire [3:0]  event_new;
    wire [31:0] new_payload [0:3];
    wire [1:0]  down_now = ~sensor_up;

    assign event_new[0]   = sequence_push;
    assign new_payload[0] = {17'd0, replay_lost, replay_slot == SLOT_EMPTY ? 2'd3 : replay_buffer, pair_sequence};
    assign event_new[1]   = drop_valid;
    assign new_payload[1] = {29'd0, drop_reason};
    assign event_new[2]   = went_down != 2'b00;
    assign new_payload[2] = {30'd0, down_now};
    assign event_new[3]   = stereo_was_lost && both_up;
    assign new_payload[3] = 32'd0;

    wire [1:0] event_pick = event_pending[0] ? 2'd0 : event_pending[1] ? 2'd1 :
                            event_pending[2] ? 2'd2 : 2'd3;
    wire       event_out  = event_pending != 4'd0 && trace_ready;

    assign trace_valid   = event_pending != 4'd0;
    assign trace_type    = {2'b00, event_pick} + 4'd1;
    assign trace_payload = event_payload[event_pick];

    always @(posedge clk or negedge rst_n) begin : trace_events
        integer v;
        if (!rst_n) begin
            event_pending   <= 4'd0;
            trace_lost      <= 1'b0;
            stereo_was_lost <= 1'b0;
            for (v = 0; v < 4; v = v + 1)
                event_payload[v] <= 32'd0;
        end else begin
            trace_lost <= 1'b0;
            if (went_down != 2'b00)
                stereo_was_lost <= 1'b1;
            else if (both_up)
                stereo_was_lost <= 1'b0;

            for (v = 0; v < 4; v = v + 1) begin
                if (event_new[v]) begin
                    if (event_pending[v] && !(event_out && event_pick == v[1:0]))
                        trace_lost <= 1'b1;
                    event_pending[v] <= 1'b1;
                    event_payload[v] <= new_payload[v];
                end else if (event_out && event_pick == v[1:0]) begin
                    event_pending[v] <= 1'b0;
                end
            end
        end
    end

    wire unused_pair_skew_bits = ^unused_pair_skew;

endmodule
