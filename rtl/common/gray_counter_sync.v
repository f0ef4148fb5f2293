// Counter read across domains

module gray_counter_sync #(
    parameter WIDTH = 16
) (
    input  wire             src_clk,
    input  wire             src_rst_n,
    input  wire [WIDTH-1:0] src_count,

    input  wire             dst_clk,
    input  wire             dst_rst_n,
    output wire [WIDTH-1:0] dst_count
);

    wire src_open;
    wire src_clear;
    wire dst_open;
    wire dst_clear;

    domain_link link (
        .a_clk(src_clk), .a_rst_n(src_rst_n), .a_open(src_open), .a_clear(src_clear),
        .b_clk(dst_clk), .b_rst_n(dst_rst_n), .b_open(dst_open), .b_clear(dst_clear));

    // Step the published copy towards the count
    // The copy moves by one per clock, so its gray code changes one bit at a
    // time even when the count jumps.
    reg [WIDTH-1:0] published;
    reg [WIDTH-1:0] published_gray_sync0;
    wire [WIDTH-1:0] published_up   = published + 1'b1;
    wire [WIDTH-1:0] published_down = published - 1'b1;

    always @(posedge src_clk)
        if (src_clear) begin
            published            <= {WIDTH{1'b0}};
            published_gray_sync0 <= {WIDTH{1'b0}};
        end else if (src_open && published < src_count) begin
            published            <= published_up;
            published_gray_sync0 <= published_up ^ (published_up >> 1);
        end else if (src_open && published > src_count) begin
            published            <= published_down;
            published_gray_sync0 <= published_down ^ (published_down >> 1);
        end

    // Decode in the reader's domain
    wire [WIDTH-1:0] gray_s;
    reg  [WIDTH-1:0] binary;
    integer i;

    lib_sync #(.WIDTH(WIDTH), .RESET_VALUE(0)) published_gray_sync (
        .clk(dst_clk), .rst_n(dst_rst_n), .d(published_gray_sync0), .q(gray_s));

    always @(*) begin
        binary[WIDTH-1] = gray_s[WIDTH-1];
        for (i = WIDTH - 2; i >= 0; i = i - 1)
            binary[i] = binary[i + 1] ^ gray_s[i];
    end

    assign dst_count = dst_open ? binary : {WIDTH{1'b0}};

    wire unused_dst_clear = dst_clear;

endmodule
