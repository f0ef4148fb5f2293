// Reset synchronizer

module lib_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    // Start in reset
    // The reset input is level sensitive in silicon, but a simulator only
    // acts on its edges, and a domain whose clock starts at PLL lock sees no
    // edge while the input is already low, so the model starts asserted.
    initial begin
        stage1 = 1'b0;
        stage2 = 1'b0;
    end

    // Assert at once, release after two clock edges
    always @(posedge clk or negedge rst_n_in)
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end

    assign rst_n_out = stage2;

endmodule
