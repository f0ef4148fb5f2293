// Clock buffer

module lib_clock_buffer (
    input  wire clk_in,
    output wire clk_out
);

    DCCA u_dcca (
        .CLKI (clk_in),
        .CE   (1'b1),
        .CLKO (clk_out)
    );

endmodule
