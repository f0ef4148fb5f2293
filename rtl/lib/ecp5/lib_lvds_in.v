// LVDS input buffer

module lib_lvds_in (
    input  wire pad_p,
    input  wire pad_n,
    output wire out
);

    // Use the P leg only
    // The pad is set to LVDS by the constraints and nextpnr places the N leg
    // itself. The N port must not reach the FPGA netlist, so the board top
    // leaves it off and this input is tied.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_pad_n = pad_n;
    /* verilator lint_on UNUSEDSIGNAL */

    assign out = pad_p;

endmodule
