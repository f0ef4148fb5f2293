// Clock divider by two

module lib_clock_div2 (
    input  wire clk_in,
    input  wire rst_n,
    output wire clk_out,
    output wire phase
);

    reg phase_q;
    reg enable_latched;

    // Toggle the divide phase
    always @(posedge clk_in or negedge rst_n)
        if (!rst_n)
            phase_q <= 1'b0;
        else
            phase_q <= ~phase_q;

    // Pass every second clock pulse
    // The output is a gated pulse train rather than a toggling flop, so its
    // rising edge lands in the same simulation step as clk_in and logic behind
    // it samples full-rate data without a race.
    /* verilator lint_off LATCH */
    always @(clk_in or phase_q)
        if (!clk_in)
            enable_latched = phase_q;
    /* verilator lint_on LATCH */

    assign clk_out = clk_in & enable_latched;
    assign phase   = 1'b1;

endmodule
