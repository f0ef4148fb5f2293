// Settings lock testbench
`timescale 1ns/1ps

module settings_lock_tb;

    localparam integer TIMEOUT = 4095;
    localparam integer DOMAIN_CORE = 0, DOMAIN_SDRAM = 1, DOMAIN_LEFT = 2, DOMAIN_RIGHT = 3, DOMAIN_USB = 4;
    localparam [1:0] STATUS_OK = 2'd0, STATUS_REFUSED = 2'd3;

    // Drive every input this long after the clock edge that it follows
    // Under Verilator the design can sample a value driven at its own edge,
    // where Icarus gives it the old one, so nothing is driven at an edge.
    localparam real DRIVE = 0.1;

    localparam [15:0] CAPTURE_ENABLE = 16'h1000, FSYNC_PERIOD = 16'h1001, SKEW_LIMIT = 16'h1002;
    localparam [15:0] FRAME_WIDTH = 16'h1003, FRAME_HEIGHT = 16'h1004, SDRAM_LOCK_REASONS = 16'h1028;
    localparam [15:0] WIDTH = 16'h2000, CLF_BIAS = 16'h200F, CLF_THRESHOLD = 16'h2010;
    localparam [15:0] CORE_LOCK_REASONS = 16'h2058, PAIRS_PROCESSED = 16'h2040;
    localparam [15:0] SCALE_OF_D = 16'h2100, REMAP_LEFT = 16'h2400, REMAP_RIGHT = 16'h2800, WEIGHTS = 16'h3000;
    localparam [15:0] SCRATCH = 16'h0002, SETTINGS_LOCKED = 16'h001C, SETTINGS_REFUSED = 16'h001D;
    localparam [15:0] LEFT_GEOMETRY = 16'h0104, RIGHT_GEOMETRY = 16'h0204;

    integer seed;
    integer errors = 0;
    integer checks = 0;
    reg     quick = 0;

    function integer random_range(input integer low, input integer high);
        random_range = low + ({$random(seed)} % (high - low + 1));
    endfunction

    // Count an error, and with +quick end the run at the first one
    task fail(input [8*120-1:0] text);
        begin
            errors = errors + 1;
            $display("settings_lock_tb: ERROR %0s at %0.1f ns", text, $realtime);
            if (quick) begin
                $display("FAIL settings_lock_tb: stopped at the first error");
                $finish;
            end
        end
    endtask

    // Clocks
    real usb_half, core_half, sdram_half, left_half, right_half;
    reg  usb_clk = 0, core_clk = 0, sdram_clk = 0, left_clk = 0, right_clk = 0;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        quick = $test$plusargs("quick");
        if (!$value$plusargs("usb_half=%f", usb_half)) usb_half = 8.333;
        if (!$value$plusargs("core_half=%f", core_half)) core_half = 10.0;
        if (!$value$plusargs("sdram_half=%f", sdram_half)) sdram_half = 4.0;
        if (!$value$plusargs("left_half=%f", left_half)) left_half = 6.734;
        if (!$value$plusargs("right_half=%f", right_half)) right_half = 6.741;
        $display("settings_lock_tb: seed %0d, half periods usb %0.3f core %0.3f sdram %0.3f left %0.3f right %0.3f ns",
                 seed, usb_half, core_half, sdram_half, left_half, right_half);
    end

    always #(usb_half) usb_clk = ~usb_clk;
    always #(core_half) core_clk = ~core_clk;
    always #(sdram_half) sdram_clk = ~sdram_clk;
    always #(left_half) left_clk = ~left_clk;
    always #(right_half) right_clk = ~right_clk;

    // Resets
    reg  [4:0] raw_n = 5'b00000;
    wire       core_rst_n, sdram_rst_n, left_rst_n, right_rst_n, usb_rst_n;

    lib_reset_sync core_reset  (.clk(core_clk),  .rst_n_in(raw_n[DOMAIN_CORE]),  .rst_n_out(core_rst_n));
    lib_reset_sync sdram_reset (.clk(sdram_clk), .rst_n_in(raw_n[DOMAIN_SDRAM]), .rst_n_out(sdram_rst_n));
    lib_reset_sync left_reset  (.clk(left_clk),  .rst_n_in(raw_n[DOMAIN_LEFT]),  .rst_n_out(left_rst_n));
    lib_reset_sync right_reset (.clk(right_clk), .rst_n_in(raw_n[DOMAIN_RIGHT]), .rst_n_out(right_rst_n));
    lib_reset_sync usb_reset   (.clk(usb_clk),   .rst_n_in(raw_n[DOMAIN_USB]),   .rst_n_out(usb_rst_n));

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

    wire        core_access, core_write, core_done, core_error, core_refused, core_locked;
    wire [15:0] core_address;
    wire [31:0] core_wr_data, core_rd_data;
    wire        sdram_access, sdram_write, sdram_done, sdram_error, sdram_refused, sdram_locked;
    wire [15:0] sdram_address;
    wire [31:0] sdram_wr_data, sdram_rd_data;
    wire        left_access, left_write, left_done, left_error;
    wire [15:0] left_address;
    wire [31:0] left_wr_data, left_rd_data;
    wire        right_access, right_write, right_done, right_error;
    wire [15:0] right_address;
    wire [31:0] right_wr_data, right_rd_data;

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

    wire       core_soft, sdram_soft, left_soft, right_soft, trace_enable;
    wire [5:0] pin_drive;

    regs_usb usb_regs (
        .clk(usb_clk), .rst_n(usb_rst_n),
        .access(usb_access), .write(usb_write), .address(usb_address), .wr_data(usb_wr_data),
        .rd_data(usb_rd_data), .error(usb_error),
        .core_soft_reset(core_soft), .sdram_soft_reset(sdram_soft), .sensor_left_soft_reset(left_soft),
        .sensor_right_soft_reset(right_soft), .trace_read_enable(trace_enable),
        .sen_l_scl_drive_low(pin_drive[0]), .sen_l_sda_drive_low(pin_drive[1]), .sen_l_reset_drive_low(pin_drive[2]),
        .sen_r_scl_drive_low(pin_drive[3]), .sen_r_sda_drive_low(pin_drive[4]), .sen_r_reset_drive_low(pin_drive[5]),
        .sen_l_scl(!pin_drive[0]), .sen_l_sda(!pin_drive[1]), .sen_r_scl(!pin_drive[3]), .sen_r_sda(!pin_drive[4]),
        .domain_open(domain_open), .record_sent(1'b0), .trace_sent(1'b0), .timeout_event(timeout_event),
        .command_error(1'b0));

    // Core settings seen by the units
    wire [10:0] cfg_width;
    wire [31:0] cfg_clf_bias, cfg_clf_threshold;
    wire        sod_wr_en, grid_left_wr_en, grid_right_wr_en, weight_wr_en;
    wire [6:0]  sod_wr_index;
    wire [4:0]  sod_wr_data;
    wire [9:0]  grid_wr_index;
    wire [31:0] grid_wr_data;
    wire [11:0] weight_wr_index, weight_wr_data;
    wire        capture_run_seen, sdram_draining;
    reg         pair_in_flight = 0;
    wire        cfg_capture_enable;

    regs_core core_regs (
        .clk(core_clk), .rst_n(core_rst_n),
        .access(core_access), .write(core_write), .address(core_address), .wr_data(core_wr_data),
        .done(core_done), .rd_data(core_rd_data), .error(core_error), .refused(core_refused),
        .capture_run(cfg_capture_enable), .sdram_draining(sdram_draining), .pair_in_flight(pair_in_flight),
        .capture_run_seen(capture_run_seen), .settings_locked(core_locked),
        .cfg_width(cfg_width), .cfg_height(), .cfg_line_period(), .cfg_pair_lines(), .cfg_u_margin(),
        .cfg_fit_first_bin(), .cfg_fit_last_bin(), .cfg_fit_min_count(), .cfg_fit_min_points(),
        .cfg_default_plane_a(), .cfg_default_plane_b(), .cfg_prop_min_disparity(), .cfg_prop_min_count(),
        .cfg_roi_width(), .cfg_roi_height(), .cfg_clf_bias(cfg_clf_bias), .cfg_clf_threshold(cfg_clf_threshold),
        .sod_wr_en(sod_wr_en), .sod_wr_index(sod_wr_index), .sod_wr_data(sod_wr_data),
        .grid_left_wr_en(grid_left_wr_en), .grid_right_wr_en(grid_right_wr_en),
        .grid_wr_index(grid_wr_index), .grid_wr_data(grid_wr_data),
        .weight_wr_en(weight_wr_en), .weight_wr_index(weight_wr_index), .weight_wr_data(weight_wr_data),
        .pairs_processed(32'd1), .windows_scored(32'd2), .detections(32'd3),
        .detections_sent(32'd4), .rois_placed(32'd5), .proposals_dropped(32'd6),
        .drop_no_scale(16'd7), .drop_too_large(16'd8), .drop_no_lane(16'd9), .drop_over_cap(16'd10),
        .drop_duplicate(16'd11), .fit_failures(16'd12), .clf_overruns(16'd13), .clf_unfinished(16'd14),
        .replay_underruns(16'd15), .detection_overflows(16'd16), .pairs_skipped(16'd17),
        .plane_a(32'd0), .plane_b(32'd0));

    // SDRAM-domain stimulus: frame syncs and the sensor FIFO heads at the bridge input
    wire [22:0] cfg_fsync_period;
    wire [15:0] cfg_skew_limit;
    wire [10:0] cfg_frame_width, cfg_frame_height;
    reg         fsync = 0;
    reg  [13:0] left_entry = 0, right_entry = 0;
    reg         left_valid = 0, right_valid = 0;
    wire        geometry_left_request, geometry_right_request;
    wire [21:0] geometry_left_word, geometry_right_word;
    wire        geometry_left_acknowledge, geometry_right_acknowledge;

    regs_sdram sdram_regs (
        .clk(sdram_clk), .rst_n(sdram_rst_n),
        .access(sdram_access), .write(sdram_write), .address(sdram_address), .wr_data(sdram_wr_data),
        .done(sdram_done), .rd_data(sdram_rd_data), .error(sdram_error), .refused(sdram_refused),
        .cfg_capture_enable(cfg_capture_enable), .cfg_fsync_period(cfg_fsync_period),
        .cfg_skew_limit(cfg_skew_limit), .cfg_frame_width(cfg_frame_width), .cfg_frame_height(cfg_frame_height),
        .core_rst_n(core_rst_n), .core_run_seen(capture_run_seen), .core_pair_in_flight(pair_in_flight),
        .draining(sdram_draining), .settings_locked(sdram_locked),
        .fsync_left(fsync), .fsync_right(fsync),
        .left_entry(left_entry), .left_entry_valid(left_valid), .left_entry_pop(1'b1),
        .right_entry(right_entry), .right_entry_valid(right_valid), .right_entry_pop(1'b1),
        .geometry_left_request(geometry_left_request), .geometry_left_word(geometry_left_word),
        .geometry_left_acknowledge(geometry_left_acknowledge),
        .geometry_right_request(geometry_right_request), .geometry_right_word(geometry_right_word),
        .geometry_right_acknowledge(geometry_right_acknowledge),
        .sensor_up(2'b11), .sensor_locked(2'b11), .sensor_active(2'b11), .sdram_ready(1'b1),
        .drop_skew(16'd1), .drop_missing(16'd2), .drop_no_buffer(16'd3), .drop_core_busy(16'd4),
        .drop_overflow(16'd5), .drop_link(16'd6), .drop_abort(16'd7), .drop_reset(16'd10), .pairs_taken(32'd8),
        .protocol_errors(16'd9), .trace_write_block(16'd10), .trace_read_block(16'd11),
        .trace_fill(16'd12), .trace_lost(16'd13));

    // Route each bit of the held geometry word with its own delay
    // A delay below one sensor clock models routing skew of the unsynchronized
    // bus, so a word sampled while it changes can arrive torn.
    wire [21:0] left_word_routed, right_word_routed;
    real        bit_delay [0:43];
    integer     bit_index;

    initial begin
        #0.5;
        for (bit_index = 0; bit_index < 44; bit_index = bit_index + 1)
            bit_delay[bit_index] = 0.1 + 1.1 * (left_half < right_half ? left_half : right_half) *
                                   ({$random(seed)} % 80) / 80.0;
    end

    genvar g;
    generate
        for (g = 0; g < 22; g = g + 1) begin : route
            reg left_bit = 0, right_bit = 0;
            reg left_next, right_next;

            // Copy each change after its delay, and fail on a second change inside it
            // An intra-assignment delay holds the whole process under Verilator,
            // so the copy waits in the process instead.
            always @(geometry_left_word[g]) begin
                left_next = geometry_left_word[g];
                #(bit_delay[g]);
                if (geometry_left_word[g] !== left_next)
                    fail("a geometry bit changed twice within its routing delay");
                left_bit = left_next;
            end
            always @(geometry_right_word[g]) begin
                right_next = geometry_right_word[g];
                #(bit_delay[22 + g]);
                if (geometry_right_word[g] !== right_next)
                    fail("a geometry bit changed twice within its routing delay");
                right_bit = right_next;
            end
            assign left_word_routed[g]  = left_bit;
            assign right_word_routed[g] = right_bit;
        end
    endgenerate

    wire [10:0] left_width, left_height, right_width, right_height;

    regs_sensor left_regs (
        .clk(left_clk), .rst_n(left_rst_n),
        .access(left_access), .write(left_write), .address(left_address), .wr_data(left_wr_data),
        .done(left_done), .rd_data(left_rd_data), .error(left_error),
        .geometry_request(geometry_left_request), .geometry_word(left_word_routed),
        .geometry_acknowledge(geometry_left_acknowledge),
        .cfg_frame_width(left_width), .cfg_frame_height(left_height),
        .lane_locked(4'b1111), .frame_lines(11'd0), .line_pixels(11'd0), .geometry_errors(16'd0));

    regs_sensor right_regs (
        .clk(right_clk), .rst_n(right_rst_n),
        .access(right_access), .write(right_write), .address(right_address), .wr_data(right_wr_data),
        .done(right_done), .rd_data(right_rd_data), .error(right_error),
        .geometry_request(geometry_right_request), .geometry_word(right_word_routed),
        .geometry_acknowledge(geometry_right_acknowledge),
        .cfg_frame_width(right_width), .cfg_frame_height(right_height),
        .lane_locked(4'b1111), .frame_lines(11'd0), .line_pixels(11'd0), .geometry_errors(16'd0));

    // Last CAPTURE_ENABLE value that the host saw accepted
    reg host_capture = 0;

    // Bridge truth kept by the bench
    // frame_truth: a view is between its frame sync and its end entry.
    // replay_truth: the bridge replays a pair that the core does not show yet.
    reg frame_truth  = 0;
    reg replay_truth = 0;

    // Record every geometry word that the SDRAM registers have held
    reg [21:0] held_words [0:1023];
    integer    held_count = 0;
    reg [21:0] held_last = 22'h3fffff;

    always @(posedge sdram_clk)
        if ({cfg_frame_height, cfg_frame_width} != held_last && held_count < 1024) begin
            held_last                = {cfg_frame_height, cfg_frame_width};
            held_words[held_count]   = held_last;
            held_count               = held_count + 1;
        end

    function held_before(input [21:0] word);
        integer index;
        begin
            held_before = 0;
            for (index = 0; index < held_count; index = index + 1)
                if (held_words[index] == word)
                    held_before = 1;
        end
    endfunction

    // Check that no sensor domain sees a torn geometry word
    reg [21:0] left_seen = {11'd1080, 11'd1920}, right_seen = {11'd1080, 11'd1920};
    integer    geometry_changes = 0;

    always @(posedge left_clk)
        if ({left_height, left_width} != left_seen) begin
            left_seen        = {left_height, left_width};
            geometry_changes = geometry_changes + 1;
            if (!held_before(left_seen) && left_seen != {11'd1080, 11'd1920})
                fail("left sensor domain took a torn geometry word");
        end

    always @(posedge right_clk)
        if ({right_height, right_width} != right_seen) begin
            right_seen       = {right_height, right_width};
            geometry_changes = geometry_changes + 1;
            if (!held_before(right_seen) && right_seen != {11'd1080, 11'd1920})
                fail("right sensor domain took a torn geometry word");
        end

    // Check that no setting changes under a frame or pair in flight
    reg [10:0] last_width = 11'd1920;
    reg [31:0] last_bias = 32'hffec1370;
    reg [21:0] last_geometry = {11'd1080, 11'd1920};
    reg [15:0] last_skew = 16'd7412;
    integer    core_changes = 0, sdram_changes = 0;

    always @(posedge core_clk)
        if (core_rst_n) begin
            if (cfg_width != last_width || cfg_clf_bias != last_bias || sod_wr_en || grid_left_wr_en ||
                grid_right_wr_en || weight_wr_en) begin
                core_changes = core_changes + 1;
                if (pair_in_flight || frame_truth || host_capture)
                    fail("core setting or table changed while capture ran or a pair was in flight");
            end
            last_width = cfg_width;
            last_bias  = cfg_clf_bias;
        end

    always @(posedge sdram_clk)
        if (sdram_rst_n) begin
            if ({cfg_frame_height, cfg_frame_width} != last_geometry || cfg_skew_limit != last_skew) begin
                sdram_changes = sdram_changes + 1;
                if (frame_truth || replay_truth || pair_in_flight || host_capture)
                    fail("SDRAM-domain setting changed while a frame or pair was in flight");
            end
            last_geometry = {cfg_frame_height, cfg_frame_width};
            last_skew     = cfg_skew_limit;
        end

    // Host side
    reg  [1:0]  status;
    reg  [31:0] data;
    integer     refused_seen = 0;

    function lockable(input [15:0] address);
        lockable = (address >= 16'h1001 && address <= 16'h1004) || (address >= 16'h2000 && address <= 16'h2010) ||
                   (address >= 16'h2100 && address < 16'h2140) || (address >= 16'h2400 && address < 16'h2640) ||
                   (address >= 16'h2800 && address < 16'h2a40) || (address >= 16'h3000 && address < 16'h3d20);
    endfunction

    task access(input write, input [15:0] address, input [31:0] value);
        integer cycles;
        begin
            @(posedge usb_clk);
            #(DRIVE);
            while (!usb_rst_n || !cmd_ready) begin
                @(posedge usb_clk);
                #(DRIVE);
            end
            cmd_valid   <= 1'b1;
            cmd_write   <= write;
            cmd_address <= address;
            cmd_data    <= value;
            @(posedge usb_clk);
            #(DRIVE);
            cmd_valid <= 1'b0;
            cycles = 0;
            while (!rsp_valid && cycles < TIMEOUT + 200) begin
                @(posedge usb_clk);
                #(DRIVE);
                cycles = cycles + 1;
            end
            if (!rsp_valid)
                fail("no response");
            status = rsp_status;
            data   = rsp_data;
            if (status == STATUS_REFUSED)
                refused_seen = refused_seen + 1;
            if (write && host_capture && lockable(address) && status != STATUS_REFUSED)
                fail("write after CAPTURE_ENABLE 1 was not refused");
            if (write && address == CAPTURE_ENABLE && status == STATUS_OK && core_rst_n &&
                capture_run_seen !== value[0])
                fail("CAPTURE_ENABLE answered before the core had taken the new value");
            if (write && address == CAPTURE_ENABLE && status == STATUS_OK)
                host_capture = value[0];
        end
    endtask


    // Write a setting and check the status against the host's view of capture
    task write_setting(input [15:0] address, input [31:0] value, input [1:0] expect_status);
        begin
            access(1, address, value);
            checks = checks + 1;
            if (status !== expect_status) begin
                $display("settings_lock_tb: write 0x%04h gave status %0d, expected %0d",
                         address, status, expect_status);
                fail("unexpected write status");
            end
        end
    endtask

    task expect_read(input [15:0] address, input [31:0] expect_data);
        begin
            access(0, address, 0);
            checks = checks + 1;
            if (status !== STATUS_OK || data !== expect_data) begin
                $display("settings_lock_tb: read 0x%04h gave status %0d data %08h, expected 0 and %08h",
                         address, status, data, expect_data);
                fail("unexpected read");
            end
        end
    endtask

    // Poll a write until it is accepted and return the USB clocks it took
    integer poll_clocks;

    task write_until_taken(input [15:0] address, input [31:0] value);
        realtime started;
        begin
            started = $realtime;
            status  = STATUS_REFUSED;
            while (status == STATUS_REFUSED && $realtime - started < 200000.0)
                access(1, address, value);
            poll_clocks = ($realtime - started) / (2.0 * usb_half);
            checks = checks + 1;
            if (status !== STATUS_OK)
                fail("write was never accepted after the stop");
        end
    endtask

    // Frame and pair drivers in their own domains
    task sdram_frame_sync;
        begin
            @(posedge sdram_clk);
            #(DRIVE);
            fsync <= 1'b1;
            frame_truth = 1;
            repeat (8) @(posedge sdram_clk);
            #(DRIVE);
            fsync <= 1'b0;
        end
    endtask

    task sdram_entry(input [13:0] entry);
        begin
            @(posedge sdram_clk);
            #(DRIVE);
            left_entry  <= entry;
            right_entry <= entry;
            left_valid  <= 1'b1;
            right_valid <= 1'b1;
            @(posedge sdram_clk);
            #(DRIVE);
            left_valid  <= 1'b0;
            right_valid <= 1'b0;
        end
    endtask

    // A pair in the core from its start to its release
    task core_pair(input integer length);
        begin
            @(posedge core_clk);
            #(DRIVE);
            pair_in_flight <= 1'b1;
            repeat (length) @(posedge core_clk);
            #(DRIVE);
            pair_in_flight <= 1'b0;
        end
    endtask

    // Capture a frame, and replay it as a pair when taken
    // The bridge presents a taken pair once line 0 is written, the core
    // shows it some clocks later, and the replay ends after the write.
    task frame(input taken, input integer first_delay, input integer length, input integer tail);
        begin
            sdram_frame_sync;
            repeat (first_delay) @(posedge sdram_clk);
            sdram_entry(14'h1000);
            replay_truth = taken;
            fork
                begin
                    repeat (length) @(posedge sdram_clk);
                    sdram_entry(14'h2000);
                    frame_truth = 0;
                end
                if (taken) begin
                    repeat (random_range(8, 30)) @(posedge sdram_clk);
                    @(posedge core_clk);
                    #(DRIVE);
                    pair_in_flight <= 1'b1;
                end
            join
            if (taken) begin
                repeat (tail) @(posedge core_clk);
                #(DRIVE);
                pair_in_flight <= 1'b0;
                replay_truth = 0;
            end
        end
    endtask

    task wait_unlocked;
        integer tries;
        begin
            tries = 0;
            data  = 3;
            while (data[1:0] != 2'b00 && tries < 2000) begin
                access(0, SETTINGS_LOCKED, 0);
                tries = tries + 1;
            end
            if (data[1:0] != 2'b00)
                fail("settings stayed locked");
        end
    endtask

    integer round, index, delay, length, core_writes_before;
    reg     round_done;
    reg [10:0] value;

    initial begin
        #1;
        raw_n = 5'b11111;
        repeat (80) @(posedge usb_clk);
        wait_unlocked;

        $display("settings_lock_tb: writes while stopped are taken");
        write_setting(WIDTH, 640, STATUS_OK);
        write_setting(CLF_BIAS, 32'h12345678, STATUS_OK);
        write_setting(SCALE_OF_D + 5, 7, STATUS_OK);
        write_setting(REMAP_LEFT + 3, 32'h0000abcd, STATUS_OK);
        write_setting(REMAP_RIGHT + 7, 32'h0000dcba, STATUS_OK);
        write_setting(WEIGHTS + 100, 12'h123, STATUS_OK);
        write_setting(FRAME_WIDTH, 640, STATUS_OK);
        write_setting(FRAME_HEIGHT, 160, STATUS_OK);
        write_setting(SKEW_LIMIT, 1000, STATUS_OK);
        write_setting(FSYNC_PERIOD, 20000, STATUS_OK);
        expect_read(WIDTH, 640);
        expect_read(FRAME_WIDTH, 640);
        expect_read(SETTINGS_REFUSED, 0);
        repeat (100) @(posedge usb_clk);
        expect_read(LEFT_GEOMETRY, {10'd0, 11'd160, 11'd640});
        expect_read(RIGHT_GEOMETRY, {10'd0, 11'd160, 11'd640});

        $display("settings_lock_tb: writes while capture runs are refused and counted");
        core_writes_before = core_changes;
        write_setting(CAPTURE_ENABLE, 1, STATUS_OK);
        write_setting(WIDTH, 320, STATUS_REFUSED);
        write_setting(CLF_THRESHOLD, 5, STATUS_REFUSED);
        write_setting(SCALE_OF_D + 6, 9, STATUS_REFUSED);
        write_setting(REMAP_LEFT + 4, 1, STATUS_REFUSED);
        write_setting(REMAP_RIGHT + 8, 2, STATUS_REFUSED);
        write_setting(WEIGHTS + 101, 3, STATUS_REFUSED);
        write_setting(FRAME_WIDTH, 320, STATUS_REFUSED);
        write_setting(FRAME_HEIGHT, 96, STATUS_REFUSED);
        write_setting(SKEW_LIMIT, 2000, STATUS_REFUSED);
        write_setting(FSYNC_PERIOD, 30000, STATUS_REFUSED);
        write_setting(SCRATCH, 32'h5a5a5a5a, STATUS_OK);
        write_setting(PAIRS_PROCESSED, 0, STATUS_OK);
        write_setting(CAPTURE_ENABLE, 1, STATUS_OK);
        expect_read(WIDTH, 640);
        expect_read(FRAME_WIDTH, 640);
        expect_read(SCALE_OF_D + 6, 4);
        expect_read(SCRATCH, 32'h5a5a5a5a);
        expect_read(CORE_LOCK_REASONS, 3);
        expect_read(SDRAM_LOCK_REASONS, 1);
        expect_read(SETTINGS_LOCKED, 3);
        expect_read(SETTINGS_REFUSED, refused_seen);
        checks = checks + 1;
        if (refused_seen != 10 || core_changes != core_writes_before)
            fail("refused writes were not exactly the ten locked ones");

        $display("settings_lock_tb: stop with a frame and a pair in flight");
        fork
            frame(1, 200, 600, 300);
            begin
                repeat (30) @(posedge usb_clk);
                write_setting(CAPTURE_ENABLE, 0, STATUS_OK);
                write_setting(WIDTH, 321, STATUS_REFUSED);
                write_setting(FRAME_WIDTH, 321, STATUS_REFUSED);
            end
        join
        write_until_taken(WIDTH, 322);
        write_until_taken(FRAME_WIDTH, 322);
        expect_read(WIDTH, 322);

        $display("settings_lock_tb: a waiting pair presented after the release holds the geometry");
        for (round = 0; round < 12; round = round + 1) begin
            round_done = 0;
            fork
                begin
                    core_pair(random_range(20, 200));
                    repeat (random_range(2, 30)) @(posedge sdram_clk);
                    #(DRIVE);
                    replay_truth = 1;
                    repeat (random_range(8, 20)) @(posedge sdram_clk);
                    core_pair(random_range(20, 100));
                    replay_truth = 0;
                    round_done = 1;
                end
                begin
                    index = 0;
                    while (!round_done) begin
                        access(1, FRAME_WIDTH, 330 + 2 * round + index[0]);
                        index = index + 1;
                    end
                end
            join
        end

        $display("settings_lock_tb: the race at the moment capture stops, 100 rounds");
        for (round = 0; round < 100; round = round + 1) begin
            write_setting(CAPTURE_ENABLE, 1, STATUS_OK);
            delay  = random_range(0, 3000);
            length = random_range(50, 2000);
            fork
                frame(random_range(0, 1), random_range(20, 400), length, random_range(10, 800));
                begin
                    repeat (delay / 8) @(posedge usb_clk);
                    write_setting(CAPTURE_ENABLE, 0, STATUS_OK);
                    value = 11'd400 + round;
                    for (index = 0; index < 8; index = index + 1) begin
                        access(1, random_range(0, 1) ? WIDTH : FRAME_WIDTH, value);
                        access(1, random_range(0, 1) ? FRAME_HEIGHT : (SCALE_OF_D + round % 64), value);
                    end
                end
            join
        end
        wait_unlocked;

        $display("settings_lock_tb: CAPTURE_ENABLE 1 followed at once by a core write, 150 rounds");
        for (round = 0; round < 150; round = round + 1) begin
            write_setting(CAPTURE_ENABLE, 0, STATUS_OK);
            repeat (random_range(0, 3)) @(posedge usb_clk);
            write_setting(CAPTURE_ENABLE, 1, STATUS_OK);
            write_setting(CLF_BIAS, round, STATUS_REFUSED);
        end
        write_setting(CAPTURE_ENABLE, 0, STATUS_OK);
        wait_unlocked;

        $display("settings_lock_tb: CAPTURE_ENABLE while the core is in reset");
        raw_n[DOMAIN_CORE] = 1'b0;
        repeat (20) @(posedge usb_clk);
        write_setting(CAPTURE_ENABLE, 1, STATUS_OK);
        write_setting(FRAME_WIDTH, 500, STATUS_REFUSED);
        write_setting(CAPTURE_ENABLE, 0, STATUS_OK);
        write_setting(FRAME_WIDTH, 500, STATUS_REFUSED);
        raw_n[DOMAIN_CORE] = 1'b1;
        repeat (100) @(posedge usb_clk);
        wait_unlocked;
        write_setting(FRAME_WIDTH, 500, STATUS_OK);

        $display("settings_lock_tb: geometry after resets of a sensor and of the SDRAM domain");
        raw_n[DOMAIN_LEFT] = 1'b0;
        repeat (10) @(posedge usb_clk);
        raw_n[DOMAIN_LEFT] = 1'b1;
        repeat (200) @(posedge usb_clk);
        access(0, FRAME_HEIGHT, 0);
        expect_read(LEFT_GEOMETRY, {10'd0, data[10:0], 11'd500});
        raw_n[DOMAIN_SDRAM] = 1'b0;
        repeat (10) @(posedge usb_clk);
        raw_n[DOMAIN_SDRAM] = 1'b1;
        repeat (200) @(posedge usb_clk);
        expect_read(LEFT_GEOMETRY, {10'd0, 11'd1080, 11'd1920});
        expect_read(RIGHT_GEOMETRY, {10'd0, 11'd1080, 11'd1920});

        $display("settings_lock_tb: geometry words under random writes, 250 writes");
        wait_unlocked;
        for (round = 0; round < 250; round = round + 1) begin
            access(1, random_range(0, 1) ? FRAME_WIDTH : FRAME_HEIGHT, {$random(seed)} & 32'h7ff);
            repeat (random_range(0, 12)) @(posedge usb_clk);
        end

        $display("settings_lock_tb: the count of refused writes");
        expect_read(SETTINGS_REFUSED, refused_seen);

        $display("settings_lock_tb: %0d checks, %0d refused writes, %0d core and %0d SDRAM setting changes, %0d geometry words",
                 checks, refused_seen, core_changes, sdram_changes, geometry_changes);
        if (errors == 0)
            $display("PASS settings_lock_tb");
        else
            $display("FAIL settings_lock_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #50_000_000;
        $display("FAIL settings_lock_tb: time limit");
        $finish;
    end

endmodule
