// Four-state run of the top-level testbench

`timescale 1ns/1ps

module fourstate_top;

    tb_top tb ();

    unknown_monitor monitor ();

    // Leave the heartbeat counter without reset on request
    // The counter is forced to x for one core clock after its reset ends, as
    // it would start without a reset term, and led[2] must then be flagged.
    initial
        if ($test$plusargs("fourstate_unreset_heartbeat")) begin
            @(posedge tb.dut.rst_core_n);
            @(negedge tb.dut.clk_core);
            $display("fourstate: heartbeat left without reset at %0.1f ns", $realtime);
            force tb.dut.heartbeat = 25'bx;
            @(negedge tb.dut.clk_core);
            release tb.dut.heartbeat;
        end

endmodule
