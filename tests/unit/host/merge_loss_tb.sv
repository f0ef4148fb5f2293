// Merge and trace merge loss accounts through core resets
`timescale 1ns/1ps

module merge_loss_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg board_rst_n = 1'b0;
    always #10 clk = ~clk;

    integer errors = 0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 20)
            $display("merge_loss_tb: ERROR at %0.1f ns: %s", $realtime, text);
    endtask

    // Merge stimulus
    reg        pair_start = 1'b0;
    reg [11:0] pair_sequence = 12'd0;
    reg        pair_end = 1'b0;
    reg        win_valid = 1'b0;
    reg [11:0] win_x = 12'd0;
    reg [11:0] win_y = 12'd0;
    reg [31:0] win_score = 32'd0;
    reg        win_detect = 1'b0;
    reg        roi_commit = 1'b0;
    reg        rec_ready = 1'b1;

    wire        rec_valid;
    wire [63:0] rec_data;
    wire        merge_trace_valid;
    wire [3:0]  merge_trace_type;
    wire [31:0] merge_trace_payload;
    wire [31:0] pairs_processed, windows_scored, detections, detections_sent, rois_placed, proposals_dropped;
    wire [15:0] detection_overflows, pairs_skipped;
    wire [31:0] records_queued, pairs_unsent;

    det_merge #(.COMMIT_WAIT(200)) merge (
        .clk(clk), .rst_n(rst_n), .board_rst_n(board_rst_n),
        .pair_start(pair_start), .pair_sequence(pair_sequence), .pair_stereo_lost(1'b0),
        .pair_empty(1'b0), .pair_end(pair_end), .pair_abort(1'b0),
        .win_valid(win_valid), .win_x(win_x), .win_y(win_y), .win_width(12'd16), .win_height(12'd32),
        .win_scale(5'd3), .win_score(win_score), .win_detect(win_detect),
        .roi_commit(roi_commit), .roi_count(8'd4), .roi_dropped(8'd0),
        .rec_valid(rec_valid), .rec_data(rec_data), .rec_ready(rec_ready),
        .trace_valid(merge_trace_valid), .trace_type(merge_trace_type), .trace_payload(merge_trace_payload),
        .pairs_processed(pairs_processed), .windows_scored(windows_scored), .detections(detections),
        .detections_sent(detections_sent), .rois_placed(rois_placed), .proposals_dropped(proposals_dropped),
        .detection_overflows(detection_overflows), .pairs_skipped(pairs_skipped),
        .records_queued(records_queued), .pairs_unsent(pairs_unsent));

    // Trace merge with three random sources
    reg  [2:0]  event_valid = 3'd0;
    reg  [31:0] event_number = 32'd0;
    wire        trace_valid;
    wire [3:0]  trace_type;
    wire [31:0] trace_payload;
    wire [15:0] trace_lost;
    wire [31:0] held_unsent;

    trace_merge #(.SOURCES(3)) events (
        .clk(clk), .rst_n(rst_n), .board_rst_n(board_rst_n),
        .event_valid(event_valid), .event_type(12'h321),
        .event_payload({event_number + 32'd2, event_number + 32'd1, event_number}),
        .trace_valid(trace_valid), .trace_type(trace_type), .trace_payload(trace_payload),
        .lost_count(trace_lost), .held_unsent(held_unsent));

    // Bench counts
    integer records_taken = 0;
    integer eofs_taken = 0;
    integer events_offered = 0;
    integer events_out = 0;
    integer events_dropped_before = 0;

    always @(posedge clk) begin
        if (rec_valid && rec_ready) begin
            records_taken = records_taken + 1;
            if (rec_data[63:62] == 2'b10)
                eofs_taken = eofs_taken + 1;
        end
        events_offered = events_offered + (rst_n ? $countones(event_valid) : 0);
        if (trace_valid)
            events_out = events_out + 1;
    end

    task automatic idle(input integer clocks);
        repeat (clocks) @(posedge clk);
    endtask

    // One pair: start, windows with detections, end and commit
    task automatic run_pair(input integer windows, input bit stop_after_start);
        integer w;
        @(negedge clk);
        pair_start = 1'b1;
        pair_sequence = pair_sequence + 1'b1;
        @(negedge clk);
        pair_start = 1'b0;
        if (stop_after_start)
            return;
        for (w = 0; w < windows; w = w + 1) begin
            win_valid  = 1'b1;
            win_detect = ($urandom % 3) == 0;
            win_x      = 12'($urandom % 1800);
            win_y      = 12'($urandom % 900);
            win_score  = $urandom % 100000;
            @(negedge clk);
            win_valid  = 1'b0;
            @(negedge clk);
        end
        pair_end = 1'b1;
        @(negedge clk);
        pair_end = 1'b0;
        roi_commit = 1'b1;
        @(negedge clk);
        roi_commit = 1'b0;
    endtask

    task automatic core_reset();
        @(negedge clk);
        #3;
        rst_n = 1'b0;
        idle(4);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    // Random events from the three sources while enabled, none while the
    // core is reset because the sources share its reset
    reg events_on = 1'b0;

    always @(negedge clk) begin
        event_valid  <= events_on ? 3'($urandom % 8) & 3'($urandom % 8) : 3'd0;
        event_number <= event_number + 32'd3;
    end

    integer pairs_started = 0;
    integer unsent_expected = 0;
    integer held_expected = 0;

    initial begin
        $display("merge_loss_tb: board reset");
        idle(3);
        board_rst_n = 1'b1;
        rst_n = 1'b1;
        idle(3);

        $display("merge_loss_tb: four pairs without a reset");
        repeat (4) begin
            run_pair(60, 0);
            pairs_started = pairs_started + 1;
            idle(1500);
        end
        if (pairs_unsent !== 32'd0 || records_queued !== records_taken)
            fail($sformatf("no reset: %0d pairs unsent, %0d records queued of %0d taken",
                           pairs_unsent, records_queued, records_taken));

        $display("merge_loss_tb: core reset while a pair is collected");
        run_pair(40, 1);
        pairs_started = pairs_started + 1;
        idle(20);
        core_reset();
        unsent_expected = pairs_started - eofs_taken;
        idle(50);

        $display("merge_loss_tb: core reset while a record waits for the FIFO");
        run_pair(80, 0);
        pairs_started = pairs_started + 1;
        rec_ready = 1'b0;
        idle(1500);
        if (!rec_valid)
            fail("no record waiting before the reset");
        core_reset();
        rec_ready = 1'b1;
        unsent_expected = pairs_started - eofs_taken;
        idle(50);

        $display("merge_loss_tb: two pairs after the resets");
        repeat (2) begin
            run_pair(60, 0);
            pairs_started = pairs_started + 1;
            idle(1500);
        end

        $display("merge_loss_tb: %0d pairs started, %0d end-of-frame records, %0d records taken",
                 pairs_started, eofs_taken, records_taken);
        if (unsent_expected != 2)
            fail($sformatf("bench expected 2 pairs cut by the resets, found %0d", unsent_expected));
        if (pairs_unsent !== unsent_expected)
            fail($sformatf("PAIRS_UNSENT %0d, expected %0d", pairs_unsent, unsent_expected));
        if (pairs_unsent !== pairs_started - eofs_taken)
            fail($sformatf("PAIRS_UNSENT %0d, pairs started less end-of-frame records %0d",
                           pairs_unsent, pairs_started - eofs_taken));
        if (records_queued !== records_taken)
            fail($sformatf("RECORDS_QUEUED %0d, records taken %0d", records_queued, records_taken));

        $display("merge_loss_tb: trace merge with core resets while events are held");
        events_on = 1'b1;
        idle(300);
        repeat (3) begin
            @(posedge clk);
            #5;
            events_on = 1'b0;
            @(posedge clk);
            #1;
            held_expected = held_expected + $countones(events.held) + trace_valid;
            events_dropped_before = events_dropped_before + trace_lost;
            #2;
            rst_n = 1'b0;
            idle(3);
            @(negedge clk);
            rst_n = 1'b1;
            @(posedge clk);
            #5;
            events_on = 1'b1;
            idle(200 + $urandom % 100);
        end
        events_on = 1'b0;
        idle(10);
        events_dropped_before = events_dropped_before + trace_lost;
        $display("merge_loss_tb: %0d events offered, %0d sent, %0d dropped on a full slot",
                 events_offered, events_out, events_dropped_before);
        if (held_unsent !== events_offered - events_out - events_dropped_before)
            fail($sformatf("TRACE_HELD_UNSENT %0d, offered less sent and dropped %0d", held_unsent,
                           events_offered - events_out - events_dropped_before));
        if (held_unsent !== held_expected)
            fail($sformatf("TRACE_HELD_UNSENT %0d, events held at the resets %0d", held_unsent, held_expected));
        if (held_expected == 0)
            fail("no event was held at any reset");

        $display("merge_loss_tb: board reset clears the accounts");
        board_rst_n = 1'b0;
        #1;
        if (records_queued !== 0 || pairs_unsent !== 0 || held_unsent !== 0)
            fail("board reset leaves an account set");

        if (errors == 0)
            $display("PASS merge_loss_tb: %0d pairs and %0d events lost to resets, counted", unsent_expected,
                     held_expected);
        else
            $display("FAIL merge_loss_tb: %0d errors", errors);
        $finish;
    end

endmodule
