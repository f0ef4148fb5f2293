// Register bus testbench
`timescale 1ns/1ps

module reg_bus_tb;

    localparam integer TIMEOUT  = 4095;
    localparam integer REGISTERS = 27;
    localparam integer DOMAIN_CORE = 0, DOMAIN_SDRAM = 1, DOMAIN_LEFT = 2, DOMAIN_RIGHT = 3, DOMAIN_USB = 4;

    integer seed;
    integer errors = 0;

    function integer random_range(input integer low, input integer high);
        random_range = low + ({$random(seed)} % (high - low + 1));
    endfunction

    // Clocks
    real usb_half, core_half, sdram_half, left_half, right_half;
    reg  usb_clk = 0, core_clk = 0, sdram_clk = 0, left_clk = 0, right_clk = 0;
    reg  right_stop = 0;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("usb_half=%f", usb_half)) usb_half = 8.333;
        if (!$value$plusargs("core_half=%f", core_half)) core_half = 10.0;
        if (!$value$plusargs("sdram_half=%f", sdram_half)) sdram_half = 4.0;
        if (!$value$plusargs("left_half=%f", left_half)) left_half = 6.734;
        if (!$value$plusargs("right_half=%f", right_half)) right_half = 6.741;
        $display("reg_bus_tb: seed %0d, half periods usb %0.3f core %0.3f sdram %0.3f left %0.3f right %0.3f ns",
                 seed, usb_half, core_half, sdram_half, left_half, right_half);
    end

    always #(usb_half) usb_clk = ~usb_clk;
    always #(core_half) core_clk = ~core_clk;
    always #(sdram_half) sdram_clk = ~sdram_clk;
    always #(left_half) left_clk = ~left_clk;
    always begin
        #(right_half);
        if (!right_stop)
            right_clk = ~right_clk;
    end

    // Resets through the library synchronizer of each domain
    reg  [4:0] raw_n = 5'b00000;
    wire       core_rst_n, sdram_rst_n, left_rst_n, right_rst_n, usb_rst_n;

    lib_reset_sync core_reset  (.clk(core_clk),  .rst_n_in(raw_n[DOMAIN_CORE]),  .rst_n_out(core_rst_n));
    lib_reset_sync sdram_reset (.clk(sdram_clk), .rst_n_in(raw_n[DOMAIN_SDRAM]), .rst_n_out(sdram_rst_n));
    lib_reset_sync left_reset  (.clk(left_clk),  .rst_n_in(raw_n[DOMAIN_LEFT]),  .rst_n_out(left_rst_n));
    lib_reset_sync right_reset (.clk(right_clk), .rst_n_in(raw_n[DOMAIN_RIGHT]), .rst_n_out(right_rst_n));
    lib_reset_sync usb_reset   (.clk(usb_clk),   .rst_n_in(raw_n[DOMAIN_USB]),   .rst_n_out(usb_rst_n));

    // Counters that would tear if a read were not a snapshot
    reg [15:0] core_count, sdram_count;
    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) core_count <= 16'd0; else core_count <= core_count + 1'b1;
    always @(posedge sdram_clk or negedge sdram_rst_n)
        if (!sdram_rst_n) sdram_count <= 16'd0; else sdram_count <= sdram_count + 1'b1;

    // Bus and register files
    reg         cmd_valid = 0, cmd_write = 0;
    reg  [15:0] cmd_address = 0;
    reg  [31:0] cmd_data = 0;
    wire        cmd_ready, rsp_valid;
    wire [1:0]  rsp_status;
    wire [31:0] rsp_data;

    wire        usb_access, usb_write, usb_error;
    wire [7:0]  usb_address;
    wire [31:0] usb_wr_data, usb_rd_data;
    wire [3:0]  domain_open;
    wire        timeout_event;

    wire        core_access, core_write, core_done, core_error;
    wire [15:0] core_address;
    wire [31:0] core_wr_data, core_rd_data;
    wire        sdram_access, sdram_write, sdram_done, sdram_error;
    wire [15:0] sdram_address;
    wire [31:0] sdram_wr_data, sdram_rd_data;
    wire        left_access, left_write, left_done, left_error;
    wire [15:0] left_address;
    wire [31:0] left_wr_data, left_rd_data;
    wire        right_access, right_write, right_done, right_error;
    wire [15:0] right_address;
    wire [31:0] right_wr_data, right_rd_data;

    // The lock is tested in settings_lock_tb. Here capture stays off, no
    // frame or pair is in flight, and the SDRAM lock does not follow core
    // resets, so that every mapped access completes with status 0 or 1.
    wire core_refused, core_locked, sdram_refused, sdram_locked;
    wire capture_enable, capture_run_seen, sdram_draining;
    wire geometry_left_request, geometry_left_acknowledge, geometry_right_request, geometry_right_acknowledge;
    wire [21:0] geometry_left_word, geometry_right_word;

    reg_bus #(.TIMEOUT(TIMEOUT)) bus (
        .clk(usb_clk), .rst_n(usb_rst_n),
        .cmd_valid(cmd_valid), .cmd_write(cmd_write), .cmd_address(cmd_address), .cmd_data(cmd_data),
        .cmd_ready(cmd_ready), .rsp_valid(rsp_valid), .rsp_status(rsp_status), .rsp_data(rsp_data),
        .usb_access(usb_access), .usb_write(usb_write), .usb_address(usb_address), .usb_wr_data(usb_wr_data),
        .usb_rd_data(usb_rd_data), .usb_error(usb_error), .domain_open(domain_open), .timeout_event(timeout_event),
        .core_clk(core_clk), .core_rst_n(core_rst_n), .core_access(core_access), .core_write(core_write),
        .core_address(core_address), .core_wr_data(core_wr_data), .core_done(core_done),
        .core_rd_data(core_rd_data), .core_error(core_error), .core_refused(core_refused),
        .core_locked(core_locked),
        .sdram_clk(sdram_clk), .sdram_rst_n(sdram_rst_n), .sdram_access(sdram_access), .sdram_write(sdram_write),
        .sdram_address(sdram_address), .sdram_wr_data(sdram_wr_data), .sdram_done(sdram_done),
        .sdram_rd_data(sdram_rd_data), .sdram_error(sdram_error), .sdram_refused(sdram_refused),
        .sdram_locked(sdram_locked),
        .sensor_left_clk(left_clk), .sensor_left_rst_n(left_rst_n), .sensor_left_access(left_access),
        .sensor_left_write(left_write), .sensor_left_address(left_address), .sensor_left_wr_data(left_wr_data),
        .sensor_left_done(left_done), .sensor_left_rd_data(left_rd_data), .sensor_left_error(left_error),
        .sensor_right_clk(right_clk), .sensor_right_rst_n(right_rst_n), .sensor_right_access(right_access),
        .sensor_right_write(right_write), .sensor_right_address(right_address),
        .sensor_right_wr_data(right_wr_data), .sensor_right_done(right_done),
        .sensor_right_rd_data(right_rd_data), .sensor_right_error(right_error));

    wire core_soft, sdram_soft, left_soft, right_soft, trace_enable;
    wire [5:0] pin_drive;

    reg board_n = 1'b0;
    initial #20 board_n = 1'b1;

    regs_usb usb_regs (
        .clk(usb_clk), .rst_n(usb_rst_n), .board_rst_n(board_n),
        .access(usb_access), .write(usb_write), .address(usb_address), .wr_data(usb_wr_data),
        .rd_data(usb_rd_data), .error(usb_error),
        .core_soft_reset(core_soft), .sdram_soft_reset(sdram_soft), .sensor_left_soft_reset(left_soft),
        .sensor_right_soft_reset(right_soft), .trace_read_enable(trace_enable),
        .sen_l_scl_drive_low(pin_drive[0]), .sen_l_sda_drive_low(pin_drive[1]), .sen_l_reset_drive_low(pin_drive[2]),
        .sen_r_scl_drive_low(pin_drive[3]), .sen_r_sda_drive_low(pin_drive[4]), .sen_r_reset_drive_low(pin_drive[5]),
        .sen_l_scl(!pin_drive[0]), .sen_l_sda(!pin_drive[1]), .sen_r_scl(!pin_drive[3]), .sen_r_sda(!pin_drive[4]),
        .domain_open(domain_open), .record_sent(1'b0), .trace_sent(1'b0), .timeout_event(timeout_event),
        .command_error(1'b0), .command_timeout(1'b0), .record_delivered(1'b0), .trace_delivered(1'b0),
        .capture_phase_left_write(), .capture_phase_right_write(),
        .capture_phase_left(32'h01180005), .capture_phase_right(32'h02000017));

    wire        sod_wr_en, grid_left_wr_en, grid_right_wr_en, weight_wr_en;
    wire [6:0]  sod_wr_index;
    wire [4:0]  sod_wr_data;
    wire [9:0]  grid_wr_index;
    wire [31:0] grid_wr_data;
    wire [11:0] weight_wr_index, weight_wr_data;

    regs_core core_regs (
        .clk(core_clk), .rst_n(core_rst_n),
        .access(core_access), .write(core_write), .address(core_address), .wr_data(core_wr_data),
        .done(core_done), .rd_data(core_rd_data), .error(core_error), .refused(core_refused),
        .capture_run(capture_enable), .sdram_draining(sdram_draining), .pair_in_flight(1'b0),
        .capture_run_seen(capture_run_seen), .settings_locked(core_locked),
        .cfg_width(), .cfg_height(), .cfg_line_period(), .cfg_pair_lines(), .cfg_u_margin(),
        .cfg_fit_first_bin(), .cfg_fit_last_bin(), .cfg_fit_min_count(), .cfg_fit_min_points(),
        .cfg_default_plane_a(), .cfg_default_plane_b(), .cfg_prop_min_disparity(), .cfg_prop_min_count(),
        .cfg_roi_width(), .cfg_roi_height(), .cfg_clf_bias(), .cfg_clf_threshold(),
        .sod_wr_en(sod_wr_en), .sod_wr_index(sod_wr_index), .sod_wr_data(sod_wr_data),
        .grid_left_wr_en(grid_left_wr_en), .grid_right_wr_en(grid_right_wr_en),
        .grid_wr_index(grid_wr_index), .grid_wr_data(grid_wr_data),
        .weight_wr_en(weight_wr_en), .weight_wr_index(weight_wr_index), .weight_wr_data(weight_wr_data),
        .pairs_processed({core_count, ~core_count}), .windows_scored(32'd2), .detections(32'd3),
        .detections_sent(32'd4), .rois_placed(32'd5), .proposals_dropped(32'd6),
        .drop_no_scale(16'd7), .drop_too_large(16'd8), .drop_no_lane(16'd9), .drop_over_cap(16'd10),
        .drop_duplicate(16'd11), .fit_failures(16'd12), .clf_overruns(16'd13), .clf_unfinished(16'd14),
        .replay_underruns(16'd15), .detection_overflows(16'd16), .pairs_skipped(16'd17),
        .plane_a(32'h12345678), .plane_b(32'h9abcdef0),
        .records_queued(32'd18), .pairs_unsent(32'd19), .trace_held_unsent(32'd20), .trace_core_queued(32'd21));

    regs_sdram sdram_regs (
        .clk(sdram_clk), .rst_n(sdram_rst_n),
        .access(sdram_access), .write(sdram_write), .address(sdram_address), .wr_data(sdram_wr_data),
        .done(sdram_done), .rd_data(sdram_rd_data), .error(sdram_error), .refused(sdram_refused),
        .cfg_capture_enable(capture_enable), .cfg_fsync_period(), .cfg_skew_limit(), .cfg_frame_width(),
        .cfg_frame_height(),
        .core_rst_n(1'b1), .core_run_seen(capture_run_seen), .core_pair_in_flight(1'b0),
        .draining(sdram_draining), .settings_locked(sdram_locked),
        .fsync_left(1'b0), .fsync_right(1'b0),
        .left_entry(14'd0), .left_entry_valid(1'b0), .left_entry_pop(1'b0),
        .right_entry(14'd0), .right_entry_valid(1'b0), .right_entry_pop(1'b0),
        .geometry_left_request(geometry_left_request), .geometry_left_word(geometry_left_word),
        .geometry_left_acknowledge(geometry_left_acknowledge),
        .geometry_right_request(geometry_right_request), .geometry_right_word(geometry_right_word),
        .geometry_right_acknowledge(geometry_right_acknowledge),
        .sensor_up(2'b01), .sensor_locked(2'b11), .sensor_active(2'b10), .sdram_ready(1'b1),
        .drop_skew(16'd1), .drop_missing(16'd2), .drop_no_buffer(16'd3), .drop_core_busy(16'd4),
        .drop_overflow(16'd5), .drop_link(16'd6), .drop_abort(16'd7), .drop_reset(16'd10),
        .pairs_taken({sdram_count, ~sdram_count}),
        .protocol_errors(16'd9), .trace_write_block(16'd30720), .trace_read_block(16'd30721),
        .trace_fill(16'd22), .trace_lost(16'd23),
        .trace_core_taken(32'd24), .trace_store_unsent(32'd25), .trace_read_back(32'd26));

    regs_sensor left_regs (
        .clk(left_clk), .rst_n(left_rst_n),
        .access(left_access), .write(left_write), .address(left_address), .wr_data(left_wr_data),
        .done(left_done), .rd_data(left_rd_data), .error(left_error),
        .geometry_request(geometry_left_request), .geometry_word(geometry_left_word),
        .geometry_acknowledge(geometry_left_acknowledge), .cfg_frame_width(), .cfg_frame_height(),
        .lane_locked(4'b1010), .frame_lines(11'd160), .line_pixels(11'd640), .geometry_errors(16'd3),
        .alignment_losses(16'd11), .frame_count(16'd12));

    regs_sensor right_regs (
        .clk(right_clk), .rst_n(right_rst_n),
        .access(right_access), .write(right_write), .address(right_address), .wr_data(right_wr_data),
        .done(right_done), .rd_data(right_rd_data), .error(right_error),
        .geometry_request(geometry_right_request), .geometry_word(geometry_right_word),
        .geometry_acknowledge(geometry_right_acknowledge), .cfg_frame_width(), .cfg_frame_height(),
        .lane_locked(4'b0101), .frame_lines(11'd161), .line_pixels(11'd641), .geometry_errors(16'd4),
        .alignment_losses(16'd13), .frame_count(16'd14));

    // Table write strobes seen in the core domain
    integer sod_cycles = 0, grid_left_writes = 0, grid_right_writes = 0, weight_writes = 0;
    reg [31:0] last_grid_data;
    reg [9:0]  last_grid_index;
    reg [11:0] last_weight_index, last_weight_data;
    reg [6:0]  last_sod_index;
    reg [4:0]  last_sod_data;
    always @(posedge core_clk) begin
        if (sod_wr_en) begin
            sod_cycles = sod_cycles + 1;
            last_sod_index = sod_wr_index;
            last_sod_data  = sod_wr_data;
        end
        if (grid_left_wr_en) grid_left_writes = grid_left_writes + 1;
        if (grid_right_wr_en) grid_right_writes = grid_right_writes + 1;
        if (grid_left_wr_en || grid_right_wr_en) begin
            last_grid_index = grid_wr_index;
            last_grid_data  = grid_wr_data;
        end
        if (weight_wr_en) begin
            weight_writes = weight_writes + 1;
            last_weight_index = weight_wr_index;
            last_weight_data  = weight_wr_data;
        end
    end

    // Writable registers of the model: address, domain, mask, reset value
    reg [15:0] reg_address [0:REGISTERS-1];
    integer    reg_domain  [0:REGISTERS-1];
    reg [31:0] reg_mask    [0:REGISTERS-1];
    reg [31:0] reg_reset   [0:REGISTERS-1];
    reg [31:0] allowed     [0:REGISTERS-1][0:3];
    integer    allowed_count [0:REGISTERS-1];

    task define(input integer id, input [15:0] address, input integer domain, input integer width,
                input [31:0] reset_value);
        begin
            reg_address[id] = address;
            reg_domain[id]  = domain;
            reg_mask[id]    = (width == 32) ? 32'hffffffff : ((32'd1 << width) - 1);
            reg_reset[id]   = reset_value;
            allowed[id][0]  = reset_value;
            allowed_count[id] = 1;
        end
    endtask

    initial begin
        define(0,  16'h2000, DOMAIN_CORE, 11, 1920);
        define(1,  16'h2001, DOMAIN_CORE, 11, 1080);
        define(2,  16'h2002, DOMAIN_CORE, 12, 2940);
        define(3,  16'h2003, DOMAIN_CORE, 11, 1125);
        define(4,  16'h2004, DOMAIN_CORE, 6, 2);
        define(5,  16'h2005, DOMAIN_CORE, 9, 135);
        define(6,  16'h2006, DOMAIN_CORE, 9, 259);
        define(7,  16'h2007, DOMAIN_CORE, 9, 20);
        define(8,  16'h2008, DOMAIN_CORE, 9, 8);
        define(9,  16'h2009, DOMAIN_CORE, 32, 32768);
        define(10, 16'h200a, DOMAIN_CORE, 32, 32'hffbc8000);
        define(11, 16'h200b, DOMAIN_CORE, 6, 4);
        define(12, 16'h200c, DOMAIN_CORE, 9, 24);
        define(13, 16'h200d, DOMAIN_CORE, 4, 10);
        define(14, 16'h200e, DOMAIN_CORE, 5, 18);
        define(15, 16'h200f, DOMAIN_CORE, 32, 32'hffec1370);
        define(16, 16'h2010, DOMAIN_CORE, 32, 0);
        define(17, 16'h1000, DOMAIN_SDRAM, 1, 0);
        define(18, 16'h1001, DOMAIN_SDRAM, 23, 4166667);
        define(19, 16'h1002, DOMAIN_SDRAM, 16, 7412);
        define(20, 16'h1003, DOMAIN_SDRAM, 11, 1920);
        define(21, 16'h1004, DOMAIN_SDRAM, 11, 1080);
        define(22, 16'h0002, DOMAIN_USB, 32, 0);
        define(23, 16'h2100, DOMAIN_CORE, 5, 31);
        define(24, 16'h2105, DOMAIN_CORE, 5, 2);
        define(25, 16'h2111, DOMAIN_CORE, 5, 13);
        define(26, 16'h213f, DOMAIN_CORE, 5, 23);
    end

    function integer domain_of(input [15:0] address);
        if (address[15:8] == 8'h00)       domain_of = DOMAIN_USB;
        else if (address[15:8] == 8'h01)  domain_of = DOMAIN_LEFT;
        else if (address[15:8] == 8'h02)  domain_of = DOMAIN_RIGHT;
        else if (address[15:8] == 8'h10)  domain_of = DOMAIN_SDRAM;
        else                              domain_of = DOMAIN_CORE;
    endfunction

    // Reset history of every domain
    integer  reset_events [0:4];
    realtime reset_changed [0:4];
    integer  d_index;
    initial
        for (d_index = 0; d_index < 5; d_index = d_index + 1) begin
            reset_events[d_index] = 0;
            reset_changed[d_index] = 0.0;
        end

    task set_reset(input integer domain, input value);
        integer id;
        begin
            raw_n[domain] = !value;
            reset_changed[domain] = $realtime;
            if (value) begin
                reset_events[domain] = reset_events[domain] + 1;
                for (id = 0; id < REGISTERS; id = id + 1)
                    if (reg_domain[id] == domain) begin
                        allowed[id][0] = reg_reset[id];
                        allowed_count[id] = 1;
                    end
            end
        end
    endtask

    // One access, as the host port makes it
    reg  [1:0]  status;
    reg  [31:0] data;
    reg         lost;
    realtime    issued_at;
    integer     events_at_issue [0:4];
    reg         in_reset_at_issue;

    integer status_count [0:3];
    initial begin
        status_count[0] = 0; status_count[1] = 0; status_count[2] = 0; status_count[3] = 0;
    end

    task access(input write, input [15:0] address, input [31:0] value);
        integer cycles;
        begin
            lost = 0;
            while (!usb_rst_n || !cmd_ready)
                @(posedge usb_clk);
            issued_at = $realtime;
            for (d_index = 0; d_index < 5; d_index = d_index + 1)
                events_at_issue[d_index] = reset_events[d_index];
            in_reset_at_issue = !raw_n[domain_of(address)];

            // Drive the command just after the edge. Verilator can sample a
            // command driven at the edge in that same edge, one clock before
            // Icarus does.
            #0.1;
            cmd_valid   = 1'b1;
            cmd_write   = write;
            cmd_address = address;
            cmd_data    = value;
            @(posedge usb_clk);
            #0.1;
            cmd_valid = 1'b0;
            cycles = 0;
            while (!rsp_valid && usb_rst_n && cycles < TIMEOUT + 200) begin
                @(posedge usb_clk);
                #0.1;
                cycles = cycles + 1;
            end
            if (!usb_rst_n || reset_events[DOMAIN_USB] != events_at_issue[DOMAIN_USB])
                lost = 1;
            else if (!rsp_valid) begin
                errors = errors + 1;
                $display("reg_bus_tb: ERROR no response to %s 0x%04h after %0d cycles",
                         write ? "write" : "read", address, cycles);
            end else if (cycles > 1000 && !right_stop) begin
                errors = errors + 1;
                $display("reg_bus_tb: ERROR response to 0x%04h took %0d cycles", address, cycles);
            end
            status = rsp_status;
            data   = rsp_data;
            if (!lost)
                status_count[status] = status_count[status] + 1;
            @(posedge usb_clk);
        end
    endtask

    // Check status 1 against the reset history of the domain
    task check_status(input integer domain, input [15:0] address);
        reg reset_seen;
        begin
            reset_seen = in_reset_at_issue || !raw_n[domain] ||
                         reset_events[domain] != events_at_issue[domain] ||
                         $realtime - reset_changed[domain] < 3000.0 + 30.0 * core_half;
            if (status == 2'd1 && !reset_seen) begin
                errors = errors + 1;
                $display("reg_bus_tb: ERROR status 1 at 0x%04h without a reset of its domain", address);
            end
            if (status == 2'd0 && in_reset_at_issue && !raw_n[domain] &&
                reset_events[domain] == events_at_issue[domain]) begin
                errors = errors + 1;
                $display("reg_bus_tb: ERROR status 0 at 0x%04h while its domain was in reset", address);
            end
            if (status > 2'd1) begin
                errors = errors + 1;
                $display("reg_bus_tb: ERROR status %0d at mapped address 0x%04h", status, address);
            end
        end
    endtask

    task check_value(input integer id, input [31:0] value);
        integer k;
        reg     found;
        begin
            found = 0;
            for (k = 0; k < allowed_count[id]; k = k + 1)
                if (value == (allowed[id][k] & reg_mask[id]))
                    found = 1;
            if (!found) begin
                errors = errors + 1;
                $display("reg_bus_tb: ERROR 0x%04h reads %08h, expected %08h of %0d values at %0.1f ns",
                         reg_address[id], value, allowed[id][0] & reg_mask[id], allowed_count[id], $realtime);
            end
            allowed[id][0] = value;
            allowed_count[id] = 1;
        end
    endtask

    // Random access to a model register
    task model_access(input integer id, input write);
        reg [31:0] value, saved [0:3];
        integer    saved_count, k, domain;
        reg        found;
        begin
            domain = reg_domain[id];
            value  = $random(seed);

            // Keep capture off, so that the settings stay unlocked
            if (reg_address[id] == 16'h1000)
                value = 32'd0;

            if (write) begin
                saved_count = allowed_count[id];
                for (k = 0; k < 4; k = k + 1)
                    saved[k] = allowed[id][k];
                if (allowed_count[id] < 4) begin
                    allowed[id][allowed_count[id]] = value;
                    allowed_count[id] = allowed_count[id] + 1;
                end
                access(1, reg_address[id], value);
                if (!lost) begin
                    check_status(domain, reg_address[id]);
                    if (status == 2'd0 && reset_events[domain] == events_at_issue[domain]) begin
                        allowed[id][0] = value;
                        allowed_count[id] = 1;
                    end else if (status == 2'd1 && reset_events[domain] != events_at_issue[domain]) begin
                        allowed[id][0] = reg_reset[id];
                        allowed_count[id] = 1;
                    end else if (status == 2'd1) begin
                        allowed_count[id] = saved_count;
                        for (k = 0; k < 4; k = k + 1)
                            allowed[id][k] = saved[k];
                    end
                end
            end else begin
                // A read that meets a reset may return the value before it
                saved_count = allowed_count[id];
                for (k = 0; k < 4; k = k + 1)
                    saved[k] = allowed[id][k];
                access(0, reg_address[id], 32'd0);
                if (!lost) begin
                    check_status(domain, reg_address[id]);
                    if (status == 2'd0 && reset_events[domain] == events_at_issue[domain])
                        check_value(id, data);
                    else if (status == 2'd0) begin
                        found = data == (allowed[id][0] & reg_mask[id]);
                        for (k = 0; k < saved_count; k = k + 1)
                            if (data == (saved[k] & reg_mask[id]))
                                found = 1;
                        if (!found) begin
                            errors = errors + 1;
                            $display("reg_bus_tb: ERROR 0x%04h reads %08h across a reset", reg_address[id], data);
                        end
                    end
                end
            end
        end
    endtask

    // Reads of fixed values and snapshots
    task expect_read(input [15:0] address, input [1:0] expect_status, input [31:0] expect_data);
        begin
            access(0, address, 32'd0);
            if (lost || status !== expect_status || (status == 2'd0 && data !== expect_data)) begin
                errors = errors + 1;
                $display("reg_bus_tb: ERROR read 0x%04h gave status %0d data %08h, expected %0d and %08h",
                         address, status, data, expect_status, expect_data);
            end
        end
    endtask

    task expect_write(input [15:0] address, input [1:0] expect_status);
        begin
            access(1, address, 32'hffffffff);
            if (lost || status !== expect_status) begin
                errors = errors + 1;
                $display("reg_bus_tb: ERROR write 0x%04h gave status %0d, expected %0d",
                         address, status, expect_status);
            end
        end
    endtask

    task fixed_read(input [15:0] address);
        integer domain;
        begin
            domain = domain_of(address);
            access(0, address, 32'd0);
            if (!lost) begin
                check_status(domain, address);
                if (status == 2'd0)
                    case (address)
                        16'h0100: if (data !== 32'h0000000a) begin errors = errors + 1; $display("reg_bus_tb: ERROR left status %08h", data); end
                        16'h0201: if (data !== 32'd161) begin errors = errors + 1; $display("reg_bus_tb: ERROR right lines %08h", data); end
                        16'h2040: if (data[31:16] !== ~data[15:0]) begin errors = errors + 1; $display("reg_bus_tb: ERROR torn core counter %08h", data); end
                        16'h1017: if (data[31:16] !== ~data[15:0]) begin errors = errors + 1; $display("reg_bus_tb: ERROR torn SDRAM counter %08h", data); end
                        default: ;
                    endcase
            end
        end
    endtask

    // Release every domain and let the links open
    task release_all;
        integer domain;
        begin
            for (domain = 0; domain < 5; domain = domain + 1)
                if (!raw_n[domain])
                    set_reset(domain, 0);
            repeat (60) @(posedge usb_clk);
        end
    endtask

    // Trace of the core handshake for debugging
    reg debug = 0;
    initial debug = $test$plusargs("debug");
    always @(posedge usb_clk)
        if (debug && (bus.state != 0 || bus.request[0] || bus.acknowledge[0]))
            $display("%0.1f usb state %0d req %b ack %b open %b in_reset %b rsp %b/%0d", $realtime, bus.state,
                     bus.request[0], bus.acknowledge[0], bus.open[0], bus.in_reset[0], rsp_valid, rsp_status);
    always @(posedge core_clk)
        if (debug && (bus.core_target.state != 0 || bus.core_target.request_s || !core_rst_n))
            $display("%0.1f core rst %b state %0d req_s %b open %b access %b write %b data %h", $realtime, core_rst_n,
                     bus.core_target.state, bus.core_target.request_s, bus.core_target.open, core_access,
                     core_write, core_wr_data);

    integer round, id, k, offset, domain, timeouts_before;
    reg [15:0] fixed_addresses [0:3];
    reg        reset_process_on;
    reg [31:0] written;
    string     pattern = "";

    // Random resets of single domains while accesses run
    initial begin : reset_process
        integer pick, hold;
        reset_process_on = 0;
        forever begin
            #(random_range(500, 6000));
            if (reset_process_on) begin
                pick = random_range(0, 9);
                pick = pick < 3 ? DOMAIN_CORE : pick < 5 ? DOMAIN_SDRAM : pick < 6 ? DOMAIN_LEFT :
                       pick < 7 ? DOMAIN_RIGHT : DOMAIN_USB;
                hold = random_range(20, 2500);
                set_reset(pick, 1);
                #(hold);
                set_reset(pick, 0);
            end
        end
    end

    initial begin
        fixed_addresses[0] = 16'h0100;
        fixed_addresses[1] = 16'h0201;
        fixed_addresses[2] = 16'h2040;
        fixed_addresses[3] = 16'h1017;

        #100;
        release_all;

        $display("reg_bus_tb: fixed registers and decoding");
        expect_read(16'h0000, 0, 32'h50444554);
        expect_read(16'h0001, 0, 32'h01000c40);
        expect_read(16'h0003, 0, 32'h0000000f);
        expect_read(16'h0100, 0, 32'h0000000a);
        expect_read(16'h0203, 0, 32'd4);
        expect_read(16'h1008, 0, 32'h000000ed);
        expect_read(16'h1016, 0, 32'd7);
        expect_read(16'h1021, 0, 32'd30721);
        expect_read(16'h2050, 0, 32'h12345678);
        expect_read(16'h2052, 0, 32'd17);
        expect_read(16'h2100 + 10, 0, 32'd8);
        expect_read(16'h2100 + 63, 0, 32'd23);
        expect_read(16'h0014, 0, 32'd0);
        expect_read(16'h0016, 0, 32'd0);
        expect_read(16'h0017, 2, 0);
        expect_read(16'h1024, 0, 32'd24);
        expect_read(16'h1026, 0, 32'd26);
        expect_read(16'h1027, 2, 0);
        expect_read(16'h2053, 0, 32'd18);
        expect_read(16'h2056, 0, 32'd21);
        expect_read(16'h2057, 2, 0);
        expect_read(16'h0107, 2, 0);
        expect_read(16'h000D, 0, 32'h01180005);
        expect_read(16'h000E, 0, 32'h02000017);
        expect_read(16'h0105, 0, 32'd11);
        expect_read(16'h0106, 0, 32'd12);
        expect_read(16'h0205, 0, 32'd13);
        expect_read(16'h0206, 0, 32'd14);
        expect_read(16'h1005, 2, 0);
        expect_read(16'h1100, 2, 0);
        expect_read(16'h2011, 2, 0);
        expect_read(16'h2140, 2, 0);
        expect_read(16'h2640, 2, 0);
        expect_read(16'h3d20, 2, 0);
        expect_read(16'h4000, 2, 0);
        expect_read(16'h0300, 2, 0);

        $display("reg_bus_tb: every counter of the SDRAM and core banks, sensor and lock status");
        for (k = 0; k < 7; k = k + 1)
            expect_read(16'h1010 + k, 0, k + 1);
        expect_read(16'h1018, 0, 32'd9);
        expect_read(16'h1019, 0, 32'd10);
        expect_read(16'h101a, 2, 0);
        expect_read(16'h1020, 0, 32'd30720);
        expect_read(16'h1022, 0, 32'd22);
        expect_read(16'h1023, 0, 32'd23);
        expect_read(16'h1025, 0, 32'd25);
        expect_read(16'h0102, 0, 32'd640);
        expect_read(16'h0202, 0, 32'd641);
        expect_read(16'h0104, 0, 32'h0021c780);
        expect_read(16'h0204, 0, 32'h0021c780);
        expect_read(16'h001c, 0, 32'd0);
        expect_read(16'h001d, 0, 32'd0);
        expect_read(16'h1028, 0, 32'd0);
        expect_read(16'h2058, 0, 32'd0);
        for (k = 1; k < 16; k = k + 1)
            expect_read(16'h2040 + k, 0, k + 1);
        expect_read(16'h2051, 0, 32'h9abcdef0);
        for (k = 3; k < 7; k = k + 1)
            expect_read(16'h2050 + k, 0, k + 15);

        $display("reg_bus_tb: writes to read-only registers");
        expect_write(16'h0000, 0);
        expect_read(16'h0000, 0, 32'h50444554);
        expect_write(16'h0010, 0);
        expect_read(16'h0010, 0, 32'd0);
        expect_write(16'h1008, 0);
        expect_read(16'h1008, 0, 32'h000000ed);
        expect_write(16'h1022, 0);
        expect_read(16'h1022, 0, 32'd22);
        expect_write(16'h2045, 0);
        expect_read(16'h2045, 0, 32'd6);
        expect_write(16'h0017, 2);
        expect_write(16'h1027, 2);

        access(1, 16'h2040, 32'hffffffff);
        expect_read(16'h2043, 0, 32'd4);

        $display("reg_bus_tb: table writes");
        access(1, 16'h2105, 32'd17);
        expect_read(16'h2105, 0, 32'd17);
        access(1, 16'h2105, 32'd2);
        access(1, 16'h2400 + 33, 32'hdeadbeef);
        access(1, 16'h2800 + 575, 32'h01234567);
        access(1, 16'h3000 + 3359, 32'h00000abc);
        expect_read(16'h2400 + 33, 0, 32'd0);
        repeat (10) @(posedge core_clk);
        if (sod_cycles != 4 || last_sod_index != 7'd5 || last_sod_data != 5'd2 || grid_left_writes != 1 ||
            grid_right_writes != 1 || last_grid_index != 10'd575 || last_grid_data != 32'h01234567 ||
            weight_writes != 1 || last_weight_index != 12'd3359 || last_weight_data != 12'habc) begin
            errors = errors + 1;
            $display("reg_bus_tb: ERROR table strobes: scale %0d clocks, grid %0d and %0d, weights %0d",
                     sod_cycles, grid_left_writes, grid_right_writes, weight_writes);
        end

        $display("reg_bus_tb: reset of the target while an access waits, %0d offsets per domain", 24);
        for (domain = 0; domain < 4; domain = domain + 1)
            for (offset = 0; offset < 24; offset = offset + 1) begin
                id = (domain == DOMAIN_CORE) ? 0 : 18;
                if (domain >= DOMAIN_LEFT) begin
                    fork
                        fixed_read(domain == DOMAIN_LEFT ? 16'h0100 : 16'h0201);
                        begin
                            repeat (offset) @(posedge usb_clk);
                            set_reset(domain, 1);
                        end
                    join
                end else begin
                    written = 32'h00000055 + offset;
                    model_access(id, 1);
                    fork
                        model_access(id, offset % 2);
                        begin
                            repeat (offset) @(posedge usb_clk);
                            set_reset(domain, 1);
                        end
                    join
                end
                repeat (20) @(posedge usb_clk);
                set_reset(domain, 0);
                repeat (40) @(posedge usb_clk);
                if (domain < DOMAIN_LEFT)
                    model_access(id, 0);
            end

        $display("reg_bus_tb: access in each USB clock after a reset ends");
        for (domain = 0; domain < 4; domain = domain + 1)
            for (offset = 0; offset < 40; offset = offset + 1) begin
                set_reset(domain, 1);
                repeat (20) @(posedge usb_clk);
                @(posedge usb_clk);
                set_reset(domain, 0);
                repeat (offset) @(posedge usb_clk);
                if (domain >= DOMAIN_LEFT)
                    fixed_read(domain == DOMAIN_LEFT ? 16'h0100 : 16'h0201);
                else
                    model_access(domain == DOMAIN_CORE ? 3 : 19, offset % 2);
                pattern = {pattern, status == 2'd0 ? "0" : "1"};
                model_access(domain == DOMAIN_CORE ? 3 : 19, 0);
                if (offset == 39) begin
                    $display("reg_bus_tb:   domain %0d statuses by USB clock after release: %0s", domain, pattern);
                    pattern = "";
                end
            end

        $display("reg_bus_tb: USB reset during an access, then an access in the first clock after it");
        for (offset = 0; offset < 30; offset = offset + 1) begin
            fork
                model_access(offset % 3 == 0 ? 22 : offset % 3 == 1 ? 9 : 18, 1);
                begin
                    repeat (offset) @(posedge usb_clk);
                    set_reset(DOMAIN_USB, 1);
                    repeat (5) @(posedge usb_clk);
                    set_reset(DOMAIN_USB, 0);
                end
            join
            @(posedge usb_rst_n);
            for (id = 0; id < REGISTERS; id = id + 1)
                model_access(id, 0);
        end
        for (id = 0; id < REGISTERS; id = id + 1)
            if (reg_domain[id] != DOMAIN_USB && allowed_count[id] != 1) begin
                errors = errors + 1;
                $display("reg_bus_tb: ERROR 0x%04h still uncertain after the reads", reg_address[id]);
            end

        $display("reg_bus_tb: random accesses with random resets of single domains");
        reset_process_on = 1;
        for (round = 0; round < 6000; round = round + 1) begin
            k = random_range(0, 9);
            if (k < 7)
                model_access(random_range(0, REGISTERS - 1), random_range(0, 1));
            else
                fixed_read(fixed_addresses[random_range(0, 3)]);
            if (round % 1000 == 999)
                $display("reg_bus_tb: %0d accesses, resets core %0d sdram %0d left %0d right %0d usb %0d",
                         round + 1, reset_events[0], reset_events[1], reset_events[2], reset_events[3],
                         reset_events[4]);
        end
        reset_process_on = 0;
        #8000;
        release_all;
        for (id = 0; id < REGISTERS; id = id + 1)
            model_access(id, 0);
        expect_read(16'h0012, 0, 32'd0);

        $display("reg_bus_tb: time-out on a stopped clock");
        right_stop = 1;
        #100;
        expect_read(16'h0201, 1, 32'd0);
        expect_read(16'h0012, 0, 32'd1);
        right_stop = 0;
        #200;
        expect_read(16'h0201, 0, 32'd161);

        $display("reg_bus_tb: responses with status 0: %0d, 1: %0d, 2: %0d, 3: %0d", status_count[0],
                 status_count[1], status_count[2], status_count[3]);
        if (errors == 0)
            $display("PASS reg_bus");
        else
            $display("FAIL reg_bus: %0d errors", errors);
        $finish;
    end

endmodule
