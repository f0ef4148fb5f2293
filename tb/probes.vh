// Intermediate stream probes

`define PROBE_CORE     dut.u_core
`define PROBE_TIMELINE `PROBE_CORE.u_input
`define PROBE_STEREO   `PROBE_CORE.u_stereo
`define PROBE_CLF      `PROBE_CORE.u_classifier

    integer    probes_on, probe_width, probe_height;
    string     probe_dir;
    integer    disparity_map [0:539][0:959];
    integer    windows_fd;
    reg [11:0] probe_sequence;
    reg        probe_in_pair;

    initial begin : probe_setup
        integer x, y;
        probes_on = $test$plusargs("probes_off") ? 0 : 1;
        if (!$value$plusargs("width=%d", probe_width)) probe_width = 640;
        if (!$value$plusargs("height=%d", probe_height)) probe_height = 160;
        if (!$value$plusargs("out_dir=%s", probe_dir)) probe_dir = ".";
        windows_fd = 0;
        probe_in_pair = 1'b0;
        for (y = 0; y < 540; y = y + 1)
            for (x = 0; x < 960; x = x + 1)
                disparity_map[y][x] = -2;
        $display("tb: probes %s, dumps in %s", probes_on != 0 ? "on" : "off by +probes_off", probe_dir);
    end

    // Open the dumps of a pair at its start
    always @(posedge `PROBE_TIMELINE.clk) begin : probe_pair
        integer x, y, fd;
        if (probes_on != 0 && `PROBE_TIMELINE.pair_start) begin
            probe_sequence = `PROBE_TIMELINE.pair_sequence;
            probe_in_pair = 1'b1;
            for (y = 0; y < probe_height / 2; y = y + 1)
                for (x = 0; x < probe_width / 2; x = x + 1)
                    disparity_map[y][x] = -2;
            windows_fd = $fopen($sformatf("%s/windows_s%0d.txt", probe_dir, probe_sequence), "w");
        end
        if (probes_on != 0 && probe_in_pair && (`PROBE_TIMELINE.pair_end || `PROBE_TIMELINE.pair_abort)) begin
            probe_in_pair = 1'b0;
            fd = $fopen($sformatf("%s/disparity_s%0d.txt", probe_dir, probe_sequence), "w");
            for (y = 0; y < probe_height / 2; y = y + 1) begin
                $fwrite(fd, "%0d", disparity_map[y][0]);
                for (x = 1; x < probe_width / 2; x = x + 1)
                    $fwrite(fd, " %0d", disparity_map[y][x]);
                $fwrite(fd, "\n");
            end
            $fclose(fd);
            if (windows_fd != 0)
                $fclose(windows_fd);
            windows_fd = 0;
        end
    end

    // Fail timeline pulses closer than the half-rate units can take apart
    // The matcher and the ground plane see pair_start, pair_end and
    // pair_abort stretched over two clocks, so every two pulses must be at
    // least two clocks apart.
    reg timeline_pulse_before;
    initial timeline_pulse_before = 1'b0;
    always @(posedge `PROBE_TIMELINE.clk) begin : timeline_spacing
        integer pulses;
        pulses = (`PROBE_TIMELINE.pair_start === 1'b1) + (`PROBE_TIMELINE.pair_end === 1'b1) +
                 (`PROBE_TIMELINE.pair_abort === 1'b1);
        if (probes_on != 0 && (pulses > 1 || (pulses == 1 && timeline_pulse_before))) begin
            $display("tb: ERROR %0.1f ns timeline pulse less than two clocks after another", $realtime);
            probe_failures = probe_failures + 1;
        end
        timeline_pulse_before = pulses != 0;
    end

    // Record the disparity stream on its half-rate phase
    always @(posedge `PROBE_STEREO.clk_half) begin
        if (probes_on != 0 && `PROBE_STEREO.phase && `PROBE_STEREO.disp_valid) begin
            if (disparity_map[`PROBE_STEREO.disp_y][`PROBE_STEREO.disp_x] != -2)
                probe_failures = probe_failures + 1;
            disparity_map[`PROBE_STEREO.disp_y][`PROBE_STEREO.disp_x] =
                `PROBE_STEREO.disp_ok ? `PROBE_STEREO.disp_value : -1;
        end
    end

    // Record both views of the core timeline, one line of the file a pixel
    integer timeline_fd;
    initial timeline_fd = 0;
    always @(posedge `PROBE_TIMELINE.clk) begin
        if (probes_on != 0 && `PROBE_TIMELINE.pair_start) begin
            if (timeline_fd != 0)
                $fclose(timeline_fd);
            timeline_fd = $fopen($sformatf("%s/timeline_s%0d.txt", probe_dir,
                                           `PROBE_TIMELINE.pair_sequence), "w");
        end
        if (timeline_fd != 0 && `PROBE_TIMELINE.pix_valid)
            $fdisplay(timeline_fd, "%0d %0d %0d %0d", `PROBE_TIMELINE.pix_y, `PROBE_TIMELINE.pix_x,
                      `PROBE_TIMELINE.pix_left, `PROBE_TIMELINE.pix_right);
        if (timeline_fd != 0 && (`PROBE_TIMELINE.pair_end || `PROBE_TIMELINE.pair_abort)) begin
            $fclose(timeline_fd);
            timeline_fd = 0;
        end
    end

    // Record every closed window
    always @(posedge `PROBE_CLF.clk) begin
        if (probes_on != 0 && `PROBE_CLF.win_valid && windows_fd != 0)
            $fdisplay(windows_fd, "%0d %0d %0d %0d %0d", `PROBE_CLF.win_scale, `PROBE_CLF.win_x,
                      `PROBE_CLF.win_y, $signed(`PROBE_CLF.win_score), `PROBE_CLF.win_detect);
    end

    // Replace the ground-plane ROI list after every pair with a list from a file
    reg        inject_write, inject_commit;
    reg [1:0]  inject_lane;
    reg [4:0]  inject_slot, inject_scale;
    reg [10:0] inject_x0, inject_y0;
    reg [7:0]  inject_count;
    integer    inject_total;
    integer    inject_lanes [0:127];
    integer    inject_slots [0:127];
    integer    inject_xs [0:127];
    integer    inject_ys [0:127];
    integer    inject_scales [0:127];

    initial begin : inject_setup
        string  path;
        integer fd, count;
        inject_total = 0;
        inject_write = 1'b0;
        inject_commit = 1'b0;
        if ($value$plusargs("inject_rois=%s", path)) begin
            fd = $fopen(path, "r");
            if (fd == 0) begin
                $display("tb: FATAL cannot open %s", path);
                $fatal(1);
            end
            while (inject_total < 128 && $fscanf(fd, "%d %d %d %d %d", inject_lanes[inject_total],
                   inject_slots[inject_total], inject_xs[inject_total], inject_ys[inject_total],
                   inject_scales[inject_total]) == 5)
                inject_total = inject_total + 1;
            $fclose(fd);
            $display("tb: %0d ROIs replace the ground-plane list of every pair", inject_total);
            force `PROBE_CORE.roi_write   = inject_write;
            force `PROBE_CORE.roi_lane    = inject_lane;
            force `PROBE_CORE.roi_slot    = inject_slot;
            force `PROBE_CORE.roi_x0      = inject_x0;
            force `PROBE_CORE.roi_y0      = inject_y0;
            force `PROBE_CORE.roi_scale   = inject_scale;
            force `PROBE_CORE.roi_commit  = inject_commit;
            force `PROBE_CORE.roi_count   = inject_count;
            force `PROBE_CORE.roi_dropped = 8'd0;
        end
    end

    // Write the list one ROI a clock after each pair ends, then commit it
    initial begin : inject_writer
        integer index;
        #(1.0);
        if (inject_total > 0)
            forever begin
                @(posedge `PROBE_TIMELINE.clk);
                if (`PROBE_TIMELINE.pair_end || `PROBE_TIMELINE.pair_abort) begin
                    for (index = 0; index < inject_total; index = index + 1) begin
                        @(negedge `PROBE_TIMELINE.clk);
                        inject_write = 1'b1;
                        inject_lane  = inject_lanes[index];
                        inject_slot  = inject_slots[index];
                        inject_x0    = inject_xs[index];
                        inject_y0    = inject_ys[index];
                        inject_scale = inject_scales[index];
                    end
                    @(negedge `PROBE_TIMELINE.clk);
                    inject_write  = 1'b0;
                    inject_commit = 1'b1;
                    inject_count  = inject_total;
                    @(negedge `PROBE_TIMELINE.clk);
                    inject_commit = 1'b0;
                end
            end
    end

    // Time the first register access after each domain reset
    access_probe #(.DOMAIN("core")) core_access_probe (
        .clk (dut.clk_core), .rst_n (dut.rst_core_n), .access (dut.u_regs_core.access));
    access_probe #(.DOMAIN("sdram")) sdram_access_probe (
        .clk (dut.clk_sdram), .rst_n (dut.rst_sdram_n), .access (dut.u_regs_sdram.access));
    access_probe #(.DOMAIN("sensor_left")) sensor_left_access_probe (
        .clk (dut.clk_sen_l), .rst_n (dut.rst_sen_l_n), .access (dut.u_regs_sensor_left.access));

    // Rate probes
    // Every figure below is read through a hierarchical name, so a signal
    // that moves or is renamed stops the Verilator build instead of
    // printing a zero.
    `define PROBE_ENGINE(n) `PROBE_CLF.g_engine[n].u_engine
    `define PROBE_BAND(n)   `PROBE_CORE.u_pyramid.g_lane[n].lane_unit.band
    `define PROBE_BRIDGE    dut.u_bridge.bridge

    // Collect the per-engine and per-lane flags
    wire [1:0] rate_issue, rate_occupied;
    wire [3:0] band_waiting;
    wire [7:0] band_queue;

    `define RATE_ENGINE(n) \
        assign rate_issue[n] = `PROBE_ENGINE(n).issue_feat | `PROBE_ENGINE(n).issue_pair; \
        assign rate_occupied[n] = `PROBE_ENGINE(n).u_scheduler.job_active | \
                                  (|`PROBE_ENGINE(n).buffer_busy) | (|`PROBE_ENGINE(n).feature_pending);
    `define RATE_BAND(n) \
        assign band_waiting[n] = `PROBE_BAND(n).head_valid & `PROBE_BAND(n).head_read & \
                                 `PROBE_BAND(n).bank_busy[`PROBE_BAND(n).head_bank]; \
        assign band_queue[2*n +: 2] = {1'b0, `PROBE_BAND(n).head_valid} + {1'b0, `PROBE_BAND(n).tail_valid};

    `RATE_ENGINE(0)
    `RATE_ENGINE(1)
    `RATE_BAND(0)
    `RATE_BAND(1)
    `RATE_BAND(2)
    `RATE_BAND(3)

    // Per-pair classifier and band figures, in core clocks
    integer rate_clock, rate_begin, rate_sequence;
    reg     rate_in_pair;
    integer rate_issue_count [0:1];
    integer rate_occupied_count [0:1];
    integer row_ready [0:4095];
    integer row_first [0:4095];
    integer row_last [0:4095];
    integer rate_rows, rate_rows_fetched, rate_rows_left;
    integer rate_wait_max, rate_time_max, rate_slack_min, rate_window_min;
    integer band_run [0:3];
    integer band_wait_max [0:3];
    integer band_queue_max [0:3];
    integer rate_lane_overruns;

    initial begin
        rate_clock = 0;
        rate_in_pair = 1'b0;
    end

    always @(posedge `PROBE_CLF.clk) begin : rate_pair
        integer lane, index, slot, row, count, row_height;
        rate_clock = rate_clock + 1;
        row_height = `PROBE_CLF.cfg_roi_height;

        // Start the figures of a pair
        if (`PROBE_CLF.pair_start) begin
            rate_in_pair = 1'b1;
            rate_begin = rate_clock;
            rate_sequence = `PROBE_TIMELINE.pair_sequence;
            for (index = 0; index < 4096; index = index + 1) begin
                row_ready[index] = -1;
                row_first[index] = -1;
                row_last[index] = -1;
            end
            for (lane = 0; lane < 4; lane = lane + 1) begin
                band_run[lane] = 0;
                band_wait_max[lane] = 0;
                band_queue_max[lane] = 0;
            end
            rate_issue_count[0] = 0;
            rate_issue_count[1] = 0;
            rate_occupied_count[0] = 0;
            rate_occupied_count[1] = 0;
            rate_rows = 0;
            rate_rows_fetched = 0;
            rate_rows_left = 0;
            rate_wait_max = 0;
            rate_time_max = 0;
            rate_slack_min = -1;
            rate_window_min = -1;
            rate_lane_overruns = 0;
        end else if (rate_in_pair) begin
            // Count issue and occupied clocks of each engine
            for (index = 0; index < 2; index = index + 1) begin
                rate_issue_count[index] = rate_issue_count[index] + rate_issue[index];
                rate_occupied_count[index] = rate_occupied_count[index] + rate_occupied[index];
            end

            for (lane = 0; lane < 4; lane = lane + 1) begin
                count = `PROBE_CLF.active_count[6*lane +: 6];

                // Mark a block row fetchable at the done of the cell row below it
                slot = `PROBE_CLF.cellrow_slot[5*lane +: 5];
                row = `PROBE_CLF.cellrow_index[5*lane +: 5];
                if (`PROBE_CLF.cellrow_done[lane] && slot < count && row >= 1 && row < row_height) begin
                    row_ready[lane * 1024 + slot * 32 + row - 1] = rate_clock;
                    rate_rows = rate_rows + 1;
                end

                // Close the band window of the block row three below a start
                index = lane * 1024 + slot * 32 + row - 3;
                if (`PROBE_CLF.cellrow_start[lane] && slot < count && row >= 3) begin
                    if (row_ready[index] >= 0) begin
                        if (rate_window_min < 0 || rate_clock - row_ready[index] < rate_window_min)
                            rate_window_min = rate_clock - row_ready[index];
                        if (row_last[index] < 0)
                            rate_rows_left = rate_rows_left + 1;
                        else if (rate_slack_min < 0 || rate_clock - row_last[index] < rate_slack_min)
                            rate_slack_min = rate_clock - row_last[index];
                    end
                end

                // Time the fetches of each block row
                slot = `PROBE_CLF.fetch_slot[5*lane +: 5];
                row = `PROBE_CLF.fetch_row[5*lane +: 5];
                index = lane * 1024 + slot * 32 + row;
                if (`PROBE_CLF.fetch_valid[lane] && row_ready[index] >= 0) begin
                    if (row_first[index] < 0) begin
                        row_first[index] = rate_clock;
                        if (rate_clock - row_ready[index] > rate_wait_max)
                            rate_wait_max = rate_clock - row_ready[index];
                    end
                    if (`PROBE_CLF.fetch_column[4*lane +: 4] == `PROBE_CLF.cfg_roi_width - 2) begin
                        row_last[index] = rate_clock;
                        rate_rows_fetched = rate_rows_fetched + 1;
                        if (rate_clock - row_ready[index] > rate_time_max)
                            rate_time_max = rate_clock - row_ready[index];
                    end
                end

                // Time cell updates held by a fetch on their bank
                band_run[lane] = band_waiting[lane] ? band_run[lane] + 1 : 0;
                if (band_run[lane] > band_wait_max[lane])
                    band_wait_max[lane] = band_run[lane];
                if (band_queue[2*lane +: 2] > band_queue_max[lane])
                    band_queue_max[lane] = band_queue[2*lane +: 2];
                rate_lane_overruns = rate_lane_overruns + `PROBE_CORE.lane_overrun[lane];
            end
        end

        // Print the figures when the pair ends
        if (rate_in_pair && !`PROBE_CLF.pair_start && (`PROBE_CLF.pair_end || `PROBE_CLF.pair_abort)) begin
            rate_in_pair = 1'b0;
            if (`PROBE_CLF.pair_end)
                $display("rate: pair %0d ended after %0d clocks", rate_sequence, rate_clock - rate_begin);
            else
                $display("rate: pair %0d aborted after %0d clocks", rate_sequence, rate_clock - rate_begin);
            for (index = 0; index < 2; index = index + 1)
                $display("rate: pair %0d engine %0d issue %0d occupied %0d", rate_sequence, index,
                         rate_issue_count[index], rate_occupied_count[index]);
            $display("rate: pair %0d rows %0d fetched %0d left %0d wait %0d time %0d slack %0d window %0d",
                     rate_sequence, rate_rows, rate_rows_fetched, rate_rows_left, rate_wait_max,
                     rate_time_max, rate_slack_min, rate_window_min);
            for (lane = 0; lane < 4; lane = lane + 1)
                $display("rate: pair %0d lane %0d update_wait %0d queue %0d of 2", rate_sequence, lane,
                         band_wait_max[lane], band_queue_max[lane]);
            $display("rate: pair %0d lane_overruns %0d", rate_sequence, rate_lane_overruns);
            $display("rate: pair %0d sdram %0d of %0d clocks", rate_sequence, sdram_data_cycles, sdram_cycles);
        end
    end

    // FIFO high-water marks over the run
    // The write side's level counts from a read pointer that is a few clocks
    // old, so each mark may overstate the true occupancy by those entries.
    // A push is counted as refused only while the port is open, because
    // every port refuses pushes until its link has come up after reset.
    integer capture_max [0:1];
    integer capture_refused [0:1];
    integer sensor_max [0:1];
    integer sensor_refused [0:1];
    integer input_max [0:1];
    integer replay_max [0:1];
    integer replay_refused [0:1];

    initial begin : rate_fifo_setup
        integer side;
        for (side = 0; side < 2; side = side + 1) begin
            capture_max[side] = 0;
            capture_refused[side] = 0;
            sensor_max[side] = 0;
            sensor_refused[side] = 0;
            input_max[side] = 0;
            replay_max[side] = 0;
            replay_refused[side] = 0;
        end
    end

    `define RATE_RECEIVER(side, unit) \
        always @(posedge unit.capture_fifo.wr_clk) begin \
            if (unit.capture_fifo.wr_level > capture_max[side]) \
                capture_max[side] = unit.capture_fifo.wr_level; \
            if (unit.capture_fifo.wr_en && unit.capture_fifo.wr_open && !unit.capture_fifo.wr_ready) \
                capture_refused[side] = capture_refused[side] + 1; \
        end \
        always @(posedge unit.sensor_fifo.wr_clk) begin \
            if (unit.sensor_fifo.wr_level > sensor_max[side]) \
                sensor_max[side] = unit.sensor_fifo.wr_level; \
            if (unit.sensor_fifo.wr_en && unit.sensor_fifo.wr_open && !unit.sensor_fifo.wr_ready) \
                sensor_refused[side] = sensor_refused[side] + 1; \
        end

    `RATE_RECEIVER(0, dut.u_sensor_left)
    `RATE_RECEIVER(1, dut.u_sensor_right)

    `define RATE_REPLAY(side, fifo) \
        if (fifo.wr_level > replay_max[side]) \
            replay_max[side] = fifo.wr_level; \
        if (fifo.wr_en && fifo.wr_open && !fifo.wr_ready) \
            replay_refused[side] = replay_refused[side] + 1;

    always @(posedge `PROBE_BRIDGE.clk) begin : rate_bridge
        integer side, level;
        for (side = 0; side < 2; side = side + 1) begin
            level = `PROBE_BRIDGE.head_valid[side] + `PROBE_BRIDGE.spare_valid[side];
            if (level > input_max[side])
                input_max[side] = level;
        end
        `RATE_REPLAY(0, dut.u_bridge.replay_left)
        `RATE_REPLAY(1, dut.u_bridge.replay_right)
    end

    final begin
        $display("rate: fifo capture_left %0d of 4 refused %0d", capture_max[0], capture_refused[0]);
        $display("rate: fifo capture_right %0d of 4 refused %0d", capture_max[1], capture_refused[1]);
        $display("rate: fifo sensor_left %0d of 2048 refused %0d", sensor_max[0], sensor_refused[0]);
        $display("rate: fifo sensor_right %0d of 2048 refused %0d", sensor_max[1], sensor_refused[1]);
        $display("rate: fifo input_left %0d of 2", input_max[0]);
        $display("rate: fifo input_right %0d of 2", input_max[1]);
        $display("rate: fifo replay_left %0d of 2048 refused %0d", replay_max[0], replay_refused[0]);
        $display("rate: fifo replay_right %0d of 2048 refused %0d", replay_max[1], replay_refused[1]);
        $display("rate: sdram %0d of %0d clocks", sdram_data_cycles, sdram_cycles);
    end
