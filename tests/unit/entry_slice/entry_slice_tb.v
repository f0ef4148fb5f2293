// Entry slice pair testbench

`timescale 1ns/1ps

module entry_slice_tb;

    localparam WIDTH = 14;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4 clk = !clk;

    reg  [WIDTH-1:0] in_data = {WIDTH{1'b0}};
    reg              in_valid = 1'b0;
    wire             in_pop;
    wire [WIDTH-1:0] middle_data;
    wire             middle_valid;
    wire             middle_pop;
    wire [WIDTH-1:0] out_data;
    wire             out_valid;
    reg              out_pop = 1'b0;

    entry_slice #(.WIDTH(WIDTH)) u_slice_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_data   (in_data),
        .in_valid  (in_valid),
        .in_pop    (in_pop),
        .out_data  (middle_data),
        .out_valid (middle_valid),
        .out_pop   (middle_pop)
    );

    entry_slice #(.WIDTH(WIDTH)) u_slice_bridge (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_data   (middle_data),
        .in_valid  (middle_valid),
        .in_pop    (middle_pop),
        .out_data  (out_data),
        .out_valid (out_valid),
        .out_pop   (out_pop)
    );

    // Entry n carries a scrambled copy of n, so a lost, doubled or swapped
    // entry shows up as a wrong word.
    function [WIDTH-1:0] word(input integer number);
        word = (number * 5931) ^ 14'h2a5c;
    endfunction

    integer seed = 1;
    integer sent = 0;
    integer received = 0;
    integer errors = 0;
    integer cycles = 0;
    integer pops = 0;
    integer checked = 0;

    // Pick the next offer and pop at the given rates in percent
    integer valid_rate = 0;
    integer pop_rate = 0;
    reg     sticky = 1'b0;
    reg     scoring = 1'b0;
    reg     offer;

    task fail(input [8*80-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("FAIL %0t ns: %0s", $time, text);
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && scoring) begin
            cycles = cycles + 1;
            if (in_valid && in_pop)
                sent = sent + 1;
            if (out_valid && out_pop) begin
                if (out_data !== word(received)) begin
                    fail("entry out of order, lost or doubled");
                    if (errors <= 10)
                        $display("     entry %0d: got %h, expected %h", received, out_data, word(received));
                end
                received = received + 1;
                checked = checked + 1;
                pops = pops + 1;
            end
            if (sent - received > 4 || sent < received)
                fail("more entries in the pair than its four places");
        end

        // Offer the next entry, or garbage while not valid
        if (!rst_n)
            offer = 1'b0;
        else if (sticky && in_valid && !in_pop)
            offer = 1'b1;
        else
            offer = ($unsigned($random(seed)) % 100) < valid_rate;
        in_valid <= offer;
        in_data  <= offer ? word(sent) : $random(seed);
        out_pop  <= ($unsigned($random(seed)) % 100) < pop_rate;
    end

    // Run one phase of random traffic
    task phase(input integer valid_percent, input integer pop_percent, input hold, input integer length);
        begin
            valid_rate = valid_percent;
            pop_rate = pop_percent;
            sticky = hold;
            cycles = 0;
            pops = 0;
            repeat (length) @(posedge clk);
            $display("  valid %0d%%, pop %0d%%%0s: %0d entries in %0d clocks",
                     valid_percent, pop_percent, hold ? ", valid held until taken" : "", pops, cycles);
        end
    endtask

    // Empty the pair and check that every entry came out
    task drain;
        begin
            valid_rate = 0;
            pop_rate = 100;
            repeat (8) @(posedge clk);
            if (received != sent || out_valid || middle_valid)
                fail("entries left in the pair after draining");
            $display("  drained: %0d taken, %0d popped", sent, received);
        end
    endtask

    // Reset the pair and check the values it leaves reset with
    task reset_pair;
        begin
            @(negedge clk);
            rst_n = 1'b0;
            #1;
            if (out_valid || middle_valid || !in_pop || !middle_pop)
                fail("wrong values while in reset");
            repeat (3) @(negedge clk);
            rst_n = 1'b1;
            scoring = 1'b1;
            sent = 0;
            received = 0;
            #1;
            if (out_valid || middle_valid || !in_pop || !middle_pop)
                fail("wrong values after reset");
        end
    endtask

    integer latency;
    integer full_pops;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("entry_slice pair, seed %0d", seed);

        // Check the reset values
        repeat (4) @(posedge clk);
        reset_pair;
        repeat (5) begin
            @(negedge clk);
            if (out_valid || middle_valid || !in_pop || !middle_pop)
                fail("slice not idle with nothing offered after reset");
        end

        // Run random traffic, with pops offered while the output is empty
        phase(50, 50, 1'b0, 20000);
        phase(90, 30, 1'b0, 20000);
        phase(30, 90, 1'b0, 20000);
        phase(100, 70, 1'b0, 20000);
        phase(70, 100, 1'b0, 20000);
        phase(60, 60, 1'b1, 20000);
        phase(95, 95, 1'b1, 20000);
        drain;

        // Reset in the middle of traffic
        phase(80, 50, 1'b1, 1000);
        reset_pair;
        phase(50, 80, 1'b1, 20000);
        drain;

        // Offer and pop every clock from empty
        @(negedge clk);
        valid_rate = 100;
        pop_rate = 100;
        sticky = 1'b0;
        @(negedge clk);
        latency = 0;
        while (!out_valid && latency < 20) begin
            @(negedge clk);
            latency = latency + 1;
        end
        full_pops = 0;
        repeat (1000) begin
            if (out_valid && out_pop && in_pop)
                full_pops = full_pops + 1;
            @(negedge clk);
        end
        $display("  full rate: first entry out %0d clocks after the first offer, then %0d entries in 1000 clocks",
                 latency, full_pops);
        if (full_pops != 1000)
            fail("pair below one entry per clock at full rate");
        drain;

        if (errors == 0)
            $display("PASS entry_slice pair: %0d entries checked", checked);
        else
            $display("FAIL entry_slice pair: %0d errors", errors);
        $finish;
    end

endmodule
