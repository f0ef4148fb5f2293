// Sensor stand-in for the bridge testbench

`timescale 1ns / 1ps

// Sends frames as sensor FIFO entries after each frame sync, with a start of
// frame pulse, an activity divider that is never reset and a lock flag that
// follows the clock.
module test_sensor #(
    parameter integer VIEW = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fsync,
    input  wire [11:0] frame_id,
    input  wire        hold,
    output reg         sof,
    output reg  [13:0] entry,
    output reg         push,
    input  wire        ready,
    output reg         activity,
    output reg         locked
);

    integer width = 64;
    integer height = 16;
    integer line_total = 344;
    real    latency_lines = 2.5;
    real    extra_lines = 0.0;
    integer sof_lag = 0;
    integer frames = 0;
    integer overflows = 0;

    // Activity divider on the pin clock, never reset
    reg [4:0] divider = 0;
    always @(posedge clk) begin
        divider <= divider + 1'b1;
        if (divider == 5'd31)
            activity <= ~activity;
    end
    initial activity = 1'b0;

    // Lock follows the clock, and drops while the bridge holds the PLL
    realtime last_edge = 0.0;
    always @(posedge clk) last_edge = $realtime;
    initial begin
        locked = 1'b0;
        forever begin
            #100;
            if (hold || $realtime - last_edge > 50.0)
                locked = 1'b0;
            else if (!locked) begin
                #500;
                if (!hold && $realtime - last_edge < 50.0)
                    locked = 1'b1;
            end
        end
    end

    function automatic [11:0] pixel(input integer frame, input integer y, input integer x);
        if (x == 0)
            return 12'(frame % 4000 + 1);
        if (x == 1)
            return 12'(y + 1);
        return 12'((frame * 31 + y * 7 + x * 3 + VIEW * 1000) % 4093 + 1);
    endfunction

    reg fsync_1 = 0, fsync_2 = 0, fsync_3 = 0;
    always @(posedge clk) begin
        fsync_1 <= fsync;
        fsync_2 <= fsync_1;
        fsync_3 <= fsync_2;
    end

    task automatic put(input [13:0] value);
        entry <= value;
        push  <= ready;
        if (!ready)
            overflows++;
    endtask

    // One frame per frame sync, numbered by the testbench's count of syncs
    // so that both views agree. Outputs change on the falling edge, clear
    // of the FIFO's sampling edge.
    integer frame_number = 0;
    integer wait_clocks;
    initial begin
        sof = 0;
        push = 0;
        entry = 0;
        forever begin
            @(negedge clk);
            push <= 1'b0;
            if (fsync_2 && !fsync_3 && rst_n) begin
                frame_number = frame_id;
                wait_clocks = $rtoi((latency_lines + extra_lines) * line_total);
                repeat (wait_clocks) @(negedge clk);
                // The pulse may trail the start-of-frame entry
                if (sof_lag != 0)
                    fork begin
                        repeat (sof_lag) @(negedge clk);
                        sof <= 1'b1;
                        @(negedge clk);
                        sof <= 1'b0;
                    end join_none
                for (int y = 0; y < height && rst_n; y++) begin
                    if (y == 0 && sof_lag == 0)
                        sof <= 1'b1;
                    put({2'b01, 1'b0, 11'(y)});
                    @(negedge clk);
                    if (sof_lag == 0)
                        sof <= 1'b0;
                    for (int x = 0; x < width && rst_n; x++) begin
                        put({2'b00, pixel(frame_number, y, x)});
                        @(negedge clk);
                    end
                    if (y == height - 1) begin
                        put({2'b10, 12'd0});
                        @(negedge clk);
                    end
                    push <= 1'b0;
                    repeat (line_total - width - 2) @(negedge clk);
                end
                if (rst_n)
                    frames++;
            end
        end
    end

endmodule
