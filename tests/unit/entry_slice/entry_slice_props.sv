// Entry slice properties

module entry_slice_props #(
    parameter WIDTH = 3
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] in_data,
    input  wire             in_valid,
    input  wire             out_pop,
    input  wire             pick
);

    wire [WIDTH-1:0] out_data;
    wire             out_valid;
    wire             in_pop;

    entry_slice #(.WIDTH(WIDTH)) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_data   (in_data),
        .in_valid  (in_valid),
        .in_pop    (in_pop),
        .out_data  (out_data),
        .out_valid (out_valid),
        .out_pop   (out_pop)
    );

    // Start in reset
    reg first = 1'b1;

    always @(posedge clk)
        first <= 1'b0;

    always @*
        if (first)
            assume (!rst_n);

    // Count entries as each side sees them
    wire take = rst_n && in_valid && in_pop;
    wire pop  = rst_n && out_valid && out_pop;

    reg [2:0] held;

    always @(posedge clk)
        if (!rst_n)
            held <= 3'd0;
        else
            held <= held + take - pop;

    // Follow one entry, picked at random, from take to pop
    reg             tracking;
    reg [1:0]       ahead;
    reg [WIDTH-1:0] tag_data;

    always @(posedge clk)
        if (!rst_n) begin
            tracking <= 1'b0;
        end else if (!tracking) begin
            if (take && pick) begin
                tracking <= 1'b1;
                ahead    <= held - pop;
                tag_data <= in_data;
            end
        end else if (pop) begin
            if (ahead == 2'd0)
                tracking <= 1'b0;
            else
                ahead <= ahead - 2'd1;
        end

    // Check order, loss and duplication
    always @*
        if (rst_n) begin
            at_most_two: assert (held <= 3'd2);
            offered: assert (out_valid == (held != 3'd0));
            if (tracking)
                tag_inside: assert (ahead < held);
            if (tracking && pop && ahead == 2'd0)
                order: assert (out_data == tag_data);
        end

    // Check the reset values
    reg after_reset = 1'b0;

    always @(posedge clk)
        after_reset <= !rst_n;

    always @*
        if (!rst_n || after_reset) begin
            reset_valid: assert (!out_valid);
            reset_pop: assert (in_pop);
        end

    // Hold a full-rate source and sink in some traces. steady has neither a
    // reset nor an initial value, so the solver picks it once per trace.
    reg       steady;
    reg [1:0] since_reset;

    always @(posedge clk)
        steady <= steady;

    always @(posedge clk)
        if (!rst_n)
            since_reset <= 2'd0;
        else if (since_reset != 2'd3)
            since_reset <= since_reset + 2'd1;

    always @*
        if (steady && rst_n)
            assume (in_valid && out_pop);

    always @*
        if (steady && rst_n && since_reset != 2'd0) begin
            full_take: assert (take);
            full_pop: assert (pop);
        end

    // Tie the scoreboard to the slice state for induction
`ifndef CONTRACT_ONLY
    always @*
        if (rst_n) begin
            held_places: assert (held == out_valid + dut.skid_valid);
            if (tracking && ahead == 2'd0)
                head_word: assert (out_data == tag_data);
            if (tracking && ahead == 2'd1)
                skid_word: assert (dut.skid_data == tag_data);
        end
`endif

    // Reach full rate with a free source and sink
    reg [2:0] full_run;

    always @(posedge clk)
        if (!rst_n || !(take && pop))
            full_run <= 3'd0;
        else if (full_run != 3'd7)
            full_run <= full_run + 3'd1;

    always @* begin
        full_rate: cover (rst_n && full_run == 3'd4);
        pop_while_empty: cover (rst_n && !steady && out_pop && !out_valid && in_valid);
        tag_in_skid: cover (rst_n && held == 3'd2 && tracking && ahead == 2'd1);
        tag_out_with_one_behind: cover (rst_n && tracking && pop && ahead == 2'd0 && held == 3'd2);
        steady_rate: cover (rst_n && steady && since_reset == 2'd3 && pop);
    end

endmodule
