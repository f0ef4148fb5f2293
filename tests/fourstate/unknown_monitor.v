// Unknown-value monitor of the detector

`timescale 1ns/1ps

`define FOURSTATE_TB  fourstate_top.tb
`define FOURSTATE_DUT fourstate_top.tb.dut

// Report a signal that holds an x or z bit
`define KNOWN(DOMAIN, NAME, SIGNAL) \
    if ($isunknown(SIGNAL)) report(DOMAIN, NAME, $sformatf("%b", SIGNAL));

// Report a bus that holds an x or z bit while it is driven
`define KNOWN_WHEN(DOMAIN, NAME, SIGNAL, ENABLE) \
    if (ENABLE === 1'b1 && $isunknown(SIGNAL)) report(DOMAIN, NAME, $sformatf("%b", SIGNAL));

module unknown_monitor;

    // Clocks of a domain from the end of its reset to the first check
    localparam SETTLE_CLOCKS = 4;

    // Sample this long after a clock edge, when the zero-delay logic has settled
    localparam real SAMPLE_DELAY = 0.1;

    integer unknowns;
    integer report_limit;
    string  flagged [$];

    initial begin
        unknowns = 0;
        if (!$value$plusargs("fourstate_report_limit=%d", report_limit))
            report_limit = 40;
    end

    // Name every signal once, then count its further samples
    function automatic void report(input string domain, input string name, input string value);
        integer index;
        unknowns = unknowns + 1;
        for (index = 0; index < flagged.size(); index = index + 1)
            if (flagged[index] == name)
                return;
        flagged.push_back(name);
        if (flagged.size() <= report_limit)
            $display("fourstate: ERROR %s is %s at %0.1f ns (%s domain)", name, value, $realtime, domain);
    endfunction

    // Domain clocks and resets
    wire clk_usb     = `FOURSTATE_DUT.clk_usb;
    wire clk_sdram   = `FOURSTATE_DUT.clk_sdram;
    wire clk_core    = `FOURSTATE_DUT.clk_core;
    wire clk_sen_l   = `FOURSTATE_DUT.clk_sen_l;
    wire clk_sen_r   = `FOURSTATE_DUT.clk_sen_r;
    wire clk_cap_l   = `FOURSTATE_DUT.clk_cap_l;
    wire clk_cap_r   = `FOURSTATE_DUT.clk_cap_r;
    wire rst_usb_n   = `FOURSTATE_DUT.rst_usb_n;
    wire rst_sdram_n = `FOURSTATE_DUT.rst_sdram_n;
    wire rst_core_n  = `FOURSTATE_DUT.rst_core_n;
    wire rst_sen_l_n = `FOURSTATE_DUT.rst_sen_l_n;
    wire rst_sen_r_n = `FOURSTATE_DUT.rst_sen_r_n;
    wire rst_cap_l_n = `FOURSTATE_DUT.rst_cap_l_n;
    wire rst_cap_r_n = `FOURSTATE_DUT.rst_cap_r_n;

    wire usb_armed, sdram_armed, core_armed, sen_l_armed, sen_r_armed, cap_l_armed, cap_r_armed;

    reset_watch #(.DOMAIN("usb"), .SETTLE_CLOCKS(SETTLE_CLOCKS)) usb_watch (
        .clk (clk_usb), .rst_n (rst_usb_n), .armed (usb_armed));
    reset_watch #(.DOMAIN("sdram"), .SETTLE_CLOCKS(SETTLE_CLOCKS)) sdram_watch (
        .clk (clk_sdram), .rst_n (rst_sdram_n), .armed (sdram_armed));
    reset_watch #(.DOMAIN("core"), .SETTLE_CLOCKS(SETTLE_CLOCKS)) core_watch (
        .clk (clk_core), .rst_n (rst_core_n), .armed (core_armed));
    reset_watch #(.DOMAIN("sensor left"), .SETTLE_CLOCKS(SETTLE_CLOCKS)) sen_l_watch (
        .clk (clk_sen_l), .rst_n (rst_sen_l_n), .armed (sen_l_armed));
    reset_watch #(.DOMAIN("sensor right"), .SETTLE_CLOCKS(SETTLE_CLOCKS)) sen_r_watch (
        .clk (clk_sen_r), .rst_n (rst_sen_r_n), .armed (sen_r_armed));
    reset_watch #(.DOMAIN("capture left"), .SETTLE_CLOCKS(SETTLE_CLOCKS)) cap_l_watch (
        .clk (clk_cap_l), .rst_n (rst_cap_l_n), .armed (cap_l_armed));
    reset_watch #(.DOMAIN("capture right"), .SETTLE_CLOCKS(SETTLE_CLOCKS)) cap_r_watch (
        .clk (clk_cap_r), .rst_n (rst_cap_r_n), .armed (cap_r_armed));

    // Host FIFO pins, sensor control pins and register bus
    always @(posedge clk_usb)
        if (usb_armed) begin
            #(SAMPLE_DELAY);
            `KNOWN("usb", "rst_usb_n", rst_usb_n)
            `KNOWN("usb", "usb_rd_n", `FOURSTATE_TB.usb_rd_n)
            `KNOWN("usb", "usb_wr_n", `FOURSTATE_TB.usb_wr_n)
            `KNOWN("usb", "usb_oe_n", `FOURSTATE_TB.usb_oe_n)
            `KNOWN("usb", "usb_siwu_n", `FOURSTATE_TB.usb_siwu_n)
            `KNOWN("usb", "usb_data_oe", `FOURSTATE_DUT.usb_data_oe)
            `KNOWN_WHEN("usb", "usb_data", `FOURSTATE_TB.usb_data, `FOURSTATE_DUT.usb_data_oe)
            `KNOWN("usb", "sen_l_scl", `FOURSTATE_TB.sen_l_scl)
            `KNOWN("usb", "sen_l_sda", `FOURSTATE_TB.sen_l_sda)
            `KNOWN("usb", "sen_l_reset_n", `FOURSTATE_TB.sen_l_reset_n)
            `KNOWN("usb", "sen_r_scl", `FOURSTATE_TB.sen_r_scl)
            `KNOWN("usb", "sen_r_sda", `FOURSTATE_TB.sen_r_sda)
            `KNOWN("usb", "sen_r_reset_n", `FOURSTATE_TB.sen_r_reset_n)
            `KNOWN("usb", "cmd_valid", `FOURSTATE_DUT.cmd_valid)
            `KNOWN("usb", "cmd_ready", `FOURSTATE_DUT.cmd_ready)
            `KNOWN("usb", "rsp_valid", `FOURSTATE_DUT.rsp_valid)
            `KNOWN("usb", "record_valid", `FOURSTATE_DUT.record_valid)
            `KNOWN("usb", "record_pop", `FOURSTATE_DUT.record_pop)
            `KNOWN("usb", "usb_trace_valid", `FOURSTATE_DUT.usb_trace_valid)
            `KNOWN("usb", "usb_trace_pop", `FOURSTATE_DUT.usb_trace_pop)
            `KNOWN("usb", "usb_access", `FOURSTATE_DUT.usb_access)
            `KNOWN("usb", "domain_open", `FOURSTATE_DUT.domain_open)
            `KNOWN("usb", "timeout_event", `FOURSTATE_DUT.timeout_event)
            `KNOWN("usb", "trace_read_enable", `FOURSTATE_DUT.trace_read_enable)
            `KNOWN("usb", "core_soft_reset", `FOURSTATE_DUT.core_soft_reset)
            `KNOWN("usb", "sdram_soft_reset", `FOURSTATE_DUT.sdram_soft_reset)
            `KNOWN("usb", "sensor_left_soft_reset", `FOURSTATE_DUT.sensor_left_soft_reset)
            `KNOWN("usb", "sensor_right_soft_reset", `FOURSTATE_DUT.sensor_right_soft_reset)
        end

    // SDRAM pins and bridge ports, sampled on both edges for the DDR output cells
    always @(clk_sdram)
        if (sdram_armed) begin
            #(SAMPLE_DELAY);
            `KNOWN("sdram", "rst_sdram_n", rst_sdram_n)
            `KNOWN("sdram", "sdram_clk", `FOURSTATE_TB.sdram_clk)
            `KNOWN("sdram", "sdram_cke", `FOURSTATE_TB.sdram_cke)
            `KNOWN("sdram", "sdram_cs_n", `FOURSTATE_TB.sdram_cs_n)
            `KNOWN("sdram", "sdram_ras_n", `FOURSTATE_TB.sdram_ras_n)
            `KNOWN("sdram", "sdram_cas_n", `FOURSTATE_TB.sdram_cas_n)
            `KNOWN("sdram", "sdram_we_n", `FOURSTATE_TB.sdram_we_n)
            `KNOWN("sdram", "sdram_ba", `FOURSTATE_TB.sdram_ba)
            `KNOWN("sdram", "sdram_addr", `FOURSTATE_TB.sdram_addr)
            `KNOWN("sdram", "sdram_dqm", `FOURSTATE_TB.sdram_dqm)
            `KNOWN("sdram", "sdram_dq_oe", `FOURSTATE_DUT.sdram_dq_oe)
            `KNOWN_WHEN("sdram", "sdram_dq", `FOURSTATE_TB.sdram_dq, `FOURSTATE_DUT.sdram_dq_oe)
            `KNOWN("sdram", "sen_l_fsync", `FOURSTATE_TB.sen_l_fsync)
            `KNOWN("sdram", "sen_r_fsync", `FOURSTATE_TB.sen_r_fsync)
            `KNOWN("sdram", "led[1]", `FOURSTATE_TB.led[1])
            `KNOWN("sdram", "led[3]", `FOURSTATE_TB.led[3])
            `KNOWN("sdram", "sdram_ready", `FOURSTATE_DUT.sdram_ready)
            `KNOWN("sdram", "sensor_up", `FOURSTATE_DUT.sensor_up)
            `KNOWN("sdram", "sensor_flags", `FOURSTATE_DUT.sensor_flags)
            `KNOWN("sdram", "cfg_capture_enable", `FOURSTATE_DUT.cfg_capture_enable)
            `KNOWN("sdram", "fsync_l_request", `FOURSTATE_DUT.fsync_l_request)
            `KNOWN("sdram", "fsync_r_request", `FOURSTATE_DUT.fsync_r_request)
            `KNOWN("sdram", "sen_l_hold", `FOURSTATE_DUT.sen_l_hold)
            `KNOWN("sdram", "sen_r_hold", `FOURSTATE_DUT.sen_r_hold)
            `KNOWN("sdram", "left_entry_valid", `FOURSTATE_DUT.left_entry_valid)
            `KNOWN("sdram", "left_entry_pop", `FOURSTATE_DUT.left_entry_pop)
            `KNOWN("sdram", "right_entry_valid", `FOURSTATE_DUT.right_entry_valid)
            `KNOWN("sdram", "right_entry_pop", `FOURSTATE_DUT.right_entry_pop)
            `KNOWN("sdram", "sdram_access", `FOURSTATE_DUT.sdram_access)
            `KNOWN("sdram", "sdram_done", `FOURSTATE_DUT.sdram_done)
            `KNOWN("sdram", "u_bridge.view0_req", `FOURSTATE_DUT.u_bridge.view0_req)
            `KNOWN("sdram", "u_bridge.view0_ack", `FOURSTATE_DUT.u_bridge.view0_ack)
            `KNOWN("sdram", "u_bridge.view0_pull", `FOURSTATE_DUT.u_bridge.view0_pull)
            `KNOWN("sdram", "u_bridge.view1_req", `FOURSTATE_DUT.u_bridge.view1_req)
            `KNOWN("sdram", "u_bridge.view1_ack", `FOURSTATE_DUT.u_bridge.view1_ack)
            `KNOWN("sdram", "u_bridge.view1_pull", `FOURSTATE_DUT.u_bridge.view1_pull)
            `KNOWN("sdram", "u_bridge.replay_req", `FOURSTATE_DUT.u_bridge.replay_req)
            `KNOWN("sdram", "u_bridge.replay_ack", `FOURSTATE_DUT.u_bridge.replay_ack)
            `KNOWN("sdram", "u_bridge.replay_valid", `FOURSTATE_DUT.u_bridge.replay_valid)
            `KNOWN("sdram", "u_bridge.trace_wr_req", `FOURSTATE_DUT.u_bridge.trace_wr_req)
            `KNOWN("sdram", "u_bridge.trace_wr_ack", `FOURSTATE_DUT.u_bridge.trace_wr_ack)
            `KNOWN("sdram", "u_bridge.trace_rd_req", `FOURSTATE_DUT.u_bridge.trace_rd_req)
            `KNOWN("sdram", "u_bridge.trace_rd_ack", `FOURSTATE_DUT.u_bridge.trace_rd_ack)
            `KNOWN("sdram", "u_bridge.trace_rd_valid", `FOURSTATE_DUT.u_bridge.trace_rd_valid)
            `KNOWN("sdram", "u_bridge.push_left", `FOURSTATE_DUT.u_bridge.push_left)
            `KNOWN("sdram", "u_bridge.push_right", `FOURSTATE_DUT.u_bridge.push_right)
            `KNOWN("sdram", "u_bridge.bridge_trace_valid", `FOURSTATE_DUT.u_bridge.bridge_trace_valid)
        end

    // Core unit boundaries
    always @(posedge clk_core)
        if (core_armed) begin
            #(SAMPLE_DELAY);
            `KNOWN("core", "rst_core_n", rst_core_n)
            `KNOWN("core", "led[0]", `FOURSTATE_TB.led[0])
            `KNOWN("core", "led[2]", `FOURSTATE_TB.led[2])
            `KNOWN("core", "core_access", `FOURSTATE_DUT.core_access)
            `KNOWN("core", "core_done", `FOURSTATE_DUT.core_done)
            `KNOWN("core", "replay_left_valid", `FOURSTATE_DUT.replay_left_valid)
            `KNOWN("core", "replay_left_pop", `FOURSTATE_DUT.replay_left_pop)
            `KNOWN("core", "replay_right_valid", `FOURSTATE_DUT.replay_right_valid)
            `KNOWN("core", "replay_right_pop", `FOURSTATE_DUT.replay_right_pop)
            `KNOWN("core", "replay_link_up", `FOURSTATE_DUT.replay_link_up)
            `KNOWN("core", "replay_pair_done", `FOURSTATE_DUT.replay_pair_done)
            `KNOWN("core", "replay_buffer_release", `FOURSTATE_DUT.replay_buffer_release)
            `KNOWN("core", "rec_valid", `FOURSTATE_DUT.rec_valid)
            `KNOWN("core", "rec_ready", `FOURSTATE_DUT.rec_ready)
            `KNOWN("core", "core_trace_valid", `FOURSTATE_DUT.core_trace_valid)
            `KNOWN("core", "core_busy", `FOURSTATE_DUT.core_busy)
            `KNOWN("core", "grid_left_wr_en", `FOURSTATE_DUT.grid_left_wr_en)
            `KNOWN("core", "grid_right_wr_en", `FOURSTATE_DUT.grid_right_wr_en)
            `KNOWN("core", "sod_wr_en", `FOURSTATE_DUT.sod_wr_en)
            `KNOWN("core", "weight_wr_en", `FOURSTATE_DUT.weight_wr_en)
            `KNOWN("core", "u_core.u_input.pix_valid", `FOURSTATE_DUT.u_core.u_input.pix_valid)
            `KNOWN("core", "u_core.u_input.pair_start", `FOURSTATE_DUT.u_core.u_input.pair_start)
            `KNOWN("core", "u_core.u_input.pair_end", `FOURSTATE_DUT.u_core.u_input.pair_end)
            `KNOWN("core", "u_core.u_input.pair_abort", `FOURSTATE_DUT.u_core.u_input.pair_abort)
            `KNOWN("core", "u_core.u_stereo.disp_valid", `FOURSTATE_DUT.u_core.u_stereo.disp_valid)
            `KNOWN("core", "u_core.u_classifier.win_valid", `FOURSTATE_DUT.u_core.u_classifier.win_valid)
        end

    // Sensor register ports and start of frame
    always @(posedge clk_sen_l)
        if (sen_l_armed) begin
            #(SAMPLE_DELAY);
            `KNOWN("sensor left", "rst_sen_l_n", rst_sen_l_n)
            `KNOWN("sensor left", "sensor_left_access", `FOURSTATE_DUT.sensor_left_access)
            `KNOWN("sensor left", "sensor_left_done", `FOURSTATE_DUT.sensor_left_done)
            `KNOWN("sensor left", "sen_l_sof", `FOURSTATE_DUT.sen_l_sof)
            `KNOWN("sensor left", "sen_l_lanes", `FOURSTATE_DUT.sen_l_lanes)
        end

    always @(posedge clk_sen_r)
        if (sen_r_armed) begin
            #(SAMPLE_DELAY);
            `KNOWN("sensor right", "rst_sen_r_n", rst_sen_r_n)
            `KNOWN("sensor right", "sensor_right_access", `FOURSTATE_DUT.sensor_right_access)
            `KNOWN("sensor right", "sensor_right_done", `FOURSTATE_DUT.sensor_right_done)
            `KNOWN("sensor right", "sen_r_sof", `FOURSTATE_DUT.sen_r_sof)
            `KNOWN("sensor right", "sen_r_lanes", `FOURSTATE_DUT.sen_r_lanes)
        end

    // Capture resets
    always @(posedge clk_cap_l)
        if (cap_l_armed) begin
            #(SAMPLE_DELAY);
            `KNOWN("capture left", "rst_cap_l_n", rst_cap_l_n)
        end

    always @(posedge clk_cap_r)
        if (cap_r_armed) begin
            #(SAMPLE_DELAY);
            `KNOWN("capture right", "rst_cap_r_n", rst_cap_r_n)
        end

    // Note output pins that are unknown before their domain leaves reset
    // These are not failures, because the domain clock may not run yet, but
    // they show what the board sees during power-up.
    string  early_names [$];
    real    early_first [$];
    real    early_last [$];

    function automatic void note(input string name, input reg unknown);
        integer index;
        if (!unknown)
            return;
        for (index = 0; index < early_names.size(); index = index + 1)
            if (early_names[index] == name) begin
                early_last[index] = $realtime;
                return;
            end
        early_names.push_back(name);
        early_first.push_back($realtime);
        early_last.push_back($realtime);
    endfunction

    always @(posedge `FOURSTATE_TB.osc_25m)
        if (`FOURSTATE_TB.button_reset_n === 1'b1) begin
            if (!usb_armed) begin
                note("usb_rd_n", $isunknown(`FOURSTATE_TB.usb_rd_n));
                note("usb_wr_n", $isunknown(`FOURSTATE_TB.usb_wr_n));
                note("usb_oe_n", $isunknown(`FOURSTATE_TB.usb_oe_n));
                note("usb_siwu_n", $isunknown(`FOURSTATE_TB.usb_siwu_n));
                note("sen_l_scl", $isunknown(`FOURSTATE_TB.sen_l_scl));
                note("sen_l_sda", $isunknown(`FOURSTATE_TB.sen_l_sda));
                note("sen_l_reset_n", $isunknown(`FOURSTATE_TB.sen_l_reset_n));
                note("sen_r_scl", $isunknown(`FOURSTATE_TB.sen_r_scl));
                note("sen_r_sda", $isunknown(`FOURSTATE_TB.sen_r_sda));
                note("sen_r_reset_n", $isunknown(`FOURSTATE_TB.sen_r_reset_n));
            end
            if (!sdram_armed) begin
                note("sdram_clk", $isunknown(`FOURSTATE_TB.sdram_clk));
                note("sdram_cke", $isunknown(`FOURSTATE_TB.sdram_cke));
                note("sdram_cs_n", $isunknown(`FOURSTATE_TB.sdram_cs_n));
                note("sdram_ras_n", $isunknown(`FOURSTATE_TB.sdram_ras_n));
                note("sdram_cas_n", $isunknown(`FOURSTATE_TB.sdram_cas_n));
                note("sdram_we_n", $isunknown(`FOURSTATE_TB.sdram_we_n));
                note("sdram_ba", $isunknown(`FOURSTATE_TB.sdram_ba));
                note("sdram_addr", $isunknown(`FOURSTATE_TB.sdram_addr));
                note("sdram_dqm", $isunknown(`FOURSTATE_TB.sdram_dqm));
                note("sdram_dq_oe", $isunknown(`FOURSTATE_DUT.sdram_dq_oe));
                note("sen_l_fsync", $isunknown(`FOURSTATE_TB.sen_l_fsync));
                note("sen_r_fsync", $isunknown(`FOURSTATE_TB.sen_r_fsync));
                note("sen_l_hold", $isunknown(`FOURSTATE_DUT.sen_l_hold));
                note("sen_r_hold", $isunknown(`FOURSTATE_DUT.sen_r_hold));
                note("led[1]", $isunknown(`FOURSTATE_TB.led[1]));
                note("led[3]", $isunknown(`FOURSTATE_TB.led[3]));
            end
            if (!core_armed)
                note("led[2]", $isunknown(`FOURSTATE_TB.led[2]));
            note("led[0]", $isunknown(`FOURSTATE_TB.led[0]));
        end

    // Summary
    final begin
        for (integer index = 0; index < early_names.size(); index = index + 1)
            $display("fourstate: note %s unknown from %0.1f to %0.1f ns, before its domain left reset",
                     early_names[index], early_first[index], early_last[index]);
        if (!(usb_armed && sdram_armed && core_armed && sen_l_armed && sen_r_armed && cap_l_armed && cap_r_armed))
            $display("fourstate: ERROR a domain never left reset, armed usb %b sdram %b core %b sensors %b%b capture %b%b",
                     usb_armed, sdram_armed, core_armed, sen_l_armed, sen_r_armed, cap_l_armed, cap_r_armed);
        $display("fourstate: %0d signals held x or z in %0d samples", flagged.size(), unknowns);
    end

endmodule

// Arm the checks of a domain a few clocks after its first reset ends
module reset_watch #(
    parameter DOMAIN        = "",
    parameter SETTLE_CLOCKS = 4
) (
    input  wire clk,
    input  wire rst_n,
    output reg  armed
);

    integer clocks;

    initial begin
        armed  = 1'b0;
        clocks = 0;
    end

    always @(posedge clk)
        if (rst_n !== 1'b1)
            clocks = 0;
        else if (!armed) begin
            clocks = clocks + 1;
            if (clocks == SETTLE_CLOCKS) begin
                armed = 1'b1;
                $display("fourstate: %s domain checked from %0.1f ns", DOMAIN, $realtime);
            end
        end

endmodule
