// DDR cell testbench

`timescale 1ns / 1ps

module ddr_tb;

    localparam integer CYCLES = 200;

    reg clk = 1'b0;
    reg rst = 1'b0;

    always #5 clk = ~clk;

    // Input cell on a pad driven a quarter period before each edge
    reg  pad_in = 1'b0;
    wire q_rise, q_fall;

    lib_ddr_in u_in (.clk(clk), .rst(rst), .pad(pad_in), .q_rise(q_rise), .q_fall(q_fall));

    // Output cell with both bits changed just after each rising edge
    reg  d_rise = 1'b0;
    reg  d_fall = 1'b0;
    wire pad_out;

    lib_ddr_out u_out (.clk(clk), .rst(rst), .d_rise(d_rise), .d_fall(d_fall), .pad(pad_out));

    integer seed = 5;
    integer errors = 0;
    integer checks = 0;
    integer cycle;
    reg     rise_bit [0:CYCLES];
    reg     fall_bit [0:CYCLES];
    reg     out_rise [0:CYCLES];
    reg     out_fall [0:CYCLES];

    task check(input [8*24-1:0] what, input got, input want);
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("FAIL cycle %0d %0s: got %b expected %b", cycle, what, got, want);
            end
        end
    endtask

    // Draw the bits of every cycle
    initial
        for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
            rise_bit[cycle] = $random(seed);
            fall_bit[cycle] = $random(seed);
            out_rise[cycle] = $random(seed);
            out_fall[cycle] = $random(seed);
        end

    // Run the stream, sampling bit n at rising edge n and checking it after edge n + 1
    task run_stream(input integer cycles);
        begin
            @(negedge clk);
            #1;
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                #1.5 pad_in = rise_bit[cycle];
                @(posedge clk);
                #1;
                if (cycle >= 1) begin
                    check("q_rise", q_rise, rise_bit[cycle - 1]);
                    check("q_fall", q_fall, fall_bit[cycle - 1]);
                end
                if (cycle >= 1)
                    check("pad high half", pad_out, out_rise[cycle - 1]);
                d_rise = out_rise[cycle];
                d_fall = out_fall[cycle];
                #1.5 pad_in = fall_bit[cycle];
                @(negedge clk);
                #1;
                if (cycle >= 1)
                    check("pad low half", pad_out, out_fall[cycle - 1]);
            end
        end
    endtask

    // Check that both cells hold zero during a reset
    task check_reset;
        begin
            @(posedge clk);
            #1 rst = 1'b1;
            pad_in = 1'b1;
            d_rise = 1'b1;
            d_fall = 1'b1;
            repeat (3) begin
                @(posedge clk);
                #1;
                check("q_rise in reset", q_rise, 1'b0);
                check("q_fall in reset", q_fall, 1'b0);
                check("pad high in reset", pad_out, 1'b0);
                @(negedge clk);
                #1;
                check("pad low in reset", pad_out, 1'b0);
            end
        end
    endtask

    initial begin
        $display("ddr_tb: reset after time zero");
        #1 rst = 1'b1;
        #1;
        cycle = -1;
        check("q_rise after start", q_rise, 1'b0);
        check("q_fall after start", q_fall, 1'b0);
        check("pad after start", pad_out, 1'b0);
        repeat (3) @(negedge clk);
        rst = 1'b0;

        $display("ddr_tb: %0d cycles of random bits", CYCLES / 2);
        run_stream(CYCLES / 2);

        $display("ddr_tb: reset in mid-run");
        check_reset;
        @(negedge clk);
        rst = 1'b0;
        run_stream(CYCLES);

        $display("ddr_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
