// Counter crossing testbench

`timescale 1ns / 1ps

module gray_counter_sync_tb;

    integer src_half_ps;
    integer dst_half_ps;
    integer seed;

    reg src_clk = 1'b0;
    reg dst_clk = 1'b0;
    reg src_rst_raw_n = 1'b0;
    reg dst_rst_raw_n = 1'b0;

    initial begin
        if (!$value$plusargs("src_half_ps=%d", src_half_ps)) src_half_ps = 4000;
        if (!$value$plusargs("dst_half_ps=%d", dst_half_ps)) dst_half_ps = 8333;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
    end

    always #(src_half_ps / 1000.0) src_clk = ~src_clk;
    always #(dst_half_ps / 1000.0) dst_clk = ~dst_clk;

    wire src_rst_n;
    wire dst_rst_n;
    lib_reset_sync src_reset (.clk(src_clk), .rst_n_in(src_rst_raw_n), .rst_n_out(src_rst_n));
    lib_reset_sync dst_reset (.clk(dst_clk), .rst_n_in(dst_rst_raw_n), .rst_n_out(dst_rst_n));

    reg  [11:0] count = 12'd0;
    wire [11:0] seen;

    gray_counter_sync #(.WIDTH(12)) dut (
        .src_clk(src_clk), .src_rst_n(src_rst_n), .src_count(count),
        .dst_clk(dst_clk), .dst_rst_n(dst_rst_n), .dst_count(seen));

    // Count events, sometimes jump back to zero
    reg counting = 1'b1;
    always @(posedge src_clk)
        if (!src_rst_n)
            count <= 12'd0;
        else if (counting && ($random(seed) & 7) == 0)
            count <= count + 1'b1;
        else if (counting && ($random(seed) & 1023) == 0)
            count <= 12'd0;

    // The reader's value may move only as far as the source can step
    integer errors = 0;
    integer step_limit;
    reg [11:0] last_seen = 12'd0;
    always @(posedge dst_clk) begin
        step_limit = dst_half_ps / src_half_ps + 2;
        if (dst_rst_n && seen != 12'd0 && last_seen != 12'd0 &&
            ((seen > last_seen && seen - last_seen > step_limit) ||
             (seen < last_seen && last_seen - seen > step_limit))) begin
            errors = errors + 1;
            if (errors <= 5)
                $display("ERROR at %0.1f ns: value moved from %0d to %0d", $realtime, last_seen, seen);
        end
        last_seen <= seen;
    end

    integer round;
    integer settle;
    initial begin
        $display("gray_counter_sync_tb: source half period %0d ps, reader %0d ps", src_half_ps, dst_half_ps);
        #100;
        src_rst_raw_n = 1'b1;
        dst_rst_raw_n = 1'b1;
        for (round = 0; round < 40; round = round + 1) begin
            #(2000 + ($random(seed) & 4095));
            case (round % 3)
                0: src_rst_raw_n = 1'b0;
                1: dst_rst_raw_n = 1'b0;
                default: ;
            endcase
            #(1 + ($random(seed) & 255));
            src_rst_raw_n = 1'b1;
            dst_rst_raw_n = 1'b1;

            // Settle with the count held, then both must agree
            #(1000);
            counting = 1'b0;
            // The copy moves one step per source clock, 4,096 steps at most
            settle = 0;
            while (seen != count && settle < 4200) begin
                @(posedge src_clk);
                settle = settle + 1;
            end
            repeat (20) @(posedge dst_clk);
            if (seen != count) begin
                errors = errors + 1;
                $display("ERROR at %0.1f ns: reader shows %0d, count is %0d", $realtime, seen, count);
            end
            counting = 1'b1;
        end
        if (errors == 0)
            $display("PASS gray_counter_sync_tb");
        else
            $display("FAIL gray_counter_sync_tb: %0d errors", errors);
        $finish;
    end

endmodule
