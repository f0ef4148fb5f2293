// Reset link between two domains

module domain_link (
    input  wire a_clk,
    input  wire a_rst_n,
    output wire a_open,
    output wire a_clear,

    input  wire b_clk,
    input  wire b_rst_n,
    output wire b_open,
    output wire b_clear
);

    wire a_busy;
    wire a_alive;
    wire a_ack;
    wire b_busy;
    wire b_alive;
    wire b_ack;

    link_side side_a (
        .clk(a_clk), .rst_n(a_rst_n),
        .far_busy(b_busy), .far_alive(b_alive), .far_ack(b_ack),
        .busy_sync0(a_busy), .alive_sync0(a_alive), .ack_sync0(a_ack),
        .open(a_open), .clear(a_clear));

    link_side side_b (
        .clk(b_clk), .rst_n(b_rst_n),
        .far_busy(a_busy), .far_alive(a_alive), .far_ack(a_ack),
        .busy_sync0(b_busy), .alive_sync0(b_alive), .ack_sync0(b_ack),
        .open(b_open), .clear(b_clear));

endmodule
