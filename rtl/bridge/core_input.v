// Replay to the core timeline

module core_input (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [10:0] cfg_width,
    input  wire [10:0] cfg_height,
    input  wire [11:0] cfg_line_period,
    input  wire [10:0] cfg_pair_lines,

    // no new pair while high
    input  wire        hold,

    // replay FIFOs, read side
    input  wire [15:0] left_data,
    input  wire        left_valid,
    input  wire [11:0] left_level,
    output wire        left_pop,
    input  wire [15:0] right_data,
    input  wire        right_valid,
    input  wire [11:0] right_level,
    output wire        right_pop,

    // link to the bridge
    input  wire        link_up,
    output reg         pair_done,
    output reg         buffer_release,

    // timeline
    output reg         pair_start,
    output reg  [11:0] pair_sequence,
    output reg         pair_stereo_lost,
    output reg         pair_empty,
    output reg         line_start,
    output reg  [10:0] line_index,
    output reg         pix_valid,
    output reg  [10:0] pix_x,
    output reg  [10:0] pix_y,
    output reg  [11:0] pix_left,
    output reg  [11:0] pix_right,
    output reg         pair_end,
    output reg         pair_abort,

    // status
    output reg         busy,
    output reg  [15:0] underrun_count,
    output reg         trace_valid,
    output wire [3:0]  trace_type,
    output wire [31:0] trace_payload
);

    localparam [1:0] KIND_PIXEL = 2'b00;
    localparam [1:0] KIND_LINE  = 2'b01;
    localparam [1:0] KIND_START = 2'b10;
    localparam [1:0] KIND_END   = 2'b11;

    localparam [2:0] S_IDLE   = 3'd0;
    localparam [2:0] S_END    = 3'd1;
    localparam [2:0] S_LINES  = 3'd2;
    localparam [2:0] S_FINISH = 3'd3;
    localparam [2:0] S_DRAIN  = 3'd4;
    localparam [2:0] S_OPEN   = 3'd5;

    wire [1:0] left_kind  = left_data[15:14];
    wire [1:0] right_kind = right_data[15:14];
    wire both_valid = left_valid && right_valid;
    wire both_start = both_valid && left_kind == KIND_START && right_kind == KIND_START;
    wire both_end   = both_valid && left_kind == KIND_END && right_kind == KIND_END;

    reg  [2:0]  state;
    reg  [11:0] line_clock;
    reg  [10:0] lines_done;
    reg         pixels_on;
    reg  [10:0] pixel_count;
    reg         left_drained;
    reg         right_drained;
    reg  [11:0] open_sequence;
    reg         open_stereo_lost;
    reg         open_empty;
    reg         abort_due;

    wire last_clock   = line_clock == cfg_line_period - 1'b1;
    wire line_check   = state == S_LINES && line_clock == 12'd0 && lines_done < cfg_height;
    wire line_ready   = both_valid && left_kind == KIND_LINE && right_kind == KIND_LINE &&
                        left_data[10:0] == lines_done && right_data[10:0] == lines_done &&
                        left_level > {1'b0, cfg_width} && right_level > {1'b0, cfg_width};
    wire bridge_abort = both_end && left_data[0];
    wire pixel_pop    = state == S_LINES && pixels_on && both_valid &&
                        left_kind == KIND_PIXEL && right_kind == KIND_PIXEL;
    wire pixel_break  = state == S_LINES && pixels_on && !pixel_pop;

    // Keep timeline pulses two clocks apart
    // The half-rate units see each pulse stretched over two clocks, so two
    // pulses in adjacent clocks would meet in one of their ticks. A pulse is
    // set only in a clock with no pulse and no abort owed, and an abort that
    // falls in the clock after pair_start is owed for one more clock.
    wire quiet        = !(pair_start || pair_end || pair_abort || abort_due);

    // Take the start-of-pair entries, then start on the entries behind them
    // Line 0 begins one clock after pair_start, so a pair whose line 0 follows
    // starts only when that line is complete in both FIFOs. Any other entry,
    // such as the end-of-pair entry of an empty pair or of a pair aborted
    // before line 0, starts the pair at once.
    wire line_zero    = both_valid && left_kind == KIND_LINE && right_kind == KIND_LINE &&
                        left_data[10:0] == 11'd0 && right_data[10:0] == 11'd0;
    wire take_start   = state == S_IDLE && link_up && !hold && both_start;
    wire open_ready   = state == S_OPEN && !hold && quiet && both_valid && (line_ready || !line_zero);
    wire end_ready    = state == S_END && both_end && quiet;
    wire underrun     = (line_check && !line_ready && !bridge_abort) || pixel_break;

    // Drain up to the end-of-pair entries
    wire left_drain   = state == S_DRAIN && left_valid && !left_drained && left_kind != KIND_START;
    wire right_drain  = state == S_DRAIN && right_valid && !right_drained && right_kind != KIND_START;
    wire left_ended   = left_drained || (left_drain && left_kind == KIND_END);
    wire right_ended  = right_drained || (right_drain && right_kind == KIND_END);
    wire drain_stuck  = (left_valid && left_kind == KIND_START && !left_drained) ||
                        (right_valid && right_kind == KIND_START && !right_drained);

    wire pop_both = link_up && (take_start || end_ready ||
                    (line_check && (line_ready || bridge_abort)) ||
                    pixel_pop ||
                    (state == S_FINISH && both_end));

    assign left_pop  = pop_both || (link_up && left_drain);
    assign right_pop = pop_both || (link_up && right_drain);

    // Raise pair_abort, a clock late in the clock after pair_start
    task raise_abort;
        begin
            pair_abort <= !pair_start;
            abort_due  <= pair_start;
        end
    endtask

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state            <= S_IDLE;
            line_clock       <= 12'd0;
            lines_done       <= 11'd0;
            pixels_on        <= 1'b0;
            pixel_count      <= 11'd0;
            left_drained     <= 1'b0;
            right_drained    <= 1'b0;
            open_sequence    <= 12'd0;
            open_stereo_lost <= 1'b0;
            open_empty       <= 1'b0;
            abort_due        <= 1'b0;
            pair_done        <= 1'b0;
            buffer_release   <= 1'b0;
            pair_start       <= 1'b0;
            pair_sequence    <= 12'd0;
            pair_stereo_lost <= 1'b0;
            pair_empty       <= 1'b0;
            line_start       <= 1'b0;
            line_index       <= 11'd0;
            pix_valid        <= 1'b0;
            pix_x            <= 11'd0;
            pix_y            <= 11'd0;
            pix_left         <= 12'd0;
            pix_right        <= 12'd0;
            pair_end         <= 1'b0;
            pair_abort       <= 1'b0;
            busy             <= 1'b0;
            underrun_count   <= 16'd0;
            trace_valid      <= 1'b0;
        end else begin
            pair_start     <= 1'b0;
            line_start     <= 1'b0;
            pix_valid      <= 1'b0;
            pair_end       <= 1'b0;
            pair_abort     <= abort_due;
            abort_due      <= 1'b0;
            pair_done      <= 1'b0;
            buffer_release <= 1'b0;
            trace_valid    <= 1'b0;

            if (!link_up) begin
                // The bridge went down: end any started pair, send no toggles
                if (state != S_IDLE && state != S_OPEN && state != S_DRAIN)
                    raise_abort;
                state     <= S_IDLE;
                busy      <= 1'b0;
                pixels_on <= 1'b0;
            end else
                case (state)
                    S_IDLE:
                        if (take_start) begin
                            open_sequence    <= left_data[11:0];
                            open_stereo_lost <= left_data[13];
                            open_empty       <= left_data[12];
                            busy             <= 1'b1;
                            lines_done       <= 11'd0;
                            state            <= S_OPEN;
                        end

                    S_OPEN:
                        if (open_ready) begin
                            pair_start       <= 1'b1;
                            pair_sequence    <= open_sequence;
                            pair_stereo_lost <= open_stereo_lost;
                            pair_empty       <= open_empty;
                            line_clock       <= 12'd0;
                            pixels_on        <= 1'b0;
                            left_drained     <= 1'b0;
                            right_drained    <= 1'b0;
                            state            <= both_end ? S_END : S_LINES;
                        end

                    S_END:
                        if (end_ready) begin
                            pair_end       <= !left_data[0];
                            pair_abort     <= left_data[0];
                            pair_done      <= 1'b1;
                            buffer_release <= 1'b1;
                            busy           <= 1'b0;
                            state          <= S_IDLE;
                        end

                    S_LINES: begin
                        line_clock <= last_clock ? 12'd0 : line_clock + 1'b1;

                        // Start a line period
                        if (line_clock == 12'd0) begin
                            line_start  <= 1'b1;
                            line_index  <= lines_done;
                            pixel_count <= 11'd0;
                        end

                        // Pixels from the eighth clock after line_start
                        if (line_clock == 12'd7 && lines_done < cfg_height)
                            pixels_on <= 1'b1;
                        if (pixel_pop) begin
                            pix_valid   <= 1'b1;
                            pix_x       <= pixel_count;
                            pix_y       <= lines_done;
                            pix_left    <= left_data[11:0];
                            pix_right   <= right_data[11:0];
                            pixel_count <= pixel_count + 1'b1;
                            if (pixel_count == cfg_width - 1'b1)
                                pixels_on <= 1'b0;
                        end

                        if (last_clock) begin
                            lines_done <= lines_done + 1'b1;
                            if (lines_done == cfg_pair_lines - 1'b1)
                                state <= S_FINISH;
                        end

                        // End the pair at once on an abort entry or an underrun
                        if (line_check && bridge_abort) begin
                            raise_abort;
                            pair_done      <= 1'b1;
                            buffer_release <= 1'b1;
                            busy           <= 1'b0;
                            pixels_on      <= 1'b0;
                            state          <= S_IDLE;
                        end else if (underrun) begin
                            raise_abort;
                            pair_done      <= 1'b1;
                            busy           <= 1'b0;
                            pixels_on      <= 1'b0;
                            underrun_count <= (underrun_count == 16'hffff) ? underrun_count
                                                                           : underrun_count + 1'b1;
                            trace_valid    <= 1'b1;
                            state          <= S_DRAIN;
                        end
                    end

                    S_FINISH: begin
                        pair_end       <= !(both_end && left_data[0]);
                        pair_abort     <= both_end && left_data[0];
                        pair_done      <= 1'b1;
                        buffer_release <= both_end;
                        busy           <= 1'b0;
                        state          <= both_end ? S_IDLE : S_DRAIN;
                    end

                    default: begin
                        if (left_drain && left_kind == KIND_END)
                            left_drained <= 1'b1;
                        if (right_drain && right_kind == KIND_END)
                            right_drained <= 1'b1;
                        if (left_ended && right_ended) begin
                            buffer_release <= 1'b1;
                            state          <= S_IDLE;
                        end else if (drain_stuck) begin
                            state <= S_IDLE;
                        end
                    end
                endcase
        end

    // Both FIFOs carry the same markers, so the right attributes are not read
    wire unused_right_attributes = ^right_data[13:12];

    assign trace_type    = 4'd8;
    assign trace_payload = {20'd0, pair_sequence};

endmodule
