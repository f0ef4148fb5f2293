// Bridge subsystem testbench

`timescale 1ns / 1ps

module bridge_tb;

    localparam integer W            = 64;
    localparam integer H            = 16;
    localparam integer LINE_TOTAL   = 344;
    localparam integer FSYNC_PERIOD = 37500;
    integer line_period = 400;
    localparam integer PAIR_LINES   = 20;
    localparam integer SKEW_LIMIT   = 1164;

    string  test_case;
    integer periods;

    // Clocks
    reg clk_sdram = 0, clk_io = 0, clk_core = 0, clk_usb = 0;
    reg clk_l = 0, clk_r = 0;
    reg run_l = 1, run_r = 1;

    always #4 clk_sdram = ~clk_sdram;
    initial begin #3.334; forever #4 clk_io = ~clk_io; end
    realtime core_step = 0.0;

    // Delay one edge of the core clock by core_step when it is set
    always begin
        #10.0007 clk_core = ~clk_core;
        if (core_step != 0.0) begin
            #(core_step);
            core_step = 0.0;
        end
    end
    always #8.3333 clk_usb = ~clk_usb;
    always #6.7340 if (run_l) clk_l = ~clk_l;
    always #6.7343 if (run_r) clk_r = ~clk_r;

    // Resets
    reg  rst_raw_n = 0;
    reg  core_soft_n = 1;
    reg  sdram_soft_n = 1;
    wire rst_sdram_n, rst_core_n, rst_usb_n, rst_l_n, rst_r_n;
    wire hold_l, hold_r, locked_l, locked_r;

    lib_reset_sync sdram_reset (.clk(clk_sdram), .rst_n_in(rst_raw_n && sdram_soft_n), .rst_n_out(rst_sdram_n));
    lib_reset_sync core_reset (.clk(clk_core), .rst_n_in(rst_raw_n && core_soft_n), .rst_n_out(rst_core_n));
    lib_reset_sync usb_reset (.clk(clk_usb), .rst_n_in(rst_raw_n), .rst_n_out(rst_usb_n));
    lib_reset_sync left_reset (.clk(clk_l), .rst_n_in(rst_raw_n && !hold_l && locked_l), .rst_n_out(rst_l_n));
    lib_reset_sync right_reset (.clk(clk_r), .rst_n_in(rst_raw_n && !hold_r && locked_r), .rst_n_out(rst_r_n));

    // Sensors and their FIFOs
    wire        fsync_l, fsync_r, sof_l, sof_r, push_l, push_r, ready_l, ready_r, activity_l, activity_r;
    wire [13:0] entry_l, entry_r;
    wire [13:0] head_l, head_r;
    wire        valid_l, valid_r, pop_l, pop_r;
    wire [11:0] unused_level [0:3];
    reg  [11:0] frame_id = 0;

    always @(posedge fsync_l) frame_id <= frame_id + 1'b1;

    test_sensor #(.VIEW(0)) left_sensor (
        .clk(clk_l), .rst_n(rst_l_n), .fsync(fsync_l), .frame_id(frame_id), .hold(hold_l),
        .sof(sof_l), .entry(entry_l), .push(push_l), .ready(ready_l), .activity(activity_l), .locked(locked_l));
    test_sensor #(.VIEW(1)) right_sensor (
        .clk(clk_r), .rst_n(rst_r_n), .fsync(fsync_r), .frame_id(frame_id), .hold(hold_r),
        .sof(sof_r), .entry(entry_r), .push(push_r), .ready(ready_r), .activity(activity_r), .locked(locked_r));

    async_fifo #(.WIDTH(14), .ADDR_WIDTH(11)) left_fifo (
        .wr_clk(clk_l), .wr_rst_n(rst_l_n), .wr_en(push_l), .wr_data(entry_l), .wr_ready(ready_l),
        .wr_level(unused_level[0]), .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n), .rd_en(pop_l),
        .rd_data(head_l), .rd_valid(valid_l), .rd_level(unused_level[1]));
    async_fifo #(.WIDTH(14), .ADDR_WIDTH(11)) right_fifo (
        .wr_clk(clk_r), .wr_rst_n(rst_r_n), .wr_en(push_r), .wr_data(entry_r), .wr_ready(ready_r),
        .wr_level(unused_level[2]), .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n), .rd_en(pop_r),
        .rd_data(head_r), .rd_valid(valid_r), .rd_level(unused_level[3]));

    // Device under test
    wire [15:0] left_data, right_data;
    wire        left_valid, right_valid, left_pop, right_pop;
    wire [11:0] left_level, right_level;
    wire        pair_done, buffer_release, link_up;
    wire [63:0] usb_entry;
    wire        usb_valid;
    wire        sdram_ready;
    wire [1:0]  sensor_up;
    wire [1:0]  clock_active;
    wire [15:0] drop_skew, drop_missing, drop_no_buffer, drop_core_busy, drop_overflow, drop_link, drop_abort;
    wire [15:0] protocol_errors, ring_blocks, trace_lost;
    wire        pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_dq_oe;
    wire [1:0]  pin_ba;
    wire [12:0] pin_addr;
    wire [3:0]  pin_dqm;
    wire [31:0] pin_dq_out, pin_dq_in;
    wire        core_trace_valid;
    wire [3:0]  core_trace_type;
    wire [31:0] core_trace_payload;

    bridge_top #(.INIT_WAIT(200), .FLUSH_IDLE(4096)) dut (
        .clk_sdram(clk_sdram), .clk_sdram_io(clk_io), .rst_sdram_n(rst_sdram_n),
        .cfg_width(11'(W)), .cfg_height(11'(H)), .cfg_skew_limit(16'(SKEW_LIMIT)),
        .cfg_fsync_period(23'(FSYNC_PERIOD)), .cfg_capture_enable(1'b1),
        .clk_sen_l(clk_l), .rst_sen_l_n(rst_l_n), .sen_l_sof(sof_l), .sen_l_activity(activity_l),
        .sen_l_locked(locked_l), .sen_l_fsync(fsync_l), .sen_l_hold(hold_l),
        .left_entry(head_l), .left_entry_valid(valid_l), .left_entry_pop(pop_l),
        .clk_sen_r(clk_r), .rst_sen_r_n(rst_r_n), .sen_r_sof(sof_r), .sen_r_activity(activity_r),
        .sen_r_locked(locked_r), .sen_r_fsync(fsync_r), .sen_r_hold(hold_r),
        .right_entry(head_r), .right_entry_valid(valid_r), .right_entry_pop(pop_r),
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .replay_left_data(left_data), .replay_left_valid(left_valid), .replay_left_level(left_level),
        .replay_left_pop(left_pop),
        .replay_right_data(right_data), .replay_right_valid(right_valid), .replay_right_level(right_level),
        .replay_right_pop(right_pop),
        .core_pair_done(pair_done), .core_buffer_release(buffer_release), .core_link_up(link_up),
        .core_trace_valid(core_trace_valid), .core_trace_type(core_trace_type),
        .core_trace_payload(core_trace_payload),
        .clk_usb(clk_usb), .rst_usb_n(rst_usb_n), .usb_trace_entry(usb_entry), .usb_trace_valid(usb_valid),
        .usb_trace_pop(usb_valid),
        .sdram_ready(sdram_ready), .sensor_up(sensor_up), .clock_active(clock_active),
        .drop_skew_count(drop_skew), .drop_missing_count(drop_missing), .drop_no_buffer_count(drop_no_buffer),
        .drop_core_busy_count(drop_core_busy), .drop_overflow_count(drop_overflow),
        .drop_link_count(drop_link), .drop_abort_count(drop_abort), .protocol_errors(protocol_errors),
        .trace_ring_blocks(ring_blocks), .trace_lost_count(trace_lost),
        .sdram_clk(pin_clk), .sdram_cke(pin_cke), .sdram_cs_n(pin_cs_n), .sdram_ras_n(pin_ras_n),
        .sdram_cas_n(pin_cas_n), .sdram_we_n(pin_we_n), .sdram_ba(pin_ba), .sdram_addr(pin_addr),
        .sdram_dqm(pin_dqm), .sdram_dq_out(pin_dq_out), .sdram_dq_oe(pin_dq_oe), .sdram_dq_in(pin_dq_in));

    // Board delays to the SDRAM, as in the controller's budget
    reg        board_clk = 0, board_cke = 0, board_cs_n = 1, board_ras_n = 1, board_cas_n = 1, board_we_n = 1;
    reg [1:0]  board_ba = 0;
    reg [12:0] board_addr = 0;
    reg [3:0]  board_dqm = 4'hf;
    reg [31:0] board_dq = 0;
    reg [31:0] board_back = 0;
    wire [31:0] model_dq;
    wire        model_drive;

    task automatic delay_clock(input logic value);
        fork begin #5.0 board_clk = value; end join_none
    endtask
    task automatic delay_command(input logic [55:0] value);
        fork begin
            #5.0;
            {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_addr, board_dqm, board_dq} = value;
        end join_none
    endtask
    task automatic delay_back(input logic [31:0] value);
        fork begin #0.5 board_back = value; end join_none
    endtask

    always @(pin_clk) delay_clock(pin_clk);
    always @(pin_cke or pin_cs_n or pin_ras_n or pin_cas_n or pin_we_n or pin_ba or pin_addr or pin_dqm or pin_dq_out)
        delay_command({pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_ba, pin_addr, pin_dqm, pin_dq_out});
    always @(model_dq or model_drive) delay_back(model_dq);
    assign pin_dq_in = board_back;

    sdram_model #(.POWER_UP_CLOCKS(200)) memory (
        .clk(board_clk), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n), .cas_n(board_cas_n),
        .we_n(board_we_n), .ba(board_ba), .addr(board_addr), .dqm(board_dqm),
        .dq_in(board_dq), .dq_out(model_dq), .dq_drive(model_drive));

    // Core timeline
    wire        pair_start, pair_stereo_lost, pair_empty, line_start, pix_valid, pair_end, pair_abort;
    wire [11:0] pair_sequence, pix_left, pix_right;
    wire [10:0] line_index, pix_x, pix_y;
    wire        core_busy;
    wire [15:0] underruns;
    wire        release_from_core;

    // Buffer release, held back by the testbench in some cases
    // A held release is counted and later sent as a one-clock pulse from a
    // core-domain flop, like the timeline's own output.
    bit     release_hold = 0;
    reg     release_late = 0;
    integer release_owed = 0;
    longint release_sent_at = 0;
    longint sdram_clock = 0;

    assign buffer_release = release_hold ? release_late : release_from_core;

    always @(posedge clk_core)
        if (release_hold && release_from_core)
            release_owed++;

    task automatic send_release();
        release_late <= 1'b1;
        release_owed--;
        release_sent_at = sdram_clock;
        @(posedge clk_core);
        release_late <= 1'b0;
    endtask

    core_input timeline (
        .clk(clk_core), .rst_n(rst_core_n),
        .cfg_width(11'(W)), .cfg_height(11'(H)), .cfg_line_period(12'(line_period)),
        .cfg_pair_lines(11'(PAIR_LINES)),
        .hold(1'b0),
        .left_data(left_data), .left_valid(left_valid), .left_level(left_level), .left_pop(left_pop),
        .right_data(right_data), .right_valid(right_valid), .right_level(right_level), .right_pop(right_pop),
        .link_up(link_up), .pair_done(pair_done), .buffer_release(release_from_core),
        .pair_start(pair_start), .pair_sequence(pair_sequence), .pair_stereo_lost(pair_stereo_lost),
        .pair_empty(pair_empty), .line_start(line_start), .line_index(line_index),
        .pix_valid(pix_valid), .pix_x(pix_x), .pix_y(pix_y), .pix_left(pix_left), .pix_right(pix_right),
        .pair_end(pair_end), .pair_abort(pair_abort), .busy(core_busy), .underrun_count(underruns),
        .trace_valid(core_trace_valid), .trace_type(core_trace_type), .trace_payload(core_trace_payload));

    // Checker
    integer errors = 0;
    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0.1f ns: %s", $realtime, message);
    endtask

    function automatic [11:0] pixel(input integer frame, input integer view, input integer y, input integer x);
        if (x == 0)
            return 12'(frame % 4000 + 1);
        if (x == 1)
            return 12'(y + 1);
        return 12'((frame * 31 + y * 7 + x * 3 + view * 1000) % 4093 + 1);
    endfunction

    integer pairs = 0, full_pairs = 0, empty_pairs = 0, aborted_pairs = 0, lost_pairs = 0;
    integer frame_left, frame_right, last_frame = -10;
    integer lines_seen, pixels_seen, bad_pixels;
    integer expected_sequence = 0;
    bit     in_pair = 0;
    bit     sequence_restart = 0;

    always @(negedge rst_sdram_n) if ($realtime > 1000.0) sequence_restart = 1;

    always @(posedge clk_core) begin
        if (!rst_core_n)
            in_pair = 0;
        if (pair_start) begin
            in_pair = 1;
            lines_seen = 0;
            pixels_seen = 0;
            bad_pixels = 0;
            frame_left = -1;
            frame_right = -1;
            // The sequence starts again after an SDRAM reset
            if (sequence_restart)
                expected_sequence = 0;
            sequence_restart = 0;
            if (pair_sequence != 12'(expected_sequence))
                fail($sformatf("pair sequence %0d, expected %0d", pair_sequence, expected_sequence));
            expected_sequence = pair_sequence + 1;
        end
        if (line_start && in_pair)
            lines_seen++;
        if (pix_valid && in_pair) begin
            pixels_seen++;
            if (pix_x == 0 && pix_y == 0) begin
                frame_left = pix_left - 1;
                frame_right = pix_right - 1;
                if (frame_left != frame_right)
                    fail($sformatf("pair of frames %0d and %0d", frame_left, frame_right));
            end
            if (pix_left != pixel(frame_left, 0, pix_y, pix_x) || pix_right != pixel(frame_right, 1, pix_y, pix_x)) begin
                bad_pixels++;
                if (bad_pixels <= 3)
                    $display("  pixel (%0d, %0d): %0d %0d, expected %0d %0d", pix_x, pix_y, pix_left, pix_right,
                             pixel(frame_left, 0, pix_y, pix_x), pixel(frame_right, 1, pix_y, pix_x));
            end
        end
        if ((pair_end || pair_abort) && in_pair) begin
            in_pair = 0;
            pairs++;
            if (pair_empty)
                empty_pairs++;
            else if (pair_abort)
                aborted_pairs++;
            else begin
                full_pairs++;
                if (pixels_seen != W * H)
                    fail($sformatf("pair with %0d pixels", pixels_seen));
                if (bad_pixels != 0)
                    fail($sformatf("pair with %0d wrong pixels", bad_pixels));
                if (last_frame >= 0 && frame_left - last_frame < 2)
                    fail($sformatf("frame %0d taken after frame %0d", frame_left, last_frame));
                last_frame = frame_left;
            end
            if (pair_stereo_lost)
                lost_pairs++;
            $display("  %0.0f us: pair %0d %s, frame %0d, stereo lost %b, %0d pixels",
                     $realtime / 1000.0, pair_sequence, pair_empty ? "empty" : pair_abort ? "aborted" : "ended",
                     frame_left, pair_stereo_lost, pixels_seen);
        end
    end

    // Changes of the clock-active flags of BRIDGE_STATUS, which must be
    // levels: set while the clock runs, clear once it has stopped
    integer active_changes [0:1];
    reg [1:0] active_seen = 2'b00;
    initial begin
        active_changes[0] = 0;
        active_changes[1] = 0;
    end
    always @(posedge clk_sdram) begin
        for (int k = 0; k < 2; k++)
            if (clock_active[k] !== active_seen[k])
                active_changes[k] = active_changes[k] + 1;
        active_seen <= clock_active;
    end

    // A waiting pair always goes to the core before the pair being written
    always @(posedge clk_sdram)
        if (dut.bridge.present_writing && dut.bridge.pending != 2'd0)
            fail("pair being written presented before the waiting pair");

    // The flags of the buffers being written and replayed must agree with the table
    always @(posedge clk_sdram) begin
        if (dut.bridge.write_fill != (dut.bridge.buffer_state[dut.bridge.write_buffer] == 3'd1))
            fail("write_fill differs from the state of the buffer being written");
        if (dut.bridge.write_fill_read != (dut.bridge.buffer_state[dut.bridge.write_buffer] == 3'd2))
            fail("write_fill_read differs from the state of the buffer being written");
        if (dut.bridge.replay_fill_read != (dut.bridge.replay_slot == 2'd1 &&
                                            dut.bridge.buffer_state[dut.bridge.replay_buffer] == 3'd2))
            fail("replay_fill_read differs from the state of the presented buffer");
        if (dut.bridge.replay_slot == 2'd1 &&
            dut.bridge.write_finished != (dut.bridge.buffer_state[dut.bridge.replay_buffer] == 3'd4))
            fail("write_finished differs from the state of the presented buffer");
        // The role registers are compared once the domain is out of reset
        for (int r = 0; r < 3 && rst_sdram_n; r++) begin
            if (dut.bridge.write_role[r] != (dut.bridge.write_buffer == 2'(r)))
                fail("write_role differs from the buffer being written");
            if (dut.bridge.pending_role[r] != (dut.bridge.pending == 2'd1 && dut.bridge.pending_buffer == 2'(r)))
                fail("pending_role differs from the waiting slot");
            if (dut.bridge.replay_role[r] != (dut.bridge.replay_slot == 2'd1 && dut.bridge.replay_buffer == 2'(r)))
                fail("replay_role differs from the presented slot");
            // Each role is held by exactly the buffers in its states
            if (dut.bridge.pending_role[r] != (dut.bridge.buffer_state[r] == 3'd3))
                fail("pending_role differs from the state of the waiting buffer");
            if (dut.bridge.replay_role[r] != (dut.bridge.buffer_state[r] == 3'd2 ||
                                              dut.bridge.buffer_state[r] == 3'd4))
                fail("replay_role differs from the state of the presented buffer");
            if (dut.bridge.held_role[r] != (dut.bridge.buffer_state[r] == 3'd5))
                fail("held_role differs from the state of the held buffer");
            if (dut.bridge.pair_phase != 2'd0 && dut.bridge.write_role[r] &&
                dut.bridge.buffer_state[r] != 3'd1 && dut.bridge.buffer_state[r] != 3'd2)
                fail("pair being written without a buffer in FILL or FILL_READ");
        end
        if (rst_sdram_n && dut.bridge.pending_none != (dut.bridge.pending == 2'd0))
            fail("pending_none differs from the waiting slot");
    end

    // Expected waiting pair
    // A pair completed or an empty pair formed in the clock in which the
    // waiting pair is presented becomes the waiting pair, and only a pair
    // that still waits when the next one arrives is dropped as core busy.
    longint open_clock = 0, complete_clock = 0, present_clock = 0, empty_clock = 0;
    bit     model_waiting = 0;
    integer model_slot = 0, model_buffer = 0;
    integer expected_core_busy = 0, meet_complete = 0, meet_empty = 0;
    wire    complete_taken = dut.bridge.complete_taken;
    wire    empty_tick = dut.bridge.empty_tick;
    wire    present_pending = dut.bridge.present_pending;

    always @(posedge clk_sdram) begin
        sdram_clock++;
        if (dut.bridge.pair_open && dut.bridge.free_exists)
            open_clock = sdram_clock;
        if (complete_taken)
            complete_clock = sdram_clock;
        if (present_pending)
            present_clock = sdram_clock;
        if (empty_tick)
            empty_clock = sdram_clock;
        if (model_waiting && rst_sdram_n) begin
            if (dut.bridge.pending != 2'(model_slot) || (model_slot == 1 && dut.bridge.pending_buffer != 2'(model_buffer)))
                fail($sformatf("waiting slot %0d buffer %0d, expected slot %0d buffer %0d", dut.bridge.pending,
                               dut.bridge.pending_buffer, model_slot, model_buffer));
            if ((complete_taken || empty_tick) && model_slot != 0 && !present_pending)
                expected_core_busy++;
            if (complete_taken && present_pending) begin
                meet_complete++;
                $display("  %0.0f us: pair completes as the waiting pair is presented", $realtime / 1000.0);
            end
            if (empty_tick && present_pending) begin
                meet_empty++;
                $display("  %0.0f us: empty pair formed as the waiting pair is presented", $realtime / 1000.0);
            end
            if (present_pending)
                model_slot = 0;
            if (complete_taken) begin
                model_slot = 1;
                model_buffer = dut.bridge.write_buffer;
            end
            if (empty_tick)
                model_slot = 2;
        end
    end

    // The bridge reports idle only while every buffer is free
    // The flag is registered, so it is compared with the table a clock late.
    // A reset of the domain clears the table and sets the flag together.
    integer buffers_before = 0;

    always @(posedge clk_sdram or negedge rst_sdram_n)
        if (!rst_sdram_n) begin
            buffers_before <= 0;
        end else begin
            if (dut.bridge.bridge_idle && buffers_before != 0)
                fail("bridge idle while a buffer is in use");
            buffers_before <= buffers_in_use();
        end

    // Buffer states must come back to free
    function automatic integer buffers_in_use();
        integer count = 0;
        for (int b = 0; b < 3; b++)
            if (dut.bridge.buffer_state[b] != 3'd0)
                count++;
        return count;
    endfunction

    task automatic wait_periods(input integer count);
        repeat (count) @(posedge fsync_l);
    endtask

    task automatic report_drops();
        $display("bridge_tb: drops skew %0d, missing %0d, no buffer %0d, core busy %0d, overflow %0d, link %0d, abort %0d",
                 drop_skew, drop_missing, drop_no_buffer, drop_core_busy, drop_overflow, drop_link, drop_abort);
        $display("bridge_tb: %0d pairs (%0d full, %0d empty, %0d aborted, %0d stereo lost), %0d underruns, %0d protocol errors",
                 pairs, full_pairs, empty_pairs, aborted_pairs, lost_pairs, underruns, protocol_errors);
        $display("bridge_tb: trace ring %0d blocks, %0d trace entries read back, %0d lost",
                 ring_blocks, trace_entries, trace_lost);
    endtask

    integer trace_entries = 0;
    always @(posedge clk_usb)
        if (usb_valid) begin
            trace_entries++;
            if (usb_entry[63:60] == 4'd0 || usb_entry[63:60] > 4'd9)
                fail($sformatf("trace entry of type %0d", usb_entry[63:60]));
        end

    integer pairs_before;
    integer changes_before [0:1];
    realtime returned_at = 0.0;
    realtime first_after_return = -1.0;

    always @(posedge clk_core)
        if (pair_start && !pair_empty && returned_at > 0.0 && first_after_return < returned_at)
            first_after_return = $realtime;

    initial begin
        if (!$value$plusargs("case=%s", test_case)) test_case = "normal";
        if (!$value$plusargs("periods=%d", periods)) periods = 14;
        $display("bridge_tb: case %s, %0dx%0d frames, frame period %0d clocks", test_case, W, H, FSYNC_PERIOD);
        #200;
        rst_raw_n = 1;

        if (test_case == "normal") begin
            // The left pulse trails its start-of-frame entry
            left_sensor.sof_lag = 4;
            wait_periods(periods);
            if (full_pairs < periods / 2 - 1)
                fail("too few pairs");
            if (drop_skew + drop_missing + drop_no_buffer + drop_core_busy + drop_overflow + drop_link + drop_abort != 0)
                fail("drops in normal operation");

        end else if (test_case == "skew") begin
            // Two lines late pairs, a little more is dropped as skew
            wait_periods(4);
            right_sensor.extra_lines = 1.9;
            wait_periods(4);
            right_sensor.extra_lines = 2.3;
            wait_periods(3);
            right_sensor.extra_lines = 0.0;
            wait_periods(4);
            if (drop_skew == 0)
                fail("no skew drop");
            if (full_pairs < 4)
                fail("too few pairs");

        end else if (test_case == "loss") begin
            // Right clock stops inside a frame for five frame periods
            wait_periods(4);
            #(40000);
            if (clock_active !== 2'b11)
                fail("clock-active flags not both set with both clocks running");
            changes_before[0] = active_changes[0];
            changes_before[1] = active_changes[1];
            run_r = 0;
            pairs_before = full_pairs;
            wait_periods(5);
            if (clock_active !== 2'b01)
                fail("clock-active flags not 01 with the right clock stopped");
            run_r = 1;
            returned_at = $realtime;
            wait_periods(6);
            if (clock_active !== 2'b11)
                fail("clock-active flags not both set after the right clock returned");
            $display("bridge_tb: clock-active flag changes while the right clock stopped and returned: left %0d, right %0d",
                     active_changes[0] - changes_before[0], active_changes[1] - changes_before[1]);
            if (active_changes[0] != changes_before[0] || active_changes[1] - changes_before[1] != 2)
                fail("clock-active flags changed other than once down and once up");
            $display("bridge_tb: first stereo pair started %0.1f us after the clock returned, limit %0.1f us",
                     (first_after_return - returned_at) / 1000.0, 2.0 * FSYNC_PERIOD * 8 / 1000.0);
            if (first_after_return < returned_at || first_after_return - returned_at > 2.0 * FSYNC_PERIOD * 8)
                fail("recovery slower than two frame periods");
            if (lost_pairs < 2)
                fail("no stereo-lost pairs while the clock was stopped");
            if (full_pairs <= pairs_before)
                fail("no stereo pair after the clock returned");

        end else if (test_case == "core_reset") begin
            wait_periods(4);
            wait (core_busy);
            #(line_period * 20 * 5);
            core_soft_n = 0;
            #300;
            core_soft_n = 1;
            pairs_before = full_pairs;
            wait_periods(6);
            if (full_pairs <= pairs_before)
                fail("no pair after the core reset");

        end else if (test_case == "sdram_reset") begin
            wait_periods(4);
            #(FSYNC_PERIOD * 8 / 3);
            sdram_soft_n = 0;
            #300;
            sdram_soft_n = 1;
            pairs_before = full_pairs;
            wait_periods(7);
            if (full_pairs <= pairs_before)
                fail("no pair after the SDRAM reset");

        end else if (test_case == "slow_core") begin
            // A pair lasts longer than two frame periods, so pairs wait
            line_period = 3100;
            wait_periods(20);
            if (drop_core_busy == 0)
                fail("no pair replaced while waiting");
            if (full_pairs < 3)
                fail("too few pairs");

        end else if (test_case == "coincide" || test_case == "coincide_empty") begin
            // Hold each buffer release until the next pair completes or the
            // next empty pair is formed, and send it so that the waiting pair
            // is presented in that clock
            longint target, complete_offset, latency;
            // The release leaves on a core clock, 2.5 SDRAM clocks apart, so
            // the aim is swept and tried again.
            integer offsets[16] = '{0, -1, -2, 1, 0, -1, -2, 1, 0, -1, -2, 1, 0, -1, -2, 1};
            wait_periods(4);
            model_slot = dut.bridge.pending;
            model_buffer = dut.bridge.pending_buffer;
            model_waiting = 1;
            latency = 6;
            if (test_case == "coincide") begin
                release_hold = 1;
                fork
                    wait (complete_clock > open_clock);
                    #(FSYNC_PERIOD * 8 * 4);
                join_any
                disable fork;
                if (complete_clock <= open_clock)
                    fail("no pair completed while the core was held");
                complete_offset = complete_clock - open_clock;
                for (int trial = 0; trial < 16 && meet_complete < 2; trial++) begin
                    fork
                        wait (dut.bridge.pending == 2'd1 && dut.bridge.pair_phase != 2'd0 && release_owed > 0);
                        #(FSYNC_PERIOD * 8 * 6);
                    join_any
                    disable fork;
                    if (!(dut.bridge.pending == 2'd1 && dut.bridge.pair_phase != 2'd0 && release_owed > 0)) begin
                        fail("no waiting pair while a pair is written");
                        break;
                    end
                    target = open_clock + complete_offset - latency + offsets[trial];
                    $display("bridge_tb: trial %0d, release %0d clocks after the take, latency %0d, completion %0d",
                             trial, target - open_clock, latency, complete_offset);
                    while (sdram_clock < target)
                        @(posedge clk_core);
                    send_release();
                    fork
                        wait (present_clock > release_sent_at && complete_clock > open_clock);
                        #(FSYNC_PERIOD * 8 * 4);
                    join_any
                    disable fork;
                    if (present_clock <= release_sent_at || complete_clock <= open_clock) begin
                        fail("no presentation or completion after the release");
                        break;
                    end
                    latency = present_clock - release_sent_at;
                    complete_offset = complete_clock - open_clock;
                end
                if (meet_complete == 0)
                    fail("no pair completed in the clock of a presentation");

            end else begin
                // Form empty pairs with the right sensor stopped
                run_r = 0;
                wait_periods(3);
                release_hold = 1;
                for (int trial = 0; trial < 16 && meet_empty < 2; trial++) begin
                    fork
                        wait (dut.bridge.pending == 2'd2 && release_owed > 0);
                        #(FSYNC_PERIOD * 8 * 6);
                    join_any
                    disable fork;
                    if (!(dut.bridge.pending == 2'd2 && release_owed > 0)) begin
                        fail("no empty pair waiting");
                        break;
                    end
                    // Step the core clock, because its phase at a frame sync
                    // repeats from one take to the next
                    core_step = 1.3;
                    target = empty_clock + 2 * FSYNC_PERIOD - latency + offsets[trial];
                    $display("bridge_tb: empty trial %0d, release %0d clocks before the frame sync, latency %0d",
                             trial, empty_clock + 2 * FSYNC_PERIOD - target, latency);
                    while (sdram_clock < target)
                        @(posedge clk_core);
                    send_release();
                    fork
                        wait (present_clock > release_sent_at);
                        #(FSYNC_PERIOD * 8 * 4);
                    join_any
                    disable fork;
                    if (present_clock <= release_sent_at) begin
                        fail("no presentation after the release");
                        break;
                    end
                    latency = present_clock - release_sent_at;
                end
                if (meet_empty == 0)
                    fail("no empty pair formed in the clock of a presentation");
            end

            // Stop both sensors and let every pair drain
            @(posedge clk_core);
            while (release_owed > 0)
                send_release();
            release_hold = 0;
            run_l = 0;
            #(FSYNC_PERIOD * 8 * 4);
            if (buffers_in_use() != 0)
                fail($sformatf("%0d buffers in use after the drain", buffers_in_use()));
            if (dut.bridge.pending != 2'd0 || dut.bridge.replay_slot != 2'd0 || dut.bridge.held_valid)
                fail("pair left in the bridge after the drain");
            $display("bridge_tb: %0d completions and %0d empty pairs at a presentation, %0d core-busy drops expected",
                     meet_complete, meet_empty, expected_core_busy);
            if (drop_core_busy != 16'(expected_core_busy))
                fail($sformatf("%0d core-busy drops counted, %0d expected", drop_core_busy, expected_core_busy));
            if (drop_no_buffer != 0)
                fail("no free buffer at a take");

        end else begin
            fail("unknown case");
        end

        // Let the last pair finish and check for leaks
        #(20000);
        pairs_before = pairs;
        for (int t = 0; t < PAIR_LINES * line_period * 11 / 10 && in_pair && pairs == pairs_before; t++)
            @(posedge clk_core);
        if (in_pair && pairs == pairs_before)
            fail("pair still running at the end");
        if (test_case == "normal" && full_pairs < periods / 2)
            fail("fewer pairs than every second frame");
        if (buffers_in_use() > 2)
            fail("buffers not returned");
        if (underruns != 0 && test_case != "core_reset" && test_case != "sdram_reset")
            fail("replay underrun");
        if (protocol_errors != 0)
            fail("protocol errors");
        if (left_sensor.overflows + right_sensor.overflows != 0)
            fail("sensor FIFO overflow");
        errors += memory.errors;
        report_drops();
        if (errors == 0)
            $display("PASS bridge_tb %s", test_case);
        else
            $display("FAIL bridge_tb %s: %0d errors", test_case, errors);
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL bridge_tb: time-out");
        $finish;
    end

endmodule
