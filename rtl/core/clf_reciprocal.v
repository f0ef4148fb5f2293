// Block norm reciprocal

module clf_reciprocal (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        start,
    input  wire [16:0] block_sum,
    output reg         busy,
    output reg         done,
    output reg  [16:0] quotient
);

    reg [17:0] divisor;
    reg [17:0] remainder;
    reg [3:0]  step;

    // Two restoring steps per clock
    wire [18:0] trial_1 = {remainder, 1'b0};
    wire        take_1  = trial_1 >= {1'b0, divisor};
    wire [17:0] rest_1  = take_1 ? trial_1[17:0] - divisor : trial_1[17:0];
    wire [18:0] trial_2 = {rest_1, 1'b0};
    wire        take_2  = trial_2 >= {1'b0, divisor};
    wire [17:0] rest_2  = take_2 ? trial_2[17:0] - divisor : trial_2[17:0];

    // Divide 1 << 22 by the sum plus 64
    // The remainder starts at (1 << 22) >> 18 = 16, so 18 quotient bits
    // come out in 9 clocks and bit 17 is always zero.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            busy      <= 1'b0;
            done      <= 1'b0;
            step      <= 4'd0;
            divisor   <= 18'd0;
            remainder <= 18'd0;
            quotient  <= 17'd0;
        end else begin
            done <= 1'b0;
            if (clear) begin
                busy <= 1'b0;
            end else if (start) begin
                busy      <= 1'b1;
                step      <= 4'd0;
                divisor   <= {1'b0, block_sum} + 18'd64;
                remainder <= 18'd16;
                quotient  <= 17'd0;
            end else if (busy) begin
                remainder <= rest_2;
                quotient  <= {quotient[14:0], take_1, take_2};
                step      <= step + 4'd1;
                if (step == 4'd8) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end

endmodule
