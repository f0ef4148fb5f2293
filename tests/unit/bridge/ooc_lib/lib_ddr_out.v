// DDR output register as a fabric flop

module lib_ddr_out (
    input  wire clk,
    input  wire rst,
    input  wire d_rise,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire d_fall,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  pad
);

    always @(posedge clk or posedge rst)
        if (rst)
            pad <= 1'b0;
        else
            pad <= d_rise;

endmodule
