// DDR input register

module lib_ddr_in (
    input  wire clk,
    input  wire rst,
    input  wire pad,
    output wire q_rise,
    output wire q_fall
);

    IDDRX1F u_iddr (
        .D    (pad),
        .SCLK (clk),
        .RST  (rst),
        .Q0   (q_rise),
        .Q1   (q_fall)
    );

endmodule
