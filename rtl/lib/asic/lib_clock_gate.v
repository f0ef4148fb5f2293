// Clock gate cell

module lib_clock_gate (
    input  wire clk_in,
    input  wire enable,
    input  wire test_enable,
    output wire clk_out
);

    reg enable_latched;

    // Latch the enable while the clock is low
    /* verilator lint_off LATCH */
    always @(clk_in or enable or test_enable)
        if (!clk_in)
            enable_latched = enable | test_enable;
    /* verilator lint_on LATCH */

    assign clk_out = clk_in & enable_latched;

endmodule
