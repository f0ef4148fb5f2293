// Clock divider testbench

`timescale 1ns / 1ps

module div2_tb;

    reg  clk = 1'b0;
    reg  rst_n = 1'b0;
    wire half_clk;
    wire half_phase;

    lib_clock_div2 u_div (
        .clk_in  (clk),
        .rst_n   (rst_n),
        .clk_out (half_clk),
        .phase   (half_phase)
    );

    always #5 clk = ~clk;

    // Full-rate counter feeding the half-rate side
    reg [15:0] fast_count;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            fast_count <= 16'd0;
        else
            fast_count <= fast_count + 16'd1;

    // Half-rate logic, registering only on phase
    reg [15:0] slow_count;
    reg [15:0] slow_sample;
    always @(posedge half_clk or negedge rst_n)
        if (!rst_n) begin
            slow_count  <= 16'd0;
            slow_sample <= 16'd0;
        end else if (half_phase) begin
            slow_count  <= slow_count + 16'd1;
            slow_sample <= fast_count;
        end

    // Full-rate capture of the half-rate result
    reg [15:0] fast_sample;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            fast_sample <= 16'd0;
        else
            fast_sample <= slow_count;

    integer cycle;
    integer errors;
    integer checks;
    reg [15:0] expected_slow;
    reg [15:0] expected_sample;
    reg [15:0] expected_fast_sample;

    task check;
        input [8*32-1:0] what;
        input [15:0]     got;
        input [15:0]     want;
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("FAIL cycle %0d %0s: got %0d expected %0d", cycle, what, got, want);
            end
        end
    endtask

    // After clock edge n from release, the half-rate logic has seen edges
    // 2, 4, ..., so slow_count is n/2 and it sampled fast_count = n - 1.
    initial begin
        errors = 0;
        checks = 0;
        $display("div2_tb: releasing reset");
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        expected_fast_sample = 16'd0;
        for (cycle = 1; cycle <= 200; cycle = cycle + 1) begin
            @(negedge clk);
            expected_slow   = cycle / 2;
            expected_sample = (cycle >= 2) ? (cycle - (cycle % 2) - 1) : 16'd0;
            check("slow_count", slow_count, expected_slow);
            check("slow_sample", slow_sample, expected_sample);
            check("fast_sample", fast_sample, expected_fast_sample);
            expected_fast_sample = expected_slow;
            $display("trace %0d %0d %0d %0d", cycle, slow_count, slow_sample, fast_sample);
        end

        $display("div2_tb: reset in mid-run");
        rst_n = 1'b0;
        @(negedge clk);
        check("slow_count in reset", slow_count, 16'd0);
        rst_n = 1'b1;
        for (cycle = 1; cycle <= 20; cycle = cycle + 1) begin
            @(negedge clk);
            check("slow_count after reset", slow_count, cycle / 2);
        end

        $display("div2_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
