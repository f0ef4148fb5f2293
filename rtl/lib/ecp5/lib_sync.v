// Two-flop synchronizer

module lib_sync #(
    parameter WIDTH       = 1,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    localparam [WIDTH-1:0] RESET_WORD = RESET_VALUE;

    // Keep both stages as separate flops
    // nextpnr has no relative placement, so the pair is only kept from being
    // merged or retimed; the routed delay between them is read from the report.
    (* keep = 1, async_reg = 1 *) reg [WIDTH-1:0] stage1;
    (* keep = 1, async_reg = 1 *) reg [WIDTH-1:0] stage2;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stage1 <= RESET_WORD;
            stage2 <= RESET_WORD;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end

    assign q = stage2;

endmodule
