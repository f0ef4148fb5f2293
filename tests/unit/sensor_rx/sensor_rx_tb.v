// Sensor receiver testbench

`timescale 1ns / 1ps

module sensor_rx_tb;

    localparam integer WIDTH       = 64;
    localparam integer HEIGHT      = 8;
    localparam integer LINE_WORDS  = 32;
    localparam integer FRAME_LINES = 10;
    localparam integer LAST_FRAME  = 32;
    localparam integer MAX_FRAMES  = 40;
    localparam real    BIT_NS      = 1000.0 / 111.375 / 2.0;
    localparam real    STOP_NS     = 8000.0;
    localparam real    STALL_NS    = 80000.0;
    localparam real    CAPTURE_NS  = 1000.0;
    localparam integer RESTART_IDLE_WORDS = LINE_WORDS;

    localparam [11:0] CODE_SOF = 12'h800;
    localparam [11:0] CODE_SOL = 12'h900;
    localparam [11:0] CODE_EOL = 12'hA00;
    localparam [11:0] CODE_EOF = 12'hB00;

    integer failures = 0;

    task fail(input string text);
        begin
            failures = failures + 1;
            if (failures <= 30)
                $display("FAIL %0.1f ns: %0s", $realtime, text);
        end
    endtask

    // Pixel of frame f, with frame number, code look-alikes and a near sync
    function [11:0] pixel(input integer f, input integer x, input integer y);
        begin
            pixel = 1 + ((x * 37 + y * 101 + f * 997) % 4094);
            if (y == 0 && x == 0) pixel = f + 1;
            if (y == 0 && x == 1) pixel = CODE_SOF;
            if (y == 0 && x == 2) pixel = 12'hFFE;
            if (y == 0 && x == 3) pixel = 12'h001;
            if (y == 0 && x == 5) pixel = CODE_EOF;
            if (y == 1 && x == 4) pixel = 12'h03F;
            if (y == 1 && x == 8) pixel = 12'hFC0;
            if (y == 1 && x == 12) pixel = 12'h001;
        end
    endfunction

    // Frame expectations
    reg     frame_optional [0:MAX_FRAMES-1];
    reg     frame_cut      [0:MAX_FRAMES-1];
    reg [3:0] frame_errors [0:MAX_FRAMES-1];
    integer frame_garbage  [0:MAX_FRAMES-1];
    integer f_init;

    initial
        for (f_init = 0; f_init < MAX_FRAMES; f_init = f_init + 1) begin
            frame_optional[f_init] = 1'b0;
            frame_cut[f_init]      = 1'b0;
            frame_errors[f_init]   = 4'b0000;
            frame_garbage[f_init]  = -1;
        end

    // Clocks and resets
    reg  clk_sdram = 1'b0;
    reg  rst_pin_n = 1'b0;
    wire clk_cap, clk_sen, pll_locked, activity;
    wire rst_cap_n, rst_sen_n, rst_sdram_n;
    reg  hold = 1'b0;
    reg  capture_reset = 1'b0;
    reg  sensor_reset = 1'b0;
    reg  sdram_side_reset = 1'b0;

    always #4.0 clk_sdram = !clk_sdram;

    initial #50 rst_pin_n = 1'b1;

    // Give the domain resets a falling edge after time zero
    // The domain clocks start only with the PLL lock, so a reset that sits
    // low from time zero would never reach the synchronizers.
    reg power_up = 1'b1;
    initial #1 power_up = 1'b0;

    wire domain_ok = power_up || (rst_pin_n && pll_locked && !hold);

    lib_reset_sync cap_reset (.clk(clk_cap), .rst_n_in(domain_ok && !capture_reset), .rst_n_out(rst_cap_n));
    lib_reset_sync sen_reset (.clk(clk_sen), .rst_n_in(domain_ok && !sensor_reset), .rst_n_out(rst_sen_n));
    lib_reset_sync sdram_reset (.clk(clk_sdram), .rst_n_in(rst_pin_n && !sdram_side_reset), .rst_n_out(rst_sdram_n));

    // Link pins
    reg       link_clk_level = 1'b0;
    reg [3:0] link_level     = 4'd0;
    wire      link_clk;
    wire [3:0] link_data;

    lib_lvds_in clock_buffer (.pad_p(link_clk_level), .pad_n(!link_clk_level), .out(link_clk));

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : buffers
            lib_lvds_in data_buffer (.pad_p(link_level[lane]), .pad_n(!link_level[lane]), .out(link_data[lane]));
        end
    endgenerate

    // Device under test
    reg  [10:0] cfg_width = WIDTH;
    wire        sof;
    wire [3:0]  lane_locked;
    wire [15:0] frame_count, geometry_errors, alignment_losses;
    wire [10:0] frame_lines, frame_pixels;
    wire [13:0] entry;
    wire        entry_valid;
    wire        entry_pop;

    sensor_rx dut (
        .link_clk(link_clk), .link_data(link_data),
        .pll_reset(hold), .pll_locked(pll_locked), .clk_cap(clk_cap), .clk_sen(clk_sen),
        .activity(activity),
        .rst_cap_n(rst_cap_n),
        .rst_sen_n(rst_sen_n), .cfg_width(cfg_width), .cfg_height(HEIGHT[10:0]),
        .sof(sof), .lane_locked(lane_locked), .frame_count(frame_count),
        .frame_lines(frame_lines), .frame_pixels(frame_pixels),
        .geometry_errors(geometry_errors), .alignment_losses(alignment_losses),
        .clk_sdram(clk_sdram), .rst_sdram_n(rst_sdram_n),
        .entry(entry), .entry_valid(entry_valid), .entry_pop(entry_pop));

    // Serializer
    real    lane_fraction [0:3];
    integer lane_delay    [0:3];
    reg [7:0] lane_history [0:3];
    integer frames_sent = 0;
    integer send_frame, send_line, send_word;
    reg     stop_request = 1'b0;
    reg     clock_stopped = 1'b0;
    real    stop_time = 0.0;
    real    restart_time = 0.0;
    reg     serializer_done = 1'b0;
    integer idle_words = 0;

    // Line 5 of frame 13 is short
    function integer line_width(input integer f, input integer y);
        line_width = (f == 13 && y == 5) ? WIDTH - 8 : WIDTH;
    endfunction

    function [11:0] word_of(input integer f, input integer y, input integer w, input integer j);
        integer words;
        begin
            word_of = 12'h000;
            words   = line_width(f, y) / 4;
            if (y < HEIGHT && f <= LAST_FRAME) begin
                if (w == 0 || w == words + 4)
                    word_of = 12'hFFF;
                else if (w == 3 && f == 21 && y == 4 && j == 3)
                    word_of = CODE_EOL;
                else if (w == 1 && f == 22 && y == 2 && j == 0)
                    word_of = 12'h001;
                else if (w == 3)
                    word_of = (y == 0) ? CODE_SOF : CODE_SOL;
                else if (w == words + 7)
                    word_of = (y == HEIGHT - 1) ? CODE_EOF : CODE_EOL;
                else if (w >= 4 && w < words + 4)
                    word_of = pixel(f, 4 * (w - 4) + j, y);
            end

            // Place false 0xFFF words and broken syncs
            if (f == 26 && y == 3 && w == 12 && j == 2)
                word_of = 12'hFFF;
            if (f == 27 && y == 5 && w == words + 3 && (j == 0 || j == 3))
                word_of = 12'hFFF;
            if (f == 28 && y == 2 && w == LINE_WORDS - 1 && j == 1)
                word_of = 12'hFFF;
            if (f == 29 && y == 4 && w == 10)
                word_of = 12'hFFF;
            if (f == 29 && y == 4 && w == 11)
                word_of = 12'h000;
            if (f == 30 && y == 6 && w >= 10 && w <= 13)
                word_of = (w == 10) ? 12'hFFF : (w == 13) ? 12'hC00 : 12'h000;
            if (f == 30 && y == HEIGHT && w == 5 && j == 2)
                word_of = 12'hFFF;
            if (f == 30 && y == FRAME_LINES - 1 && w == LINE_WORDS - 1 && j == 0)
                word_of = 12'hFFF;
            if (f == 32 && y == 2 && w == 0 && j == 0)
                word_of = 12'hFFE;
        end
    endfunction

    // Scripted events at the start of a word
    integer stall_active = 0;
    real    capture_up_time = 0.0;

    always @(posedge rst_cap_n)
        capture_up_time = $realtime;

    task word_events;
        integer j;
        begin
            if (send_line == 0 && send_word == 0 && send_frame <= LAST_FRAME) begin
                frames_sent = send_frame + 1;
                if (send_frame == 2) begin
                    $display("tb: frames 2 and 3 against a width of %0d, frame 13 has a short line", WIDTH - 8);
                    cfg_width = WIDTH - 8;
                end
                if (send_frame == 4)
                    cfg_width = WIDTH;
                if (send_frame == 8) begin
                    $display("tb: %0.1f ns SDRAM side stalls for %0.0f ns", $realtime, STALL_NS);
                    stall_active = 1;
                    // End the stall in a process of its own. Verilator holds the
                    // calling process for an intra-assignment delay.
                    fork
                        #(STALL_NS) stall_active = 0;
                    join_none
                end
            end
            if (send_frame == 4 && send_line == 3 && send_word == 10) begin
                $display("tb: %0.1f ns lane 2 slips by one bit inside frame 4 line 3", $realtime);
                lane_delay[2] = lane_delay[2] + 1;
            end
            if (send_frame == 5 && send_line == HEIGHT && send_word == 5) begin
                $display("tb: %0.1f ns lane 1 slips back by one bit in the blanking after frame 5", $realtime);
                lane_delay[1] = lane_delay[1] - 1;
            end
            if (send_frame == 15 && send_line == 4 && send_word == 12)
                stop_request = 1'b1;
            if (send_frame == 17 && send_line == 3 && send_word == 10) begin
                $display("tb: %0.1f ns capture domain reset alone for %0.0f ns inside frame 17 line 3",
                         $realtime, CAPTURE_NS);
                capture_reset = 1'b1;
                fork
                    #(CAPTURE_NS) capture_reset = 1'b0;
                join_none
            end
            if (send_frame == 21 && send_line == 4 && send_word == 0)
                $display("tb: %0.1f ns lane 3 sends EOL for SOL in frame 21 line 4", $realtime);
            if (send_frame == 22 && send_line == 2 && send_word == 0)
                $display("tb: %0.1f ns bit error in the sync of lane 0 before frame 22 line 2", $realtime);
            if (send_frame == 23 && send_line == 2 && send_word == 10) begin
                $display("tb: %0.1f ns SDRAM side reset for %0.0f ns inside frame 23 line 2", $realtime, CAPTURE_NS);
                sdram_side_reset = 1'b1;
                fork
                    #(CAPTURE_NS) sdram_side_reset = 1'b0;
                join_none
            end
            if (send_frame == 24 && send_line == 3 && send_word == 10) begin
                $display("tb: %0.1f ns sensor domain alone reset for %0.0f ns inside frame 24 line 3",
                         $realtime, CAPTURE_NS);
                sensor_reset = 1'b1;
                fork
                    #(CAPTURE_NS) sensor_reset = 1'b0;
                join_none
            end
            if (send_frame == 18 && send_line == HEIGHT && send_word == 2) begin
                $display("tb: %0.1f ns capture domain reset alone for %0.0f ns in the blanking after frame 18",
                         $realtime, CAPTURE_NS);
                capture_reset = 1'b1;
                fork
                    #(CAPTURE_NS) capture_reset = 1'b0;
                join_none
            end
            if ((send_frame == 16 || send_frame == 19) && send_line == 0 && send_word == 0) begin
                // Check that the start-of-frame sync is the first sync after a reset
                if (rst_cap_n !== 1'b1 || dut.lane_locked_cap !== 4'h0)
                    fail($sformatf("frame %0d starts with the capture reset at %b and lanes locked %b",
                                   send_frame, rst_cap_n, dut.lane_locked_cap));
                else
                    $display("tb: %0.1f ns frame %0d starts, capture domain up %0.1f ns, no lane locked",
                             $realtime, send_frame, $realtime - capture_up_time);
            end
            if (send_frame == 26 && send_line == 3 && send_word == 12)
                $display("tb: %0.1f ns lane 2 sends 0xFFF inside frame 26 line 3", $realtime);
            if (send_frame == 27 && send_line == 5 && send_word == line_width(27, 5) / 4 + 3)
                $display("tb: %0.1f ns lanes 0 and 3 send 0xFFF in the last pixel group of frame 27 line 5", $realtime);
            if (send_frame == 28 && send_line == 2 && send_word == LINE_WORDS - 1)
                $display("tb: %0.1f ns lane 1 sends 0xFFF just ahead of the sync of frame 28 line 3", $realtime);
            if (send_frame == 29 && send_line == 4 && send_word == 10)
                $display("tb: %0.1f ns every lane sends 0xFFF and one 0x000 inside frame 29 line 4", $realtime);
            if (send_frame == 30 && send_line == 6 && send_word == 10)
                $display("tb: %0.1f ns every lane sends 0xFFF, two 0x000 and 0xC00 inside frame 30 line 6", $realtime);
            if (send_frame == 30 && send_line == HEIGHT && send_word == 5)
                $display("tb: %0.1f ns lane 2 sends 0xFFF in the blanking after frame 30", $realtime);
            if (send_frame == 30 && send_line == FRAME_LINES - 1 && send_word == LINE_WORDS - 1)
                $display("tb: %0.1f ns lane 0 sends 0xFFF just ahead of the sync of frame 31", $realtime);
            if (send_frame == 32 && send_line == 2 && send_word == 0)
                $display("tb: %0.1f ns lane 0 sends 0xFFE for the 0xFFF of the sync before frame 32 line 2", $realtime);
            if (send_frame == 19 && send_line == 0 && send_word == 10) begin
                $display("tb: %0.1f ns every lane slips by one bit inside frame 19 line 0", $realtime);
                for (j = 0; j < 4; j = j + 1)
                    lane_delay[j] = lane_delay[j] + 1;
            end
        end
    endtask

    initial begin : serializer
        integer slot, j, bit_index;
        real    base;
        reg [11:0] words [0:3];

        lane_fraction[0] = 0.0;
        lane_fraction[1] = 0.6;
        lane_fraction[2] = 0.3;
        lane_fraction[3] = 1.2;
        lane_delay[0] = 0;
        lane_delay[1] = 1;
        lane_delay[2] = 0;
        lane_delay[3] = 1;
        for (j = 0; j < 4; j = j + 1)
            lane_history[j] = 8'd0;

        frame_optional[0] = 1'b1;
        frame_garbage[4]  = 3;
        frame_errors[4]   = 4'b0010;
        frame_optional[6] = 1'b1;
        for (j = 8; j <= 12; j = j + 1) begin
            frame_optional[j] = 1'b1;
            frame_errors[j]   = 4'b0100;
        end
        frame_optional[15] = 1'b1;
        frame_cut[15]      = 1'b1;
        frame_errors[17]   = 4'b0010;
        frame_garbage[19]  = 0;
        frame_errors[19]   = 4'b0010;
        frame_errors[21]   = 4'b0010;
        frame_errors[22]   = 4'b0010;
        frame_cut[23]      = 1'b1;
        frame_cut[24]      = 1'b1;
        for (j = 26; j <= 30; j = j + 1)
            frame_errors[j] = 4'b0010;
        frame_errors[32]   = 4'b0010;

        send_frame = 0;
        send_line  = 0;
        send_word  = 0;
        base = 100.0;
        slot = 0;
        #(base);
        $display("tb: serializer starts, lane skew 0, 1 bit + 0.6 ns, 0.3 ns, 1 bit + 1.2 ns");

        // Keep the clock running with blanking after the last frame
        forever begin
            if (send_frame > LAST_FRAME)
                serializer_done = 1'b1;
            if (idle_words == 0)
                word_events;

            // Stop the clock and hold every lane
            if (stop_request) begin
                stop_request  = 1'b0;
                clock_stopped = 1'b1;
                stop_time     = $realtime;
                $display("tb: %0.1f ns clock stops for %0.0f ns inside frame 15", $realtime, STOP_NS);
                #(STOP_NS);
                restart_time = $realtime;
                base = base + STOP_NS;
                send_line  = HEIGHT;
                send_word  = 0;
                idle_words = RESTART_IDLE_WORDS;
                $display("tb: %0.1f ns clock restarts in the blanking after frame 15", $realtime);
            end

            // Send blanking while the sensor waits for its frame sync
            for (j = 0; j < 4; j = j + 1)
                words[j] = (idle_words > 0) ? 12'h000 : word_of(send_frame, send_line, send_word, j);

            for (bit_index = 11; bit_index >= 0; bit_index = bit_index - 1) begin
                for (j = 0; j < 4; j = j + 1)
                    lane_history[j] = {lane_history[j][6:0], words[j][bit_index]};
                fork
                    begin #(base + slot * BIT_NS + lane_fraction[0] - $realtime) link_level[0] = lane_history[0][lane_delay[0]]; end
                    begin #(base + slot * BIT_NS + lane_fraction[1] - $realtime) link_level[1] = lane_history[1][lane_delay[1]]; end
                    begin #(base + slot * BIT_NS + lane_fraction[2] - $realtime) link_level[2] = lane_history[2][lane_delay[2]]; end
                    begin #(base + slot * BIT_NS + lane_fraction[3] - $realtime) link_level[3] = lane_history[3][lane_delay[3]]; end
                    begin #(base + (slot + 0.5) * BIT_NS - $realtime) link_clk_level = (slot % 2 == 0); end
                join
                slot = slot + 1;
                #(base + slot * BIT_NS - $realtime);
            end

            if (idle_words > 0) begin
                idle_words = idle_words - 1;
            end else begin
                send_word = send_word + 1;
                if (send_word == LINE_WORDS) begin
                    send_word = 0;
                    send_line = send_line + 1;
                    if (send_line == FRAME_LINES) begin
                        send_line  = 0;
                        send_frame = send_frame + 1;
                    end
                end
            end
        end
    end

    // Bridge stand-in: loss after 4 us without a divider edge, release after
    // 1 us of edges. The PLL lock is left out on purpose, so that the
    // activity divider alone has to catch the stop.
    wire       activity_s;
    reg        activity_q;
    reg [9:0]  quiet;
    reg [9:0]  return_clocks;
    reg [1:0]  return_edges;
    integer    holds = 0;
    real       hold_start, hold_end;

    lib_sync #(.WIDTH(1)) activity_sync (.clk(clk_sdram), .rst_n(rst_sdram_n), .d(activity), .q(activity_s));

    always @(posedge clk_sdram or negedge rst_sdram_n)
        if (!rst_sdram_n) begin
            activity_q    <= 1'b0;
            quiet         <= 10'd0;
            return_clocks <= 10'd0;
            return_edges  <= 2'd0;
            hold          <= 1'b0;
        end else begin
            activity_q <= activity_s;
            if (activity_s != activity_q)
                quiet <= 10'd0;
            else if (quiet != 10'd500)
                quiet <= quiet + 1'b1;

            if (!hold) begin
                if (quiet == 10'd500) begin
                    hold          <= 1'b1;
                    return_clocks <= 10'd0;
                    return_edges  <= 2'd0;
                    holds = holds + 1;
                    hold_start = $realtime;
                    $display("tb: %0.1f ns activity quiet for 4 us, PLL held in reset", $realtime);
                end
            end else begin
                if (quiet == 10'd500) begin
                    return_clocks <= 10'd0;
                    return_edges  <= 2'd0;
                end else begin
                    if (activity_s != activity_q && return_edges != 2'd3)
                        return_edges <= return_edges + 1'b1;
                    if (return_edges != 2'd0 && return_clocks != 10'd125)
                        return_clocks <= return_clocks + 1'b1;
                end
                if (return_clocks == 10'd125 && return_edges >= 2'd2) begin
                    hold <= 1'b0;
                    hold_end = $realtime;
                    $display("tb: %0.1f ns clock back for 1 us, PLL released", $realtime);
                end
            end
        end

    // Activity edges
    integer activity_edges = 0;
    real    last_activity = 0.0;

    always @(activity) begin
        activity_edges = activity_edges + 1;
        last_activity  = $realtime;
    end

    // SDRAM side pops at random
    integer seed = 7;
    reg     pop_random = 1'b0;

    always @(posedge clk_sdram)
        pop_random <= ($random(seed) & 3) != 0;

    assign entry_pop = entry_valid && pop_random && stall_active == 0;

    // Checker
    localparam integer S_IDLE  = 0;
    localparam integer S_FIRST = 1;
    localparam integer S_FRAME = 2;

    integer check_state  = S_IDLE;
    integer check_frame  = -1;
    integer next_frame   = 0;
    integer expect_line  = 0;
    integer expect_x     = 0;
    integer garbage      = 0;
    integer eof_entries  = 0;
    integer sof_entries  = 0;
    integer error_seen [0:3];
    integer frames_checked = 0;
    integer k;

    initial
        for (k = 0; k < 4; k = k + 1)
            error_seen[k] = 0;

    // Count frames again from the sensor-domain reset, which clears the status
    integer eof_at_sensor_reset    = 0;
    integer frames_at_sensor_reset = 0;
    integer losses_at_sensor_reset = 0;

    always @(posedge sensor_reset) begin
        eof_at_sensor_reset    = eof_entries;
        frames_at_sensor_reset = frame_count;
        losses_at_sensor_reset = alignment_losses;
    end

    task end_cut_frame;
        begin
            if (check_state == S_FRAME && !frame_cut[check_frame])
                fail($sformatf("frame %0d cut off at line %0d pixel %0d", check_frame, expect_line, expect_x));
            else if (check_state == S_FRAME)
                $display("tb: %0.1f ns frame %0d cut off at line %0d pixel %0d as allowed",
                         $realtime, check_frame, expect_line, expect_x);
        end
    endtask

    task check_entry(input [13:0] value);
        integer f, code;
        begin
            code = value[11:0];
            if (value == {2'b01, 12'd0}) begin
                if (check_state != S_IDLE)
                    end_cut_frame;
                sof_entries = sof_entries + 1;
                check_state = S_FIRST;
            end else if (check_state == S_IDLE) begin
                fail($sformatf("entry %h outside a frame", value));
            end else if (check_state == S_FIRST) begin
                if (value[13:12] == 2'b00) begin
                    f = value[11:0] - 1;
                    if (f < next_frame || f >= frames_sent) begin
                        fail($sformatf("first pixel %0d names no frame in flight", value[11:0]));
                        check_state = S_IDLE;
                    end else begin
                        for (k = next_frame; k < f; k = k + 1)
                            if (!frame_optional[k])
                                fail($sformatf("frame %0d missing", k));
                        check_frame = f;
                        next_frame  = f + 1;
                        expect_line = 0;
                        expect_x    = 1;
                        garbage     = frame_garbage[f] == 0;
                        check_state = S_FRAME;
                    end
                end else if (value[13:12] == 2'b11 && code == 2) begin
                    error_seen[2] = error_seen[2] + 1;
                    check_state = S_IDLE;
                end else begin
                    fail($sformatf("entry %h after a start of frame", value));
                    check_state = S_IDLE;
                end
            end else begin
                case (value[13:12])
                    2'b00:
                        if (!garbage) begin
                            if (expect_x >= line_width(check_frame, expect_line) ||
                                value[11:0] != pixel(check_frame, expect_x, expect_line))
                                fail($sformatf("frame %0d line %0d pixel %0d is %h, expected %h", check_frame,
                                               expect_line, expect_x, value[11:0],
                                               pixel(check_frame, expect_x, expect_line)));
                            expect_x = expect_x + 1;
                        end
                    2'b01:
                        if (garbage || expect_x != line_width(check_frame, expect_line) ||
                            value[11:0] != expect_line + 1) begin
                            fail($sformatf("frame %0d line marker %0d after line %0d with %0d pixels",
                                           check_frame, value[11:0], expect_line, expect_x));
                        end else begin
                            expect_line = expect_line + 1;
                            expect_x    = 0;
                            if (expect_line == frame_garbage[check_frame])
                                garbage = 1;
                        end
                    2'b10: begin
                        if (garbage || expect_line != HEIGHT - 1 || expect_x != WIDTH || value[11:0] != 0)
                            fail($sformatf("frame %0d ends at line %0d with %0d pixels", check_frame,
                                           expect_line, expect_x));
                        eof_entries = eof_entries + 1;
                        frames_checked = frames_checked + 1;
                        check_state = S_IDLE;
                    end
                    default: begin
                        if (code > 3 || !frame_errors[check_frame][code])
                            fail($sformatf("frame %0d error entry %0d not expected", check_frame, code));
                        else
                            $display("tb: %0.1f ns frame %0d ends with error entry %0d at line %0d",
                                     $realtime, check_frame, code, expect_line);
                        if (code <= 3)
                            error_seen[code] = error_seen[code] + 1;
                        check_state = S_IDLE;
                    end
                endcase
            end
        end
    endtask

    always @(posedge clk_sdram)
        if (entry_pop)
            check_entry(entry);

    // Sensor-domain start-of-frame pulses
    integer sof_pulses = 0;

    always @(posedge clk_sen)
        if (rst_sen_n && sof)
            sof_pulses = sof_pulses + 1;

    // Capture FIFO occupancy as the capture side sees it
    integer capture_level_max = 0;
    integer capture_refused   = 0;

    always @(posedge clk_cap)
        if (rst_cap_n && dut.capture_fifo.wr_open) begin
            if (dut.capture_fifo.wr_level > capture_level_max)
                capture_level_max = dut.capture_fifo.wr_level;
            if (dut.capture_push && !dut.capture_ready)
                capture_refused = capture_refused + 1;
        end

    // Scenario checks
    initial begin : scenario
        integer edges_at_stop, eof_before;
        real    last_edge_stopped;

        #1000;
        if (activity_edges < 4 || activity === 1'bx)
            fail("activity divider not toggling within 1 us of the first clock");
        else
            $display("tb: %0.1f ns activity divider toggling, %0d edges", $realtime, activity_edges);

        wait (clock_stopped);
        if (lane_locked !== 4'hF)
            fail($sformatf("lanes not locked before the stop: %b", lane_locked));
        if (geometry_errors != 3)
            fail($sformatf("%0d geometry errors before the stop, expected 3", geometry_errors));
        if (alignment_losses != 2)
            fail($sformatf("%0d alignment losses before the stop, expected 2", alignment_losses));
        if (frame_count != eof_entries)
            fail($sformatf("frame count %0d against %0d end-of-frame entries", frame_count, eof_entries));
        if (frame_lines != HEIGHT || frame_pixels != WIDTH)
            fail($sformatf("last frame reported as %0d lines of %0d pixels", frame_lines, frame_pixels));
        if (error_seen[1] != 1 || error_seen[2] == 0)
            fail($sformatf("error entries: %0d alignment, %0d overflow", error_seen[1], error_seen[2]));
        $display("tb: before the stop: %0d frames, %0d geometry errors, %0d alignment losses, %0d overflow entries",
                 frame_count, geometry_errors, alignment_losses, error_seen[2]);
        eof_before = eof_entries;

        #200;
        edges_at_stop = activity_edges;
        wait (restart_time > 0.0);
        last_edge_stopped = last_activity;
        if (activity_edges != edges_at_stop)
            fail($sformatf("activity toggled %0d times while the clock was stopped", activity_edges - edges_at_stop));
        if (!hold)
            fail("PLL not held in reset while the clock was stopped");
        #200;
        if (activity_edges == edges_at_stop)
            fail("activity not toggling 200 ns after the clock returned");
        else
            $display("tb: %0.1f ns activity toggling again", $realtime);

        wait (serializer_done);
        #5000;
        if (holds != 1)
            fail($sformatf("PLL held %0d times, expected once", holds));
        else if (hold_start - last_edge_stopped < 4000.0 || hold_start - last_edge_stopped > 4100.0 ||
                 hold_end - restart_time < 1000.0 || hold_end - restart_time > 1300.0)
            fail($sformatf("hold from %0.1f to %0.1f ns, last edge %0.1f ns, clock back at %0.1f ns",
                           hold_start, hold_end, last_edge_stopped, restart_time));
        else
            $display("tb: hold %0.1f ns after the last divider edge, released %0.1f ns after the clock returned",
                     hold_start - last_edge_stopped, hold_end - restart_time);
        if (next_frame != LAST_FRAME + 1)
            fail($sformatf("last frame checked is %0d, expected %0d", next_frame - 1, LAST_FRAME));
        if (error_seen[1] != 11)
            fail($sformatf("%0d alignment error entries, expected 11 with the capture reset, the slip, the three corrupt codes and the five broken syncs",
                           error_seen[1]));
        if (error_seen[2] != 1 || error_seen[3] != 0)
            fail($sformatf("%0d overflow and %0d capture overrun entries, expected 1 and 0", error_seen[2],
                           error_seen[3]));
        if (check_state != S_IDLE)
            fail("last frame incomplete");
        if (lane_locked !== 4'hF)
            fail($sformatf("lanes not locked at the end: %b", lane_locked));
        if (frames_at_sensor_reset != eof_at_sensor_reset - eof_before || losses_at_sensor_reset != 1)
            fail($sformatf("from the restart to the sensor reset: %0d frames for %0d end-of-frame entries, %0d losses, expected 1 for the slip",
                           frames_at_sensor_reset, eof_at_sensor_reset - eof_before, losses_at_sensor_reset));
        if (frame_count != eof_entries - eof_at_sensor_reset || geometry_errors != 0 || alignment_losses != 0)
            fail($sformatf("after the sensor reset: %0d frames for %0d end-of-frame entries, %0d geometry errors, %0d losses",
                           frame_count, eof_entries - eof_at_sensor_reset, geometry_errors, alignment_losses));
        if (capture_refused != 0)
            fail($sformatf("capture FIFO refused %0d entries", capture_refused));
        $display("tb: capture FIFO held at most %0d of 4 entries", capture_level_max);
        if (sof_pulses != sof_entries)
            fail($sformatf("%0d start-of-frame pulses for %0d start-of-frame entries", sof_pulses, sof_entries));

        $display("tb: %0d frames sent, %0d checked complete, %0d start-of-frame pulses, %0d errors (alignment %0d, overflow %0d)",
                 frames_sent, frames_checked, sof_pulses, error_seen[1] + error_seen[2] + error_seen[3],
                 error_seen[1], error_seen[2]);
        if (failures == 0)
            $display("PASS sensor_rx");
        else
            $display("FAIL sensor_rx: %0d failures", failures);
        $finish;
    end

    // Time-out
    initial begin
        #2000000;
        fail("time-out");
        $display("FAIL sensor_rx: time-out");
        $finish;
    end

endmodule
