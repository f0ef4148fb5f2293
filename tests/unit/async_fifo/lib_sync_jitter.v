// Synchronizer with random capture delay

// Same ports as the library synchronizer. A bit that changed less than
// SKEW_NS before a clock edge is taken one clock late at random, as a
// metastable first stage or routing skew would do, so the bits of a bus
// that change together can arrive in different clocks.
module lib_sync #(
    parameter WIDTH       = 1,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    localparam [WIDTH-1:0] RESET_WORD = RESET_VALUE;
    localparam real SKEW_NS = 3.0;

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;
    reg [WIDTH-1:0] late;
    realtime changed_at [0:WIDTH-1];
    integer seed;
    integer bit_index;

    initial begin
        seed = 7;
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
            changed_at[bit_index] = 0.0;
    end

    // Time stamp every input change
    genvar g;
    generate
        for (g = 0; g < WIDTH; g = g + 1) begin : stamp
            always @(d[g])
                changed_at[g] = $realtime;
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stage1 <= RESET_WORD;
            stage2 <= RESET_WORD;
        end else begin
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
                late[bit_index] = ($realtime - changed_at[bit_index] < SKEW_NS) && ($random(seed) & 1);
            stage1 <= (d & ~late) | (stage1 & late);
            stage2 <= stage1;
        end

    assign q = stage2;

endmodule
