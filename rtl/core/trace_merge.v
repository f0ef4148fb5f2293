// Core trace event merge

module trace_merge #(
    parameter SOURCES = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  board_rst_n,

    input  wire [SOURCES-1:0]    event_valid,
    input  wire [4*SOURCES-1:0]  event_type,
    input  wire [32*SOURCES-1:0] event_payload,

    output reg                   trace_valid,
    output reg  [3:0]            trace_type,
    output reg  [31:0]           trace_payload,
    output reg  [15:0]           lost_count,
    output reg  [31:0]           held_unsent
);

    // One held event per source, so a burst from one unit waits its turn
    reg [SOURCES-1:0]    held;
    reg [4*SOURCES-1:0]  held_type;
    reg [32*SOURCES-1:0] held_payload;
    reg [$clog2(SOURCES+1)-1:0] last;

    integer source;
    integer scan;
    /* verilator lint_off UNUSEDSIGNAL */
    integer index;
    /* verilator lint_on UNUSEDSIGNAL */
    reg found;
    reg [$clog2(SOURCES+1)-1:0] pick;
    reg [$clog2(SOURCES+1)-1:0] candidate;

    // Pick the next held source after the last one served
    always @(*) begin
        found = 1'b0;
        pick = last;
        candidate = last;
        for (scan = 0; scan < SOURCES; scan = scan + 1) begin
            index = ({{(32-$clog2(SOURCES+1)){1'b0}}, last} + 1 + scan) % SOURCES;
            candidate = index[$clog2(SOURCES+1)-1:0];
            if (!found && held[candidate]) begin
                found = 1'b1;
                pick = candidate;
            end
        end
    end

    // Count events taken into a held slot and events dropped
    // Several sources can drop an event in the same clock, so the loss count
    // adds them all.
    reg [$clog2(SOURCES+1)-1:0] taken;
    reg [$clog2(SOURCES+1)-1:0] dropped;
    integer slot;

    always @(*) begin
        taken   = {($clog2(SOURCES+1)){1'b0}};
        dropped = {($clog2(SOURCES+1)){1'b0}};
        for (slot = 0; slot < SOURCES; slot = slot + 1)
            if (event_valid[slot]) begin
                if (!held[slot] || (found && {{(32-$clog2(SOURCES+1)){1'b0}}, pick} == slot))
                    taken = taken + 1'b1;
                else
                    dropped = dropped + 1'b1;
            end
    end

    wire [16:0] lost_sum = {1'b0, lost_count} + {{(17-$clog2(SOURCES+1)){1'b0}}, dropped};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            held          <= {SOURCES{1'b0}};
            held_type     <= {4*SOURCES{1'b0}};
            held_payload  <= {32*SOURCES{1'b0}};
            last          <= {($clog2(SOURCES+1)){1'b0}};
            trace_valid   <= 1'b0;
            trace_type    <= 4'd0;
            trace_payload <= 32'd0;
            lost_count    <= 16'd0;
        end else begin
            trace_valid <= 1'b0;

            // Send one held event
            if (found) begin
                trace_valid   <= 1'b1;
                trace_type    <= held_type[4*pick +: 4];
                trace_payload <= held_payload[32*pick +: 32];
                held[pick]    <= 1'b0;
                last          <= pick;
            end

            // Take new events
            for (source = 0; source < SOURCES; source = source + 1)
                if (event_valid[source] &&
                    (!held[source] || (found && {{(32-$clog2(SOURCES+1)){1'b0}}, pick} == source))) begin
                    held[source]                  <= 1'b1;
                    held_type[4*source +: 4]      <= event_type[4*source +: 4];
                    held_payload[32*source +: 32] <= event_payload[32*source +: 32];
                end
            lost_count <= lost_sum[16] ? 16'hffff : lost_sum[15:0];
        end

    wire [$clog2(SOURCES+1):0] held_change = {1'b0, taken} - {{($clog2(SOURCES+1)){1'b0}}, trace_valid};

    // Held events, kept through a core reset
    // An event leaves the count when it is on the output, so once the
    // sources are idle the count holds the events that a reset cleared from
    // the held slots and the output register.
    always @(posedge clk or negedge board_rst_n)
        if (!board_rst_n)
            held_unsent <= 32'd0;
        else
            held_unsent <= held_unsent + {{(31-$clog2(SOURCES+1)){held_change[$clog2(SOURCES+1)]}}, held_change};

endmodule
