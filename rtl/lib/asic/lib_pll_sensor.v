// Sensor PLL, forwarded 111.375 MHz reference

`timescale 1ns / 1ps

module lib_pll_sensor #(
    parameter integer PHASE_DEGREES = 90
) (
    input  wire clk_fwd,
    input  wire rst,
    input  wire phase_step,
    input  wire phase_later,
    output wire clk_cap,
    output wire clk_pixel,
    output wire locked
);

    // VCO at 668.25 MHz, 6 cycles per reference cycle
    localparam integer CAP_DIV       = 6;
    localparam integer PIXEL_DIV     = 9;
    localparam integer PHASE_EIGHTHS = (PHASE_DEGREES * CAP_DIV * 8 + 180) / 360;
    localparam integer PHASE_STEPS   = 8 * CAP_DIV;

    // Count phase steps, one per rising edge of phase_step
    // A reset of the PLL returns clk_cap to its built-in phase.
    integer shift;

    initial shift = 0;

    initial forever begin
        @(posedge phase_step or posedge rst);
        if (rst)
            shift = 0;
        else if (phase_later)
            shift = (shift + 1) % PHASE_STEPS;
        else
            shift = (shift + PHASE_STEPS - 1) % PHASE_STEPS;
    end

    wire unused_feedback;

    lib_pll_vco #(
        .VCO_PER_REF (6),
        .DIV0        (CAP_DIV),
        .PHASE0      (0),
        .DIV1        (CAP_DIV),
        .PHASE1      (PHASE_EIGHTHS),
        .DIV2        (PIXEL_DIV),
        .PHASE2      (0)
    ) u_vco (
        .ref_clk (clk_fwd),
        .rst     (rst),
        .shift1  (shift[7:0]),
        .out0    (unused_feedback),
        .out1    (clk_cap),
        .out2    (clk_pixel),
        .locked  (locked)
    );

endmodule
