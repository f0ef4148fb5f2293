// LVDS input buffer

module lib_lvds_in (
    input  wire pad_p,
    input  wire pad_n,
    output wire out
);

    // Give X when both legs sit at the same level
    assign out = (pad_p != pad_n) ? pad_p : 1'bx;

endmodule
