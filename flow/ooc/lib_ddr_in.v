// DDR input register in fabric for out-of-context runs

module lib_ddr_in (
    input  wire clk,
    input  wire rst,
    input  wire pad,
    output reg  q_rise,
    output reg  q_fall
);

    reg fall_sample;

    // Sample on both edges and hand the falling sample over at the next
    // rising edge, as IDDRX1F does
    always @(negedge clk or posedge rst)
        if (rst)
            fall_sample <= 1'b0;
        else
            fall_sample <= pad;

    always @(posedge clk or posedge rst)
        if (rst) begin
            q_rise <= 1'b0;
            q_fall <= 1'b0;
        end else begin
            q_rise <= pad;
            q_fall <= fall_sample;
        end

endmodule
