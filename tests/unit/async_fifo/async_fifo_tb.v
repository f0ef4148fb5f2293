// Asynchronous FIFO testbench

`timescale 1ns / 1ps

module async_fifo_tb;

    parameter ADDR_WIDTH = 3;
    parameter WIDTH      = 32;
    parameter FLAG_STAGE = 1;
    parameter MAX_ENTRIES = 200000;
    parameter MAX_RESETS  = 4096;

    // Clocks and run settings
    integer wr_half_ps;
    integer rd_half_ps;
    integer seed;
    integer run_ns;
    integer wr_rate;
    integer rd_rate;

    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    reg wr_rst_raw_n = 1'b0;
    reg rd_rst_raw_n = 1'b0;

    initial begin
        if (!$value$plusargs("wr_half_ps=%d", wr_half_ps)) wr_half_ps = 3650;
        if (!$value$plusargs("rd_half_ps=%d", rd_half_ps)) rd_half_ps = 6550;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("run_ns=%d", run_ns)) run_ns = 400000;
        if (!$value$plusargs("wr_rate=%d", wr_rate)) wr_rate = 60;
        if (!$value$plusargs("rd_rate=%d", rd_rate)) rd_rate = 60;
    end

    always #(wr_half_ps / 1000.0) wr_clk = ~wr_clk;
    always #(rd_half_ps / 1000.0) rd_clk = ~rd_clk;

    // Device under test
    wire wr_rst_n;
    wire rd_rst_n;
    reg  wr_en = 1'b0;
    reg  [WIDTH-1:0] wr_data = 0;
    wire wr_ready;
    wire [ADDR_WIDTH:0] wr_level;
    reg  rd_en = 1'b0;
    wire [WIDTH-1:0] rd_data;
    wire rd_valid;
    wire [ADDR_WIDTH:0] rd_level;

    lib_reset_sync wr_reset_sync (.clk(wr_clk), .rst_n_in(wr_rst_raw_n), .rst_n_out(wr_rst_n));
    lib_reset_sync rd_reset_sync (.clk(rd_clk), .rst_n_in(rd_rst_raw_n), .rst_n_out(rd_rst_n));

    async_fifo #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH), .FLAG_STAGE(FLAG_STAGE)) dut (
        .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_en(wr_en), .wr_data(wr_data),
        .wr_ready(wr_ready), .wr_level(wr_level),
        .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_en(rd_en), .rd_data(rd_data),
        .rd_valid(rd_valid), .rd_level(rd_level));

    // Scoreboard
    integer    accepted;
    integer    popped;
    integer    last_popped;
    integer    errors;
    integer    epoch;
    integer    accept_epoch [0:MAX_ENTRIES-1];
    realtime   reset_time [0:MAX_RESETS-1];
    realtime   accept_time [0:MAX_ENTRIES-1];
    integer    wr_resets;
    integer    rd_resets;
    integer    skipped;
    integer    first_cycle_pushes;
    integer    first_cycle_pops;
    integer    first_open_pushes;
    integer    first_valid_pops;
    realtime   wr_latency;
    realtime   rd_latency;
    realtime   rd_reset_since;
    realtime   wr_reset_since;
    reg        draining;
    integer    u;
    integer    value;

    initial begin
        accepted = 0;
        popped = 0;
        last_popped = -1;
        errors = 0;
        epoch = 0;
        reset_time[0] = 0.0;
        wr_resets = 0;
        rd_resets = 0;
        skipped = 0;
        first_cycle_pushes = 0;
        first_cycle_pops = 0;
        first_open_pushes = 0;
        first_valid_pops = 0;
        draining = 1'b0;
        rd_reset_since = 0.0;
        wr_reset_since = 0.0;
    end

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR at %0.1f ns: %0s", $realtime, message);
        end
    endtask

    // Writer
    reg wr_rst_n_q = 1'b0;
    reg wr_ready_q = 1'b0;
    always @(posedge wr_clk) begin
        wr_latency = 3.0 * wr_half_ps / 500.0;
        if (wr_en && wr_ready) begin
            if (!wr_rst_n)
                fail("push accepted in write reset");
            if (!rd_rst_raw_n && $realtime > rd_reset_since + wr_latency)
                fail("push accepted while read side in reset");
            if (!wr_rst_n_q)
                first_cycle_pushes = first_cycle_pushes + 1;
            if (!wr_ready_q)
                first_open_pushes = first_open_pushes + 1;
            accept_epoch[accepted] = epoch;
            accept_time[accepted] = $realtime;
            accepted = accepted + 1;
        end
        // An open port refuses a push only at a level of the depth, and
        // with the flag in a flop it takes one at any lower level
        if (wr_level > (1 << ADDR_WIDTH))
            fail("write level above the depth");
        if (wr_level != 0 && !wr_ready && wr_level != (1 << ADDR_WIDTH))
            fail("push refused below the depth");
        if (FLAG_STAGE != 0 && wr_ready && wr_level == (1 << ADDR_WIDTH))
            fail("push offered at the depth");
        wr_rst_n_q <= wr_rst_n;
        wr_ready_q <= wr_ready;
        wr_en <= !draining && (($random(seed) & 127) < wr_rate || !wr_rst_n_q || !wr_ready);
        wr_data <= (wr_en && wr_ready) ? accepted : wr_data;
    end

    // Reader
    reg rd_rst_n_q = 1'b0;
    reg rd_valid_q = 1'b0;
    always @(posedge rd_clk) begin
        rd_latency = 3.0 * rd_half_ps / 500.0;
        if (rd_valid && !rd_rst_n)
            fail("valid in read reset");
        if (rd_valid && !wr_rst_raw_n && $realtime > wr_reset_since + rd_latency)
            fail("valid while write side in reset");
        if (rd_en && rd_valid) begin
            value = rd_data;
            if (^rd_data === 1'bx)
                fail("unknown data popped");
            else if (value <= last_popped || value >= accepted)
                fail("entry out of order or never pushed");
            else begin
                for (u = last_popped + 1; u < value; u = u + 1) begin
                    if (accept_time[u] > reset_time[accept_epoch[value]] + wr_latency) begin
                        fail("entry lost without a reset");
                        $display("  entry %0d pushed at %0.1f, next popped %0d pushed at %0.1f, last reset at %0.1f",
                                 u, accept_time[u], value, accept_time[value], reset_time[accept_epoch[value]]);
                    end
                    skipped = skipped + 1;
                end
                if (accept_epoch[value] != epoch &&
                    $realtime > reset_time[accept_epoch[value] + 1] + rd_latency + wr_latency)
                    fail("entry from before a reset popped late");
                last_popped = value;
                popped = popped + 1;
            end
            if (!rd_rst_n_q)
                first_cycle_pops = first_cycle_pops + 1;
            if (!rd_valid_q)
                first_valid_pops = first_valid_pops + 1;
        end
        rd_rst_n_q <= rd_rst_n;
        rd_valid_q <= rd_valid;
        rd_en <= (($random(seed) & 127) < rd_rate) || !rd_rst_n_q || !rd_valid || draining;
    end


    // Reset pulses
    integer gap_ns;
    integer length_ps;
    integer side;
    integer next_length_ps;

    task pulse_reset;
        input integer which;
        input integer length;
        begin
            epoch = epoch + 1;
            reset_time[epoch] = $realtime;
            if (which != 1) begin
                wr_rst_raw_n = 1'b0;
                wr_reset_since = $realtime;
                wr_resets = wr_resets + 1;
            end
            if (which != 0) begin
                rd_rst_raw_n = 1'b0;
                rd_reset_since = $realtime;
                rd_resets = rd_resets + 1;
            end
            #(length / 1000.0);
            wr_rst_raw_n = 1'b1;
            rd_rst_raw_n = 1'b1;
        end
    endtask

    // Recovery check
    realtime released_at;
    realtime recovery;
    realtime worst_recovery;
    initial worst_recovery = 0.0;

    task wait_open;
        begin
            released_at = $realtime;
            while (!(wr_ready || wr_level != 0) && $realtime < released_at + 2000.0)
                @(posedge wr_clk);
            recovery = $realtime - released_at;
            if (recovery > worst_recovery)
                worst_recovery = recovery;
            if (!(wr_ready || wr_level != 0))
                fail("port not open 2 us after reset");
        end
    endtask

    initial begin
        #1;
        $display("async_fifo_tb: depth %0d, write half period %0d ps, read half period %0d ps, seed %0d",
                 1 << ADDR_WIDTH, wr_half_ps, rd_half_ps, seed);
        #100;
        wr_rst_raw_n = 1'b1;
        rd_rst_raw_n = 1'b1;
        wait_open;

        // Traffic with resets
        while ($realtime < run_ns) begin
            gap_ns = 200 + ($random(seed) & 2047);
            #(gap_ns);
            side = ($random(seed) & 32'h7fffffff) % 3;
            case (($random(seed) & 32'h7fffffff) % 4)
                0: length_ps = 300 + (($random(seed) & 32'h7fffffff) % 3000);
                1: length_ps = 3000 + (($random(seed) & 32'h7fffffff) % 30000);
                default: length_ps = 30000 + (($random(seed) & 32'h7fffffff) % 300000);
            endcase
            pulse_reset(side, length_ps);

            // Reset again inside the handshake on every second pulse
            if ((($random(seed) & 32'h7fffffff) % 2) == 0) begin
                #((($random(seed) & 32'h7fffffff) % 400000) / 1000.0);
                next_length_ps = 300 + (($random(seed) & 32'h7fffffff) % 12000);
                pulse_reset(($random(seed) & 32'h7fffffff) % 3, next_length_ps);
            end
            wait_open;
            if (epoch % 50 == 0)
                $display("  %0.0f ns: %0d resets, %0d pushed, %0d popped, %0d flushed, errors %0d",
                         $realtime, epoch, accepted, popped, skipped, errors);
        end

        // Drain and check that nothing since the last reset is missing
        draining = 1'b1;
        #(20 * (wr_half_ps + rd_half_ps) / 500.0 + 2000);
        for (u = last_popped + 1; u < accepted; u = u + 1)
            if (accept_time[u] > reset_time[epoch] + wr_latency)
                fail("entry of the last session never popped");
        if (wr_level != 0 || rd_level != 0)
            fail("level not zero after drain");

        $display("async_fifo_tb: %0d resets (%0d write, %0d read), %0d pushed, %0d popped, %0d flushed",
                 epoch, wr_resets, rd_resets, accepted, popped, skipped);
        $display("async_fifo_tb: accepted in the first cycle after a reset %0d pushes, %0d pops",
                 first_cycle_pushes, first_cycle_pops);
        $display("async_fifo_tb: accepted in the first ready cycle %0d pushes, %0d pops, worst reopen %0.1f ns",
                 first_open_pushes, first_valid_pops, worst_recovery);
        if (errors == 0 && popped > 1000 && epoch > 20)
            $display("PASS async_fifo_tb");
        else
            $display("FAIL async_fifo_tb: %0d errors", errors);
        $finish;
    end

endmodule
