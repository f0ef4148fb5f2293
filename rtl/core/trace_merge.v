// Core trace event merge

module trace_merge #(
    parameter SOURCES = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire [SOURCES-1:0]    event_valid,
    input  wire [4*SOURCES-1:0]  event_type,
    input  wire [32*SOURCES-1:0] event_payload,

    output reg                   trace_valid,
    output reg  [3:0]            trace_type,
    output reg  [31:0]           trace_payload,
    output reg  [15:0]           lost_count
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

            // Take new events, counting those that find their slot full
            for (source = 0; source < SOURCES; source = source + 1)
                if (event_valid[source]) begin
                    if (!held[source] || (found && {{(32-$clog2(SOURCES+1)){1'b0}}, pick} == source)) begin
                        held[source]                <= 1'b1;
                        held_type[4*source +: 4]    <= event_type[4*source +: 4];
                        held_payload[32*source +: 32] <= event_payload[32*source +: 32];
                    end else if (lost_count != 16'hffff)
                        lost_count <= lost_count + 16'd1;
                end
        end

endmodule
