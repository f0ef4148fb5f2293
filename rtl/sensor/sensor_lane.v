// Sensor lane alignment

module sensor_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pad,

    output reg  [11:0] word,
    output reg         word_valid,
    output reg         word_code,
    output reg         locked
);

    localparam [35:0] SYNC_PATTERN = {12'hFFF, 24'h000000};

    // Capture two bits per clock
    wire bit_first;
    wire bit_second;

    // Leave the capture registers without reset
    // A reset would have to reach the I/O cell of every lane within one
    // capture period, and the word alignment discards what they hold anyway.
    lib_ddr_in ddr (
        .clk(clk), .rst(1'b0), .pad(pad), .q_rise(bit_first), .q_fall(bit_second));

    // Keep the newest bit at position 0
    reg [36:0] history;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            history <= 37'd0;
        else
            history <= {history[34:0], bit_first, bit_second};

    // Look for the sync pattern at both bit positions
    // A sync ends on a word boundary. With shift 0 the word ends on the newest
    // bit, with shift 1 on the bit before it.
    wire match_even = history[35:0] == SYNC_PATTERN;
    wire match_odd  = history[36:1] == SYNC_PATTERN;
    wire sync_seen  = match_even || match_odd;
    wire sync_shift = !match_even;

    reg       candidate;
    reg       shift;
    reg [2:0] slot;
    reg       code_next;

    wire boundary    = slot == 3'd0;
    wire same_offset = candidate && sync_shift == shift && boundary;

    // Track the word boundary and the lock
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            candidate <= 1'b0;
            shift     <= 1'b0;
            slot      <= 3'd0;
            locked    <= 1'b0;
            code_next <= 1'b0;
        end else begin
            slot <= (slot == 3'd5) ? 3'd0 : slot + 1'b1;

            if (boundary)
                code_next <= 1'b0;

            if (sync_seen) begin
                if (same_offset) begin
                    locked    <= 1'b1;
                    code_next <= 1'b1;
                end else begin
                    // Take this clock as the boundary of the new offset
                    // The first sync after a reset locks at once, so that a frame
                    // whose start-of-frame sync comes first is received. A sync
                    // that moves a stored boundary unlocks the lane, which ends the
                    // frame in flight, and the next sync at the new boundary locks.
                    locked    <= !candidate;
                    code_next <= !candidate;
                    candidate <= 1'b1;
                    shift     <= sync_shift;
                    slot      <= 3'd1;
                end
            end
        end

    // Present one word per six clocks
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            word       <= 12'd0;
            word_valid <= 1'b0;
            word_code  <= 1'b0;
        end else begin
            word_valid <= boundary && locked;
            if (boundary) begin
                word      <= shift ? history[12:1] : history[11:0];
                word_code <= code_next;
            end
        end

endmodule
