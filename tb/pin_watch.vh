// Sensor pins across a USB reset

    integer   pin_watch_on, pin_watch_clocks, pin_watch_differences;
    reg       pin_watch_armed;
    reg [5:0] pin_watch_held;
    wire [5:0] sensor_pins = {sen_l_reset_n, sen_l_scl, sen_l_sda, sen_r_reset_n, sen_r_scl, sen_r_sda};

    initial begin
        pin_watch_on          = $test$plusargs("pin_watch");
        pin_watch_armed       = 1'b0;
        pin_watch_clocks      = 0;
        pin_watch_differences = 0;
    end

    // Take the levels when the USB reset is first asserted
    always @(negedge usb_reset_n)
        if (pin_watch_on != 0 && !pin_watch_armed) begin
            pin_watch_armed = 1'b1;
            pin_watch_held  = sensor_pins;
            $display("tb: %0.1f ns sensor pins at the USB reset: left reset_n %b scl %b sda %b, right reset_n %b scl %b sda %b",
                     $realtime, sensor_pins[5], sensor_pins[4], sensor_pins[3], sensor_pins[2], sensor_pins[1],
                     sensor_pins[0]);
        end

    task automatic pin_watch_compare(input string when);
        if (sensor_pins !== pin_watch_held) begin
            pin_watch_differences = pin_watch_differences + 1;
            probe_failures = probe_failures + 1;
            if (pin_watch_differences <= 10)
                $display("tb: MISMATCH sensor pins %b at %0.1f ns (%s), %b at the USB reset",
                         sensor_pins, $realtime, when, pin_watch_held);
        end
    endtask

    // Compare at every USB clock and at every pin event from then on
    always @(posedge usb_clkout)
        if (pin_watch_armed) begin
            pin_watch_clocks = pin_watch_clocks + 1;
            pin_watch_compare("USB clock");
        end

    always @(sensor_pins)
        if (pin_watch_armed)
            pin_watch_compare("pin event");

    final
        if (pin_watch_on != 0)
            $display("tb: sensor pins watched for %0d USB clocks from the first USB reset, %0d differences",
                     pin_watch_clocks, pin_watch_differences);
