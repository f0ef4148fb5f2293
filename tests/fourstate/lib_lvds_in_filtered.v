// LVDS input buffer with a filter on equal legs

`timescale 1ns/1ps

module lib_lvds_in (
    input  wire pad_p,
    input  wire pad_n,
    output wire out
);

    // Shortest time with equal legs that gives X
    // The sensor model moves its two legs in separate events, so the plain
    // cell gives a zero-width X on every edge, which a four-state simulator
    // takes as a second rising edge. The filter is an inertial net delay,
    // so it sees every change of the legs. A process that waited out the
    // filter time missed the events inside that time and could set X after
    // the legs had already parted again.
    localparam real FILTER_NS = 0.05;

    wire equal = pad_p === pad_n || $isunknown({pad_p, pad_n});
    wire #(FILTER_NS) equal_settled = equal;

    reg level;

    initial level = 1'bx;

    always @(pad_p or pad_n)
        if (pad_p !== pad_n && !$isunknown({pad_p, pad_n}))
            level = pad_p;

    assign out = equal && equal_settled ? 1'bx : level;

endmodule
