// Core timeline testbench

`timescale 1ns / 1ps

module core_input_tb;

    localparam W  = 16;
    localparam H  = 6;
    localparam LP = 40;
    localparam PL = 9;

    reg clk_sdram = 1'b0;
    reg clk_core = 1'b0;
    reg rst_raw_n = 1'b0;

    always #4 clk_sdram = ~clk_sdram;
    always #10.1 clk_core = ~clk_core;

    wire rst_sdram_n;
    wire rst_core_n;
    lib_reset_sync sdram_reset (.clk(clk_sdram), .rst_n_in(rst_raw_n), .rst_n_out(rst_sdram_n));
    lib_reset_sync core_reset (.clk(clk_core), .rst_n_in(rst_raw_n), .rst_n_out(rst_core_n));

    // Replay FIFOs
    reg  [15:0] push_data_left = 0;
    reg  [15:0] push_data_right = 0;
    reg         push = 1'b0;
    wire        ready_left, ready_right;
    wire        push_both = push && ready_left && ready_right;
    wire [11:0] wr_level_left, wr_level_right;
    wire [15:0] left_data, right_data;
    wire        left_valid, right_valid, left_pop, right_pop;
    wire [11:0] left_level, right_level;

    async_fifo #(.WIDTH(16), .ADDR_WIDTH(11)) left_fifo (
        .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n), .wr_en(push_both), .wr_data(push_data_left),
        .wr_ready(ready_left), .wr_level(wr_level_left),
        .rd_clk(clk_core), .rd_rst_n(rst_core_n), .rd_en(left_pop), .rd_data(left_data),
        .rd_valid(left_valid), .rd_level(left_level));

    async_fifo #(.WIDTH(16), .ADDR_WIDTH(11)) right_fifo (
        .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n), .wr_en(push_both), .wr_data(push_data_right),
        .wr_ready(ready_right), .wr_level(wr_level_right),
        .rd_clk(clk_core), .rd_rst_n(rst_core_n), .rd_en(right_pop), .rd_data(right_data),
        .rd_valid(right_valid), .rd_level(right_level));

    wire        pair_start, pair_stereo_lost, pair_empty, line_start, pix_valid, pair_end, pair_abort;
    wire [11:0] pair_sequence, pix_left, pix_right;
    wire [10:0] line_index, pix_x, pix_y;
    wire        busy, trace_valid, pair_done, buffer_release;
    wire [15:0] underrun_count;
    wire [3:0]  trace_type;
    wire [31:0] trace_payload;

    core_input dut (
        .clk(clk_core), .rst_n(rst_core_n),
        .cfg_width(W[10:0]), .cfg_height(H[10:0]), .cfg_line_period(LP[11:0]), .cfg_pair_lines(PL[10:0]),
        .hold(1'b0),
        .left_data(left_data), .left_valid(left_valid), .left_level(left_level), .left_pop(left_pop),
        .right_data(right_data), .right_valid(right_valid), .right_level(right_level), .right_pop(right_pop),
        .link_up(1'b1), .pair_done(pair_done), .buffer_release(buffer_release),
        .pair_start(pair_start), .pair_sequence(pair_sequence), .pair_stereo_lost(pair_stereo_lost),
        .pair_empty(pair_empty), .line_start(line_start), .line_index(line_index),
        .pix_valid(pix_valid), .pix_x(pix_x), .pix_y(pix_y), .pix_left(pix_left), .pix_right(pix_right),
        .pair_end(pair_end), .pair_abort(pair_abort),
        .busy(busy), .underrun_count(underrun_count),
        .trace_valid(trace_valid), .trace_type(trace_type), .trace_payload(trace_payload));

    integer errors = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            $display("ERROR at %0.1f ns: %0s", $realtime, message);
        end
    endtask

    // Writer in the SDRAM domain, driven between clock edges

    task put;
        input [15:0] left_word;
        input [15:0] right_word;
        reg          taken;
        begin
            push_data_left  = left_word;
            push_data_right = right_word;
            push            = 1'b1;
            taken           = 1'b0;
            while (!taken) begin
                taken = ready_left && ready_right;
                @(negedge clk_sdram);
            end
            push = 1'b0;
        end
    endtask

    function [11:0] pixel;
        input integer pair;
        input integer view;
        input integer y;
        input integer x;
        pixel = (pair * 37 + view * 500 + y * 23 + x * 5 + 1) & 12'hfff;
    endfunction

    // Send a pair: lines written up to abort_after, a pause of gap clocks
    // before line gap_line
    task send_pair;
        input integer sequence_number;
        input         lost;
        input         empty;
        input integer abort_after;
        input integer gap_line;
        input integer gap;
        integer y;
        integer x;
        begin
            put({2'b10, lost, empty, sequence_number[11:0]}, {2'b10, lost, empty, sequence_number[11:0]});
            if (!empty)
                for (y = 0; y < H && y < abort_after; y = y + 1) begin
                    if (y == gap_line)
                        repeat (gap) @(negedge clk_sdram);
                    put({5'b01000, y[10:0]}, {5'b01000, y[10:0]});
                    for (x = 0; x < W; x = x + 1)
                        put({4'b0000, pixel(sequence_number, 0, y, x)}, {4'b0000, pixel(sequence_number, 1, y, x)});
                end
            put({2'b11, 13'd0, abort_after < H}, {2'b11, 13'd0, abort_after < H});
        end
    endtask

    // Timeline checker
    integer clock = 0;
    integer start_clock;
    integer line_clock_seen;
    integer lines_seen;
    integer pixels_in_line;
    integer expected_x;
    integer first_pixel_clock;
    integer pairs_ended;
    integer pairs_aborted;
    integer dones = 0;
    integer releases = 0;
    integer current_pair;
    reg     in_pair = 1'b0;
    reg     pair_is_empty;
    reg     pulse_before = 1'b0;

    initial begin
        pairs_ended = 0;
        pairs_aborted = 0;
    end

    always @(posedge clk_core) begin
        clock = clock + 1;
        if (pair_done)
            dones = dones + 1;
        if (buffer_release)
            releases = releases + 1;
        if (line_start && !in_pair)
            fail("line start after the pair ended");
        if (pair_start + pair_end + pair_abort > 1)
            fail("two timeline pulses in one clock");
        if (pulse_before && (pair_start || pair_end || pair_abort))
            fail("timeline pulse in the clock after another");
        pulse_before = pair_start || pair_end || pair_abort;
        if (pair_start) begin
            if (in_pair)
                fail("pair start inside a pair");
            in_pair = 1'b1;
            start_clock = clock;
            lines_seen = 0;
            current_pair = pair_sequence;
            pair_is_empty = pair_empty;
            $display("  %0.0f ns: pair %0d start, empty %b, stereo lost %b", $realtime, pair_sequence,
                     pair_empty, pair_stereo_lost);
        end
        if (line_start) begin
            if (!in_pair || pair_is_empty)
                fail("line start outside a pair");
            if (clock != start_clock + 1 + lines_seen * LP)
                fail("line period misplaced");
            if (line_index != lines_seen)
                fail("line index wrong");
            if (lines_seen > 0 && lines_seen <= H && pixels_in_line != 0 && pixels_in_line != W)
                fail("line with a partial pixel run");
            line_clock_seen = clock;
            lines_seen = lines_seen + 1;
            pixels_in_line = 0;
        end
        if (pix_valid) begin
            if (pixels_in_line == 0)
                first_pixel_clock = clock;
            if (clock != line_clock_seen + 8 + pixels_in_line)
                fail("pixel out of its clock");
            if (pix_x != pixels_in_line || pix_y != lines_seen - 1)
                fail("pixel coordinates wrong");
            if (pix_left != pixel(current_pair, 0, pix_y, pix_x) ||
                pix_right != pixel(current_pair, 1, pix_y, pix_x))
                fail("pixel value wrong");
            pixels_in_line = pixels_in_line + 1;
        end
        if (pair_end || pair_abort) begin
            if (!in_pair)
                fail("pair end outside a pair");
            if ((pair_is_empty || lines_seen == 0) && clock != start_clock + 2)
                fail("pair without lines not ended two clocks after start");
            if (!pair_is_empty && pair_end && clock != start_clock + PL * LP + 1)
                fail("pair end not one clock after the last period");
            if (!pair_is_empty && pair_end && lines_seen != PL)
                fail("wrong number of line periods");
            if (!pair_end && !pair_abort)
                fail("pair end and abort together");
            in_pair = 1'b0;
            pairs_ended = pairs_ended + 1;
            if (pair_abort)
                pairs_aborted = pairs_aborted + 1;
            $display("  %0.0f ns: pair %0d %0s after %0d line periods", $realtime, current_pair,
                     pair_abort ? "aborted" : "ended", lines_seen);
        end
    end

    initial begin
        $display("core_input_tb: W %0d, H %0d, line period %0d, pair lines %0d", W, H, LP, PL);
        #100 rst_raw_n = 1'b1;
        #2000;
        @(negedge clk_sdram);

        // Normal, empty, stereo lost, aborted by the bridge, underrun
        send_pair(1, 0, 0, H, -1, 0);
        send_pair(2, 0, 1, H, -1, 0);
        send_pair(3, 1, 0, H, -1, 0);
        send_pair(4, 0, 0, 3, -1, 0);
        send_pair(5, 0, 0, H, 4, 4000);
        send_pair(6, 1, 1, H, -1, 0);
        send_pair(7, 0, 0, H, -1, 0);
        wait (pairs_ended == 7);
        @(negedge clk_sdram);

        // Aborted before line 0 with nothing behind it, then back to back
        send_pair(8, 0, 0, 0, -1, 0);
        wait (pairs_ended == 8);
        @(negedge clk_sdram);
        send_pair(9, 0, 0, 0, -1, 0);
        send_pair(10, 0, 1, H, -1, 0);
        send_pair(11, 0, 0, H, -1, 0);
        wait (pairs_ended == 11);
        repeat (50) @(posedge clk_core);

        if (pairs_aborted != 4)
            fail("expected four aborted pairs");
        if (underrun_count != 1)
            fail("expected one replay underrun");
        if (left_valid || right_valid)
            fail("entries left in the FIFOs");
        if (dones != 11 || releases != 11)
            fail("pair done or buffer release count wrong");
        $display("core_input_tb: %0d pairs, %0d aborted, %0d underruns, %0d pair done, %0d releases",
                 pairs_ended, pairs_aborted, underrun_count, dones, releases);
        if (errors == 0)
            $display("PASS core_input_tb");
        else
            $display("FAIL core_input_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL core_input_tb: time-out");
        $finish;
    end

endmodule
