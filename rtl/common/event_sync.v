// Event synchronizer

module event_sync (
    input  wire src_clk,
    input  wire src_rst_n,
    input  wire src_pulse,
    output wire src_ready,

    input  wire dst_clk,
    input  wire dst_rst_n,
    output wire dst_pulse,
    output wire dst_ready
);

    wire src_open;
    wire src_clear;
    wire dst_open;
    wire dst_clear;

    domain_link link (
        .a_clk(src_clk), .a_rst_n(src_rst_n), .a_open(src_open), .a_clear(src_clear),
        .b_clk(dst_clk), .b_rst_n(dst_rst_n), .b_open(dst_open), .b_clear(dst_clear));

    // Toggle per event
    // The toggle has no asynchronous reset, so a reset of the source never
    // makes an edge. Pulses while the link is down are dropped.
    reg toggle_sync0;

    always @(posedge src_clk)
        if (src_clear)
            toggle_sync0 <= 1'b0;
        else if (src_pulse && src_open)
            toggle_sync0 <= ~toggle_sync0;

    assign src_ready = src_open;

    // Detect edges
    // The reference follows the toggle while the link clears, so edges from
    // before a reset are dropped. An edge that arrives after the source has
    // opened but before this side has is held until this side opens.
    wire toggle_s;
    reg  toggle_seen;

    lib_sync #(.WIDTH(1), .RESET_VALUE(0)) toggle_sync (
        .clk(dst_clk), .rst_n(dst_rst_n), .d(toggle_sync0), .q(toggle_s));

    always @(posedge dst_clk or negedge dst_rst_n)
        if (!dst_rst_n)
            toggle_seen <= 1'b0;
        else if (dst_clear || dst_open)
            toggle_seen <= toggle_s;

    assign dst_pulse = dst_open && (toggle_s != toggle_seen);
    assign dst_ready = dst_open;

endmodule
