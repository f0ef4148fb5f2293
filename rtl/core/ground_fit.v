// Ground plane fit arithmetic

module ground_fit (
    input  wire               clk_half,
    input  wire               phase,
    input  wire               rst_n,

    input  wire               start,
    input  wire               cancel,
    input  wire [8:0]         cfg_fit_min_points,
    input  wire [9:0]         count,
    input  wire [16:0]        sum_bin,
    input  wire [15:0]        sum_disparity,
    input  wire [25:0]        sum_bin_square,
    input  wire [23:0]        sum_bin_disparity,

    output reg                done,
    output reg                success,
    output reg  signed [31:0] fit_a,
    output reg  signed [31:0] fit_b
);

    localparam [3:0] STEP_IDLE     = 4'd0;
    localparam [3:0] STEP_CHECK    = 4'd1;
    localparam [3:0] STEP_NUM_LEFT = 4'd2;
    localparam [3:0] STEP_NUM      = 4'd3;
    localparam [3:0] STEP_DEN_LEFT = 4'd4;
    localparam [3:0] STEP_DEN      = 4'd5;
    localparam [3:0] STEP_SLOPE    = 4'd6;
    localparam [3:0] STEP_PRODUCT  = 4'd7;
    localparam [3:0] STEP_OFFSET   = 4'd8;
    localparam [3:0] STEP_FINISH   = 4'd9;

    localparam signed [52:0] INT32_MAX = 53'sd2147483647;
    localparam signed [52:0] INT32_MIN = -53'sd2147483648;

    reg [3:0] step;
    reg       engine_busy;
    reg       engine_divide;

    // Serial multiply and divide engine
    // A product adds the shifted multiplicand once per multiplier bit, with
    // the narrower operand as multiplier. A quotient is formed from
    // magnitudes over 52 restoring steps and negated at the end, which gives
    // C truncation toward zero for a positive divisor.
    reg        [48:0] multiplicand;
    reg        [16:0] multiplier;
    reg        [48:0] product;
    reg        [51:0] dividend;
    reg        [35:0] remainder;
    reg        [35:0] divisor;
    reg        [5:0]  divide_count;
    reg               quotient_negative;

    wire [36:0] remainder_shifted = {remainder, dividend[51]};
    wire        subtract_fits     = remainder_shifted >= {1'b0, divisor};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [36:0] remainder_difference = remainder_shifted - {1'b0, divisor};
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [52:0] quotient   = quotient_negative ? -$signed({1'b0, dividend}) : $signed({1'b0, dividend});
    wire        engine_done       = engine_busy && (engine_divide ? divide_count == 6'd0 : multiplier == 17'd0);

    // Fit terms
    // Both differences stay below 2^36 for 511 bins and 127 levels.
    reg signed [36:0] numerator;
    reg signed [36:0] denominator;
    reg signed [31:0] slope;

    wire signed [36:0] product_low      = $signed({1'b0, product[35:0]});
    wire signed [36:0] numerator_next   = numerator - product_low;
    wire signed [36:0] denominator_next = denominator - product_low;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [52:0] slope_clamped    = (quotient > INT32_MAX) ? INT32_MAX : quotient;
    wire signed [52:0] offset_clamped   = (quotient > INT32_MAX) ? INT32_MAX :
                                          (quotient < INT32_MIN) ? INT32_MIN : quotient;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [50:0] offset_dividend  = $signed({19'd0, sum_disparity, 16'd0}) - $signed({2'd0, product});

    task start_multiply;
        input [48:0] left;
        input [16:0] right;
        begin
            multiplicand  <= left;
            multiplier    <= right;
            product       <= 49'd0;
            engine_busy   <= 1'b1;
            engine_divide <= 1'b0;
        end
    endtask

    task start_divide;
        input signed [51:0] value;
        input        [35:0] by;
        begin
            dividend          <= value[51] ? (~value + 52'd1) : value;
            quotient_negative <= value[51];
            divisor           <= by;
            remainder         <= 36'd0;
            divide_count      <= 6'd52;
            engine_busy       <= 1'b1;
            engine_divide     <= 1'b1;
        end
    endtask

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n) begin
            step              <= STEP_IDLE;
            engine_busy       <= 1'b0;
            engine_divide     <= 1'b0;
            multiplicand      <= 49'd0;
            multiplier        <= 17'd0;
            product           <= 49'd0;
            dividend          <= 52'd0;
            remainder         <= 36'd0;
            divisor           <= 36'd0;
            divide_count      <= 6'd0;
            quotient_negative <= 1'b0;
            numerator         <= 37'sd0;
            denominator       <= 37'sd0;
            slope             <= 32'sd0;
            done              <= 1'b0;
            success           <= 1'b0;
            fit_a             <= 32'sd0;
            fit_b             <= 32'sd0;
        end else if (phase) begin
            done <= 1'b0;

            // Advance the engine by one bit
            if (engine_busy && !engine_done) begin
                if (engine_divide) begin
                    remainder    <= subtract_fits ? remainder_difference[35:0] : remainder_shifted[35:0];
                    dividend     <= {dividend[50:0], subtract_fits};
                    divide_count <= divide_count - 6'd1;
                end else begin
                    if (multiplier[0])
                        product <= product + multiplicand;
                    multiplicand <= {multiplicand[47:0], 1'b0};
                    multiplier   <= {1'b0, multiplier[16:1]};
                end
            end

            if (cancel) begin
                step        <= STEP_IDLE;
                engine_busy <= 1'b0;
            end else begin
                case (step)
                    STEP_IDLE:
                        if (start)
                            step <= STEP_CHECK;

                    // Reject too few points, then form N * Sbd
                    STEP_CHECK:
                        if (count < {1'b0, cfg_fit_min_points} || count == 10'd0) begin
                            success <= 1'b0;
                            done    <= 1'b1;
                            step    <= STEP_IDLE;
                        end else begin
                            start_multiply({25'd0, sum_bin_disparity}, {7'd0, count});
                            step <= STEP_NUM_LEFT;
                        end

                    STEP_NUM_LEFT:
                        if (engine_done) begin
                            numerator <= product_low;
                            start_multiply({32'd0, sum_bin}, {1'b0, sum_disparity});
                            step <= STEP_NUM;
                        end

                    STEP_NUM:
                        if (engine_done) begin
                            numerator <= numerator_next;
                            start_multiply({23'd0, sum_bin_square}, {7'd0, count});
                            step <= STEP_DEN_LEFT;
                        end

                    STEP_DEN_LEFT:
                        if (engine_done) begin
                            denominator <= product_low;
                            start_multiply({32'd0, sum_bin}, sum_bin);
                            step <= STEP_DEN;
                        end

                    // Reject a degenerate spread of bins, then divide for A
                    STEP_DEN:
                        if (engine_done) begin
                            engine_busy <= 1'b0;
                            if (denominator_next <= 37'sd0) begin
                                success <= 1'b0;
                                done    <= 1'b1;
                                step    <= STEP_IDLE;
                            end else begin
                                start_divide({numerator[35:0], 16'd0}, denominator_next[35:0]);
                                step <= STEP_SLOPE;
                            end
                        end

                    // Reject a flat or falling road, then form A * Sb
                    // The slope of a least-squares line is bounded by the
                    // steepest pair of points, so A stays below 2^23 and the
                    // clamp before this product never changes it.
                    STEP_SLOPE:
                        if (engine_done) begin
                            engine_busy <= 1'b0;
                            if (quotient <= 53'sd0) begin
                                success <= 1'b0;
                                done    <= 1'b1;
                                step    <= STEP_IDLE;
                            end else begin
                                slope <= slope_clamped[31:0];
                                start_multiply({17'd0, slope_clamped[31:0]}, sum_bin);
                                step <= STEP_PRODUCT;
                            end
                        end

                    STEP_PRODUCT:
                        if (engine_done) begin
                            start_divide({offset_dividend[50], offset_dividend}, {26'd0, count});
                            step <= STEP_OFFSET;
                        end

                    STEP_OFFSET:
                        if (engine_done) begin
                            engine_busy <= 1'b0;
                            step        <= STEP_FINISH;
                        end

                    STEP_FINISH: begin
                        fit_a   <= slope;
                        fit_b   <= offset_clamped[31:0];
                        success <= 1'b1;
                        done    <= 1'b1;
                        step    <= STEP_IDLE;
                    end

                    default:
                        step <= STEP_IDLE;
                endcase
            end
        end

endmodule
