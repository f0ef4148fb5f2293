// DDR input register

module lib_ddr_in (
    input  wire clk,
    input  wire rst,
    input  wire pad,
    output reg  q_rise,
    output reg  q_fall
);

    reg rise_sample;
    reg fall_sample;

    // Sample both edges
    always @(posedge clk or posedge rst)
        if (rst)
            rise_sample <= 1'b0;
        else
            rise_sample <= pad;

    always @(negedge clk or posedge rst)
        if (rst)
            fall_sample <= 1'b0;
        else
            fall_sample <= pad;

    // Present the bit pair on the next rising edge
    always @(posedge clk or posedge rst)
        if (rst) begin
            q_rise <= 1'b0;
            q_fall <= 1'b0;
        end else begin
            q_rise <= rise_sample;
            q_fall <= fall_sample;
        end

endmodule
