// Behavioral PLL core
//
// The reference period is measured on every rising edge. Each output then
// emits, in a process of its own, the edges that fall inside the next
// reference period, timed from the reference edge, so that the outputs stay
// phase-locked to the reference whatever its drift. Only plain blocking delays
// and one named event are used, which Icarus Verilog and Verilator --timing
// schedule alike.

`timescale 1ns / 1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

`ifndef LIB_PLL_LOCK_TIME_NS
`define LIB_PLL_LOCK_TIME_NS 15000000
`endif

module lib_pll_vco #(
    parameter integer VCO_PER_REF  = 6,
    parameter integer DIV0         = 6,
    parameter integer PHASE0       = 0,
    parameter integer DIV1         = 6,
    parameter integer PHASE1       = 0,
    parameter integer DIV2         = 6,
    parameter integer PHASE2       = 0,
    parameter integer LOCK_TIME_NS = `LIB_PLL_LOCK_TIME_NS,
    parameter integer LOSS_PERIODS = 4
) (
    input  wire ref_clk,
    input  wire rst,
    input  wire [7:0] shift1,
    output wire out0,
    output wire out1,
    output wire out2,
    output wire locked
);

    // Time is kept in eighths of a VCO cycle, the fine phase step
    localparam integer STEPS_PER_REF = 8 * VCO_PER_REF;

    // Wrap the reference count where every divider completes a whole cycle
    localparam integer WRAP_REFS = DIV0 * DIV1 * DIV2;

    reg      raw0;
    reg      raw1;
    reg      raw2;
    reg      running;
    reg      period_valid;
    realtime last_edge;
    realtime period;
    realtime lock_start;
    integer  ref_count;
    integer  first_step;
    event    ref_tick;

    initial begin
        raw0         = 1'b0;
        raw1         = 1'b0;
        raw2         = 1'b0;
        running      = 1'b0;
        period_valid = 1'b0;
        last_edge    = 0.0;
        period       = 0.0;
        lock_start   = 0.0;
        ref_count    = 0;
        first_step   = 0;
    end

    // Output level at a step of the wrapped VCO time base
    function output_level;
        input integer level_step;
        input integer level_divider;
        input integer level_phase;
        integer level_position;
        begin
            level_position = (level_step - level_phase) % (8 * level_divider);
            if (level_position < 0)
                level_position = level_position + 8 * level_divider;
            output_level = (level_position < 4 * level_divider);
        end
    endfunction

    // First step at or after a start step where an output changes level
    function integer first_edge;
        input integer edge_start;
        input integer edge_divider;
        input integer edge_phase;
        integer edge_offset;
        begin
            edge_offset = (edge_phase - edge_start) % (4 * edge_divider);
            if (edge_offset < 0)
                edge_offset = edge_offset + 4 * edge_divider;
            first_edge = edge_start + edge_offset;
        end
    endfunction

    // Measure the reference, then start the outputs' edges for this period
    always @(posedge ref_clk)
        if (!rst) begin
            if (ref_count > 0) begin
                period = $realtime - last_edge;
                if (!period_valid)
                    lock_start = $realtime;
                period_valid = 1'b1;
            end
            last_edge = $realtime;
            ref_count = ref_count + 1;

            if (period_valid && !running && ($realtime - lock_start) >= LOCK_TIME_NS)
                running = 1'b1;

            if (period_valid) begin
                first_step = (ref_count % WRAP_REFS) * STEPS_PER_REF;
                -> ref_tick;
            end
        end

    // One process per output. Edges are timed from the reference edge, so the
    // step time is a whole number of picoseconds only on average; the error
    // never accumulates beyond one reference period.
    realtime wait0, done0, step_time0;
    integer  edge0, start0;
    initial forever begin
        @(ref_tick);
        start0     = first_step;
        step_time0 = period / STEPS_PER_REF;
        done0      = 0.0;
        for (edge0 = first_edge(start0, DIV0, PHASE0); edge0 < start0 + STEPS_PER_REF;
             edge0 = edge0 + 4 * DIV0) begin
            wait0 = (edge0 - start0) * step_time0 - done0;
            if (wait0 > 0.0)
                #(wait0);
            done0 = (edge0 - start0) * step_time0;
            raw0  = output_level(edge0, DIV0, PHASE0);
        end
    end

    // Output 1 takes a run-time shift in steps, sampled once per period.
    // The search starts one step early, so that an edge moved one step
    // earlier across the period boundary is given at once and not lost. An
    // edge given twice sets the same level, so it adds no transition.
    realtime wait1, done1, step_time1;
    integer  edge1, start1, phase1_now;
    initial forever begin
        @(ref_tick);
        start1     = first_step;
        step_time1 = period / STEPS_PER_REF;
        done1      = 0.0;
        phase1_now = PHASE1 + {24'd0, shift1};
        for (edge1 = first_edge(start1 - 1, DIV1, phase1_now); edge1 < start1 + STEPS_PER_REF;
             edge1 = edge1 + 4 * DIV1) begin
            wait1 = (edge1 - start1) * step_time1 - done1;
            if (wait1 > 0.0) begin
                #(wait1);
                done1 = (edge1 - start1) * step_time1;
            end
            raw1 = output_level(edge1, DIV1, phase1_now);
        end
    end

    realtime wait2, done2, step_time2;
    integer  edge2, start2;
    initial forever begin
        @(ref_tick);
        start2     = first_step;
        step_time2 = period / STEPS_PER_REF;
        done2      = 0.0;
        for (edge2 = first_edge(start2, DIV2, PHASE2); edge2 < start2 + STEPS_PER_REF;
             edge2 = edge2 + 4 * DIV2) begin
            wait2 = (edge2 - start2) * step_time2 - done2;
            if (wait2 > 0.0)
                #(wait2);
            done2 = (edge2 - start2) * step_time2;
            raw2  = output_level(edge2, DIV2, PHASE2);
        end
    end

    // Drop lock on reset or when the reference stops
    initial forever begin
        #(period_valid ? period : 10.0);
        if (rst || (period_valid && ($realtime - last_edge) > LOSS_PERIODS * period)) begin
            running      = 1'b0;
            period_valid = 1'b0;
            ref_count    = 0;
        end
    end

    assign out0   = raw0 & running;
    assign out1   = raw1 & running;
    assign out2   = raw2 & running;
    assign locked = running;

endmodule
