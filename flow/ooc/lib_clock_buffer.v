// Clock buffer stand-in for out-of-context runs

// A DCCA fed from a port of an out-of-context netlist stops nextpnr's
// router1 on an assertion (router1.cc:445), so the buffer is a wire here.
module lib_clock_buffer (
    input  wire clk_in,
    output wire clk_out
);

    assign clk_out = clk_in;

endmodule
