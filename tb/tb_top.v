// Detector top-level testbench

`timescale 1ns/1ps

`include "dut_params.vh"

module tb_top;

    // Board oscillator with a frequency offset
    reg  osc_25m;
    real osc_ppm;
    initial begin : oscillator
        real edge_time;
        osc_25m = 1'b0;
        if (!$value$plusargs("osc_ppm=%f", osc_ppm))
            osc_ppm = 0.0;
        edge_time = 7.0;
        forever begin
            #(edge_time - $realtime);
            osc_25m = ~osc_25m;
            edge_time = edge_time + 20.0 / (1.0 + osc_ppm * 1.0e-6);
        end
    end

    // Reset button, pressed at start and optionally once more
    reg button_reset_n;
    initial begin : button
        real press_ns, again_at, again_for;
        if (!$value$plusargs("button_ns=%f", press_ns))
            press_ns = 1000.0;

        // Press after time 0 so that every asynchronous reset sees an edge
        button_reset_n = 1'b1;
        #(0.5);
        button_reset_n = 1'b0;
        #(press_ns);
        button_reset_n = 1'b1;
        if ($value$plusargs("button_at=%f", again_at)) begin
            if (!$value$plusargs("button_for=%f", again_for))
                again_for = 1000.0;
            #(again_at - $realtime);
            $display("tb: reset button pressed at %0.1f ns for %0.1f ns", $realtime, again_for);
            button_reset_n = 1'b0;
            #(again_for);
            button_reset_n = 1'b1;
        end
    end

    // Sensors on their own clocks
    wire       sen_l_clk_p, sen_l_clk_n, sen_r_clk_p, sen_r_clk_n;
    wire [3:0] sen_l_data_p, sen_l_data_n, sen_r_data_p, sen_r_data_n;
    wire       sen_l_scl, sen_l_sda, sen_r_scl, sen_r_sda;
    wire       sen_l_reset_n, sen_r_reset_n, sen_l_fsync, sen_r_fsync;
    wire       sen_l_sof, sen_r_sof;
    integer    sen_l_frames, sen_r_frames, sen_l_ignored, sen_r_ignored;

    pullup (sen_l_scl);
    pullup (sen_l_sda);
    pullup (sen_r_scl);
    pullup (sen_r_sda);

    lvds_sensor #(.PREFIX("sen_l")) sensor_left (
        .fsync          (sen_l_fsync),
        .reset_n        (sen_l_reset_n),
        .clk_p          (sen_l_clk_p),
        .clk_n          (sen_l_clk_n),
        .data_p         (sen_l_data_p),
        .data_n         (sen_l_data_n),
        .sof_strobe     (sen_l_sof),
        .frames_started (sen_l_frames),
        .fsync_ignored  (sen_l_ignored)
    );

    lvds_sensor #(.PREFIX("sen_r")) sensor_right (
        .fsync          (sen_r_fsync),
        .reset_n        (sen_r_reset_n),
        .clk_p          (sen_r_clk_p),
        .clk_n          (sen_r_clk_n),
        .data_p         (sen_r_data_p),
        .data_n         (sen_r_data_n),
        .sof_strobe     (sen_r_sof),
        .frames_started (sen_r_frames),
        .fsync_ignored  (sen_r_ignored)
    );

    // SDRAM
    // FPGA pins
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_addr;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    // SDRAM pins, behind the board delays
    wire        mem_clk, mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n;
    wire [1:0]  mem_ba;
    wire [12:0] mem_addr;
    wire [3:0]  mem_dqm;
    wire [31:0] mem_dq;
    integer     sdram_errors, sdram_unwritten, sdram_data_cycles, sdram_cycles;

    sdram_board board (
        .fpga_clk     (sdram_clk),
        .fpga_cke     (sdram_cke),
        .fpga_cs_n    (sdram_cs_n),
        .fpga_ras_n   (sdram_ras_n),
        .fpga_cas_n   (sdram_cas_n),
        .fpga_we_n    (sdram_we_n),
        .fpga_ba      (sdram_ba),
        .fpga_addr    (sdram_addr),
        .fpga_dqm     (sdram_dqm),
        .fpga_dq      (sdram_dq),
        .fpga_dq_oe   (dut.sdram_dq_oe),
        .mem_clk      (mem_clk),
        .mem_cke      (mem_cke),
        .mem_cs_n     (mem_cs_n),
        .mem_ras_n    (mem_ras_n),
        .mem_cas_n    (mem_cas_n),
        .mem_we_n     (mem_we_n),
        .mem_ba       (mem_ba),
        .mem_addr     (mem_addr),
        .mem_dqm      (mem_dqm),
        .mem_dq       (mem_dq),
        .mem_dq_drive (sdram.dq_drive)
    );

    sdram_model #(.PREFIX("sdram")) sdram (
        .clk             (mem_clk),
        .cke             (mem_cke),
        .cs_n            (mem_cs_n),
        .ras_n           (mem_ras_n),
        .cas_n           (mem_cas_n),
        .we_n            (mem_we_n),
        .ba              (mem_ba),
        .addr            (mem_addr),
        .dqm             (mem_dqm),
        .dq              (mem_dq),
        .errors          (sdram_errors),
        .unwritten_reads (sdram_unwritten),
        .data_cycles     (sdram_data_cycles),
        .clock_cycles    (sdram_cycles)
    );

    // Host
    wire        usb_clkout, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n;
    wire [7:0]  usb_data;
    wire [63:0] record_data;
    integer     records_received, traces_received, host_errors;
    wire        script_done;

    host_fifo #(.PREFIX("host")) host (
        .usb_clkout       (usb_clkout),
        .usb_data         (usb_data),
        .usb_rxf_n        (usb_rxf_n),
        .usb_txe_n        (usb_txe_n),
        .usb_rd_n         (usb_rd_n),
        .usb_wr_n         (usb_wr_n),
        .usb_oe_n         (usb_oe_n),
        .usb_reset_n      (usb_reset_n),
        .record_data      (record_data),
        .records_received (records_received),
        .traces_received  (traces_received),
        .errors           (host_errors),
        .script_done      (script_done)
    );

    wire [3:0] led;

    detector_top `DUT_PARAMETERS dut (
        .sen_l_clk_p    (sen_l_clk_p),
        .sen_l_clk_n    (sen_l_clk_n),
        .sen_l_data_p   (sen_l_data_p),
        .sen_l_data_n   (sen_l_data_n),
        .sen_l_scl      (sen_l_scl),
        .sen_l_sda      (sen_l_sda),
        .sen_l_reset_n  (sen_l_reset_n),
        .sen_l_fsync    (sen_l_fsync),
        .sen_r_clk_p    (sen_r_clk_p),
        .sen_r_clk_n    (sen_r_clk_n),
        .sen_r_data_p   (sen_r_data_p),
        .sen_r_data_n   (sen_r_data_n),
        .sen_r_scl      (sen_r_scl),
        .sen_r_sda      (sen_r_sda),
        .sen_r_reset_n  (sen_r_reset_n),
        .sen_r_fsync    (sen_r_fsync),
        .sdram_clk      (sdram_clk),
        .sdram_cke      (sdram_cke),
        .sdram_cs_n     (sdram_cs_n),
        .sdram_ras_n    (sdram_ras_n),
        .sdram_cas_n    (sdram_cas_n),
        .sdram_we_n     (sdram_we_n),
        .sdram_ba       (sdram_ba),
        .sdram_addr     (sdram_addr),
        .sdram_dqm      (sdram_dqm),
        .sdram_dq       (sdram_dq),
        .usb_clkout     (usb_clkout),
        .usb_data       (usb_data),
        .usb_rxf_n      (usb_rxf_n),
        .usb_txe_n      (usb_txe_n),
        .usb_rd_n       (usb_rd_n),
        .usb_wr_n       (usb_wr_n),
        .usb_oe_n       (usb_oe_n),
        .usb_siwu_n     (usb_siwu_n),
        .usb_reset_n    (usb_reset_n),
        .osc_25m        (osc_25m),
        .button_reset_n (button_reset_n),
        .led            (led)
    );

    integer probe_failures;
    initial probe_failures = 0;

    // Expected records and their masks
    localparam MAX_RECORDS = 65536;
    reg [63:0] expected      [0:MAX_RECORDS-1];
    reg [63:0] expected_mask [0:MAX_RECORDS-1];
    integer    expected_count, compare_mode, mismatches, first_mismatch;
    string     case_name, expect_path;

    function automatic integer count_lines(input string path);
        integer fd, count;
        string  text;
        count = 0;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("tb: FATAL cannot open %s", path);
            $fatal(1);
        end
        while ($fgets(text, fd) != 0)
            if (text.len() > 1)
                count = count + 1;
        $fclose(fd);
        count_lines = count;
    endfunction

    initial begin : expectations
        string  mask_path;
        integer index;
        if (!$value$plusargs("case=%s", case_name))
            case_name = "unnamed";
        mismatches     = 0;
        first_mismatch = -1;
        expected_count = 0;
        compare_mode   = 0;
        for (index = 0; index < MAX_RECORDS; index = index + 1)
            expected_mask[index] = {64{1'b1}};
        if ($value$plusargs("expect=%s", expect_path)) begin
            compare_mode = 1;
            expected_count = count_lines(expect_path);
            if (expected_count > MAX_RECORDS) begin
                $display("tb: FATAL %0d expected records, at most %0d", expected_count, MAX_RECORDS);
                $fatal(1);
            end
            $readmemh(expect_path, expected, 0, expected_count - 1);
            if ($value$plusargs("expect_mask=%s", mask_path))
                $readmemh(mask_path, expected_mask, 0, expected_count - 1);
            $display("tb: case %s, comparing %0d records with %s", case_name, expected_count, expect_path);
        end else
            $display("tb: case %s, records are collected without comparison", case_name);
    end

    function automatic string describe(input reg [63:0] value);
        if (value[63:62] == 2'b10)
            describe = $sformatf("end of frame: lost %0d empty %0d aborted %0d overflow %0d sequence %0d detections %0d rois %0d dropped %0d windows %0d",
                                 value[61], value[60], value[59], value[58], value[57:46], value[45:37],
                                 value[36:29], value[28:21], value[20:0]);
        else if (value[63:62] == 2'b00)
            describe = $sformatf("detection: scale %0d x %0d y %0d score %0d",
                                 value[61:57], value[56:45], value[44:33], $signed(value[31:0]));
        else
            describe = "undefined record type";
    endfunction

    // Compare every record as it arrives
    initial begin : compare
        integer index;
        reg [63:0] mask;
        index = -1;
        forever begin
            @(records_received);
            if (records_received <= index + 1)
                continue;
            index = records_received - 1;
            if (compare_mode != 0) begin
                if (index >= expected_count) begin
                    mismatches = mismatches + 1;
                    if (first_mismatch < 0) begin
                        first_mismatch = index;
                        $display("tb: MISMATCH record %0d at %0.1f ns is beyond the %0d expected: %016h (%s)",
                                 index, $realtime, expected_count, record_data, describe(record_data));
                    end
                end else begin
                    mask = expected_mask[index];
                    if ((record_data & mask) != (expected[index] & mask)) begin
                        mismatches = mismatches + 1;
                        if (first_mismatch < 0) begin
                            first_mismatch = index;
                            $display("tb: MISMATCH record %0d at %0.1f ns", index, $realtime);
                            $display("tb:   expected %016h (%s)", expected[index], describe(expected[index]));
                            $display("tb:   received %016h (%s)", record_data, describe(record_data));
                        end
                    end
                end
            end
            if (record_data[63:62] == 2'b10)
                $display("tb: %0.1f ns record %0d %s", $realtime, index, describe(record_data));
        end
    end

    // Log frame starts of both sensors
    initial forever begin
        @(posedge sen_l_sof);
        $display("tb: %0.1f ns left start of frame %0d", $realtime, sen_l_frames - 1);
    end
    initial forever begin
        @(posedge sen_r_sof);
        $display("tb: %0.1f ns right start of frame %0d", $realtime, sen_r_frames - 1);
    end

    // Case hooks of the runner, which name RTL internals
    integer edge_failures;
    initial edge_failures = 0;

`ifdef TB_HOOKS
    `include "reset_edges.vh"
    `include "pair_log.vh"
    `include "trace_hooks.vh"
`endif

`ifdef TB_PROBES
    `include "probes.vh"
`else
    initial $display("tb: probes off, intermediate streams are not compared");
`endif

    `include "pin_watch.vh"
    `include "loss_tally.vh"
    `include "sdram_reset_probe.vh"

    // Finish on completion or time-out
    initial begin : finish
        real    timeout_ns, settle_ns, run_ns, progress_ns, next_progress;
        integer minimum_records, passed, keep_going;
        if (!$value$plusargs("timeout_ns=%f", timeout_ns))
            timeout_ns = 50.0e6;
        if (!$value$plusargs("settle_ns=%f", settle_ns))
            settle_ns = 20000.0;
        if (!$value$plusargs("run_ns=%f", run_ns))
            run_ns = -1.0;
        if (!$value$plusargs("progress_ns=%f", progress_ns))
            progress_ns = 1.0e6;
        if (!$value$plusargs("min_records=%d", minimum_records))
            minimum_records = 0;
        #(1.0);
        if (compare_mode != 0 && minimum_records < expected_count)
            minimum_records = expected_count;

        // Wait for the script, the records and the fixed run time, or stop at the first model error
        keep_going = $test$plusargs("keep_going");
        next_progress = progress_ns;
        while (!(script_done === 1'b1 && records_received >= minimum_records && $realtime >= run_ns) &&
               $realtime < timeout_ns && (keep_going || (host_errors == 0 && sdram_errors == 0 && mismatches == 0))) begin
            #(1000.0);
            if ($realtime >= next_progress) begin
                $display("tb: %0.1f ms, %0d records, frames %0d left %0d right, sdram %0d errors",
                         $realtime / 1.0e6, records_received, sen_l_frames, sen_r_frames, sdram_errors);
                next_progress = next_progress + progress_ns;
            end
        end
        if ($realtime < timeout_ns)
            #(settle_ns);

        host.report();
        sdram.report();
        sdram_reset_report();
        $display("tb: frames sent %0d left, %0d right, fsync pulses ignored %0d left, %0d right",
                 sen_l_frames, sen_r_frames, sen_l_ignored, sen_r_ignored);
        passed = 1;
        if ($realtime >= timeout_ns) begin
            $display("tb: time-out at %0.1f ns: script %s, %0d of %0d records", $realtime,
                     script_done === 1'b1 ? "done" : "running", records_received, minimum_records);
            passed = 0;
        end
        if (host_errors != 0) begin
            $display("tb: host model reported %0d errors", host_errors);
            passed = 0;
        end
        if (sdram_errors != 0) begin
            $display("tb: SDRAM model reported %0d errors", sdram_errors);
            passed = 0;
        end
        if (compare_mode != 0 && (mismatches != 0 || records_received != expected_count)) begin
            $display("tb: %0d of %0d records received, %0d differ, first at %0d",
                     records_received, expected_count, mismatches, first_mismatch);
            passed = 0;
        end
        if (probe_failures != 0) begin
            $display("tb: %0d probe mismatches", probe_failures);
            passed = 0;
        end
        if (edge_failures != 0) begin
            $display("tb: %0d edge accesses failed", edge_failures);
            passed = 0;
        end
        $display("%s %s", passed != 0 ? "PASS" : "FAIL", case_name);
        $finish;
    end

endmodule
