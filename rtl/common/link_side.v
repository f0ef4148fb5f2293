// Crossing link, one side

module link_side (
    input  wire clk,
    input  wire rst_n,

    // far side handshake levels
    input  wire far_busy,
    input  wire far_alive,
    input  wire far_ack,

    // own handshake levels, launched into the far side's synchronizers
    output reg  busy_sync0,
    output reg  alive_sync0,
    output reg  ack_sync0,

    output wire open,
    output wire clear
);

    localparam [2:0] S_RESET   = 3'd0;
    localparam [2:0] S_REQUEST = 3'd1;
    localparam [2:0] S_CLEAR   = 3'd2;
    localparam [2:0] S_RELEASE = 3'd3;
    localparam [2:0] S_RUN     = 3'd4;

    wire far_busy_s;
    wire far_alive_s;
    wire far_ack_s;
    reg  far_busy_q;
    reg  [2:0] state;

    // Synchronize far levels
    // The acknowledge resets to 1, so that this side waits for the real
    // level before it raises alive.
    lib_sync #(.WIDTH(1), .RESET_VALUE(0)) busy_sync (
        .clk(clk), .rst_n(rst_n), .d(far_busy), .q(far_busy_s));
    lib_sync #(.WIDTH(1), .RESET_VALUE(0)) alive_sync (
        .clk(clk), .rst_n(rst_n), .d(far_alive), .q(far_alive_s));
    lib_sync #(.WIDTH(1), .RESET_VALUE(1)) ack_sync (
        .clk(clk), .rst_n(rst_n), .d(far_ack), .q(far_ack_s));

    // Own reset exchange
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state       <= S_RESET;
            busy_sync0  <= 1'b1;
            alive_sync0 <= 1'b0;
        end else begin
            case (state)
                S_RESET:
                    if (!far_ack_s) begin
                        state       <= S_REQUEST;
                        alive_sync0 <= 1'b1;
                    end
                S_REQUEST:
                    if (far_ack_s)
                        state <= S_CLEAR;
                S_CLEAR: begin
                    state      <= S_RELEASE;
                    busy_sync0 <= 1'b0;
                end
                S_RELEASE:
                    if (!far_ack_s)
                        state <= S_RUN;
                default:
                    state <= S_RUN;
            endcase
        end

    // Answer the far side's reset
    // The acknowledge rises one clock after the first clear, so the cleared
    // pointers have settled before the far side acts on it.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            far_busy_q <= 1'b0;
            ack_sync0  <= 1'b0;
        end else begin
            far_busy_q <= far_busy_s;
            ack_sync0  <= far_busy_s & far_busy_q & far_alive_s;
        end

    // Keep clearing until the acknowledge has dropped, one clock after the far
    // busy level, because a value cleared on the far side may arrive in that
    // same clock.
    assign clear = (state == S_REQUEST && far_ack_s) || far_busy_s || ack_sync0;
    assign open  = (state == S_RUN) && !far_busy_s && !ack_sync0;

endmodule
