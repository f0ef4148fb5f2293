// Window classifier unit testbench

`timescale 1ns / 1ps

`ifndef WEIGHT_FILE
`define WEIGHT_FILE "weights_test.hex"
`endif
`ifndef WEIGHT_INIT
`define WEIGHT_INIT "weights_test_init.hex"
`endif

module tb_window_clf;

    localparam int WEIGHT_BITS = 12;
    localparam int SLOTS       = 32;
    localparam int MAX_ROWS    = 18;
    localparam int MAX_COLUMNS = 15;

    // Clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #10 clk = ~clk;

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Device under test
    logic                   pair_start = 0, pair_end = 0, pair_abort = 0;
    logic [3:0]             cfg_roi_width = 4'd10;
    logic [4:0]             cfg_roi_height = 5'd18;
    logic [31:0]            cfg_clf_bias = 32'sd1000;
    logic [31:0]            cfg_clf_threshold = 32'sd0;
    logic                   roi_write = 0, roi_commit = 0;
    logic [1:0]             roi_lane = 0;
    logic [4:0]             roi_slot = 0, roi_scale = 0;
    logic [10:0]            roi_x0 = 0, roi_y0 = 0;
    logic [3:0]             cellrow_done = 0, cellrow_start = 0;
    logic [19:0]            cellrow_slot = 0, cellrow_index = 0;
    logic [3:0]             fetch_valid;
    logic [19:0]            fetch_slot, fetch_row;
    logic [15:0]            fetch_column;
    logic [1535:0]          fetch_data;
    logic                   weight_wr_en = 0;
    logic [11:0]            weight_wr_index = 0;
    logic [WEIGHT_BITS-1:0] weight_wr_data = 0;
    logic                   win_valid, win_detect;
    logic [11:0]            win_x, win_y, win_width, win_height;
    logic [4:0]             win_scale;
    logic [31:0]            win_score;
    logic [15:0]            clf_overruns, clf_unfinished;

    window_clf #(
        .WEIGHT_BITS      (WEIGHT_BITS),
        .WEIGHT_INIT_FILE (`WEIGHT_INIT)
    ) dut (.*);

    // Reference state
    logic [11:0] weight_mem [0:3359];
    logic [11:0] hist [4][SLOTS][MAX_ROWS][MAX_COLUMNS][8];
    bit          roi_used [4][SLOTS];
    int          roi_x [4][SLOTS], roi_y [4][SLOTS], roi_k [4][SLOTS], roi_rh [4][SLOTS];
    int          roi_line [4][SLOTS], roi_clock [4][SLOTS], roi_span [4][SLOTS], roi_lines [4][SLOTS];
    longint      done_time [4][SLOTS][MAX_ROWS];
    longint      start_time [4][SLOTS][MAX_ROWS];
    longint      last_fetch [4][SLOTS][MAX_ROWS];
    int          fetch_count [4][SLOTS][MAX_ROWS][MAX_COLUMNS];
    int          expected [string];
    int          errors = 0;
    int          band_errors = 0;
    int          windows_expected = 0;
    int          windows_seen = 0;
    int          unexpected = 0;
    longint      pair_begin;
    int          line_period = 2940;

    localparam int STEP [31] = '{4096, 4598, 5161, 5793, 6502, 7298, 8192, 9195, 10321, 11585,
                                 13004, 14596, 16384, 18390, 20643, 23170, 26008, 29193, 32768,
                                 36781, 41285, 46341, 52016, 58386, 65536, 73562, 82570, 92682,
                                 104032, 116772, 131072};

    function automatic longint weight_of(int q, int k);
        logic [11:0] raw = weight_mem[q * 32 + k];
        return longint'($signed(raw));
    endfunction

    // Block features from the specification
    function automatic void block_features(int lane, int slot, int bx, int by, output int f [32]);
        longint a [32];
        longint n = 0;
        longint r;
        for (int k = 0; k < 32; k++) begin
            int quarter = k / 8;
            int cx = bx + (quarter % 2);
            int cy = by + (quarter / 2);
            a[k] = hist[lane][slot][cy][cx][k % 8];
            n += a[k];
        end
        r = (64'd1 << 22) / (n + 64);
        for (int k = 0; k < 32; k++) begin
            longint value = (a[k] * r) >>> 14;
            f[k] = (value > 255) ? 255 : int'(value);
        end
    endfunction

    function automatic string window_key(int scale, int x, int y, int width, int height,
                                         logic [31:0] score, bit detect);
        return $sformatf("k%0d x%0d y%0d w%0d h%0d s%0d d%0d", scale, x, y, width, height,
                         $signed(score), detect);
    endfunction

    // Expected windows of every ROI
    // Each ROI has its own height, 16 cells at most from scale 24 up.
    task automatic expect_windows(int rw);
        int f [MAX_ROWS][MAX_COLUMNS][32];
        for (int lane = 0; lane < 4; lane++)
            for (int slot = 0; slot < SLOTS; slot++) begin
                int rh = roi_rh[lane][slot];
                if (!roi_used[lane][slot])
                    continue;
                for (int by = 0; by <= rh - 2; by++)
                    for (int bx = 0; bx <= rw - 2; bx++) begin
                        int block [32];
                        block_features(lane, slot, bx, by, block);
                        for (int k = 0; k < 32; k++)
                            f[by][bx][k] = block[k];
                    end
                for (int j = 0; j <= rh - 16; j++)
                    for (int i = 0; i <= rw - 8; i++) begin
                        longint score = longint'($signed(cfg_clf_bias));
                        int st = STEP[roi_k[lane][slot]];
                        int x = roi_x[lane][slot] + (((4 * i + 1) * st) >>> 12);
                        int y = roi_y[lane][slot] + (((4 * j + 1) * st) >>> 12);
                        logic [31:0] score32;
                        string key;
                        for (int by = 0; by < 15; by++)
                            for (int bx = 0; bx < 7; bx++)
                                for (int k = 0; k < 32; k++)
                                    score += weight_of(by * 7 + bx, k) * f[j + by][i + bx][k];
                        score32 = score[31:0];
                        key = window_key(roi_k[lane][slot], x, y, (32 * st) >>> 12, (64 * st) >>> 12,
                                         score32, $signed(score32) >= $signed(cfg_clf_threshold));
                        if (expected.exists(key))
                            expected[key] += 1;
                        else
                            expected[key] = 1;
                        windows_expected++;
                    end
            end
    endtask

    // Collect closed windows
    always @(posedge clk)
        if (win_valid) begin
            automatic string key = window_key(win_scale, win_x, win_y, win_width, win_height, win_score, win_detect);
            windows_seen++;
            if (expected.exists(key) && expected[key] > 0) begin
                expected[key] -= 1;
            end else begin
                unexpected++;
                if (unexpected <= 5)
                    $display("  unexpected window: %s", key);
            end
        end

    // Count bypassed pairs in both engines
    int  bypass_count = 0;
    bit  tb_in_pair = 0;
    int  idle_fetches = 0;

    longint pair_ops [2] = '{0, 0};
    longint feat_ops [2] = '{0, 0};

    always @(posedge clk) begin
        if (dut.g_engine[0].u_engine.op_valid)
            if (dut.g_engine[0].u_engine.op_feat) feat_ops[0]++; else pair_ops[0]++;
        if (dut.g_engine[1].u_engine.op_valid)
            if (dut.g_engine[1].u_engine.op_feat) feat_ops[1]++; else pair_ops[1]++;
        if (dut.g_engine[0].u_engine.op_bypass && dut.g_engine[0].u_engine.op_valid)
            bypass_count++;
        if (dut.g_engine[1].u_engine.op_bypass && dut.g_engine[1].u_engine.op_valid)
            bypass_count++;
        if (fetch_valid != 4'd0 && !tb_in_pair) begin
            idle_fetches++;
            if (idle_fetches <= 3)
                $display("  fetch between pairs at %0d", cycle);
        end
    end

    // Fetch rules of the lane band ports
    // A fetch right after another must be the next block of the same row,
    // and two fetches in consecutive clocks must be followed by two idle clocks.
    int     rule_errors = 0;
    longint previous_fetch [4] = '{-10, -10, -10, -10};
    longint pair_run_start [4] = '{-10, -10, -10, -10};
    int     previous_slot [4], previous_row [4], previous_column [4];

    always @(posedge clk)
        for (int lane = 0; lane < 4; lane++)
            if (fetch_valid[lane]) begin
                automatic int slot = fetch_slot[5*lane +: 5];
                automatic int by   = fetch_row[5*lane +: 5];
                automatic int bx   = fetch_column[4*lane +: 4];
                if (previous_fetch[lane] == cycle - 1
                    && (slot != previous_slot[lane] || by != previous_row[lane]
                        || bx != previous_column[lane] + 1)) begin
                    rule_errors++;
                    if (rule_errors <= 3)
                        $display("  fetch rule 1 broken on lane %0d at %0d", lane, cycle);
                end
                if (pair_run_start[lane] >= 0 && cycle - pair_run_start[lane] <= 2) begin
                    rule_errors++;
                    if (rule_errors <= 3)
                        $display("  fetch rule 2 broken on lane %0d at %0d", lane, cycle);
                end
                if (previous_fetch[lane] == cycle - 1)
                    pair_run_start[lane] = cycle;
                else if (cycle - pair_run_start[lane] > 2)
                    pair_run_start[lane] = -10;
                previous_fetch[lane]  = cycle;
                previous_slot[lane]   = slot;
                previous_row[lane]    = by;
                previous_column[lane] = bx;
            end

    // Lane model: serve fetches two clocks later
    logic [1535:0] answer_1 = '0;
    logic [1535:0] answer_2 = '0;
    assign fetch_data = answer_2;

    always @(posedge clk) begin
        logic [1535:0] next_answer;
        next_answer = '0;
        for (int lane = 0; lane < 4; lane++)
            if (fetch_valid[lane]) begin
                automatic int     slot      = fetch_slot[5*lane +: 5];
                automatic int     by        = fetch_row[5*lane +: 5];
                automatic int     bx        = fetch_column[4*lane +: 4];
                automatic longint presented = cycle - 1;
                automatic bit     open_now;
                // Accept a fetch after the done pulse, up to the clock of the start pulse
                open_now = (by + 1 < MAX_ROWS) && (done_time[lane][slot][by + 1] >= 0)
                           && (done_time[lane][slot][by + 1] < presented)
                           && ((by + 3 >= MAX_ROWS) || (start_time[lane][slot][by + 3] < 0)
                               || (start_time[lane][slot][by + 3] >= presented));
                if (!roi_used[lane][slot] || !open_now) begin
                    band_errors++;
                    if (band_errors <= 5)
                        $display("  fetch outside the band: lane %0d slot %0d row %0d column %0d at %0d",
                                 lane, slot, by, bx, presented - pair_begin);
                end else begin
                    fetch_count[lane][slot][by][bx]++;
                    last_fetch[lane][slot][by] = presented;
                    for (int k = 0; k < 32; k++) begin
                        automatic int quarter = k / 8;
                        next_answer[384*lane + 12*k +: 12] =
                            hist[lane][slot][by + quarter / 2][bx + quarter % 2][k % 8];
                    end
                end
            end
        answer_1 <= next_answer;
        answer_2 <= answer_1;
    end

    // Cell-row event schedule
    longint event_list [$];

    function automatic longint event_code(longint at, int lane, int kind, int slot, int index);
        return (at << 20) | (longint'(lane) << 16) | (longint'(kind) << 15)
               | (longint'(slot) << 8) | longint'(index);
    endfunction

    // Cell row c accumulates over lines roi_line + c * lines to the next row
    task automatic build_schedule();
        event_list.delete();
        for (int lane = 0; lane < 4; lane++)
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (!roi_used[lane][slot])
                    continue;
                for (int c = 0; c < roi_rh[lane][slot]; c++) begin
                    longint line_start = roi_line[lane][slot] + c * roi_lines[lane][slot];
                    longint line_done  = line_start + roi_lines[lane][slot];
                    longint at_start = line_start * line_period + 8 + roi_clock[lane][slot];
                    longint at_done  = line_done * line_period + 8 + roi_clock[lane][slot]
                                       + roi_span[lane][slot];
                    event_list.push_back(event_code(at_start, lane, 0, slot, c));
                    event_list.push_back(event_code(at_done, lane, 1, slot, c));
                end
            end
        event_list.sort();
    endtask

    // Drive the schedule, one event per lane per clock
    task automatic run_pair(longint end_line, longint abort_at);
        longint queue_lane [4][$];
        int     position = 0;
        longint last_event = 0;
        pair_begin = cycle;
        @(posedge clk);
        pair_start <= 1'b1;
        tb_in_pair = 1;
        @(posedge clk);
        pair_start <= 1'b0;
        for (longint now = 0; now < end_line * line_period; now++) begin
            logic [3:0]  done_drive = '0;
            logic [3:0]  start_drive = '0;
            logic [19:0] slot_drive = '0;
            logic [19:0] index_drive = '0;
            if (abort_at >= 0 && now == abort_at)
                break;
            while (position < event_list.size() && (event_list[position] >> 20) <= now) begin
                int lane = int'((event_list[position] >> 16) & 3);
                queue_lane[lane].push_back(event_list[position]);
                position++;
            end
            for (int lane = 0; lane < 4; lane++)
                if (queue_lane[lane].size() != 0) begin
                    longint code = queue_lane[lane].pop_front();
                    int kind  = int'((code >> 15) & 1);
                    int slot  = int'((code >> 8) & 31);
                    int index = int'(code & 31);
                    if (kind == 1) begin
                        done_drive[lane] = 1'b1;
                        done_time[lane][slot][index] = cycle;
                    end else begin
                        start_drive[lane] = 1'b1;
                        start_time[lane][slot][index] = cycle;
                    end
                    slot_drive[5*lane +: 5]  = slot[4:0];
                    index_drive[5*lane +: 5] = index[4:0];
                    last_event = now;
                end
            cellrow_done  <= done_drive;
            cellrow_start <= start_drive;
            cellrow_slot  <= slot_drive;
            cellrow_index <= index_drive;
            @(posedge clk);
        end
        cellrow_done  <= '0;
        cellrow_start <= '0;
        if (abort_at >= 0)
            pair_abort <= 1'b1;
        else
            pair_end <= 1'b1;
        @(posedge clk);
        tb_in_pair = 0;
        pair_abort <= 1'b0;
        pair_end   <= 1'b0;
        // Let the bank clear
        repeat (2200) @(posedge clk);
    endtask

    // Pulse cell-row events outside a pair, which must not start any fetch
    task automatic stray_events();
        for (int slot = 0; slot < 4; slot++) begin
            @(posedge clk);
            cellrow_done  <= 4'b0101;
            cellrow_slot  <= {4{slot[4:0]}};
            cellrow_index <= {4{5'd2}};
        end
        @(posedge clk);
        cellrow_done <= '0;
        repeat (200) @(posedge clk);
    endtask

    // ROI list for the next pair
    task automatic clear_rois();
        for (int lane = 0; lane < 4; lane++)
            for (int slot = 0; slot < SLOTS; slot++)
                roi_used[lane][slot] = 0;
    endtask

    task automatic add_roi(int lane, int slot, int x0, int y0, int scale, int rw, int rh);
        int st = STEP[scale];
        roi_used[lane][slot]  = 1;
        roi_x[lane][slot]     = x0;
        roi_y[lane][slot]     = y0;
        roi_k[lane][slot]     = scale;
        roi_rh[lane][slot]    = (scale >= 24 && rh > 16) ? 16 : rh;
        roi_line[lane][slot]  = y0 + 4 + ((6 * st) >>> 12);
        roi_clock[lane][slot] = x0;
        roi_span[lane][slot]  = (((4 * rw + 1) * st) >>> 12) + 1;
        roi_lines[lane][slot] = (4 * st + 2048) >>> 12;
        for (int row = 0; row < MAX_ROWS; row++)
            for (int column = 0; column < MAX_COLUMNS; column++)
                for (int bin = 0; bin < 8; bin++)
                    hist[lane][slot][row][column][bin] = (($urandom % 8) == 0) ? 12'($urandom % 4096)
                                                                               : 12'($urandom % 2369);
        @(posedge clk);
        roi_write <= 1'b1;
        roi_lane  <= lane[1:0];
        roi_slot  <= slot[4:0];
        roi_x0    <= x0[10:0];
        roi_y0    <= y0[10:0];
        roi_scale <= scale[4:0];
        @(posedge clk);
        roi_write <= 1'b0;
    endtask

    task automatic commit_rois();
        @(posedge clk);
        roi_commit <= 1'b1;
        @(posedge clk);
        roi_commit <= 1'b0;
    endtask

    task automatic reset_bookkeeping();
        expected.delete();
        windows_expected = 0;
        windows_seen = 0;
        unexpected = 0;
        band_errors = 0;
        for (int lane = 0; lane < 4; lane++)
            for (int slot = 0; slot < SLOTS; slot++)
                for (int row = 0; row < MAX_ROWS; row++) begin
                    done_time[lane][slot][row]  = -1;
                    start_time[lane][slot][row] = -1;
                    last_fetch[lane][slot][row] = -1;
                    for (int column = 0; column < MAX_COLUMNS; column++)
                        fetch_count[lane][slot][row][column] = 0;
                end
    endtask

    // Check the pair that has just ended
    task automatic check_pair(string name, int rw, bit expect_overruns,
                              int overruns_before, int unfinished_before);
        int missing = 0;
        int repeated = 0;
        int unfetched = 0;
        int overruns = clf_overruns - overruns_before;
        int unfinished = clf_unfinished - unfinished_before;
        bit fail = 0;
        foreach (expected[key])
            if (expected[key] != 0) begin
                missing += expected[key];
                if (missing <= 3 && !expect_overruns)
                    $display("  missing window: %s", key);
            end
        for (int lane = 0; lane < 4; lane++)
            for (int slot = 0; slot < SLOTS; slot++)
                if (roi_used[lane][slot])
                    for (int by = 0; by <= roi_rh[lane][slot] - 2; by++)
                        for (int bx = 0; bx <= rw - 2; bx++) begin
                            if (fetch_count[lane][slot][by][bx] > 1)
                                repeated++;
                            if (fetch_count[lane][slot][by][bx] == 0)
                                unfetched++;
                        end
        $display("  %0d windows expected, %0d closed, %0d unexpected, %0d missing",
                 windows_expected, windows_seen, unexpected, missing);
        $display("  fetches outside the band %0d, repeated %0d, missing %0d, overruns %0d, unfinished %0d",
                 band_errors, repeated, unfetched, overruns, unfinished);
        if (unexpected != 0 || band_errors != 0 || repeated != 0)
            fail = 1;
        if (!expect_overruns && (missing != 0 || unfetched != 0 || overruns != 0 || unfinished != 0))
            fail = 1;
        if (expect_overruns && (overruns == 0 || unfinished == 0 || missing == 0))
            fail = 1;
        if (fail) begin
            errors++;
            $display("FAIL %s", name);
        end else begin
            $display("PASS %s", name);
        end
    endtask

    // Slack of every block row against the end of its fetch window
    task automatic report_slack(string name, int rh);
        longint worst_slack = 64'h7fffffffffffffff;
        longint worst_span = 0;
        for (int engine = 0; engine < 2; engine++)
            for (int by = 0; by <= rh - 4; by++) begin
                longint first_ready = 64'h7fffffffffffffff;
                longint last_taken = 0;
                for (int lane = 2 * engine; lane < 2 * engine + 2; lane++)
                    for (int slot = 0; slot < SLOTS; slot++)
                        if (roi_used[lane][slot]) begin
                            longint slack = start_time[lane][slot][by + 3] - last_fetch[lane][slot][by];
                            if (done_time[lane][slot][by + 1] < first_ready)
                                first_ready = done_time[lane][slot][by + 1];
                            if (last_fetch[lane][slot][by] > last_taken)
                                last_taken = last_fetch[lane][slot][by];
                            if (slack < worst_slack)
                                worst_slack = slack;
                        end
                if (last_taken - first_ready > worst_span)
                    worst_span = last_taken - first_ready;
            end
        $display("  %s: longest block row from first ready to last fetch %0d clocks, least slack %0d clocks",
                 name, worst_span, worst_slack);
    endtask

    // Stress issue during a pair
    // Writes of unchanged weights hold issue three clocks in four. Forced
    // stalls of 40 clocks let both block buffers fill, so the pairs after a
    // stall issue back to back into one window and reach the bypass.
    bit rewrite_enable = 0;

    initial begin
        forever begin
            repeat (700) @(posedge clk);
            if (rewrite_enable) begin
                force dut.g_engine[0].u_engine.issue_enable = 1'b0;
                force dut.g_engine[1].u_engine.issue_enable = 1'b0;
                repeat (40) @(posedge clk);
                release dut.g_engine[0].u_engine.issue_enable;
                release dut.g_engine[1].u_engine.issue_enable;
                repeat (100) @(posedge clk);
            end
            for (int count = 0; count < 40 && rewrite_enable; count++) begin
                automatic int index = $urandom % 3360;
                weight_wr_en    <= 1'b1;
                weight_wr_index <= index[11:0];
                weight_wr_data  <= weight_mem[index];
                @(posedge clk);
                weight_wr_en <= 1'b0;
                repeat (3) @(posedge clk);
            end
        end
    end

    // Host weight write
    task automatic write_weight(int index, int value);
        @(posedge clk);
        weight_wr_en    <= 1'b1;
        weight_wr_index <= index[11:0];
        weight_wr_data  <= value[WEIGHT_BITS-1:0];
        @(posedge clk);
        weight_wr_en <= 1'b0;
        repeat (3) @(posedge clk);
        weight_mem[index] = value[11:0];
    endtask

    // Worst row: 128 scale-0 ROIs side by side
    task automatic test_worst_row(string name, int period);
        int before_overruns = clf_overruns;
        int before_unfinished = clf_unfinished;
        longint pairs_before [2] = pair_ops;
        longint feats_before [2] = feat_ops;
        $display("test %s: 128 scale-0 ROIs, 10 x 18 cells, line period %0d", name, period);
        line_period = period;
        cfg_roi_width = 4'd10;
        cfg_roi_height = 5'd18;
        reset_bookkeeping();
        clear_rois();
        for (int lane = 0; lane < 4; lane++)
            for (int slot = 0; slot < SLOTS; slot++)
                add_roi(lane, slot, 4 + 43 * slot + 10 * lane, 8, 0, 10, 18);
        commit_rois();
        expect_windows(10);
        build_schedule();
        run_pair(roi_line[0][0] + 18 * 4 + 8, -1);
        report_slack(name, 18);
        // A 10 x 18 ROI has 945 pairs and 153 blocks, 63 pairs in a middle block row
        for (int engine = 0; engine < 2; engine++) begin
            $display("  engine %0d: %0d pairs (expected %0d) and %0d FEATs (expected %0d)",
                     engine, pair_ops[engine] - pairs_before[engine], 64 * 945,
                     feat_ops[engine] - feats_before[engine], 64 * 153);
            if (period >= 1000 && (pair_ops[engine] - pairs_before[engine] != 64 * 945
                                   || feat_ops[engine] - feats_before[engine] != 64 * 153)) begin
                errors++;
                $display("FAIL %s: operation count", name);
            end
        end
        check_pair(name, 10, period < 1000, before_overruns, before_unfinished);
    endtask

    // Random ROIs at random scales
    task automatic test_random(string name, int rw, int rh, int rois_per_lane, int period,
                               bit rewrites = 0);
        int before_overruns = clf_overruns;
        int before_unfinished = clf_unfinished;
        int before_bypass = bypass_count;
        int last_line = 0;
        $display("test %s: %0d ROIs per lane, %0d x %0d cells, line period %0d",
                 name, rois_per_lane, rw, rh, period);
        line_period = period;
        cfg_roi_width = rw[3:0];
        cfg_roi_height = rh[4:0];
        reset_bookkeeping();
        clear_rois();
        for (int lane = 0; lane < 4; lane++) begin
            int x = $urandom % 40;
            for (int slot = 0; slot < rois_per_lane; slot++) begin
                int scale = $urandom % 8;
                int span = (((4 * rw + 1) * STEP[scale]) >>> 12) + 1;
                int y = $urandom % 200;
                add_roi(lane, slot, x, y, scale, rw, rh);
                x += span + 1 + ($urandom % 30);
                if (roi_line[lane][slot] + (rh + 1) * roi_lines[lane][slot] > last_line)
                    last_line = roi_line[lane][slot] + (rh + 1) * roi_lines[lane][slot];
            end
        end
        commit_rois();
        expect_windows(rw);
        build_schedule();
        rewrite_enable = rewrites;
        run_pair(last_line + 8, -1);
        rewrite_enable = 0;
        check_pair(name, rw, period < 1000, before_overruns, before_unfinished);
        $display("  bypassed pairs %0d", bypass_count - before_bypass);
        if (rewrites && bypass_count == before_bypass) begin
            errors++;
            $display("FAIL %s: the bypass was never used", name);
        end
    endtask

    // One ROI per scale from 8 to 23, four scales on each lane
    task automatic test_high_scales(string name);
        int before_overruns = clf_overruns;
        int before_unfinished = clf_unfinished;
        int last_line = 0;
        $display("test %s: scales 8 to 23, 8 x 16 cells, line period 2940", name);
        line_period = 2940;
        cfg_roi_width = 4'd8;
        cfg_roi_height = 5'd16;
        reset_bookkeeping();
        clear_rois();
        for (int lane = 0; lane < 4; lane++) begin
            int x = 3 * lane;
            for (int slot = 0; slot < 4; slot++) begin
                int scale = 8 + lane + 4 * slot;
                add_roi(lane, slot, x, 7 * slot + lane, scale, 8, 16);
                x += (((4 * 8 + 1) * STEP[scale]) >>> 12) + 2;
                if (roi_line[lane][slot] + 17 * roi_lines[lane][slot] > last_line)
                    last_line = roi_line[lane][slot] + 17 * roi_lines[lane][slot];
            end
        end
        commit_rois();
        expect_windows(8);
        build_schedule();
        run_pair(last_line + 8, -1);
        check_pair(name, 8, 0, before_overruns, before_unfinished);
    endtask

    // Scale 24 with its 16-cell ROI beside 18-cell ROIs of lower scales
    task automatic test_scale_24(string name);
        int before_overruns = clf_overruns;
        int before_unfinished = clf_unfinished;
        int last_line = 0;
        $display("test %s: scale 24 beside scales 20 and 23, 10 x 18 cells, line period 2940", name);
        line_period = 2940;
        cfg_roi_width = 4'd10;
        cfg_roi_height = 5'd18;
        reset_bookkeeping();
        clear_rois();
        add_roi(0, 0, 600, 38, 24, 10, 18);
        add_roi(1, 0, 20, 30, 23, 10, 18);
        add_roi(2, 0, 1250, 38, 24, 10, 18);
        add_roi(2, 1, 40, 5, 20, 10, 18);
        add_roi(3, 0, 100, 12, 20, 10, 18);
        for (int lane = 0; lane < 4; lane++)
            for (int slot = 0; slot < 2; slot++)
                if (roi_used[lane][slot] && roi_line[lane][slot] + (roi_rh[lane][slot] + 1) * roi_lines[lane][slot] > last_line)
                    last_line = roi_line[lane][slot] + (roi_rh[lane][slot] + 1) * roi_lines[lane][slot];
        commit_rois();
        expect_windows(10);
        build_schedule();
        run_pair(last_line + 8, -1);
        check_pair(name, 10, 0, before_overruns, before_unfinished);
    endtask

    initial begin
        int before_overruns;
        int before_unfinished;
        $readmemh(`WEIGHT_FILE, weight_mem);
        $display("weights from %s, init file %s", `WEIGHT_FILE, `WEIGHT_INIT);

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2200) @(posedge clk);

        test_worst_row("worst_row", 2940);
        test_random("mixed_scales", 15, 18, 6, 2940);
        test_random("back_to_back", 8, 16, 8, 2940, 1);

        // Rewrite weights through the host port
        $display("test weight_write: 200 random weights");
        repeat (8) @(posedge clk);
        for (int count = 0; count < 200; count++)
            write_weight($urandom % 3360, $urandom % 4096);
        test_random("after_weight_write", 10, 18, 8, 2940);

        // Abort a pair, then run a clean one
        $display("test abort: abort in mid-pair, then a full pair");
        before_overruns = clf_overruns;
        before_unfinished = clf_unfinished;
        cfg_roi_width = 4'd10;
        cfg_roi_height = 5'd18;
        reset_bookkeeping();
        clear_rois();
        for (int slot = 0; slot < 4; slot++)
            add_roi(0, slot, 50 * slot, 20, 0, 10, 18);
        commit_rois();
        build_schedule();
        run_pair(200, 40 * 2940);
        $display("  %0d windows closed, %0d counted unfinished", windows_seen, clf_unfinished - before_unfinished);
        if (clf_unfinished != before_unfinished || windows_seen != 0 || band_errors != 0) begin
            errors++;
            $display("FAIL abort");
        end
        $display("test stray_events: cell-row events between pairs");
        stray_events();
        test_random("after_abort", 10, 18, 4, 2940);

        // A pair without a commit has no ROIs
        // Events still arrive, and every fetch counts as outside the band
        $display("test no_commit: pair without a committed ROI list");
        reset_bookkeeping();
        clear_rois();
        for (int slot = 0; slot < 4; slot++)
            add_roi(1, slot, 50 * slot, 0, 0, 10, 18);
        build_schedule();
        clear_rois();
        run_pair(90, -1);
        check_pair("no_commit", 10, 0, clf_overruns, clf_unfinished);

        // Starve the engines so rows are skipped
        test_worst_row("overrun", 600);
        test_random("after_overrun", 10, 18, 8, 2940);
        test_high_scales("high_scales");
        test_scale_24("scale_24");

        $display("fetches between pairs %0d, fetch rule breaches %0d, bypassed pairs in all tests %0d",
                 idle_fetches, rule_errors, bypass_count);
        if (idle_fetches != 0 || rule_errors != 0)
            errors++;
        if (errors == 0)
            $display("ALL PASS");
        else
            $display("FAILED %0d checks", errors);
        $finish;
    end

endmodule
