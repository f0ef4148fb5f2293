// Frame pairing and drop counters

module frame_pair (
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

    // a failed pair whose drop waits for the end of its window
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

    // The start-of-frame registers can sit far from this logic, so every
    // register below takes them only in a four-way select at its input, and
    // what each of the four cases loads is formed beforehand from local
    // flops. The select is at most two LUT levels deep, and the case terms
    // are kept as nets of their own so that synthesis cannot move the pulses
    // deeper. The cases are, by {sof_right, sof_left}: none, left only, right
    // only, and both. The behaviour is that of the state machine described
    // above; tests/unit/bridge/equiv.sh proves it equal to the plain form.
    wire run       = !cancel && !frame_tick;
    wire armed     = run && state == ARMED && enable;
    wire waits     = run && state == WAIT;
    wire late      = run && state == LATE;
    wire skew_over = elapsed >= skew_limit;
    // A window waits for the right view after a left one, or the reverse
    wire wait_right = waits && !first_view;
    wire wait_left  = waits && first_view;
    // A frame sync ends a waiting or late window
    wire tick_open  = !cancel && frame_tick && (state == WAIT || state == LATE);
    wire tick_wait  = !cancel && frame_tick && state == WAIT;

    // Next state with no start of frame
    reg [1:0] state_quiet;

    always @(*)
        if (cancel)
            state_quiet = IDLE;
        else if (frame_tick)
            state_quiet = arm ? ARMED : IDLE;
        else
            case (state)
                ARMED:   state_quiet = enable ? ARMED : IDLE;
                WAIT:    state_quiet = skew_over ? LATE : WAIT;
                default: state_quiet = state;
            endcase

    // One start of frame moves an armed window to WAIT and ends a waiting or
    // late one; both together end every window
    wire acting = armed || waits || late;

    (* keep *) wire [1:0] state_one  = acting ? (armed ? WAIT : IDLE) : state_quiet;
    (* keep *) wire [1:0] state_both = acting ? IDLE : state_quiet;

    // The view that a window waits for forms the pair, the view that opened
    // it again fails the pair, and in a late window either drops it
    (* keep *) wire formed_left  = wait_left;
    (* keep *) wire formed_right = wait_right;
    (* keep *) wire formed_both  = armed || waits;

    (* keep *) wire failed_none  = tick_wait || (waits && skew_over);
    (* keep *) wire failed_left  = tick_wait || wait_right;
    (* keep *) wire failed_right = tick_wait || wait_left;

    (* keep *) wire drop_none  = tick_open;
    (* keep *) wire drop_left  = tick_open || wait_right || late;
    (* keep *) wire drop_right = tick_open || wait_left || late;
    (* keep *) wire drop_both  = tick_open || late;

    // Drop reason per case: a late window that sees the awaited view is a
    // skew drop, every other drop a missing view; with no drop it holds
    (* keep *) wire [2:0] reason_none  = tick_open ? REASON_MISSING : pair_drop_reason;
    (* keep *) wire [2:0] reason_left  = drop_left ? ((late && first_view) ? REASON_SKEW : REASON_MISSING)
                                                   : pair_drop_reason;
    (* keep *) wire [2:0] reason_right = drop_right ? ((late && !first_view) ? REASON_SKEW : REASON_MISSING)
                                                    : pair_drop_reason;
    (* keep *) wire [2:0] reason_both  = drop_both ? (late ? REASON_SKEW : REASON_MISSING) : pair_drop_reason;

    (* keep *) wire [15:0] elapsed_next = (elapsed != 16'hffff) ? elapsed + 1'b1 : elapsed;

    function [1:0] pick2;
        input       left;
        input       right;
        input [1:0] none;
        input [1:0] left_only;
        input [1:0] right_only;
        input [1:0] both;
        case ({right, left})
            2'b00:   pick2 = none;
            2'b01:   pick2 = left_only;
            2'b10:   pick2 = right_only;
            default: pick2 = both;
        endcase
    endfunction

    function [2:0] pick3;
        input       left;
        input       right;
        input [2:0] none;
        input [2:0] left_only;
        input [2:0] right_only;
        input [2:0] both;
        case ({right, left})
            2'b00:   pick3 = none;
            2'b01:   pick3 = left_only;
            2'b10:   pick3 = right_only;
            default: pick3 = both;
        endcase
    endfunction

    function pick;
        input left;
        input right;
        input none;
        input left_only;
        input right_only;
        input both;
        case ({right, left})
            2'b00:   pick = none;
            2'b01:   pick = left_only;
            2'b10:   pick = right_only;
            default: pick = both;
        endcase
    endfunction

    // The pair fails in the clock in which the window turns late, and the
    // bridge holds it as the pair being written for that one clock
    assign window_late = state == LATE && !pair_failed;

    wire one_view  = armed && (sof_left ^ sof_right);
    wire two_views = armed && sof_left && sof_right;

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
            state <= pick2(sof_left, sof_right, state_quiet, state_one, state_one, state_both);

            // One view opens the window and starts the skew count
            if (one_view) begin
                first_view     <= sof_right;
                elapsed        <= 16'd1;
                pair_open_view <= sof_right;
            end else begin
                elapsed <= elapsed_next;
                if (two_views)
                    pair_open_view <= 1'b0;
            end

            pair_open   <= armed && (sof_left || sof_right);
            pair_formed <= pick(sof_left, sof_right, 1'b0, formed_left, formed_right, formed_both);
            pair_failed <= pick(sof_left, sof_right, failed_none, failed_left, failed_right, tick_wait);
            pair_drop   <= pick(sof_left, sof_right, drop_none, drop_left, drop_right, drop_both);
            pair_drop_reason <= pick3(sof_left, sof_right, reason_none, reason_left, reason_right, reason_both);

            if (two_views)
                pair_skew <= 16'd0;
            else if (pick(sof_left, sof_right, 1'b0, formed_left, formed_right, waits))
                pair_skew <= elapsed;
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
