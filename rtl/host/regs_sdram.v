// SDRAM-domain registers

module regs_sdram #(
    parameter HOLD_CLOCKS = 256
) (
    input  wire        clk,
    input  wire        rst_n,

    // register bus target
    input  wire        access,
    input  wire        write,
    input  wire [15:0] address,
    input  wire [31:0] wr_data,
    output reg         done,
    output reg  [31:0] rd_data,
    output reg         error,
    output reg         refused,

    // settings
    output reg         cfg_capture_enable,
    output reg  [22:0] cfg_fsync_period,
    output reg  [15:0] cfg_skew_limit,
    output reg  [10:0] cfg_frame_width,
    output reg  [10:0] cfg_frame_height,

    // settings lock
    input  wire        core_rst_n,
    input  wire        core_run_seen,
    input  wire        core_pair_in_flight,
    input  wire        bridge_busy,
    output reg         draining,
    output reg         settings_locked,

    // frames at the bridge input
    input  wire        fsync_left,
    input  wire        fsync_right,
    input  wire [13:0] left_entry,
    input  wire        left_entry_valid,
    input  wire        left_entry_pop,
    input  wire [13:0] right_entry,
    input  wire        right_entry_valid,
    input  wire        right_entry_pop,

    // frame geometry to the sensor domains
    output reg         geometry_left_request,
    output reg  [21:0] geometry_left_word,
    input  wire        geometry_left_acknowledge,
    output reg         geometry_right_request,
    output reg  [21:0] geometry_right_word,
    input  wire        geometry_right_acknowledge,

    // status and counters
    input  wire [1:0]  sensor_up,
    input  wire [1:0]  sensor_locked,
    input  wire [1:0]  sensor_active,
    input  wire        sdram_ready,
    input  wire [15:0] drop_skew,
    input  wire [15:0] drop_missing,
    input  wire [15:0] drop_no_buffer,
    input  wire [15:0] drop_core_busy,
    input  wire [15:0] drop_overflow,
    input  wire [15:0] drop_link,
    input  wire [15:0] drop_abort,
    input  wire [15:0] drop_reset,
    input  wire [31:0] pairs_taken,
    input  wire [15:0] protocol_errors,
    input  wire [15:0] trace_write_block,
    input  wire [15:0] trace_read_block,
    input  wire [15:0] trace_fill,
    input  wire [15:0] trace_lost,

    // trace loss accounts
    input  wire [31:0] trace_core_taken,
    input  wire [31:0] trace_store_unsent,
    input  wire [31:0] trace_read_back
);

    // Decode the address a clock after the access
    // The register bus target loads the address with its access strobe and
    // holds it until the next access, so the access is served one clock
    // later from a registered decode. The decode and the lock then reach the
    // read multiplexer and the write enables from flops.
    reg access_q;
    reg in_setting;
    reg in_status;
    reg in_drops;
    reg in_trace;
    reg in_losses;
    reg in_lock;

    wire in_bank = address[15:8] == 8'h10;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            access_q   <= 1'b0;
            in_setting <= 1'b0;
            in_status  <= 1'b0;
            in_drops   <= 1'b0;
            in_trace   <= 1'b0;
            in_losses  <= 1'b0;
            in_lock    <= 1'b0;
        end else begin
            access_q   <= access;
            in_setting <= in_bank && address[7:0] <= 8'h04;
            in_status  <= in_bank && address[7:0] == 8'h08;
            in_drops   <= in_bank && address[7:0] >= 8'h10 && address[7:0] <= 8'h19;
            in_trace   <= in_bank && address[7:0] >= 8'h20 && address[7:0] <= 8'h23;
            in_losses  <= in_bank && address[7:0] >= 8'h24 && address[7:0] <= 8'h26;
            in_lock    <= in_bank && address[7:0] == 8'h28;
        end

    wire mapped = in_setting || in_status || in_drops || in_trace || in_lock || in_losses;

    // Follow the core
    wire core_reset_s;
    wire core_run_s;
    wire core_flight_s;

    lib_sync #(.WIDTH(1), .RESET_VALUE(0)) core_reset_sync (
        .clk(clk), .rst_n(rst_n), .d(!core_rst_n), .q(core_reset_s));

    lib_sync #(.WIDTH(1), .RESET_VALUE(0)) core_run_sync (
        .clk(clk), .rst_n(rst_n), .d(core_run_seen), .q(core_run_s));

    lib_sync #(.WIDTH(1), .RESET_VALUE(0)) core_flight_sync (
        .clk(clk), .rst_n(rst_n), .d(core_pair_in_flight), .q(core_flight_s));

    // Hold the lock after the core goes idle
    // The bridge flag below covers a pair from its opening to its buffer
    // release, and the core covers it from its first replay entry, so the
    // two overlap. The hold of HOLD_CLOCKS is kept beside them for the
    // settings testbench, whose bench model of the bridge drives no flag and
    // presents a waiting pair up to 30 clocks after a release. A reset of
    // this domain frees every buffer, so no hold follows it.
    // The flag is a flop set from the count's next value, so it changes in the
    // clock that the compare did and the 9-bit compare stays off the enables.
    reg  [8:0] core_quiet;
    reg        core_hold;
    wire [8:0] core_quiet_next = (core_reset_s || core_flight_s) ? 9'd0 :
                                 core_hold ? core_quiet + 1'b1 : core_quiet;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            core_quiet <= HOLD_CLOCKS[8:0];
            core_hold  <= 1'b0;
        end else begin
            core_quiet <= core_quiet_next;
            core_hold  <= core_quiet_next != HOLD_CLOCKS[8:0];
        end

    // Track frames that a pair can still take
    // A frame sync leaves a frame pending on each view until its first line
    // reaches the bridge, the sensor goes down, or one frame period has
    // passed. A frame is open from its first line to its end or error entry.
    localparam [1:0] ENTRY_LINE = 2'b01;

    reg  [1:0]  fsync_q;
    reg  [1:0]  frame_pending;
    reg  [1:0]  frame_open;
    reg  [22:0] since_fsync;

    wire [1:0]  fsync_rise  = {fsync_right, fsync_left} & ~fsync_q;
    wire [1:0]  entry_taken = {right_entry_valid && right_entry_pop, left_entry_valid && left_entry_pop};
    wire [1:0]  first_line  = entry_taken & {right_entry == {ENTRY_LINE, 12'd0}, left_entry == {ENTRY_LINE, 12'd0}};
    wire [1:0]  frame_end   = entry_taken & {right_entry[13], left_entry[13]};
    wire        period_over = since_fsync >= cfg_fsync_period;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fsync_q       <= 2'b00;
            frame_pending <= 2'b00;
            frame_open    <= 2'b00;
            since_fsync   <= 23'd0;
        end else begin
            fsync_q <= {fsync_right, fsync_left};

            if (fsync_rise != 2'b00)
                since_fsync <= 23'd0;
            else if (!period_over)
                since_fsync <= since_fsync + 1'b1;

            frame_pending <= (fsync_rise | (period_over ? 2'b00 : frame_pending)) & ~first_line & sensor_up;
            frame_open    <= (frame_open | first_line) & ~frame_end & sensor_up;
        end

    // Count a waiting entry only shortly after capture stops
    // Once the bridge has seen CAPTURE_ENABLE low it opens no pair, and a
    // pair it opened in the clocks before holds the lock through
    // bridge_busy. Entries that still arrive after that, such as the rest of
    // a frame cut by a reset of this domain, are discarded and must not keep
    // the lock, which would otherwise follow every line.
    reg [7:0] capture_history;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            capture_history <= 8'd0;
        else
            capture_history <= {capture_history[6:0], cfg_capture_enable};

    // The entry flags come from the bridge's input slices, which can sit far
    // from this file, so they enter the lock last: every term from local
    // flops is formed first and kept as a net of its own, and the entry flags
    // meet it in one LUT before each flop or write enable.
    (* keep *) wire capture_recent = cfg_capture_enable || capture_history != 8'd0;
    (* keep *) wire busy_local     = cfg_capture_enable || frame_open != 2'b00 || frame_pending != 2'b00;
    wire            entry_waits    = left_entry_valid || right_entry_valid;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            draining <= 1'b0;
        else
            draining <= busy_local || (capture_recent && entry_waits);

    // Follow the bridge
    // The flag is taken in an if statement so that a testbench that leaves
    // the port open sees the bridge as empty under a four-state simulator.
    reg bridge_hold;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            bridge_hold <= 1'b0;
        else if (bridge_busy)
            bridge_hold <= 1'b1;
        else
            bridge_hold <= 1'b0;

    // The lock: capture running, a frame pending or open at the bridge input,
    // an entry waiting there shortly after capture stopped, the core busy or
    // in reset, or a pair in the bridge
    (* keep *) wire lock_local = busy_local || core_hold || bridge_hold || core_reset_s;
    wire            locked_now = lock_local || (capture_recent && entry_waits);

    // Register the lock for the USB side
    // The level crosses into a synchronizer, so it must come from a flop.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            settings_locked <= 1'b0;
        else
            settings_locked <= locked_now;

    // A write to a setting other than CAPTURE_ENABLE is refused while locked
    (* keep *) wire setting_write  = access_q && write && in_setting;
    (* keep *) wire lockable_write = setting_write && address[2:0] != 3'd0;
    (* keep *) wire refuse_local   = lockable_write && lock_local;
    (* keep *) wire refuse_entry   = lockable_write && capture_recent;
    wire            refuse         = refuse_local || (refuse_entry && entry_waits);

    // Enable each setting apart from the refusal
    // Each enable takes the decoded write and the lock terms itself, with
    // the entry flags last. Shared with the refusal, the enables mapped
    // through its LUTs and limited clk_sdram in the routed design.
    (* keep *) wire [4:0] setting_select = {5{setting_write}} & {address[2],
                                           address[2:0] == 3'd3, address[2:0] == 3'd2,
                                           address[2:0] == 3'd1, address[2:0] == 3'd0};
    (* keep *) wire [4:0] write_local    = setting_select & {{4{!lock_local}}, 1'b1};
    wire                  entry_lock     = capture_recent && entry_waits;
    wire [4:0]            setting_we     = write_local & {{4{!entry_lock}}, 1'b1};

    wire stereo_lost = sensor_up != 2'b11;

    wire [8:0] unused_wr_data = wr_data[31:23];

    // Take the status into local flops
    // The counters sit in the bridge and the trace store, away from this file,
    // so each is registered here before the read multiplexer. A read returns
    // them one clock late.
    reg [7:0]  status_q;
    reg [5:0]  lock_reasons_q;
    reg [15:0] drop_skew_q;
    reg [15:0] drop_missing_q;
    reg [15:0] drop_no_buffer_q;
    reg [15:0] drop_core_busy_q;
    reg [15:0] drop_overflow_q;
    reg [15:0] drop_link_q;
    reg [15:0] drop_abort_q;
    reg [15:0] drop_reset_q;
    reg [31:0] pairs_taken_q;
    reg [15:0] protocol_errors_q;
    reg [15:0] trace_write_block_q;
    reg [15:0] trace_read_block_q;
    reg [15:0] trace_fill_q;
    reg [15:0] trace_lost_q;
    reg [31:0] trace_core_taken_q;
    reg [31:0] trace_store_unsent_q;
    reg [31:0] trace_read_back_q;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            status_q             <= 8'd0;
            lock_reasons_q       <= 6'd0;
            drop_skew_q          <= 16'd0;
            drop_missing_q       <= 16'd0;
            drop_no_buffer_q     <= 16'd0;
            drop_core_busy_q     <= 16'd0;
            drop_overflow_q      <= 16'd0;
            drop_link_q          <= 16'd0;
            drop_abort_q         <= 16'd0;
            drop_reset_q         <= 16'd0;
            pairs_taken_q        <= 32'd0;
            protocol_errors_q    <= 16'd0;
            trace_write_block_q  <= 16'd0;
            trace_read_block_q   <= 16'd0;
            trace_fill_q         <= 16'd0;
            trace_lost_q         <= 16'd0;
            trace_core_taken_q   <= 32'd0;
            trace_store_unsent_q <= 32'd0;
            trace_read_back_q    <= 32'd0;
        end else begin
            status_q             <= {sdram_ready, stereo_lost, sensor_active[1], sensor_active[0],
                                     sensor_locked[1], sensor_locked[0], sensor_up[1], sensor_up[0]};
            lock_reasons_q       <= {core_reset_s, core_hold || bridge_hold, frame_pending != 2'b00, frame_open,
                                     cfg_capture_enable};
            drop_skew_q          <= drop_skew;
            drop_missing_q       <= drop_missing;
            drop_no_buffer_q     <= drop_no_buffer;
            drop_core_busy_q     <= drop_core_busy;
            drop_overflow_q      <= drop_overflow;
            drop_link_q          <= drop_link;
            drop_abort_q         <= drop_abort;
            drop_reset_q         <= drop_reset;
            pairs_taken_q        <= pairs_taken;
            protocol_errors_q    <= protocol_errors;
            trace_write_block_q  <= trace_write_block;
            trace_read_block_q   <= trace_read_block;
            trace_fill_q         <= trace_fill;
            trace_lost_q         <= trace_lost;
            trace_core_taken_q   <= trace_core_taken;
            trace_store_unsent_q <= trace_store_unsent;
            trace_read_back_q    <= trace_read_back;
        end

    // Read multiplexer
    // Each group is chosen by the low address bits into registers of its
    // own every clock, and the groups are combined as an AND-OR, because the
    // decode flags never meet. The address is loaded with the access strobe
    // and the groups and flags are both ready a clock later, so the answer
    // keeps its timing. A priority chain over the groups mapped to ten LUT
    // levels and limited clk_sdram in the routed design.
    reg [31:0] setting_value;
    reg [31:0] drops_value;
    reg [15:0] trace_value;
    reg [31:0] losses_value;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            setting_value <= 32'd0;
            drops_value   <= 32'd0;
            trace_value   <= 16'd0;
            losses_value  <= 32'd0;
        end else begin
            case (address[2:0])
                3'd0:    setting_value <= {31'd0, cfg_capture_enable};
                3'd1:    setting_value <= {9'd0, cfg_fsync_period};
                3'd2:    setting_value <= {16'd0, cfg_skew_limit};
                3'd3:    setting_value <= {21'd0, cfg_frame_width};
                default: setting_value <= {21'd0, cfg_frame_height};
            endcase

            case (address[3:0])
                4'h0:    drops_value <= {16'd0, drop_skew_q};
                4'h1:    drops_value <= {16'd0, drop_missing_q};
                4'h2:    drops_value <= {16'd0, drop_no_buffer_q};
                4'h3:    drops_value <= {16'd0, drop_core_busy_q};
                4'h4:    drops_value <= {16'd0, drop_overflow_q};
                4'h5:    drops_value <= {16'd0, drop_link_q};
                4'h6:    drops_value <= {16'd0, drop_abort_q};
                4'h7:    drops_value <= pairs_taken_q;
                4'h8:    drops_value <= {16'd0, protocol_errors_q};
                default: drops_value <= {16'd0, drop_reset_q};
            endcase

            case (address[1:0])
                2'd0:    trace_value <= trace_write_block_q;
                2'd1:    trace_value <= trace_read_block_q;
                2'd2:    trace_value <= trace_fill_q;
                default: trace_value <= trace_lost_q;
            endcase

            case (address[1:0])
                2'd0:    losses_value <= trace_core_taken_q;
                2'd1:    losses_value <= trace_store_unsent_q;
                default: losses_value <= trace_read_back_q;
            endcase
        end

    wire [31:0] read_value = ({32{in_setting}} & setting_value) |
                             ({32{in_status}}  & {24'd0, status_q}) |
                             ({32{in_drops}}   & drops_value) |
                             ({32{in_trace}}   & {16'd0, trace_value}) |
                             ({32{in_losses}}  & losses_value) |
                             ({32{in_lock}}    & {26'd0, lock_reasons_q});

    // Settings
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cfg_capture_enable <= 1'b0;
            cfg_fsync_period   <= 23'd4166667;
            cfg_skew_limit     <= 16'd7412;
            cfg_frame_width    <= 11'd1920;
            cfg_frame_height   <= 11'd1080;
        end else begin
            if (setting_we[0])
                cfg_capture_enable <= wr_data[0];
            if (setting_we[1])
                cfg_fsync_period <= wr_data[22:0];
            if (setting_we[2])
                cfg_skew_limit <= wr_data[15:0];
            if (setting_we[3])
                cfg_frame_width <= wr_data[10:0];
            if (setting_we[4])
                cfg_frame_height <= wr_data[10:0];
        end

    // Answer in the next clock
    // A write of CAPTURE_ENABLE is answered only when the core has taken the
    // new level into its own lock, or while the core is in reset, so that a
    // later write to a core setting can never pass the lock.
    reg  run_wait;
    wire run_done = core_run_s == cfg_capture_enable || core_reset_s;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            done     <= 1'b0;
            rd_data  <= 32'd0;
            error    <= 1'b0;
            refused  <= 1'b0;
            run_wait <= 1'b0;
        end else begin
            done    <= (access_q && !(write && in_setting && address[2:0] == 3'd0)) || (run_wait && run_done);
            rd_data <= read_value;
            error   <= access_q && !mapped;
            refused <= refuse;
            if (access_q && write && in_setting && address[2:0] == 3'd0)
                run_wait <= 1'b1;
            else if (run_done)
                run_wait <= 1'b0;
        end

    // Send the frame geometry as a whole word
    // Each sensor domain takes the word in a four-phase handshake, and the
    // word changes only while its request and acknowledge are both low. The
    // word has no reset, and it is loaded no earlier than 8 clocks after a
    // reset of this domain, because a sensor domain can still sample it for
    // two of its clocks after the request has dropped with the reset.
    wire geometry_left_ack_s;
    wire geometry_right_ack_s;

    lib_sync #(.WIDTH(2), .RESET_VALUE(0)) geometry_ack_sync (
        .clk(clk), .rst_n(rst_n), .d({geometry_right_acknowledge, geometry_left_acknowledge}),
        .q({geometry_right_ack_s, geometry_left_ack_s}));

    reg  [3:0] geometry_settle;
    wire       geometry_ready = geometry_settle[3];
    wire       load_left      = geometry_ready && !geometry_left_request && !geometry_left_ack_s;
    wire       load_right     = geometry_ready && !geometry_right_request && !geometry_right_ack_s;

    always @(posedge clk)
        if (load_left)
            geometry_left_word <= {cfg_frame_height, cfg_frame_width};

    always @(posedge clk)
        if (load_right)
            geometry_right_word <= {cfg_frame_height, cfg_frame_width};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            geometry_settle        <= 4'd0;
            geometry_left_request  <= 1'b0;
            geometry_right_request <= 1'b0;
        end else begin
            if (!geometry_ready)
                geometry_settle <= geometry_settle + 1'b1;
            geometry_left_request  <= load_left || (geometry_left_request && !geometry_left_ack_s);
            geometry_right_request <= load_right || (geometry_right_request && !geometry_right_ack_s);
        end

endmodule
