// Behavioral PLL core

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
    end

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

    // Measure the reference and schedule one reference period of outputs
    integer  step;
    integer  global_step;
    realtime step_time;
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
                step_time = period / STEPS_PER_REF;
                for (step = 0; step < STEPS_PER_REF; step = step + 1) begin
                    global_step = (ref_count % WRAP_REFS) * STEPS_PER_REF + step;
                    raw0 <= #(step * step_time) output_level(global_step, DIV0, PHASE0);
                    raw1 <= #(step * step_time) output_level(global_step, DIV1, PHASE1);
                    raw2 <= #(step * step_time) output_level(global_step, DIV2, PHASE2);
                end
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
