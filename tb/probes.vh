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
