// DDR input register as fabric flops

module lib_ddr_in (
    input  wire clk,
    input  wire rst,
    input  wire pad,
    output reg  q_rise,
    output reg  q_fall
);

    reg fall_sample;

    always @(posedge clk or posedge rst)
        if (rst) begin
            q_rise      <= 1'b0;
            fall_sample <= 1'b0;
            q_fall      <= 1'b0;
        end else begin
            q_rise      <= pad;
            fall_sample <= pad;
            q_fall      <= fall_sample;
        end

endmodule
