// Detection merge testbench
`timescale 1ns/1ps

module det_merge_tb;

    localparam integer COMMIT_WAIT = 300;
    localparam integer MAX_EXPECTED = 200000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #7.5 clk = ~clk;

    reg        pair_start = 0, pair_stereo_lost = 0, pair_empty = 0, pair_end = 0, pair_abort = 0;
    reg [11:0] pair_sequence = 0;
    reg        win_valid = 0, win_detect = 0;
    reg [11:0] win_x = 0, win_y = 0, win_width = 0, win_height = 0;
    reg [4:0]  win_scale = 0;
    reg [31:0] win_score = 0;
    reg        roi_commit = 0;
    reg [7:0]  roi_count = 0, roi_dropped = 0;
    reg        rec_ready = 0;

    wire        rec_valid;
    wire [63:0] rec_data;
    wire        trace_valid;
    wire [3:0]  trace_type;
    wire [31:0] trace_payload;
    wire [31:0] pairs_processed, windows_scored, detections, detections_sent, rois_placed, proposals_dropped;
    wire [15:0] detection_overflows, pairs_skipped;

    det_merge #(.COMMIT_WAIT(COMMIT_WAIT)) dut (
        .clk(clk), .rst_n(rst_n),
        .pair_start(pair_start), .pair_sequence(pair_sequence), .pair_stereo_lost(pair_stereo_lost),
        .pair_empty(pair_empty), .pair_end(pair_end), .pair_abort(pair_abort),
        .win_valid(win_valid), .win_x(win_x), .win_y(win_y), .win_width(win_width),
        .win_height(win_height), .win_scale(win_scale), .win_score(win_score), .win_detect(win_detect),
        .roi_commit(roi_commit), .roi_count(roi_count), .roi_dropped(roi_dropped),
        .rec_valid(rec_valid), .rec_data(rec_data), .rec_ready(rec_ready),
        .trace_valid(trace_valid), .trace_type(trace_type), .trace_payload(trace_payload),
        .pairs_processed(pairs_processed), .windows_scored(windows_scored), .detections(detections),
        .detections_sent(detections_sent), .rois_placed(rois_placed), .proposals_dropped(proposals_dropped),
        .detection_overflows(detection_overflows), .pairs_skipped(pairs_skipped));

    // Pyramid steps and window size per scale
    function automatic integer step_of(input integer k);
        integer table_value [0:23];
        table_value = '{4096, 4598, 5161, 5793, 6502, 7298, 8192, 9195, 10321, 11585, 13004, 14596,
                        16384, 18390, 20643, 23170, 26008, 29193, 32768, 36781, 41285, 46341, 52016, 58386};
        return table_value[k];
    endfunction

    // Expected record stream
    reg [63:0] expected [0:MAX_EXPECTED-1];
    integer    expected_count = 0;
    integer    received_count = 0;
    integer    errors = 0;
    integer    trace_detections = 0, trace_ends = 0;
    integer    expected_detections_total = 0, expected_pairs = 0, expected_windows_total = 0;
    integer    expected_skipped = 0, expected_overflow_pairs = 0;
    longint    expected_rois_total = 0, expected_dropped_total = 0, expected_detect_windows = 0;

    // Detections of the pair being generated, in arrival order
    integer    count_pair;
    integer    records_before_last = 0, records_after_last = 0;
    integer    det_scale [0:511];
    integer    det_x [0:511];
    integer    det_y [0:511];
    integer    det_w [0:511];
    integer    det_h [0:511];
    integer    det_score [0:511];

    function automatic bit better(input integer a, input integer b);
        if (det_score[a] != det_score[b]) return det_score[a] > det_score[b];
        if (det_scale[a] != det_scale[b]) return det_scale[a] < det_scale[b];
        if (det_y[a] != det_y[b]) return det_y[a] < det_y[b];
        return det_x[a] < det_x[b];
    endfunction

    function automatic bit overlaps(input integer a, input integer b);
        integer dx, dy, mw, mh;
        dx = (2 * det_x[a] + det_w[a]) - (2 * det_x[b] + det_w[b]);
        dy = (2 * det_y[a] + det_h[a]) - (2 * det_y[b] + det_h[b]);
        if (dx < 0) dx = -dx;
        if (dy < 0) dy = -dy;
        mw = det_w[a] < det_w[b] ? det_w[a] : det_w[b];
        mh = det_h[a] < det_h[b] ? det_h[a] : det_h[b];
        return dx < mw && dy < mh;
    endfunction

    // Stable sort and greedy suppression, written out directly from the rule
    task automatic expect_pair(input integer stored, input bit overflow, input integer pair_number,
                               input bit lost, input bit empty, input bit aborted,
                               input integer windows, input integer rois, input integer dropped);
        integer order [0:255];
        integer kept [0:255];
        integer kept_count, i, j, t;
        bit     suppressed;
        bit     plain;
        plain = !empty && !aborted;
        kept_count = 0;
        if (plain) begin
            for (i = 0; i < stored; i = i + 1)
                order[i] = i;
            for (i = 1; i < stored; i = i + 1) begin
                t = order[i];
                j = i - 1;
                while (j >= 0 && better(t, order[j])) begin
                    order[j + 1] = order[j];
                    j = j - 1;
                end
                order[j + 1] = t;
            end
            for (i = 0; i < stored; i = i + 1) begin
                suppressed = 0;
                for (j = 0; j < kept_count; j = j + 1)
                    if (overlaps(order[i], kept[j]))
                        suppressed = 1;
                if (!suppressed) begin
                    kept[kept_count] = order[i];
                    kept_count = kept_count + 1;
                end
            end
            for (i = 0; i < kept_count; i = i + 1) begin
                t = kept[i];
                expected[expected_count] = {2'b00, det_scale[t][4:0], det_x[t][11:0], det_y[t][11:0], 1'b0,
                                            det_score[t][31:0]};
                expected_count = expected_count + 1;
            end
        end
        expected[expected_count] = {2'b10, lost, empty, aborted, plain && overflow, pair_number[11:0],
                                    kept_count[8:0], plain ? rois[7:0] : 8'd0, plain ? dropped[7:0] : 8'd0,
                                    plain ? windows[20:0] : 21'd0};
        expected_count = expected_count + 1;
        expected_detections_total = expected_detections_total + kept_count;
        expected_pairs = expected_pairs + 1;
        if (plain && overflow)
            expected_overflow_pairs = expected_overflow_pairs + 1;
    endtask

    // Record sink with random and long stalls
    integer stall_mode = 0;

    always @(posedge clk) begin
        if (stall_mode == 0)
            rec_ready <= ($urandom_range(0, 3) != 0);
        else if (stall_mode == 1)
            rec_ready <= ($urandom_range(0, 15) == 0);
        else
            rec_ready <= 1'b0;

        if (rst_n && rec_valid && rec_ready) begin
            if (received_count >= expected_count) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("det_merge_tb: ERROR record %0d %016h beyond the %0d expected", received_count,
                             rec_data, expected_count);
            end else if (rec_data !== expected[received_count]) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("det_merge_tb: ERROR record %0d is %016h, expected %016h", received_count,
                             rec_data, expected[received_count]);
            end
            received_count = received_count + 1;
        end

        if (rst_n && trace_valid) begin
            if (trace_type == 4'd6)
                trace_detections = trace_detections + 1;
            else if (trace_type == 4'd7)
                trace_ends = trace_ends + 1;
            else begin
                errors = errors + 1;
                $display("det_merge_tb: ERROR trace type %0d", trace_type);
            end
        end
    end

    // Check trace payloads against the records they follow
    reg [63:0] last_sent;
    always @(posedge clk)
        if (rec_valid && rec_ready)
            last_sent <= rec_data;
    always @(posedge clk)
        if (rst_n && trace_valid) begin
            if (trace_type == 4'd6 && trace_payload !== {last_sent[61:57], last_sent[56:45], last_sent[44:33], 3'b000}) begin
                errors = errors + 1;
                $display("det_merge_tb: ERROR detection trace %08h after record %016h", trace_payload, last_sent);
            end
            if (trace_type == 4'd7 && trace_payload !== {17'd0, last_sent[59], last_sent[60], last_sent[61],
                                                         last_sent[57:46]}) begin
                errors = errors + 1;
                $display("det_merge_tb: ERROR end-of-pair trace %08h after record %016h", trace_payload, last_sent);
            end
        end

    task automatic tick(input integer cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // Commit of the ground plane, two clocks wide as seen from the core
    task automatic commit(input integer count, input integer dropped);
        roi_commit  <= 1'b1;
        roi_count   <= count[7:0];
        roi_dropped <= dropped[7:0];
        tick(2);
        roi_commit <= 1'b0;
        expected_rois_total    = expected_rois_total + count;
        expected_dropped_total = expected_dropped_total + dropped;
    endtask

    // One pair on the timeline
    // commit_mode: 0 during the pair, 1 just after pair_end, 2 later, 3 never
    task automatic run_pair(input integer windows_wanted, input integer detect_percent, input integer spread,
                            input integer score_range, input integer kind, input integer commit_mode,
                            input integer gap, input bit early, input bit skipped);
        integer i, k, windows_sent, stored, rois, dropped, commit_at, waited;
        bit     overflow, empty, aborted, lost, committed;
        empty   = kind == 1;
        aborted = kind == 2;
        lost    = $urandom_range(0, 5) == 0;
        rois    = $urandom_range(0, 128);
        dropped = $urandom_range(0, 255);
        committed = 0;
        count_pair = 0;

        // Pairs last far longer than a merge on the real timeline, so a
        // bank is normally free. Only the drain test starts early.
        if (!early) begin
            waited = 0;
            while (received_count < records_before_last && waited < 1000000) begin
                tick(1);
                waited = waited + 1;
            end
            if (waited == 1000000) begin
                $display("det_merge_tb: FAIL time-out, %0d of %0d records after %0d cycles", received_count,
                         records_before_last, waited);
                $finish;
            end
        end
        records_before_last = records_after_last;
        windows_sent = 0;
        overflow = 0;

        pair_start       <= 1'b1;
        pair_sequence    <= pair_sequence + 1'b1;
        pair_empty       <= empty;
        pair_stereo_lost <= lost;
        tick(1);
        pair_start <= 1'b0;
        commit_at = empty ? -1 : $urandom_range(0, windows_wanted);

        if (!empty)
            for (i = 0; i < windows_wanted; i = i + 1) begin
                if (commit_mode == 0 && i == commit_at) begin
                    commit(rois, dropped);
                    committed = 1;
                end
                tick($urandom_range(0, 2));
                k = $urandom_range(0, 5);
                win_valid  <= 1'b1;
                win_scale  <= k[4:0];
                win_x      <= $urandom_range(0, spread);
                win_y      <= $urandom_range(0, spread / 2);
                win_width  <= (32 * step_of(k)) >>> 12;
                win_height <= (64 * step_of(k)) >>> 12;
                win_score  <= ($urandom_range(0, 9) == 0) ? $urandom() : $urandom_range(0, score_range) - score_range / 2;
                win_detect <= $urandom_range(0, 99) < detect_percent;
                tick(1);
                win_valid <= 1'b0;
                windows_sent = windows_sent + 1;
                expected_windows_total = expected_windows_total + 1;
                if (win_detect) begin
                    expected_detect_windows = expected_detect_windows + 1;
                    if (count_pair < 256) begin
                        det_scale[count_pair] = win_scale;
                        det_x[count_pair]     = win_x;
                        det_y[count_pair]     = win_y;
                        det_w[count_pair]     = win_width;
                        det_h[count_pair]     = win_height;
                        det_score[count_pair] = $signed(win_score);
                        count_pair = count_pair + 1;
                    end else
                        overflow = 1;
                end
            end
        stored = count_pair;

        tick($urandom_range(1, 20));
        if (aborted)
            pair_abort <= 1'b1;
        else
            pair_end <= 1'b1;
        tick(1);
        pair_abort <= 1'b0;
        pair_end   <= 1'b0;

        if (!empty && !aborted && commit_mode == 1) begin
            tick(1);
            commit(rois, dropped);
            committed = 1;
        end else if (!empty && !aborted && commit_mode == 2 && gap > 60) begin
            tick(40);
            commit(rois, dropped);
            committed = 1;
        end

        if (!skipped) begin
            expect_pair(stored, overflow, pair_sequence, lost, empty, aborted, windows_sent,
                        committed ? rois : 0, committed ? dropped : 0);
            records_after_last = expected_count;
        end else
            expected_skipped = expected_skipped + 1;
        tick(gap);
    endtask

    // Random pairs of every kind
    integer pair, kind, mode, gap;

    initial begin
        $display("det_merge_tb: reset");
        tick(5);
        rst_n <= 1'b1;
        tick(5);

        $display("det_merge_tb: 400 random pairs with record stalls");
        for (pair = 0; pair < 400; pair = pair + 1) begin
            kind = $urandom_range(0, 9);
            kind = kind == 0 ? 1 : kind == 1 ? 2 : 0;
            mode = $urandom_range(0, 3);
            gap  = $urandom_range(0, 1) ? $urandom_range(2, 30) : $urandom_range(100, 2000);
            stall_mode = $urandom_range(0, 7) == 0 ? 1 : 0;
            run_pair($urandom_range(0, 400), $urandom_range(5, 80), $urandom_range(40, 600),
                     $urandom_range(2, 2000), kind, mode, gap, 0, 0);
            if (pair % 100 == 99)
                $display("det_merge_tb: %0d pairs, %0d of %0d records checked", pair + 1, received_count,
                         expected_count);
        end

        $display("det_merge_tb: overflow pairs above 256 detections");
        for (pair = 0; pair < 4; pair = pair + 1)
            run_pair(700, 60, 2000, 1000000, 0, 1, 200, 0, 0);

        $display("det_merge_tb: next pair collected while the last one drains");
        while (received_count < expected_count)
            tick(1);
        stall_mode = 2;
        run_pair(300, 50, 500, 300, 0, 1, 50, 1, 0);
        run_pair(300, 50, 500, 300, 0, 1, 50, 1, 0);
        run_pair(100, 50, 500, 300, 0, 1, 50, 1, 1);
        stall_mode = 0;
        run_pair(100, 50, 500, 300, 0, 1, 50, 0, 0);
        tick(200000);

        $display("det_merge_tb: %0d records received, %0d expected", received_count, expected_count);
        if (received_count != expected_count) begin
            errors = errors + 1;
            $display("det_merge_tb: ERROR record count");
        end
        if (trace_detections != expected_detections_total || trace_ends != expected_pairs) begin
            errors = errors + 1;
            $display("det_merge_tb: ERROR trace events %0d detections %0d ends, expected %0d and %0d",
                     trace_detections, trace_ends, expected_detections_total, expected_pairs);
        end
        if (pairs_processed != expected_pairs || detections_sent != expected_detections_total ||
            windows_scored != expected_windows_total || detections != expected_detect_windows ||
            rois_placed != expected_rois_total || proposals_dropped != expected_dropped_total ||
            pairs_skipped != expected_skipped || detection_overflows != expected_overflow_pairs) begin
            errors = errors + 1;
            $display("det_merge_tb: ERROR counters pairs %0d/%0d sent %0d/%0d windows %0d/%0d detections %0d/%0d",
                     pairs_processed, expected_pairs, detections_sent, expected_detections_total,
                     windows_scored, expected_windows_total, detections, expected_detect_windows);
            $display("det_merge_tb:   rois %0d/%0d dropped %0d/%0d skipped %0d/%0d overflows %0d/%0d",
                     rois_placed, expected_rois_total, proposals_dropped, expected_dropped_total,
                     pairs_skipped, expected_skipped, detection_overflows, expected_overflow_pairs);
        end
        $display("det_merge_tb: %0d detections kept over %0d pairs, %0d pairs skipped", expected_detections_total,
                 expected_pairs, expected_skipped);
        if (errors == 0)
            $display("PASS det_merge");
        else
            $display("FAIL det_merge: %0d errors", errors);
        $finish;
    end

endmodule
