// Gradient magnitude and orientation bin

module pyramid_cordic #(
    parameter TAG_WIDTH = 18
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 clear,

    input  wire                 in_valid,
    input  wire signed [8:0]    in_gx,
    input  wire signed [8:0]    in_gy,
    input  wire [TAG_WIDTH-1:0] in_tag,

    output wire                 out_valid,
    output wire [7:0]           out_magnitude,
    output wire [2:0]           out_bin,
    output wire [TAG_WIDTH-1:0] out_tag
);

    function signed [11:0] arctangent;
        input integer index;
        case (index)
            0:       arctangent = 12'sd512;
            1:       arctangent = 12'sd302;
            2:       arctangent = 12'sd160;
            3:       arctangent = 12'sd81;
            4:       arctangent = 12'sd41;
            5:       arctangent = 12'sd20;
            6:       arctangent = 12'sd10;
            default: arctangent = 12'sd5;
        endcase
    endfunction

    // Stage 0 holds the folded vector, stage i + 1 the result of iteration i
    reg                 valid [0:8];
    reg signed [12:0]   vector_x [0:8];
    reg signed [12:0]   vector_y [0:8];
    reg signed [11:0]   angle [0:8];
    reg [TAG_WIDTH-1:0] tag [0:8];

    // Fold into the right half plane and scale by 4
    wire signed [12:0] wide_gx = {{4{in_gx[8]}}, in_gx};
    wire signed [12:0] wide_gy = {{4{in_gy[8]}}, in_gy};

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            valid[0] <= 1'b0;
        else
            valid[0] <= in_valid && !clear;

    always @(posedge clk) begin
        vector_x[0] <= in_gx[8] ? -(wide_gx <<< 2) : (wide_gx <<< 2);
        vector_y[0] <= in_gx[8] ? -(wide_gy <<< 2) : (wide_gy <<< 2);
        angle[0]    <= 12'sd0;
        tag[0]      <= in_tag;
    end

    // Rotate toward the x axis, one iteration per stage
    genvar step;
    generate
        for (step = 0; step < 8; step = step + 1) begin : g_iteration
            wire signed [12:0] shifted_x = vector_x[step] >>> step;
            wire signed [12:0] shifted_y = vector_y[step] >>> step;
            wire               rotate_down = !vector_y[step][12];

            // Add or subtract with one adder each, the low bit carrying in
            /* verilator lint_off UNUSEDSIGNAL */
            wire [13:0] next_x = {vector_x[step], 1'b1} + {shifted_y ^ {13{!rotate_down}}, !rotate_down};
            wire [13:0] next_y = {vector_y[step], 1'b1} + {shifted_x ^ {13{rotate_down}}, rotate_down};
            /* verilator lint_on UNUSEDSIGNAL */
            wire signed [11:0] next_angle = angle[step] + (rotate_down ? arctangent(step) : -arctangent(step));

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    valid[step + 1] <= 1'b0;
                else
                    valid[step + 1] <= valid[step] && !clear;

            always @(posedge clk) begin
                vector_x[step + 1] <= $signed(next_x[13:1]);
                vector_y[step + 1] <= $signed(next_y[13:1]);
                angle[step + 1]    <= next_angle;
                tag[step + 1]      <= tag[step];
            end
        end
    endgenerate

    // Magnitude is X / 16 and the bin the top three bits of Z modulo 2048
    assign out_valid     = valid[8];
    assign out_magnitude = vector_x[8][11:4];
    assign out_bin       = angle[8][10:8];
    assign out_tag       = tag[8];

endmodule
