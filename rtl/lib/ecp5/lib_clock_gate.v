// Clock gate cell

module lib_clock_gate (
    input  wire clk_in,
    input  wire enable,
    input  wire test_enable,
    output wire clk_out
);

    // Pass the clock through ungated
    // Every register behind a gate carries the same enable in RTL, so gating
    // on the FPGA would only add a derived clock.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_enable = enable | test_enable;
    /* verilator lint_on UNUSEDSIGNAL */

    assign clk_out = clk_in;

endmodule
