// DDR output register

module lib_ddr_out (
    input  wire clk,
    input  wire rst,
    input  wire d_rise,
    input  wire d_fall,
    output wire pad
);

    reg rise_hold;
    reg fall_hold;

    // Capture both bits on the rising edge
    always @(posedge clk or posedge rst)
        if (rst) begin
            rise_hold <= 1'b0;
            fall_hold <= 1'b0;
        end else begin
            rise_hold <= d_rise;
            fall_hold <= d_fall;
        end

    // Drive the rising bit in the high half, the falling bit in the low half
    assign pad = clk ? rise_hold : fall_hold;

endmodule
