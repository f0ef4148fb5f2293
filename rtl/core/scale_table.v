// Scale of each disparity

module scale_table #(
    parameter ND = 64
) (
    input  wire          clk,
    input  wire          enable,
    input  wire          rst_n,

    input  wire          wr_en,
    input  wire [6:0]    wr_index,
    input  wire [4:0]    wr_data,

    output reg [5*ND-1:0] entries
);

    localparam [4:0] NO_SCALE = 5'd31;

    // Smallest disparity of each default scale 1 to 24
    localparam [191:0] THRESHOLDS = {
        8'd64, 8'd54, 8'd48, 8'd43, 8'd39, 8'd34, 8'd31, 8'd27, 8'd24, 8'd22, 8'd20, 8'd17,
        8'd16, 8'd14, 8'd12, 8'd11, 8'd10, 8'd9,  8'd8,  8'd7,  8'd6,  8'd6,  8'd5,  8'd5
    };

    function [4:0] default_scale;
        input integer disparity;
        integer k;
        begin
            default_scale = 5'd0;
            for (k = 0; k < 24; k = k + 1)
                if (disparity >= THRESHOLDS[8*k +: 8])
                    default_scale = default_scale + 5'd1;
            if (disparity < 4)
                default_scale = NO_SCALE;
        end
    endfunction

    // Load the default table at reset
    // Registers rather than a RAM, so that a core reset leaves a usable
    // table without a host load.
    integer index;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            for (index = 0; index < ND; index = index + 1)
                entries[5*index +: 5] <= default_scale(index);
        end else if (enable && wr_en && {25'd0, wr_index} < ND) begin
            entries[5*wr_index +: 5] <= wr_data;
        end

endmodule
