// Event synchronizer testbench

`timescale 1ns / 1ps

module event_sync_tb;

    integer src_half_ps;
    integer dst_half_ps;
    integer seed;
    integer run_ns;

    reg src_clk = 1'b0;
    reg dst_clk = 1'b0;
    reg src_rst_raw_n = 1'b0;
    reg dst_rst_raw_n = 1'b0;

    initial begin
        if (!$value$plusargs("src_half_ps=%d", src_half_ps)) src_half_ps = 4000;
        if (!$value$plusargs("dst_half_ps=%d", dst_half_ps)) dst_half_ps = 10000;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("run_ns=%d", run_ns)) run_ns = 400000;
    end

    always #(src_half_ps / 1000.0) src_clk = ~src_clk;
    always #(dst_half_ps / 1000.0) dst_clk = ~dst_clk;

    wire src_rst_n;
    wire dst_rst_n;
    reg  src_pulse = 1'b0;
    wire src_ready;
    wire dst_pulse;
    wire dst_ready;

    lib_reset_sync src_reset_sync (.clk(src_clk), .rst_n_in(src_rst_raw_n), .rst_n_out(src_rst_n));
    lib_reset_sync dst_reset_sync (.clk(dst_clk), .rst_n_in(dst_rst_raw_n), .rst_n_out(dst_rst_n));

    event_sync dut (
        .src_clk(src_clk), .src_rst_n(src_rst_n), .src_pulse(src_pulse), .src_ready(src_ready),
        .dst_clk(dst_clk), .dst_rst_n(dst_rst_n), .dst_pulse(dst_pulse), .dst_ready(dst_ready));

    // Send events far enough apart for the destination to see each
    integer sent;
    integer received;
    integer in_flight;
    integer errors;
    integer spacing;
    integer resets;
    integer sent_at_reset;
    integer sent_at_reopen;
    integer in_flight_at_reset;
    integer lost;
    integer lost_total;
    reg     quiet;
    reg     in_reset_window;
    reg     src_ready_q;

    initial begin
        sent = 0;
        received = 0;
        in_flight = 0;
        errors = 0;
        spacing = 0;
        resets = 0;
        lost_total = 0;
        quiet = 1'b0;
        in_reset_window = 1'b0;
        src_ready_q = 1'b0;
    end

    always @(posedge src_clk) begin
        spacing = spacing + 1;
        src_pulse <= 1'b0;
        src_ready_q <= src_ready;
        if (in_reset_window && src_ready && !src_ready_q)
            sent_at_reopen = sent;
        if (!quiet && src_ready && spacing * src_half_ps > 8 * dst_half_ps && ($random(seed) & 3) == 0) begin
            src_pulse <= 1'b1;
            spacing = 0;
        end
        if (src_pulse && src_ready) begin
            sent = sent + 1;
            in_flight = in_flight + 1;
        end
    end

    always @(posedge dst_clk)
        if (dst_pulse) begin
            received = received + 1;
            in_flight = in_flight - 1;
            if (in_flight < 0) begin
                errors = errors + 1;
                $display("ERROR at %0.1f ns: event received that was never sent", $realtime);
                in_flight = 0;
            end
        end

    // Resets of either side, some shorter than a clock
    integer length_ps;
    integer side;
    initial begin
        $display("event_sync_tb: source half period %0d ps, destination %0d ps", src_half_ps, dst_half_ps);
        #100;
        src_rst_raw_n = 1'b1;
        dst_rst_raw_n = 1'b1;
        while ($realtime < run_ns) begin
            #(500 + ($random(seed) & 4095));

            // Events sent and not yet seen when a reset starts may be lost
            sent_at_reset = sent;
            sent_at_reopen = sent;
            in_flight_at_reset = in_flight;
            in_reset_window = 1'b1;
            side = ($random(seed) & 32'h7fffffff) % 3;
            length_ps = 500 + (($random(seed) & 32'h7fffffff) % 100000);
            resets = resets + 1;
            if (side != 1) src_rst_raw_n = 1'b0;
            if (side != 0) dst_rst_raw_n = 1'b0;
            #(length_ps / 1000.0);
            src_rst_raw_n = 1'b1;
            dst_rst_raw_n = 1'b1;
            #(2000);

            // Check losses after a quiet spell
            quiet = 1'b1;
            #(1000);
            in_reset_window = 1'b0;
            lost = in_flight;
            if (lost > in_flight_at_reset + sent_at_reopen - sent_at_reset) begin
                errors = errors + 1;
                $display("ERROR at %0.1f ns: %0d events lost, at most %0d were at risk", $realtime,
                         lost, in_flight_at_reset + sent_at_reopen - sent_at_reset);
            end
            lost_total = lost_total + lost;
            in_flight = 0;
            quiet = 1'b0;
        end
        quiet = 1'b1;
        #(2000);
        if (in_flight != 0) begin
            errors = errors + 1;
            $display("ERROR: %0d events lost without a reset", in_flight);
        end
        $display("event_sync_tb: %0d resets, %0d events sent, %0d received, %0d lost in resets",
                 resets, sent, received, lost_total);
        if (errors == 0 && received > 100)
            $display("PASS event_sync_tb");
        else
            $display("FAIL event_sync_tb: %0d errors", errors);
        $finish;
    end

endmodule
