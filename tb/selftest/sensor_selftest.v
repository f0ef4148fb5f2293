// Sensor model loopback

`timescale 1ns/1ps

module sensor_selftest;

    localparam real BIT_NS = 1000.0 / 111.375 / 2.0;

    integer width, height, line_total, frames_wanted, fsync_period_ns, expect_frames, expect_ignored;
    real    expect_ppm, expect_ppm_end, expect_skew [0:3];
    string  expect_path;
    integer expect_loaded;
    reg [11:0] expected [0:1920 * 1080 - 1];
    integer error_frame, error_line, error_word, error_lane, error_bit;
    integer replace_frame, replace_line, replace_word, replace_lane;
    reg [11:0] replace_value;
    real    stop_at, stop_for;
    integer failures;

    reg  fsync;
    wire clk_p, clk_n;
    wire [3:0] data_p, data_n;
    wire sof_strobe;
    integer frames_started, fsync_ignored;

    lvds_sensor #(.PREFIX("sen")) sensor (
        .fsync          (fsync),
        .reset_n        (1'b1),
        .clk_p          (clk_p),
        .clk_n          (clk_n),
        .data_p         (data_p),
        .data_n         (data_n),
        .sof_strobe     (sof_strobe),
        .frames_started (frames_started),
        .fsync_ignored  (fsync_ignored)
    );

    task fail(input string text);
        failures = failures + 1;
        if (failures <= 20)
            $display("FAIL %s", text);
    endtask

    // Settings
    initial begin : settings
        integer lane;
        string  text;
        failures = 0;
        if (!$value$plusargs("width=%d", width)) width = 640;
        if (!$value$plusargs("height=%d", height)) height = 160;
        if (!$value$plusargs("line_total=%d", line_total)) line_total = 760;
        if (!$value$plusargs("frames=%d", frames_wanted)) frames_wanted = 2;
        if (!$value$plusargs("fsync_period=%d", fsync_period_ns)) fsync_period_ns = 2_000_000;
        if (!$value$plusargs("expect_frames=%d", expect_frames)) expect_frames = frames_wanted;
        if (!$value$plusargs("expect_ignored=%d", expect_ignored)) expect_ignored = frames_wanted;
        if (!$value$plusargs("expect_ppm=%f", expect_ppm)) expect_ppm = 0.0;
        if (!$value$plusargs("expect_ppm_end=%f", expect_ppm_end)) expect_ppm_end = expect_ppm;
        for (lane = 0; lane < 4; lane = lane + 1)
            if (!$value$plusargs($sformatf("expect_skew%0d=%%f", lane), expect_skew[lane]))
                expect_skew[lane] = 0.0;
        expect_loaded = 0;
        if ($value$plusargs("expect_hex=%s", expect_path)) begin
            $readmemh(expect_path, expected);
            expect_loaded = 1;
        end
        error_frame = -1;
        if ($value$plusargs("expect_biterr=%s", text))
            void'($sscanf(text, "%d,%d,%d,%d,%d", error_frame, error_line, error_word, error_lane, error_bit));
        replace_frame = -1;
        if ($value$plusargs("expect_replace=%s", text))
            void'($sscanf(text, "%d,%d,%d,%d,%h", replace_frame, replace_line, replace_word, replace_lane, replace_value));
        if (!$value$plusargs("sen_stop_at=%f", stop_at)) stop_at = -1.0;
        if (!$value$plusargs("sen_stop_for=%f", stop_for)) stop_for = 0.0;
    end

    // Frame sync with a second pulse inside every frame
    real    fsync_times [0:63];
    integer fsync_count;
    initial begin : frame_sync
        integer index;
        fsync = 1'b0;
        fsync_count = 0;
        #(1000);
        for (index = 0; index < frames_wanted; index = index + 1) begin
            fsync = 1'b1;
            fsync_times[fsync_count] = $realtime;
            fsync_count = fsync_count + 1;
            #(8) fsync = 1'b0;
            #(fsync_period_ns / 4);
            fsync = 1'b1;
            #(8) fsync = 1'b0;
            #(fsync_period_ns * 3 / 4 - 16);
        end
    end

    // Clock period and edge timing
    real    last_rise, first_rise, window_start_rise;
    integer rise_count, window_rises;
    real    lane_change [0:3];
    real    last_edge;
    real    worst_centre;
    real    stopped_gap;
    initial begin
        rise_count = 0;
        window_rises = 0;
        last_edge = 0.0;
        worst_centre = 1.0e9;
        stopped_gap = 0.0;
    end

    always @(posedge clk_p) begin
        if (rise_count == 0)
            first_rise = $realtime;
        if (rise_count > 0 && $realtime - last_rise > stopped_gap)
            stopped_gap = $realtime - last_rise;
        last_rise = $realtime;
        rise_count = rise_count + 1;
    end

    // Record lane edges for the centre and skew checks
    real data_rise_ring [0:3][0:7];
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : lane_edges
            always @(posedge data_p[g] or negedge data_p[g]) begin : lane_edge
                integer index;
                if (g == 0 && rise_count > 4 && $realtime - last_edge < worst_centre)
                    worst_centre = $realtime - last_edge;
                if (data_p[g] == 1'b1) begin
                    for (index = 7; index > 0; index = index - 1)
                        data_rise_ring[g][index] = data_rise_ring[g][index - 1];
                    data_rise_ring[g][0] = $realtime;
                end
            end
        end
    endgenerate

    always @(posedge clk_p or negedge clk_p) last_edge = $realtime;

    // Frame state
    integer frame_of_lane [0:3];
    integer line_of_lane  [0:3];
    integer word_of_lane  [0:3];
    integer frames_seen, lines_seen, pixels_checked, errors_seen;
    real    sof_time [0:63];
    integer sof_count;

    // Deserialize every lane on its own
    reg [47:0] shift     [0:3];
    integer    bit_index [0:3];
    integer    aligned   [0:3];
    integer    lane_word_count [0:3];
    real       lane_word_start [0:3];
    real       sync_rise [0:3];
    real       sample_time_ring [0:3][0:47];

    reg [11:0] words [0:3][0:1023];

    task take_bit(input integer lane, input reg value);
        integer index;
        shift[lane] = {shift[lane][46:0], value};
        for (index = 47; index > 0; index = index - 1)
            sample_time_ring[lane][index] = sample_time_ring[lane][index - 1];
        sample_time_ring[lane][0] = $realtime;
        if (shift[lane][47:12] == 36'hFFF000000 && shift[lane][11:8] != 4'h0 && aligned[lane] == 0) begin
            aligned[lane] = 1;
            bit_index[lane] = 0;
            lane_word_start[lane] = sample_time_ring[lane][47];
            for (index = 7; index >= 0; index = index - 1)
                if (data_rise_ring[lane][index] <= sample_time_ring[lane][47])
                    sync_rise[lane] = data_rise_ring[lane][index];
            got_word(lane, shift[lane][47:36], -3);
            got_word(lane, 12'h000, -2);
            got_word(lane, 12'h000, -1);
            got_word(lane, shift[lane][11:0], 0);
        end else if (aligned[lane] != 0) begin
            bit_index[lane] = bit_index[lane] + 1;
            if (bit_index[lane] == 12) begin
                bit_index[lane] = 0;
                got_word(lane, shift[lane][11:0], 1);
            end
        end
    endtask

    // Drop alignment after a clock gap, because the line in flight was cut
    real previous_sample;
    initial previous_sample = 0.0;
    always @(posedge clk_p) begin : rising_samples
        integer lane;
        if ($realtime - previous_sample > 100.0)
            for (lane = 0; lane < 4; lane = lane + 1) begin
                aligned[lane] = 0;
                line_of_lane[lane] = -1;
            end
        previous_sample = $realtime;
        for (lane = 0; lane < 4; lane = lane + 1)
            take_bit(lane, data_p[lane]);
    end

    always @(negedge clk_p) begin : falling_samples
        integer lane;
        for (lane = 0; lane < 4; lane = lane + 1)
            take_bit(lane, data_p[lane]);
    end

    // Frame checks
    initial begin : frame_init
        integer lane;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            aligned[lane] = 0;
            frame_of_lane[lane] = -1;
            line_of_lane[lane] = -1;
            word_of_lane[lane] = -1;
            shift[lane] = 48'h0;
        end
        frames_seen = 0;
        lines_seen = 0;
        pixels_checked = 0;
        errors_seen = 0;
        sof_count = 0;
    end

    task got_word(input integer lane, input reg [11:0] value, input integer position);
        integer pixel, x, y;
        reg     announced;
        reg [11:0] wanted;
        if (position == 0) begin
            word_of_lane[lane] = 3;
            if (value == 12'h800) begin
                frame_of_lane[lane] = frame_of_lane[lane] + 1;
                line_of_lane[lane] = 0;
                if (lane == 0) begin
                    sof_time[sof_count] = lane_word_start[0] - BIT_NS / 2.0;
                    sof_count = sof_count + 1;
                    frames_seen = frames_seen + 1;
                end
            end else if (value == 12'h900) begin
                line_of_lane[lane] = line_of_lane[lane] + 1;
            end else
                fail($sformatf("lane %0d start code %03h", lane, value));
            if (lane == 0)
                lines_seen = lines_seen + 1;
        end else if (position > 0 && line_of_lane[lane] >= 0) begin
            word_of_lane[lane] = word_of_lane[lane] + 1;
            pixel = word_of_lane[lane] - 4;
            x = 4 * pixel + lane;
            y = line_of_lane[lane];
            if (pixel >= 0 && pixel < width / 4) begin
                if (expect_loaded != 0)
                    wanted = expected[y * width + x];
                else
                    wanted = value;
                if (frame_of_lane[lane] == error_frame && y == error_line && word_of_lane[lane] == error_word && lane == error_lane)
                    wanted[error_bit] = ~wanted[error_bit];
                announced = frame_of_lane[lane] == replace_frame && y == replace_line &&
                            word_of_lane[lane] == replace_word && (lane == replace_lane || replace_lane == 4);
                if (announced)
                    wanted = replace_value;
                if (value != wanted)
                    fail($sformatf("frame %0d lane %0d pixel (%0d, %0d) is %03h, expected %03h",
                                   frame_of_lane[lane], lane, x, y, value, wanted));
                if (!announced && (value == 12'h000 || value == 12'hFFF))
                    fail($sformatf("lane %0d pixel (%0d, %0d) carries reserved value %03h", lane, x, y, value));
                pixels_checked = pixels_checked + 1;
            end else if (pixel == width / 4) begin
                if (value != 12'hFFF) fail($sformatf("lane %0d line %0d end sync %03h", lane, y, value));
            end else if (pixel == width / 4 + 3) begin
                wanted = (y == height - 1) ? 12'hB00 : 12'hA00;
                if (frame_of_lane[lane] == error_frame && y == error_line && word_of_lane[lane] == error_word && lane == error_lane)
                    wanted[error_bit] = ~wanted[error_bit];
                if (value != wanted)
                    fail($sformatf("lane %0d line %0d end code %03h, expected %03h", lane, y, value, wanted));
                aligned[lane] = 0;
            end
        end
    endtask

    // Report
    initial begin : report
        real    run_ns, period_ns, ppm_measured, line_ns, latency_lines;
        integer index, lane;
        if (!$value$plusargs("run_ns=%f", run_ns))
            run_ns = 1000.0 + (frames_wanted + 0.6) * fsync_period_ns;
        #(run_ns / 2.0);
        window_start_rise = last_rise;
        window_rises = rise_count;
        #(run_ns / 2.0);

        period_ns = (last_rise - window_start_rise) / (rise_count - window_rises);
        ppm_measured = (2.0 * BIT_NS / period_ns - 1.0) * 1.0e6;
        $display("sensor selftest: %0d frames, %0d lines, %0d pixels checked, fsync ignored %0d",
                 frames_seen, lines_seen, pixels_checked, fsync_ignored);
        $display("sensor selftest: clock %f ppm in the second half (expected %f)", ppm_measured, expect_ppm_end);
        if (ppm_measured - expect_ppm_end > 0.5 || expect_ppm_end - ppm_measured > 0.5)
            fail($sformatf("clock offset %f ppm, expected %f", ppm_measured, expect_ppm_end));

        if (frames_seen != expect_frames)
            fail($sformatf("%0d frames seen, %0d expected", frames_seen, expect_frames));
        if (stop_at < 0.0 && lines_seen != expect_frames * height)
            fail($sformatf("%0d lines seen, %0d expected", lines_seen, expect_frames * height));
        if (stop_at < 0.0 && pixels_checked != expect_frames * width * height)
            fail($sformatf("%0d pixels checked, %0d expected", pixels_checked, expect_frames * width * height));
        if (fsync_ignored != expect_ignored)
            fail($sformatf("%0d fsync pulses ignored, %0d expected", fsync_ignored, expect_ignored));

        // Check the centre alignment of lane 0
        $display("sensor selftest: lane 0 edges at least %0.3f ns from a clock edge", worst_centre);
        if (expect_skew[0] == 0.0 && (worst_centre < 0.45 * BIT_NS || worst_centre > 0.55 * BIT_NS))
            fail($sformatf("lane 0 edge %0.3f ns from the clock, expected %0.3f", worst_centre, BIT_NS / 2.0));

        // Check the frame sync latency in sensor line times
        line_ns = line_total / 4 * 12 * BIT_NS / (1.0 + expect_ppm_end * 1.0e-6);
        for (index = 0; index < sof_count && index < fsync_count; index = index + 1) begin
            latency_lines = (sof_time[index] - fsync_times[index]) / line_ns;
            $display("sensor selftest: frame %0d starts %f lines after fsync", index, latency_lines);
            if (stop_at < 0.0 && (latency_lines < 2.0 || latency_lines > 3.0))
                fail($sformatf("frame %0d starts %f lines after fsync", index, latency_lines));
        end

        if (stop_at >= 0.0) begin
            $display("sensor selftest: longest clock gap %0.1f ns", stopped_gap);
            if (stopped_gap < stop_for - 10.0 || stopped_gap > stop_for + 20.0)
                fail($sformatf("clock gap %0.1f ns, expected %0.1f", stopped_gap, stop_for));
        end

        // Check the lane skew at the last start of frame
        for (lane = 1; lane < 4; lane = lane + 1) begin
            $display("sensor selftest: lane %0d skew %0.3f ns (expected %0.3f)",
                     lane, sync_rise[lane] - sync_rise[0], expect_skew[lane]);
            if (sync_rise[lane] - sync_rise[0] - expect_skew[lane] > 0.01 ||
                expect_skew[lane] - (sync_rise[lane] - sync_rise[0]) > 0.01)
                fail($sformatf("lane %0d skew %0.3f ns, expected %0.3f", lane,
                               sync_rise[lane] - sync_rise[0], expect_skew[lane]));
        end

        if (failures == 0)
            $display("PASS sensor selftest");
        else
            $display("FAIL sensor selftest (%0d failures)", failures);
        $finish;
    end

endmodule
