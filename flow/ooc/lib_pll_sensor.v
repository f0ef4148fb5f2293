// Sensor PLL with its feedback inside, for out-of-context runs

// Out of context nextpnr cannot route a primary network back to CLKFB (router1
// stops on an assertion and router2 finds no route), so this copy keeps the
// feedback inside the PLL. The feedback carries no timed path.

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

    // VCO at 668.25 MHz (111.375 MHz x 6)
    // CLKOP is the unshifted feedback, clk_cap comes from CLKOS with the phase
    localparam integer CAP_DIV       = 6;
    localparam integer PIXEL_DIV     = 9;
    localparam integer BASE_CPHASE   = (CAP_DIV - 1) / 2;
    localparam integer PHASE_EIGHTHS = (PHASE_DEGREES * CAP_DIV * 8 + 180) / 360;

    wire clk_feedback;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_clkos3;
    wire unused_intlock;
    wire unused_refclk;
    wire unused_clkintfb;
    /* verilator lint_on UNUSEDSIGNAL */

    (* FREQUENCY_PIN_CLKI = "111.375", FREQUENCY_PIN_CLKOP = "111.375",
       FREQUENCY_PIN_CLKOS = "111.375", FREQUENCY_PIN_CLKOS2 = "74.25",
       ICP_CURRENT = "12", LPF_RESISTOR = "8",
       MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("ENABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("ENABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (1),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (CAP_DIV),
        .CLKOP_CPHASE    (BASE_CPHASE),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (CAP_DIV),
        .CLKOS_CPHASE    (BASE_CPHASE + PHASE_EIGHTHS / 8),
        .CLKOS_FPHASE    (PHASE_EIGHTHS % 8),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS2_DIV      (PIXEL_DIV),
        .CLKOS2_CPHASE   (BASE_CPHASE),
        .CLKOS2_FPHASE   (0)
    ) u_pll (
        .CLKI         (clk_fwd),
        .CLKFB        (clk_feedback),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (~phase_later),
        .PHASESTEP    (~phase_step),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (rst),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_feedback),
        .CLKOS        (clk_cap),
        .CLKOS2       (clk_pixel),
        .CLKOS3       (unused_clkos3),
        .LOCK         (locked),
        .INTLOCK      (unused_intlock),
        .REFCLK       (unused_refclk),
        .CLKINTFB     (unused_clkintfb)
    );

endmodule
