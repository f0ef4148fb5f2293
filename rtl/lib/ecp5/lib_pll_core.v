// System PLL, 25 MHz reference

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

    // VCO at 750 MHz (25 MHz x 5 x 6)
    // The phase step is one eighth of a VCO cycle, 7.5 degrees at 125 MHz.
    localparam integer SDRAM_DIV     = 6;
    localparam integer CORE_DIV      = 15;
    localparam integer BASE_CPHASE   = (SDRAM_DIV - 1) / 2;
    localparam integer PHASE_EIGHTHS = (PHASE_DEGREES * SDRAM_DIV * 8 + 180) / 360;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_clkos3;
    wire unused_intlock;
    wire unused_refclk;
    wire unused_clkintfb;
    /* verilator lint_on UNUSEDSIGNAL */

    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125",
       FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "50",
       ICP_CURRENT = "12", LPF_RESISTOR = "8",
       MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("ENABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (5),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (SDRAM_DIV),
        .CLKOP_CPHASE    (BASE_CPHASE),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (SDRAM_DIV),
        .CLKOS_CPHASE    (BASE_CPHASE + PHASE_EIGHTHS / 8),
        .CLKOS_FPHASE    (PHASE_EIGHTHS % 8),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS2_DIV      (CORE_DIV),
        .CLKOS2_CPHASE   (BASE_CPHASE),
        .CLKOS2_FPHASE   (0)
    ) u_pll (
        .CLKI         (clk_ref_25),
        .CLKFB        (clk_sdram),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (rst),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_sdram),
        .CLKOS        (clk_sdram_io),
        .CLKOS2       (clk_core),
        .CLKOS3       (unused_clkos3),
        .LOCK         (locked),
        .INTLOCK      (unused_intlock),
        .REFCLK       (unused_refclk),
        .CLKINTFB     (unused_clkintfb)
    );

endmodule
