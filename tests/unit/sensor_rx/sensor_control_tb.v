// Sensor control testbench

`timescale 1ns / 1ps

module sensor_control_tb;

    integer failures = 0;

    task fail(input string text);
        begin
            failures = failures + 1;
            $display("FAIL %0.1f ns: %0s", $realtime, text);
        end
    endtask

    reg clk_usb = 1'b0;
    reg clk_sdram = 1'b0;
    reg rst_n = 1'b0;

    always #8.333 clk_usb = !clk_usb;
    always #4.0 clk_sdram = !clk_sdram;

    reg  scl_drive = 1'b0;
    reg  sda_drive = 1'b0;
    reg  reset_drive = 1'b0;
    reg  fsync_request = 1'b0;
    reg  device_sda_low = 1'b0;
    wire scl_level, sda_level;
    wire scl, sda;
    wire reset_n, fsync;

    // Pull-ups and a device that can hold SDA low
    pullup (scl);
    pullup (sda);
    assign sda = device_sda_low ? 1'b0 : 1'bz;

    sensor_control dut (
        .clk_usb(clk_usb), .rst_usb_n(rst_n),
        .scl_drive(scl_drive), .sda_drive(sda_drive), .reset_drive(reset_drive),
        .scl_level(scl_level), .sda_level(sda_level),
        .clk_sdram(clk_sdram), .rst_sdram_n(rst_n), .fsync_request(fsync_request),
        .scl(scl), .sda(sda), .reset_n(reset_n), .fsync(fsync));

    // Measure every fsync pulse
    real fsync_rise = 0.0;
    real fsync_width = 0.0;

    always @(posedge fsync) fsync_rise = $realtime;
    always @(negedge fsync) fsync_width = $realtime - fsync_rise;

    task expect_levels(input expect_scl, input expect_sda, input [8*24-1:0] what);
        begin
            repeat (4) @(posedge clk_usb);
            if (scl !== expect_scl || sda !== expect_sda || scl_level !== expect_scl || sda_level !== expect_sda)
                fail($sformatf("%0s: pins %b%b, read back %b%b, expected %b%b", what, scl, sda,
                               scl_level, sda_level, expect_scl, expect_sda));
            else
                $display("tb: %0s, SCL %b SDA %b", what, scl, sda);
        end
    endtask

    task request_fsync(input integer clocks, input real expect_ns);
        begin
            @(posedge clk_sdram);
            fsync_request <= 1'b1;
            repeat (clocks) @(posedge clk_sdram);
            fsync_request <= 1'b0;
            repeat (300) @(posedge clk_sdram);
            if (fsync_width < expect_ns - 0.5 || fsync_width > expect_ns + 0.5)
                fail($sformatf("fsync request of %0d clocks gave %0.1f ns, expected %0.1f ns",
                               clocks, fsync_width, expect_ns));
            else
                $display("tb: fsync request of %0d clocks gives %0.1f ns", clocks, fsync_width);
        end
    endtask

    initial begin
        #100 rst_n = 1'b1;
        if (reset_n !== 1'b1 || fsync !== 1'b0)
            fail("reset_n or fsync wrong after reset");

        expect_levels(1'b1, 1'b1, "both released");
        scl_drive = 1'b1;
        expect_levels(1'b0, 1'b1, "SCL driven low");
        sda_drive = 1'b1;
        scl_drive = 1'b0;
        expect_levels(1'b1, 1'b0, "SDA driven low");
        sda_drive = 1'b0;
        device_sda_low = 1'b1;
        expect_levels(1'b1, 1'b0, "SDA held by the device");
        device_sda_low = 1'b0;
        expect_levels(1'b1, 1'b1, "both released again");

        reset_drive = 1'b1;
        repeat (3) @(posedge clk_usb);
        if (reset_n !== 1'b0)
            fail("reset_n not driven low");
        reset_drive = 1'b0;
        repeat (3) @(posedge clk_usb);
        if (reset_n !== 1'b1)
            fail("reset_n not released");
        else
            $display("tb: reset_n follows its register bit");

        request_fsync(64, 1024.0);
        request_fsync(1, 1024.0);
        request_fsync(200, 1600.0);

        if (failures == 0)
            $display("PASS sensor_control");
        else
            $display("FAIL sensor_control: %0d failures", failures);
        $finish;
    end

endmodule
