// Clock divider by two

module lib_clock_div2 (
    input  wire clk_in,
    input  wire rst_n,
    output wire clk_out,
    output wire phase
);

    reg phase_q;

    // Toggle the phase, low in reset
    // The phase is high in the cycle that ends in a divided rising edge, so
    // logic that registers only on phase matches the divided-clock model.
    always @(posedge clk_in or negedge rst_n)
        if (!rst_n)
            phase_q <= 1'b0;
        else
            phase_q <= ~phase_q;

    assign clk_out = clk_in;
    assign phase   = phase_q;

endmodule
