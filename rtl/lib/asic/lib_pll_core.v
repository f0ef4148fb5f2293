// System PLL, 25 MHz reference

`timescale 1ns / 1ps

module lib_pll_core #(
    parameter integer PHASE_DEGREES = 180
) (
    input  wire clk_ref_25,
    input  wire rst,
    output wire clk_sdram,
    output wire clk_sdram_io,
    output wire clk_core,
    output wire locked
);

    // VCO at 750 MHz, 30 cycles per reference cycle
    localparam integer SDRAM_DIV    = 6;
    localparam integer CORE_DIV     = 15;
    localparam integer PHASE_EIGHTHS = (PHASE_DEGREES * SDRAM_DIV * 8 + 180) / 360;

    lib_pll_vco #(
        .VCO_PER_REF (30),
        .DIV0        (SDRAM_DIV),
        .PHASE0      (0),
        .DIV1        (SDRAM_DIV),
        .PHASE1      (PHASE_EIGHTHS),
        .DIV2        (CORE_DIV),
        .PHASE2      (0)
    ) u_vco (
        .ref_clk (clk_ref_25),
        .rst     (rst),
        .shift1  (8'd0),
        .out0    (clk_sdram),
        .out1    (clk_sdram_io),
        .out2    (clk_core),
        .locked  (locked)
    );

endmodule
