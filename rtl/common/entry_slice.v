// Register slice with a skid entry
//
// Sits between a FIFO's read port and its consumer in one clock domain. The
// FIFO's read enable comes from a flop, and the consumer sees valid and data
// from flops, so neither side's decision reaches the other in the same
// clock. A second entry takes the word that was already on its way when the
// consumer stalls, so a consumer that pops every clock gets one entry every
// clock.

module entry_slice #(
    parameter WIDTH = 14
) (
    input  wire             clk,
    input  wire             rst_n,

    // FIFO side
    input  wire [WIDTH-1:0] in_data,
    input  wire             in_valid,
    output wire             in_pop,

    // consumer side
    output reg  [WIDTH-1:0] out_data,
    output reg              out_valid,
    input  wire             out_pop
);

    reg  [WIDTH-1:0] skid_data;
    reg              skid_valid;

    // Take a word only while the skid entry is empty: with at most one entry
    // held, a taken word always finds a place in the next clock.
    assign in_pop = !skid_valid;

    wire take    = in_valid && !skid_valid;
    wire advance = !out_valid || out_pop;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (advance) begin
            out_valid  <= skid_valid || take;
            skid_valid <= 1'b0;
        end else if (take) begin
            skid_valid <= 1'b1;
        end

    always @(posedge clk)
        if (advance) begin
            if (skid_valid)
                out_data <= skid_data;
            else if (take)
                out_data <= in_data;
        end else if (take) begin
            skid_data <= in_data;
        end

endmodule
