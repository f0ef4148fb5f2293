// SDRAM-domain reset inside a burst

    localparam [3:0] PIN_NOP       = 4'b0111;
    localparam [3:0] PIN_ACTIVE    = 4'b0011;
    localparam [3:0] PIN_READ      = 4'b0101;
    localparam [3:0] PIN_WRITE     = 4'b0100;
    localparam [3:0] PIN_PRECHARGE = 4'b0010;
    localparam [3:0] PIN_REFRESH   = 4'b0001;
    localparam [3:0] PIN_MODE      = 4'b0000;

    localparam [15:0] BRIDGE_STATUS_ADDRESS = 16'h1008;

    string  hit_kind;
    integer hit_clock, hit_armed, hit_state, hit_failures, hit_init_wait;
    integer hit_forced_read, hit_reads_before, hit_reads_after;
    real    hit_at, hit_for;
    reg [3:0] hit_command;

    // Clock edges of the SDRAM domain, counted on the rising edge
    integer sdram_edge;
    integer hit_column_edge, hit_refresh_edge, hit_last_kind;
    integer hit_launch_edge, hit_release_edge, hit_precharge_edge, hit_mode_edge;
    integer hit_refreshes_seen;

    function automatic string pin_name(input reg [3:0] command);
        case (command)
            PIN_NOP:       pin_name = "NOP";
            PIN_ACTIVE:    pin_name = "ACTIVE";
            PIN_READ:      pin_name = "READ";
            PIN_WRITE:     pin_name = "WRITE";
            PIN_PRECHARGE: pin_name = "PRECHARGE";
            PIN_REFRESH:   pin_name = "AUTO REFRESH";
            PIN_MODE:      pin_name = "LOAD MODE REGISTER";
            default:       pin_name = $sformatf("command %b", command);
        endcase
    endfunction

    function automatic void hit_error(input string text);
        hit_failures = hit_failures + 1;
        probe_failures = probe_failures + 1;
        if (hit_failures <= 20)
            $display("tb: ERROR sdram reset probe at %0.1f ns: %s", $realtime, text);
    endfunction

    initial begin : hit_setup
        hit_armed          = 0;
        hit_state          = 0;
        hit_failures       = 0;
        hit_forced_read    = 0;
        hit_reads_before   = 0;
        hit_reads_after    = 0;
        sdram_edge         = 0;
        hit_column_edge    = -1000;
        hit_refresh_edge   = -1000;
        hit_last_kind      = 0;
        hit_launch_edge    = -1;
        hit_release_edge   = -1;
        hit_precharge_edge = -1;
        hit_mode_edge      = -1;
        hit_refreshes_seen = 0;
        if (!$value$plusargs("sdram_init_wait=%d", hit_init_wait))
            hit_init_wait = 12500;
        if ($value$plusargs("sdram_hit=%s", hit_kind)) begin
            if (!$value$plusargs("sdram_hit_clock=%d", hit_clock) ||
                !$value$plusargs("sdram_hit_at=%f", hit_at) ||
                !$value$plusargs("sdram_hit_for=%f", hit_for)) begin
                $display("tb: FATAL +sdram_hit needs +sdram_hit_clock, +sdram_hit_at and +sdram_hit_for");
                $fatal(1);
            end
            case (hit_kind)
                "read":    hit_command = PIN_READ;
                "write":   hit_command = PIN_WRITE;
                "refresh": hit_command = PIN_REFRESH;
                default: begin
                    $display("tb: FATAL +sdram_hit takes read, write or refresh, not %s", hit_kind);
                    $fatal(1);
                end
            endcase
            if (hit_clock < 2) begin
                $display("tb: FATAL +sdram_hit_clock must be 2 or more");
                $fatal(1);
            end
            hit_armed = 1;
            $display("tb: sdram reset armed at %0.1f ns for %s, clock %0d of the burst, held %0.1f ns",
                     hit_at, hit_kind, hit_clock, hit_for);
        end
    end

    always @(posedge dut.clk_sdram)
        sdram_edge <= sdram_edge + 1;

    // Force the soft reset a fixed number of clocks into the chosen command
    // The pins are read on the falling edge, where the I/O registers hold the
    // value launched at the rising edge before, so the edge count is exact.
    initial begin : hit_trigger
        integer command_edge;
        reg     soft_reset_before;
        #(1.0);
        if (hit_armed != 0) begin
            #(hit_at - $realtime);
            hit_state = 1;
            forever begin
                @(negedge dut.clk_sdram);
                if (sdram_cke === 1'b1 && {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === hit_command)
                    break;
            end
            command_edge = sdram_edge;

            // Assert one clock ahead of the edge that launches the reset values
            repeat (hit_clock - 1)
                @(posedge dut.clk_sdram);
            #(1.0);
            soft_reset_before = dut.sdram_soft_reset;
            force dut.sdram_soft_reset = 1'b1;
            hit_launch_edge = command_edge + hit_clock;
            hit_state = 2;
            $display("tb: sdram reset: dut.sdram_soft_reset forced high at %0.1f ns, %s launched at edge %0d, reset values from edge %0d",
                     $realtime, pin_name(hit_command), command_edge, hit_launch_edge);

            // Hold, then release
            // Force the old level first. Verilator can merge the net with the
            // register of regs_usb that drives it, and a released register
            // keeps its forced value until it is next assigned.
            #(hit_for);
            force dut.sdram_soft_reset = soft_reset_before;
            release dut.sdram_soft_reset;
            $display("tb: sdram reset: dut.sdram_soft_reset released at %0.1f ns", $realtime);
        end
    end

    // Read BRIDGE_STATUS on the local bus in the first clock after the reset
    initial begin : hit_first_read
        integer waited;
        #(1.0);
        if (hit_armed != 0) begin
            do
                @(posedge dut.rst_sdram_n);
            while (hit_state != 2);
            hit_release_edge = sdram_edge;
            hit_state = 3;
            force dut.sdram_access  = 1'b1;
            force dut.sdram_write   = 1'b0;
            force dut.sdram_address = BRIDGE_STATUS_ADDRESS;
            $display("tb: sdram reset: rst_sdram_n released at %0.1f ns (edge %0d), BRIDGE_STATUS read on the local bus",
                     $realtime, hit_release_edge);
            @(posedge dut.clk_sdram);
            #(1.0);
            force dut.sdram_access = 1'b0;
            waited = 0;
            while (dut.sdram_done !== 1'b1 && waited < 4) begin
                @(posedge dut.clk_sdram);
                #(1.0);
                waited = waited + 1;
            end
            if (dut.sdram_done !== 1'b1)
                hit_error("the read in the first clock after the reset got no answer");
            else if (dut.sdram_error !== 1'b0 || dut.sdram_rd_data[7] !== 1'b0)
                hit_error($sformatf("the read in the first clock after the reset answered %08h, error %b",
                                    dut.sdram_rd_data, dut.sdram_error));
            else begin
                hit_forced_read = 1;
                $display("tb: sdram reset: BRIDGE_STATUS read %08h in the first clock after the reset",
                         dut.sdram_rd_data);
            end
            release dut.sdram_access;
            release dut.sdram_write;
            release dut.sdram_address;
        end
    end

    // Check the pins through the reset and the initialization
    always @(negedge dut.clk_sdram) begin : hit_pins
        reg [3:0] command;
        integer   clock;
        command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
        if (hit_state == 1) begin
            if (command === PIN_READ || command === PIN_WRITE) begin
                hit_column_edge = sdram_edge;
                hit_last_kind = command;
            end
            if (command === PIN_REFRESH)
                hit_refresh_edge = sdram_edge;
        end
        if (hit_state >= 2 && hit_launch_edge >= 0 && sdram_edge == hit_launch_edge) begin
            if (hit_command == PIN_REFRESH) begin
                if (sdram_edge - hit_refresh_edge < 1 || sdram_edge - hit_refresh_edge > 8)
                    hit_error($sformatf("reset values launched %0d clocks after the refresh, outside tRFC",
                                        sdram_edge - hit_refresh_edge));
                else
                    $display("tb: sdram reset hits the refresh %0d clocks after its command", sdram_edge - hit_refresh_edge);
            end else begin
                if (hit_last_kind != hit_command || sdram_edge - hit_column_edge < 1 || sdram_edge - hit_column_edge > 7)
                    hit_error($sformatf("reset values launched %0d clocks after a %s, outside its burst",
                                        sdram_edge - hit_column_edge, pin_name(hit_last_kind)));
                else
                    $display("tb: sdram reset hits word %0d of a %s burst", sdram_edge - hit_column_edge,
                             pin_name(hit_last_kind));
            end
        end

        // Idle pins in reset and in the wait
        if (hit_state >= 2 && hit_launch_edge >= 0 && sdram_edge >= hit_launch_edge && hit_precharge_edge < 0) begin
            if (sdram_cke !== 1'b1 || (command !== PIN_NOP && !(hit_state == 3 && command === PIN_PRECHARGE)) ||
                (command === PIN_NOP && (sdram_ba !== 2'd0 || sdram_addr !== 13'd0)) ||
                sdram_dqm !== 4'hF || dut.sdram_dq_oe !== 1'b0)
                hit_error($sformatf("edge %0d: cke %b, %s, ba %0d, addr %h, dqm %b, dq_oe %b instead of idle pins",
                                    sdram_edge, sdram_cke, pin_name(command), sdram_ba, sdram_addr, sdram_dqm,
                                    dut.sdram_dq_oe));
        end

        // Initialization sequence, with edge 1 the first rising edge after the release
        if (hit_state == 3 && hit_release_edge >= 0) begin
            clock = sdram_edge - hit_release_edge;
            if (command !== PIN_NOP) begin
                if (hit_precharge_edge < 0) begin
                    if (command !== PIN_PRECHARGE || sdram_addr[10] !== 1'b1 || clock != hit_init_wait + 5)
                        hit_error($sformatf("edge %0d after the release: %s, A10 %b, expected PRECHARGE all at edge %0d",
                                            clock, pin_name(command), sdram_addr[10], hit_init_wait + 5));
                    hit_precharge_edge = clock;
                end else if (hit_refreshes_seen < 2) begin
                    if (command !== PIN_REFRESH || clock != hit_init_wait + 8 + 10 * hit_refreshes_seen)
                        hit_error($sformatf("edge %0d after the release: %s, expected AUTO REFRESH at edge %0d",
                                            clock, pin_name(command), hit_init_wait + 8 + 10 * hit_refreshes_seen));
                    hit_refreshes_seen = hit_refreshes_seen + 1;
                end else if (hit_mode_edge < 0) begin
                    if (command !== PIN_MODE || sdram_addr !== 13'h033 || sdram_ba !== 2'd0 ||
                        clock != hit_init_wait + 28)
                        hit_error($sformatf("edge %0d after the release: %s, address %h, expected LOAD MODE REGISTER 033 at edge %0d",
                                            clock, pin_name(command), sdram_addr, hit_init_wait + 28));
                    hit_mode_edge = clock;
                end
            end
            if (hit_precharge_edge >= 0 && hit_mode_edge < 0 && (sdram_dqm !== 4'hF || sdram_cke !== 1'b1))
                hit_error($sformatf("edge %0d after the release: dqm %b, cke %b before the mode register set",
                                    clock, sdram_dqm, sdram_cke));
            if (hit_mode_edge >= 0 && sdram_dqm !== 4'hF) begin
                if (clock != hit_init_wait + 29)
                    hit_error($sformatf("DQM low at edge %0d after the release, expected %0d", clock, hit_init_wait + 29));
                $display("tb: sdram reset: PRECHARGE at edge %0d, AUTO REFRESH at %0d and %0d, LOAD MODE REGISTER at %0d, DQM low at %0d",
                         hit_precharge_edge, hit_init_wait + 8, hit_init_wait + 18, hit_mode_edge, clock);
                hit_state = 4;
            end
        end
    end

    // Check every BRIDGE_STATUS answer against the initialization
    always @(negedge dut.clk_sdram) begin : hit_status
        integer clock;
        if (hit_state == 3 && dut.sdram_done === 1'b1 && dut.sdram_write === 1'b0 &&
            dut.sdram_address === BRIDGE_STATUS_ADDRESS && hit_release_edge >= 0) begin
            clock = sdram_edge - hit_release_edge;
            if (clock <= hit_init_wait + 28) begin
                if (dut.sdram_rd_data[7] !== 1'b0)
                    hit_error($sformatf("BRIDGE_STATUS %08h at edge %0d, before the mode register set", dut.sdram_rd_data, clock));
                else if (clock > 1)
                    hit_reads_before = hit_reads_before + 1;
            end
        end
        if (hit_state == 4 && dut.sdram_done === 1'b1 && dut.sdram_write === 1'b0 &&
            dut.sdram_address === BRIDGE_STATUS_ADDRESS) begin
            if (dut.sdram_rd_data[7] !== 1'b1)
                hit_error($sformatf("BRIDGE_STATUS %08h after the initialization", dut.sdram_rd_data));
            else
                hit_reads_after = hit_reads_after + 1;
        end
    end

    // Fail a reset that never happened or never recovered
    task sdram_reset_report;
        if (hit_armed != 0) begin
            if (hit_state != 4)
                hit_error($sformatf("the reset stopped in step %0d of 4 (1 armed, 2 forced, 3 released, 4 initialized)",
                                    hit_state));
            else if (hit_forced_read == 0 || hit_reads_before == 0 || hit_reads_after == 0)
                hit_error($sformatf("BRIDGE_STATUS reads: first clock %0d, host before the initialization %0d, after %0d",
                                    hit_forced_read, hit_reads_before, hit_reads_after));
            $display("tb: sdram reset %s: %0d errors, BRIDGE_STATUS read %0d times with bit 7 clear and %0d times set",
                     hit_failures == 0 ? "passed" : "failed", hit_failures, hit_reads_before + hit_forced_read,
                     hit_reads_after);
        end
    endtask
