// Frame pairing testbench

`timescale 1ns / 1ps

module frame_pair_tb;

    localparam SKEW_LIMIT = 500;
    localparam PERIOD     = 20000;

    reg clk = 1'b0;
    reg clk_l = 1'b0;
    reg clk_r = 1'b0;
    reg rst_raw_n = 1'b0;

    always #4 clk = ~clk;
    always #6.734 clk_l = ~clk_l;
    always #6.7343 clk_r = ~clk_r;

    wire rst_n, rst_l_n, rst_r_n;
    lib_reset_sync sdram_reset (.clk(clk), .rst_n_in(rst_raw_n), .rst_n_out(rst_n));
    lib_reset_sync left_reset (.clk(clk_l), .rst_n_in(rst_raw_n), .rst_n_out(rst_l_n));
    lib_reset_sync right_reset (.clk(clk_r), .rst_n_in(rst_raw_n), .rst_n_out(rst_r_n));

    reg        sof_l = 1'b0;
    reg        sof_r = 1'b0;
    reg        frame_tick = 1'b0;
    reg        arm = 1'b0;
    reg        cancel = 1'b0;
    reg        bridge_drop = 1'b0;
    reg  [2:0] bridge_drop_reason = 3'd0;
    reg        enable = 1'b1;

    wire        sof_left, sof_right, pair_open, pair_open_view, pair_formed, pair_failed, drop_valid;
    wire        left_link_up, right_link_up;
    wire [15:0] pair_skew;
    wire [2:0]  drop_reason;
    wire [15:0] drop_skew_count, drop_missing_count, drop_no_buffer_count, drop_core_busy_count;
    wire [15:0] drop_overflow_count, drop_link_count, drop_abort_count;

    frame_pair dut (
        .clk_sen_l(clk_l), .rst_sen_l_n(rst_l_n), .sen_l_sof(sof_l),
        .clk_sen_r(clk_r), .rst_sen_r_n(rst_r_n), .sen_r_sof(sof_r),
        .clk(clk), .rst_n(rst_n), .cfg_skew_limit(SKEW_LIMIT[15:0]),
        .frame_tick(frame_tick), .arm(arm), .enable(enable), .cancel(cancel),
        .sof_left(sof_left), .sof_right(sof_right), .left_link_up(left_link_up), .right_link_up(right_link_up),
        .pair_open(pair_open), .pair_open_view(pair_open_view),
        .pair_formed(pair_formed), .pair_skew(pair_skew), .pair_failed(pair_failed),
        .bridge_drop(bridge_drop), .bridge_drop_reason(bridge_drop_reason),
        .drop_valid(drop_valid), .drop_reason(drop_reason),
        .drop_skew_count(drop_skew_count), .drop_missing_count(drop_missing_count),
        .drop_no_buffer_count(drop_no_buffer_count), .drop_core_busy_count(drop_core_busy_count),
        .drop_overflow_count(drop_overflow_count), .drop_link_count(drop_link_count),
        .drop_abort_count(drop_abort_count));

    integer errors = 0;
    integer formed = 0;
    integer failed = 0;
    integer opened = 0;
    integer last_skew = -1;

    always @(posedge clk) begin
        if (pair_formed) begin
            formed = formed + 1;
            last_skew = pair_skew;
        end
        if (pair_failed)
            failed = failed + 1;
        if (pair_open)
            opened = opened + 1;
    end

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            $display("ERROR at %0.1f ns: %0s", $realtime, message);
        end
    endtask

    task pulse_left;
        begin
            @(posedge clk_l) sof_l <= 1'b1;
            @(posedge clk_l) sof_l <= 1'b0;
        end
    endtask

    task pulse_right;
        begin
            @(posedge clk_r) sof_r <= 1'b1;
            @(posedge clk_r) sof_r <= 1'b0;
        end
    endtask

    // Frame sync, then the start of frame of both views, the right one skew
    // ns later (negative: earlier)
    task tick;
        input take;
        begin
            @(posedge clk);
            frame_tick <= 1'b1;
            arm        <= take;
            @(posedge clk);
            frame_tick <= 1'b0;
            arm        <= 1'b0;
        end
    endtask

    task frame;
        input integer skew_ns;
        input         send_left;
        input         send_right;
        begin
            tick(1'b1);
            #(1000);
            if (skew_ns >= 0) begin
                fork
                    if (send_left) pulse_left;
                    if (send_right) begin #(skew_ns); pulse_right; end
                join
            end else begin
                fork
                    if (send_right) pulse_right;
                    if (send_left) begin #(-skew_ns); pulse_left; end
                join
            end
            #(PERIOD * 4);
        end
    endtask

    task expect_counts;
        input integer want_formed;
        input integer want_failed;
        input integer want_skew;
        input integer want_missing;
        input [8*40-1:0] label;
        begin
            repeat (4) @(posedge clk);
            $display("  %0s: formed %0d, failed %0d, skew drops %0d, missing drops %0d, last skew %0d clocks",
                     label, formed, failed, drop_skew_count, drop_missing_count, last_skew);
            if (formed != want_formed || failed != want_failed ||
                drop_skew_count != want_skew || drop_missing_count != want_missing)
                fail(label);
        end
    endtask

    integer reason;
    integer opened_before;

    initial begin
        $display("frame_pair_tb: skew limit %0d clocks, frame period %0d clocks", SKEW_LIMIT, PERIOD);
        #100 rst_raw_n = 1'b1;
        #1000;

        frame(0, 1, 1);
        expect_counts(1, 0, 0, 0, "aligned");
        if (last_skew > 3)
            fail("aligned skew above 3 clocks");

        frame(SKEW_LIMIT * 8 - 40, 1, 1);
        expect_counts(2, 0, 0, 0, "right late inside the limit");
        if (last_skew < SKEW_LIMIT - 8 || last_skew > SKEW_LIMIT)
            fail("measured skew off");

        frame(-(SKEW_LIMIT * 8 - 40), 1, 1);
        expect_counts(3, 0, 0, 0, "left late inside the limit");

        frame(SKEW_LIMIT * 8 + 40, 1, 1);
        expect_counts(3, 1, 1, 0, "right late beyond the limit");

        // A missing view is counted at the next frame sync
        frame(0, 1, 0);
        tick(1'b0);
        expect_counts(3, 2, 1, 1, "right missing");

        // Frames of a period that is not a take period are ignored
        tick(1'b0);
        #(1000);
        fork pulse_left; pulse_right; join
        #(PERIOD * 4);
        expect_counts(3, 2, 1, 1, "not armed");

        // Same view twice before the other
        tick(1'b1);
        fork
            pulse_left;
            begin #(SKEW_LIMIT * 2); pulse_left; end
        join
        #(PERIOD * 4);
        expect_counts(3, 3, 1, 2, "left twice");

        // Cancelled by the bridge
        tick(1'b1);
        pulse_left;
        @(posedge clk) cancel <= 1'b1;
        @(posedge clk) cancel <= 1'b0;
        pulse_right;
        #(PERIOD * 4);
        expect_counts(3, 3, 1, 2, "cancelled");

        // Capture stopped after the window was armed
        $display("  capture stopped while armed");
        opened_before = opened;
        tick(1'b1);
        @(posedge clk) enable <= 1'b0;
        #(1000);
        fork pulse_left; pulse_right; join
        #(PERIOD * 4);
        if (opened != opened_before)
            fail("a pair opened after capture stopped");
        @(posedge clk) enable <= 1'b1;
        #(1000);
        fork pulse_left; pulse_right; join
        #(PERIOD * 4);
        expect_counts(3, 3, 1, 2, "capture stopped");
        if (opened != opened_before)
            fail("a window stayed armed after capture stopped");

        // Bridge drops, one of them in the same clock as a pairing drop
        for (reason = 3; reason <= 7; reason = reason + 1) begin
            @(posedge clk);
            bridge_drop <= 1'b1;
            bridge_drop_reason <= reason[2:0];
            @(posedge clk);
            bridge_drop <= 1'b0;
        end
        frame(0, 1, 0);
        fork
            tick(1'b0);
            // Drive the bridge drop between clock edges, so that both
            // simulators sample it in the clock of the pairing drop
            begin
                wait (dut.pair_drop);
                @(negedge clk);
                bridge_drop = 1'b1;
                bridge_drop_reason = 3'd7;
                @(negedge clk);
                bridge_drop = 1'b0;
            end
        join
        repeat (10) @(posedge clk);
        expect_counts(3, 4, 1, 3, "bridge drops");
        if (drop_no_buffer_count != 1 || drop_core_busy_count != 1 || drop_overflow_count != 1 ||
            drop_link_count != 1 || drop_abort_count != 2)
            fail("bridge drop counters");
        if (!left_link_up || !right_link_up)
            fail("start-of-frame links down");

        if (errors == 0)
            $display("PASS frame_pair_tb");
        else
            $display("FAIL frame_pair_tb: %0d errors", errors);
        $finish;
    end

endmodule
