// Frame pairing and drop counters, plain form
//
// The pairing state machine as first written, kept as the reference that
// tests/unit/bridge/equiv.sh proves rtl/bridge/frame_pair.v equal to.

module frame_pair_plain (
    // sensor domains
    input  wire        clk_sen_l,
    input  wire        rst_sen_l_n,
    input  wire        sen_l_sof,
    input  wire        clk_sen_r,
    input  wire        rst_sen_r_n,
    input  wire        sen_r_sof,

    // SDRAM domain
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] cfg_skew_limit,
    input  wire        frame_tick,
    input  wire        arm,
    input  wire        enable,
    input  wire        cancel,

    output reg         sof_left,
    output reg         sof_right,
    output wire        left_link_up,
    output wire        right_link_up,
    output reg         pair_open,
    output reg         pair_open_view,
    output reg         pair_formed,
    output reg  [15:0] pair_skew,
    output reg         pair_failed,

    // drops reported by the bridge, reasons 3 to 7
    input  wire        bridge_drop,
    input  wire [2:0]  bridge_drop_reason,

    output reg         drop_valid,
    output reg  [2:0]  drop_reason,
    output reg  [15:0] drop_skew_count,
    output reg  [15:0] drop_missing_count,
    output reg  [15:0] drop_no_buffer_count,
    output reg  [15:0] drop_core_busy_count,
    output reg  [15:0] drop_overflow_count,
    output reg  [15:0] drop_link_count,
    output reg  [15:0] drop_abort_count,
    output wire        window_late
);

    localparam [2:0] REASON_SKEW      = 3'd1;
    localparam [2:0] REASON_MISSING   = 3'd2;
    localparam [2:0] REASON_NO_BUFFER = 3'd3;
    localparam [2:0] REASON_CORE_BUSY = 3'd4;
    localparam [2:0] REASON_OVERFLOW  = 3'd5;
    localparam [2:0] REASON_LINK      = 3'd6;
    localparam [2:0] REASON_ABORT     = 3'd7;

    // Start-of-frame crossings
    wire unused_left_ready;
    wire unused_right_ready;
    wire left_pulse;
    wire right_pulse;
    wire left_ready;
    wire right_ready;

    event_sync left_sof_sync (
        .src_clk(clk_sen_l), .src_rst_n(rst_sen_l_n), .src_pulse(sen_l_sof), .src_ready(unused_left_ready),
        .dst_clk(clk), .dst_rst_n(rst_n), .dst_pulse(left_pulse), .dst_ready(left_ready));

    event_sync right_sof_sync (
        .src_clk(clk_sen_r), .src_rst_n(rst_sen_r_n), .src_pulse(sen_r_sof), .src_ready(unused_right_ready),
        .dst_clk(clk), .dst_rst_n(rst_n), .dst_pulse(right_pulse), .dst_ready(right_ready));

    // The SDRAM-domain side of each crossing sits by its sensor's FIFO, at
    // the sensor's bank, and the bridge across the device. The pulses and
    // the link states pass two registers each, so the distance can be split
    // between them, and both keep their timing against each other.
    reg [1:0] pulse_q;
    reg [1:0] link_q1;
    reg [1:0] link_q2;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pulse_q <= 2'b00;
            link_q1 <= 2'b00;
            link_q2 <= 2'b00;
        end else begin
            pulse_q <= {right_pulse, left_pulse};
            link_q1 <= {right_ready, left_ready};
            link_q2 <= link_q1;
        end

    assign left_link_up  = link_q2[0];
    assign right_link_up = link_q2[1];

    // Register the pulses and the skew limit, to keep the link decode and the
    // settings register off the pairing decisions
    reg [15:0] skew_limit;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sof_left   <= 1'b0;
            sof_right  <= 1'b0;
            skew_limit <= 16'd0;
        end else begin
            sof_left   <= pulse_q[0];
            sof_right  <= pulse_q[1];
            skew_limit <= cfg_skew_limit;
        end

    // Pairing

    // The bridge arms one window per take period at the frame sync. The
    // first start of frame opens it, and the other view must follow within
    // the skew limit. One that comes later in the same frame period is a
    // skew drop, and none at all a missing view.
    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] ARMED = 2'd1;
    localparam [1:0] WAIT  = 2'd2;
    localparam [1:0] LATE  = 2'd3;

    reg  [1:0]  state;
    reg         first_view;
    reg  [15:0] elapsed;
    reg         pair_drop;
    reg  [2:0]  pair_drop_reason;

    assign window_late = state == LATE && !pair_failed;

    wire sof_first = first_view ? sof_right : sof_left;
    wire sof_other = first_view ? sof_left : sof_right;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state            <= IDLE;
            first_view       <= 1'b0;
            elapsed          <= 16'd0;
            pair_open        <= 1'b0;
            pair_open_view   <= 1'b0;
            pair_formed      <= 1'b0;
            pair_skew        <= 16'd0;
            pair_failed      <= 1'b0;
            pair_drop        <= 1'b0;
            pair_drop_reason <= 3'd0;
        end else begin
            pair_open   <= 1'b0;
            pair_formed <= 1'b0;
            pair_failed <= 1'b0;
            pair_drop   <= 1'b0;
            if (elapsed != 16'hffff)
                elapsed <= elapsed + 1'b1;

            if (cancel) begin
                state <= IDLE;
            end else if (frame_tick) begin
                if (state == WAIT || state == LATE) begin
                    pair_failed      <= state == WAIT;
                    pair_drop        <= 1'b1;
                    pair_drop_reason <= REASON_MISSING;
                end
                state <= arm ? ARMED : IDLE;
            end else
                case (state)
                    ARMED:
                        if (!enable) begin
                            state <= IDLE;
                        end else if (sof_left && sof_right) begin
                            state          <= IDLE;
                            pair_open      <= 1'b1;
                            pair_open_view <= 1'b0;
                            pair_formed    <= 1'b1;
                            pair_skew      <= 16'd0;
                        end else if (sof_left || sof_right) begin
                            state          <= WAIT;
                            first_view     <= sof_right;
                            elapsed        <= 16'd1;
                            pair_open      <= 1'b1;
                            pair_open_view <= sof_right;
                        end

                    WAIT:
                        if (sof_other) begin
                            state       <= IDLE;
                            pair_formed <= 1'b1;
                            pair_skew   <= elapsed;
                        end else if (sof_first) begin
                            state            <= IDLE;
                            pair_failed      <= 1'b1;
                            pair_drop        <= 1'b1;
                            pair_drop_reason <= REASON_MISSING;
                        end else if (elapsed >= skew_limit) begin
                            state       <= LATE;
                            pair_failed <= 1'b1;
                        end

                    LATE:
                        if (sof_other || sof_first) begin
                            state            <= IDLE;
                            pair_drop        <= 1'b1;
                            pair_drop_reason <= sof_other ? REASON_SKEW : REASON_MISSING;
                        end

                    default: ;
                endcase
        end

    // Drop events and counters

    // The bridge's drops and pairing drops can meet in one clock. The
    // pairing drop is held for one clock, because both come at most once a
    // frame.
    reg        held;
    reg  [2:0] held_reason;
    wire       take_bridge = bridge_drop;
    wire       take_pair   = !bridge_drop && (pair_drop || held);
    wire [2:0] pair_reason = held ? held_reason : pair_drop_reason;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            held        <= 1'b0;
            held_reason <= 3'd0;
            drop_valid  <= 1'b0;
            drop_reason <= 3'd0;
        end else begin
            if (bridge_drop && pair_drop) begin
                held        <= 1'b1;
                held_reason <= pair_drop_reason;
            end else if (take_pair) begin
                held <= 1'b0;
            end
            drop_valid  <= take_bridge || take_pair;
            drop_reason <= take_bridge ? bridge_drop_reason : pair_reason;
        end

    function [15:0] bump;
        input [15:0] count;
        bump = (count == 16'hffff) ? count : count + 1'b1;
    endfunction

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            drop_skew_count      <= 16'd0;
            drop_missing_count   <= 16'd0;
            drop_no_buffer_count <= 16'd0;
            drop_core_busy_count <= 16'd0;
            drop_overflow_count  <= 16'd0;
            drop_link_count      <= 16'd0;
            drop_abort_count     <= 16'd0;
        end else if (drop_valid) begin
            case (drop_reason)
                REASON_SKEW:      drop_skew_count      <= bump(drop_skew_count);
                REASON_MISSING:   drop_missing_count   <= bump(drop_missing_count);
                REASON_NO_BUFFER: drop_no_buffer_count <= bump(drop_no_buffer_count);
                REASON_CORE_BUSY: drop_core_busy_count <= bump(drop_core_busy_count);
                REASON_OVERFLOW:  drop_overflow_count  <= bump(drop_overflow_count);
                REASON_LINK:      drop_link_count      <= bump(drop_link_count);
                REASON_ABORT:     drop_abort_count     <= bump(drop_abort_count);
                default: ;
            endcase
        end

endmodule
