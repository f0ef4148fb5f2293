// Sensor receiver

module sensor_rx #(
    parameter integer CAPTURE_PHASE = 0
) (
    // link after the LVDS input buffers
    input  wire        link_clk,
    input  wire [3:0]  link_data,

    // sensor PLL
    input  wire        pll_reset,
    input  wire        phase_step,
    input  wire        phase_later,
    output wire        pll_locked,
    output wire        clk_cap,
    output wire        clk_sen,
    output wire        activity,

    // capture domain
    input  wire        rst_cap_n,

    // sensor domain
    input  wire        rst_sen_n,
    input  wire [10:0] cfg_width,
    input  wire [10:0] cfg_height,
    output wire        sof,
    output wire [3:0]  lane_locked,
    output wire [15:0] frame_count,
    output wire [10:0] frame_lines,
    output wire [10:0] frame_pixels,
    output wire [15:0] geometry_errors,
    output wire [15:0] alignment_losses,

    // SDRAM domain, sensor FIFO read side
    input  wire        clk_sdram,
    input  wire        rst_sdram_n,
    output wire [13:0] entry,
    output wire        entry_valid,
    input  wire        entry_pop
);

    localparam [1:0] KIND_PAIR    = 2'd0;
    localparam [1:0] KIND_CODE    = 2'd1;
    localparam [1:0] KIND_LOST    = 2'd2;
    localparam [1:0] KIND_OVERRUN = 2'd3;

    localparam [1:0] CODE_SOF = 2'd0;
    localparam [1:0] CODE_SOL = 2'd1;

    // Lock both domain clocks to the pin clock
    lib_pll_sensor #(.PHASE_DEGREES(CAPTURE_PHASE)) pll (
        .clk_fwd(link_clk), .rst(pll_reset), .phase_step(phase_step), .phase_later(phase_later),
        .clk_cap(clk_cap), .clk_pixel(clk_sen), .locked(pll_locked));

    // Divide the pin clock for the activity flag
    // The divider takes only the SDRAM-domain reset, synchronized to the pin
    // clock, so that it keeps toggling while the PLL and both sensor domains
    // are held. Its start value would otherwise set the clock at which the
    // bridge sees a returning clock. The wrap is written as the else branch
    // because a simulator takes it on an unknown compare, which clears the
    // count at the first edge.
    //
    // The pin clock reaches the divider through a clock buffer. Routed
    // through the fabric, it reached the divider's flops with more skew than
    // their short data paths, which then missed hold.
    wire      activity_clk;
    wire      activity_rst_n;
    reg [3:0] activity_count;

    lib_clock_buffer activity_buffer (.clk_in(link_clk), .clk_out(activity_clk));
    lib_reset_sync activity_reset_sync (.clk(activity_clk), .rst_n_in(rst_sdram_n), .rst_n_out(activity_rst_n));

    always @(posedge activity_clk)
        if (activity_count != 4'd15)
            activity_count <= activity_rst_n ? activity_count + 1'b1 : 4'd0;
        else
            activity_count <= 4'd0;

    assign activity = activity_count[3];

    // Align every lane
    wire [11:0] lane_word [0:3];
    wire [3:0]  lane_word_valid;
    wire [3:0]  lane_word_code;
    wire [3:0]  lane_locked_cap;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            sensor_lane align (
                .clk(clk_cap), .rst_n(rst_cap_n), .pad(link_data[lane]),
                .word(lane_word[lane]), .word_valid(lane_word_valid[lane]),
                .word_code(lane_word_code[lane]), .locked(lane_locked_cap[lane]));
        end
    endgenerate

    // Collect one word of every lane
    // Lanes skewed by a bit deliver the same word up to one clock apart, so a
    // word is held for one clock only. Holding it longer could pair it with
    // the next word of a late lane for good after a relock.
    wire all_locked = &lane_locked_cap;

    reg  [11:0] held_word [0:3];
    reg  [3:0]  held_code;
    reg  [3:0]  held;
    wire [3:0]  arrived = held | lane_word_valid;
    wire        group_done = all_locked && &arrived;
    reg  [11:0] group_word [0:3];
    reg  [3:0]  group_code;
    integer     j;
    integer     k;

    always @(*)
        for (k = 0; k < 4; k = k + 1) begin
            group_word[k] = lane_word_valid[k] ? lane_word[k] : held_word[k];
            group_code[k] = lane_word_valid[k] ? lane_word_code[k] : held_code[k];
        end

    always @(posedge clk_cap or negedge rst_cap_n)
        if (!rst_cap_n) begin
            held      <= 4'd0;
            held_code <= 4'd0;
            for (j = 0; j < 4; j = j + 1)
                held_word[j] <= 12'd0;
        end else if (!all_locked || group_done) begin
            held <= 4'd0;
        end else begin
            held <= lane_word_valid;
            for (j = 0; j < 4; j = j + 1)
                if (lane_word_valid[j]) begin
                    held_word[j] <= lane_word[j];
                    held_code[j] <= lane_word_code[j];
                end
        end

    // Register the group and classify it
    reg  [47:0] pixels;
    reg         pixels_valid;
    reg         code_valid;
    reg  [1:0]  code;
    reg         code_error;
    reg         sync_start;
    reg         group_taken;
    reg         group_marked;

    wire [11:0] code_word  = group_word[0];
    wire        code_agree = group_word[1] == code_word && group_word[2] == code_word &&
                             group_word[3] == code_word;
    wire        sync_word  = group_word[0] == 12'hFFF || group_word[1] == 12'hFFF ||
                             group_word[2] == 12'hFFF || group_word[3] == 12'hFFF;

    always @(posedge clk_cap or negedge rst_cap_n)
        if (!rst_cap_n) begin
            pixels       <= 48'd0;
            pixels_valid <= 1'b0;
            code_valid   <= 1'b0;
            code         <= CODE_SOF;
            code_error   <= 1'b0;
            sync_start   <= 1'b0;
            group_taken  <= 1'b0;
            group_marked <= 1'b0;
        end else begin
            pixels_valid <= 1'b0;
            code_valid   <= 1'b0;
            code_error   <= 1'b0;
            sync_start   <= 1'b0;
            group_taken  <= group_done;
            if (group_done) begin
                pixels       <= {group_word[0], group_word[1], group_word[2], group_word[3]};
                group_marked <= |group_code;
                if (&group_code) begin
                    code_valid <= code_agree && code_word[7:0] == 8'h00 &&
                                  code_word[11:10] == 2'b10;
                    code_error <= !(code_agree && code_word[7:0] == 8'h00 &&
                                    code_word[11:10] == 2'b10);
                    code       <= code_word[9:8];
                end else if (|group_code) begin
                    // A bit error in a sync leaves its lane's code unmarked
                    code_error <= 1'b1;
                end else if (sync_word) begin
                    sync_start <= 1'b1;
                end else begin
                    pixels_valid <= 1'b1;
                end
            end
        end

    // Check that a group holding 0xFFF starts a whole sync
    // Two zero groups and a code group must follow it, and any other group is
    // queued as a corrupt code. The check runs a clock after the group is
    // classified, on the registered group, to keep it off the gearbox path. A
    // code group with no 0xFFF group ahead of it is still decoded, because it
    // is the first group after the lanes lock.
    reg [1:0] sync_stage;
    reg       sync_error;

    wire taken_zero  = pixels == 48'd0;
    wire taken_sync  = !group_marked && (pixels[47:36] == 12'hFFF || pixels[35:24] == 12'hFFF ||
                                         pixels[23:12] == 12'hFFF || pixels[11:0] == 12'hFFF);
    wire sync_broken = ((sync_stage == 2'd1 || sync_stage == 2'd2) && (group_marked || !taken_zero)) ||
                       (sync_stage == 2'd3 && !group_marked);

    always @(posedge clk_cap or negedge rst_cap_n)
        if (!rst_cap_n) begin
            sync_stage <= 2'd0;
            sync_error <= 1'b0;
        end else begin
            sync_error <= 1'b0;
            if (!all_locked) begin
                sync_stage <= 2'd0;
            end else if (group_taken) begin
                sync_error <= sync_broken;
                if (taken_sync)
                    sync_stage <= 2'd1;
                else if ((sync_stage == 2'd1 || sync_stage == 2'd2) && !sync_broken)
                    sync_stage <= sync_stage + 1'b1;
                else
                    sync_stage <= 2'd0;
            end
        end

    // Pass pixels from a start code to the next sync
    reg in_line;

    always @(posedge clk_cap or negedge rst_cap_n)
        if (!rst_cap_n)
            in_line <= 1'b0;
        else if (!all_locked || sync_start)
            in_line <= 1'b0;
        else if (code_valid)
            in_line <= code == CODE_SOF || code == CODE_SOL;

    // Queue entries for the capture FIFO, one per clock
    reg         all_locked_q;
    reg         second_pending;
    reg  [23:0] second_pair;
    reg         lost_pending;
    reg         restart_pending;
    reg         overrun_pending;
    reg         capture_push;
    reg  [25:0] capture_data;
    wire        capture_ready;
    wire [2:0]  unused_capture_level;

    wire lost_now     = all_locked_q && !all_locked;
    wire push_failed  = capture_push && !capture_ready;
    wire pixels_take  = pixels_valid && in_line;

    always @(posedge clk_cap or negedge rst_cap_n)
        if (!rst_cap_n) begin
            all_locked_q    <= 1'b0;
            second_pending  <= 1'b0;
            second_pair     <= 24'd0;
            lost_pending    <= 1'b0;
            restart_pending <= 1'b1;
            overrun_pending <= 1'b0;
            capture_push    <= 1'b0;
            capture_data    <= 26'd0;
        end else begin
            all_locked_q <= all_locked;
            capture_push <= 1'b0;

            if (lost_now)
                lost_pending <= 1'b1;

            // Drop everything up to the overrun entry once a push is refused
            if (push_failed) begin
                overrun_pending <= 1'b1;
                second_pending  <= 1'b0;
            end else if (overrun_pending) begin
                capture_push    <= 1'b1;
                capture_data    <= {KIND_OVERRUN, 24'd0};
                overrun_pending <= 1'b0;
            end else if (restart_pending) begin
                // Send a restart entry first after a reset of this domain.
                // The sensor domain cannot see a capture reset alone in any
                // other way, and groups that come before it are dropped
                // because the port may still be closed.
                if (capture_ready) begin
                    capture_push    <= 1'b1;
                    capture_data    <= {KIND_LOST, 23'd0, 1'b1};
                    restart_pending <= 1'b0;
                end
            end else if (code_valid) begin
                capture_push <= 1'b1;
                capture_data <= {KIND_CODE, 22'd0, code};
            end else if (code_error || sync_error) begin
                capture_push <= 1'b1;
                capture_data <= {KIND_CODE, 21'd0, 1'b1, 2'b00};
            end else if (pixels_take) begin
                capture_push   <= 1'b1;
                capture_data   <= {KIND_PAIR, pixels[47:24]};
                second_pending <= 1'b1;
                second_pair    <= pixels[23:0];
            end else if (second_pending) begin
                capture_push   <= 1'b1;
                capture_data   <= {KIND_PAIR, second_pair};
                second_pending <= 1'b0;
            end else if (lost_pending) begin
                capture_push <= 1'b1;
                capture_data <= {KIND_LOST, 24'd0};
                lost_pending <= 1'b0;
            end
        end

    // Cross to the sensor domain
    wire [25:0] sensor_entry;
    wire        sensor_entry_valid;
    wire        sensor_entry_pop;
    wire [2:0]  unused_sensor_level;

    async_fifo #(.WIDTH(26), .ADDR_WIDTH(2), .FLAG_STAGE(0)) capture_fifo (
        .wr_clk(clk_cap), .wr_rst_n(rst_cap_n), .wr_en(capture_push), .wr_data(capture_data),
        .wr_ready(capture_ready), .wr_level(unused_capture_level),
        .rd_clk(clk_sen), .rd_rst_n(rst_sen_n), .rd_en(sensor_entry_pop), .rd_data(sensor_entry),
        .rd_valid(sensor_entry_valid), .rd_level(unused_sensor_level));

    // Frame the stream in the sensor domain
    wire [13:0] push_data;
    wire        push_en;
    wire        push_ready;
    wire [11:0] push_level;

    sensor_frame framing (
        .clk(clk_sen), .rst_n(rst_sen_n),
        .cfg_width(cfg_width), .cfg_height(cfg_height),
        .capture_entry(sensor_entry), .capture_valid(sensor_entry_valid), .capture_pop(sensor_entry_pop),
        .push_data(push_data), .push_en(push_en), .push_ready(push_ready), .push_level(push_level),
        .sof(sof), .frame_count(frame_count), .frame_lines(frame_lines), .frame_pixels(frame_pixels),
        .geometry_errors(geometry_errors), .alignment_losses(alignment_losses));

    lib_sync #(.WIDTH(4), .RESET_VALUE(0)) lock_sync (
        .clk(clk_sen), .rst_n(rst_sen_n), .d(lane_locked_cap), .q(lane_locked));

    // Cross to the SDRAM domain
    wire [11:0] unused_entry_level;

    async_fifo #(.WIDTH(14), .ADDR_WIDTH(11)) sensor_fifo (
        .wr_clk(clk_sen), .wr_rst_n(rst_sen_n), .wr_en(push_en), .wr_data(push_data),
        .wr_ready(push_ready), .wr_level(push_level),
        .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n), .rd_en(entry_pop), .rd_data(entry),
        .rd_valid(entry_valid), .rd_level(unused_entry_level));

endmodule
