// Sensor PLL, forwarded 111.375 MHz reference

`timescale 1ns / 1ps

module lib_pll_sensor #(
    parameter integer PHASE_DEGREES = 90
) (
    input  wire clk_fwd,
    input  wire rst,
    output wire clk_cap,
    output wire clk_pixel,
    output wire locked
);

    // VCO at 668.25 MHz, 6 cycles per reference cycle
    localparam integer CAP_DIV       = 6;
    localparam integer PIXEL_DIV     = 9;
    localparam integer PHASE_EIGHTHS = (PHASE_DEGREES * CAP_DIV * 8 + 180) / 360;

    wire unused_out;

    lib_pll_vco #(
        .VCO_PER_REF (6),
        .DIV0        (CAP_DIV),
        .PHASE0      (PHASE_EIGHTHS),
        .DIV1        (PIXEL_DIV),
        .PHASE1      (0),
        .DIV2        (CAP_DIV),
        .PHASE2      (0)
    ) u_vco (
        .ref_clk (clk_fwd),
        .rst     (rst),
        .out0    (clk_cap),
        .out1    (clk_pixel),
        .out2    (unused_out),
        .locked  (locked)
    );

endmodule
