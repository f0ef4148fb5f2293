// SDR SDRAM model, 32 bits, 4 x 8192 x 512

`timescale 1ns/1ps

module sdram_model #(
    parameter      PREFIX           = "sdram",
    parameter real T_RCD            = 15.0,
    parameter real T_RP             = 15.0,
    parameter real T_RAS            = 42.0,
    parameter real T_RAS_MAX        = 120000.0,
    parameter real T_RC             = 60.0,
    parameter real T_RRD            = 15.0,
    parameter real T_RFC            = 66.0,
    parameter      T_WR_CLOCKS      = 2,
    parameter      T_MRD_CLOCKS     = 2,
    parameter      CAS_LATENCY      = 3,
    parameter real T_REFI           = 64.0e6 / 8192.0,
    parameter      REFRESH_POSTPONE = 8,
    parameter real T_IS             = 1.5,
    parameter real T_IH             = 0.8,
    parameter real T_AC             = 5.4,
    parameter real T_OH             = 3.0,
    parameter real POWERUP_NS       = 100000.0
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] addr,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq,
    output integer     errors,
    output integer     unwritten_reads,
    output integer     data_cycles,
    output integer     clock_cycles
);

    localparam real EPSILON = 0.001;

    localparam BURST_NONE  = 0;
    localparam BURST_READ  = 1;
    localparam BURST_WRITE = 2;

    // Storage: bits [35:32] mark written bytes
    bit [35:0] store [int unsigned];

    function automatic integer store_has(input int unsigned index);
        store_has = store.exists(index);
    endfunction

    function automatic reg [35:0] store_get(input int unsigned index);
        store_get = store.exists(index) ? store[index] : 36'h0;
    endfunction

    function automatic void store_put(input int unsigned index, input reg [35:0] value);
        store[index] = value;
    endfunction

    function automatic void store_clear;
        store.delete();
    endfunction

    // Settings from plusargs
    real    powerup_ns;
    integer io_timing_check, unwritten_fatal, report_limit;
    string  first_error;

    // Mode register
    integer mode_set, burst_length, cas_latency, single_write;

    // Bank state
    integer    bank_active  [0:3];
    integer    bank_row     [0:3];
    real       act_time     [0:3];
    real       pre_time     [0:3];
    integer    last_write_cycle [0:3];
    integer    auto_pre_pending [0:3];
    integer    auto_pre_cycle   [0:3];
    real       last_act_any;
    real       last_ref;
    integer    last_mrs_cycle;
    integer    cycle;

    // Initialization and refresh
    integer init_done, init_pre_seen, init_refreshes, lapsed, mode_after_pre;
    integer refreshes;
    real    refresh_start;

    // Burst in progress
    integer burst_kind, burst_bank, burst_row, burst_start, burst_index, burst_len, burst_auto_pre;

    // Read output pipeline
    reg [31:0] pipe_data  [0:7];
    reg        pipe_valid [0:7];
    reg [3:0]  dqm_history [0:3];

    reg [31:0] dq_out;
    reg [3:0]  dq_drive;
    real       last_input_change;
    real       last_dq_change;
    integer    write_edge;
    real       last_edge;

    assign dq[7:0]   = dq_drive[0] ? dq_out[7:0]   : 8'bz;
    assign dq[15:8]  = dq_drive[1] ? dq_out[15:8]  : 8'bz;
    assign dq[23:16] = dq_drive[2] ? dq_out[23:16] : 8'bz;
    assign dq[31:24] = dq_drive[3] ? dq_out[31:24] : 8'bz;

    function automatic void error(input string check, input string text);
        errors = errors + 1;
        if (errors == 1)
            first_error = check;
        if (errors <= report_limit)
            $display("%s: ERROR %s at %0.1f ns: %s", PREFIX, check, $realtime, text);
    endfunction

    function automatic int unsigned key(input integer bank, input integer row, input integer column);
        key = (bank << 22) | (row << 9) | column;
    endfunction

    function automatic integer burst_column(input integer start, input integer index, input integer length);
        if (length >= 512)
            burst_column = (start + index) % 512;
        else
            burst_column = (start & ~(length - 1)) | ((start + index) & (length - 1));
    endfunction

    task automatic write_word(input integer bank, input integer row, input integer column,
                              input reg [31:0] data, input reg [3:0] mask);
        bit [35:0] entry;
        integer    lane;
        int unsigned index;
        index = key(bank, row, column);
        entry = store_get(index);
        for (lane = 0; lane < 4; lane = lane + 1)
            if (!mask[lane]) begin
                entry[8 * lane +: 8] = data[8 * lane +: 8];
                entry[32 + lane] = 1'b1;
            end
        store_put(index, entry);
    endtask

    function automatic reg [31:0] read_word(input integer bank, input integer row, input integer column);
        int unsigned index;
        index = key(bank, row, column);
        if (!store_has(index) || store_get(index) >> 32 != 36'hF) begin
            unwritten_reads = unwritten_reads + 1;
            if (unwritten_fatal != 0)
                error("unwritten", $sformatf("read of never-written bank %0d row %0d column %0d", bank, row, column));
            else if (unwritten_reads <= report_limit)
                $display("%s: read of never-written bank %0d row %0d column %0d at %0.1f ns",
                         PREFIX, bank, row, column, $realtime);
        end
        read_word = store_has(index) ? store_get(index) : 32'h0BAD0BAD;
    endfunction

    // Start the precharge of a bank
    task automatic precharge(input integer bank, input real now, input string why);
        if (bank_active[bank] != 0) begin
            if (now - act_time[bank] < T_RAS - EPSILON)
                error("tRAS", $sformatf("%s of bank %0d %0.2f ns after activate", why, bank, now - act_time[bank]));
            if (lapsed == 0 && now - act_time[bank] > T_RAS_MAX)
                error("tRAS", $sformatf("bank %0d open for %0.0f ns", bank, now - act_time[bank]));
            if (cycle - last_write_cycle[bank] < T_WR_CLOCKS)
                error("tWR", $sformatf("%s of bank %0d %0d clocks after write data", why, bank,
                                       cycle - last_write_cycle[bank]));
        end
        bank_active[bank]      = 0;
        pre_time[bank]         = now;
        auto_pre_pending[bank] = 0;
    endtask

    // Stop the burst in progress before this clock's access
    task automatic stop_burst(input string why);
        if (burst_kind != BURST_NONE && burst_auto_pre != 0)
            error("command", $sformatf("%s interrupts a burst with auto precharge", why));
        burst_kind = BURST_NONE;
    endtask

    task automatic check_bank_ready(input integer bank, input real now, input string what);
        if (now - pre_time[bank] < T_RP - EPSILON)
            error("tRP", $sformatf("%s to bank %0d %0.2f ns after precharge", what, bank, now - pre_time[bank]));
    endtask

    task automatic check_common(input real now, input string what);
        if (now - last_ref < T_RFC - EPSILON)
            error("tRFC", $sformatf("%s %0.2f ns after refresh", what, now - last_ref));
        if (cycle - last_mrs_cycle < T_MRD_CLOCKS)
            error("tMRD", $sformatf("%s %0d clocks after mode register set", what, cycle - last_mrs_cycle));
    endtask

    task automatic command_activate(input integer bank, input integer row, input real now);
        if (init_done == 0)
            error("init", "activate before the initialization sequence completed");
        if (lapsed != 0)
            error("refresh", "activate after the refresh interval lapsed, before a new initialization");
        check_common(now, "activate");
        if (bank_active[bank] != 0)
            error("state", $sformatf("activate to active bank %0d", bank));
        check_bank_ready(bank, now, "activate");
        if (now - act_time[bank] < T_RC - EPSILON)
            error("tRC", $sformatf("activate to bank %0d %0.2f ns after the last", bank, now - act_time[bank]));
        if (now - last_act_any < T_RRD - EPSILON)
            error("tRRD", $sformatf("activate to bank %0d %0.2f ns after another", bank, now - last_act_any));
        bank_active[bank] = 1;
        bank_row[bank]    = row;
        act_time[bank]    = now;
        last_act_any      = now;
    endtask

    task automatic command_access(input integer kind, input integer bank, input integer column,
                                  input integer auto_pre, input real now);
        string what;
        what = kind == BURST_READ ? "read" : "write";
        check_common(now, what);
        if (mode_set == 0)
            error("init", {what, " before the mode register was set"});
        if (bank_active[bank] == 0) begin
            error("state", $sformatf("%s to idle bank %0d", what, bank));
        end else if (now - act_time[bank] < T_RCD - EPSILON)
            error("tRCD", $sformatf("%s to bank %0d %0.2f ns after activate", what, bank, now - act_time[bank]));
        stop_burst(what);
        burst_kind     = kind;
        burst_bank     = bank;
        burst_row      = bank_row[bank];
        burst_start    = column;
        burst_index    = 0;
        burst_len      = (kind == BURST_WRITE && single_write != 0) ? 1 : burst_length;
        burst_auto_pre = auto_pre;
    endtask

    task automatic command_precharge(input integer all_banks, input integer bank, input real now);
        integer index;
        check_common(now, "precharge");
        if (burst_kind != BURST_NONE && (all_banks != 0 || burst_bank == bank))
            stop_burst("precharge");
        for (index = 0; index < 4; index = index + 1)
            if (all_banks != 0 || index == bank)
                precharge(index, now, "precharge");
        if (all_banks != 0 && init_done == 0 && now >= powerup_ns)
            init_pre_seen = 1;
    endtask

    task automatic command_refresh(input real now);
        integer index, due;
        check_common(now, "refresh");
        for (index = 0; index < 4; index = index + 1) begin
            if (bank_active[index] != 0)
                error("state", $sformatf("refresh with bank %0d active", index));
            check_bank_ready(index, now, "refresh");
        end
        last_ref = now;
        if (init_done == 0 || lapsed != 0) begin
            init_refreshes = init_refreshes + 1;
        end else begin
            // Credit at most the allowed number of refreshes ahead of time
            due = $rtoi((now - refresh_start) / T_REFI);
            refreshes = refreshes + 1;
            if (refreshes > due + REFRESH_POSTPONE)
                refreshes = due + REFRESH_POSTPONE;
        end
    endtask

    task automatic command_mode(input reg [12:0] value, input real now);
        integer index;
        check_common(now, "mode register set");
        for (index = 0; index < 4; index = index + 1) begin
            if (bank_active[index] != 0)
                error("state", $sformatf("mode register set with bank %0d active", index));
            check_bank_ready(index, now, "mode register set");
        end
        case (value[2:0])
            3'd0: burst_length = 1;
            3'd1: burst_length = 2;
            3'd2: burst_length = 4;
            3'd3: burst_length = 8;
            3'd7: burst_length = 512;
            default: begin
                error("mode", $sformatf("reserved burst length code %0d", value[2:0]));
                burst_length = 1;
            end
        endcase
        cas_latency  = value[6:4];
        single_write = value[9];
        if (value[3] && burst_length == 512)
            error("mode", "full-page burst with interleaved order");
        if (value[3])
            error("mode", "interleaved bursts are not modelled");
        if (value[8:7] != 2'b00)
            error("mode", $sformatf("operating mode %0d", value[8:7]));
        if (cas_latency != CAS_LATENCY)
            error("CL", $sformatf("CAS latency set to %0d, the part runs at %0d", cas_latency, CAS_LATENCY));
        mode_set       = 1;
        last_mrs_cycle = cycle;
        if ((init_done == 0 && init_pre_seen != 0) || lapsed != 0)
            mode_after_pre = 1;
    endtask

    // Track input changes for setup and hold
    initial forever begin
        @(cs_n or ras_n or cas_n or we_n or ba or addr or dqm or cke);
        if (io_timing_check != 0 && $realtime - last_edge < T_IH - EPSILON && cycle > 0)
            error("hold", $sformatf("command input changed %0.3f ns after the clock edge", $realtime - last_edge));
        last_input_change = $realtime;
    end

    initial forever begin
        @(dq);
        if (io_timing_check != 0 && write_edge != 0 && dq_drive == 4'b0000 && $realtime - last_edge < T_IH - EPSILON)
            error("hold", $sformatf("write data changed %0.3f ns after the clock edge", $realtime - last_edge));
        last_dq_change = $realtime;
    end

    // Drive read data after tAC and hold it for tOH
    integer drive_next;
    reg [31:0] drive_word;
    reg [3:0]  drive_lanes;
    event      drive_change;
    initial forever begin
        @(drive_change);
        #(T_OH);
        if (dq_drive != 4'b0000)
            dq_out = 32'hxxxxxxxx;
        if (drive_next == 0)
            dq_drive = 4'b0000;
        #(T_AC - T_OH);
        if (drive_next != 0) begin
            dq_out   = drive_word;
            dq_drive = drive_lanes;
        end
    end

    // Initial state
    initial begin : setup
        integer index;
        errors          = 0;
        unwritten_reads = 0;
        data_cycles     = 0;
        clock_cycles    = 0;
        first_error     = "";
        if (!$value$plusargs({PREFIX, "_powerup_ns=%f"}, powerup_ns))
            powerup_ns = POWERUP_NS;
        io_timing_check = $test$plusargs({PREFIX, "_no_io_timing"}) ? 0 : 1;
        unwritten_fatal = $test$plusargs({PREFIX, "_unwritten_fatal"}) ? 1 : 0;
        if (!$value$plusargs({PREFIX, "_report_limit=%d"}, report_limit))
            report_limit = 20;
        mode_set       = 0;
        mode_after_pre = 0;
        burst_length   = 1;
        cas_latency    = CAS_LATENCY;
        single_write   = 0;
        for (index = 0; index < 4; index = index + 1) begin
            bank_active[index]      = 0;
            bank_row[index]         = 0;
            act_time[index]         = -1.0e9;
            pre_time[index]         = -1.0e9;
            last_write_cycle[index] = -1000;
            auto_pre_pending[index] = 0;
            dqm_history[index]      = 4'h0;
        end
        for (index = 0; index < 8; index = index + 1)
            pipe_valid[index] = 1'b0;
        last_act_any      = -1.0e9;
        last_ref          = -1.0e9;
        last_mrs_cycle    = -1000;
        cycle             = 0;
        init_done         = 0;
        init_pre_seen     = 0;
        init_refreshes    = 0;
        lapsed            = 0;
        refreshes         = 0;
        refresh_start     = 0.0;
        burst_kind        = BURST_NONE;
        dq_out            = 32'h0;
        dq_drive          = 4'b0000;
        drive_next        = 0;
        drive_word        = 32'h0;
        drive_lanes       = 4'b0000;
        last_input_change = -1.0e9;
        last_dq_change    = -1.0e9;
        write_edge        = 0;
        last_edge         = -1.0e9;
    end

    // Clock edge
    always @(posedge clk) begin : edge_process
        real    now;
        integer bank, column, index, due, lane, command_valid;
        reg [2:0]  command;
        reg [31:0] word;

        now = $realtime;
        cycle = cycle + 1;
        clock_cycles = clock_cycles + 1;

        // Check input setup
        if (io_timing_check != 0 && now - last_input_change < T_IS - EPSILON && cycle > 1)
            error("setup", $sformatf("command input changed %0.3f ns before the clock edge", now - last_input_change));
        last_edge = now;

        for (index = 3; index > 0; index = index - 1)
            dqm_history[index] = dqm_history[index - 1];
        dqm_history[0] = dqm;

        // Finish automatic precharges
        for (index = 0; index < 4; index = index + 1)
            if (auto_pre_pending[index] != 0 && cycle >= auto_pre_cycle[index])
                precharge(index, now, "auto precharge");

        // Check the refresh allowance
        if (init_done != 0 && lapsed == 0) begin
            due = $rtoi((now - refresh_start) / T_REFI);
            if (due - refreshes > REFRESH_POSTPONE) begin
                $display("%s: %0d refreshes overdue at %0.1f ns, contents dropped until the next initialization",
                         PREFIX, due - refreshes, $realtime);
                lapsed         = 1;
                init_refreshes = 0;
                mode_after_pre = 0;
                store_clear();
            end
        end

        command_valid = (cke === 1'b1) && (cs_n === 1'b0);
        command = {ras_n, cas_n, we_n};
        if (cke !== 1'b1 && burst_kind != BURST_NONE)
            error("command", "clock enable low during a burst");

        // Decode
        if (command_valid && command != 3'b111) begin
            if (now < powerup_ns - EPSILON)
                error("init", $sformatf("command %b during the power-up wait", command));
            bank = ba;
            column = addr[8:0];
            case (command)
                3'b011: begin
                    command_activate(bank, addr, now);
                end
                3'b101: begin
                    command_access(BURST_READ, bank, column, addr[10], now);
                end
                3'b100: begin
                    command_access(BURST_WRITE, bank, column, addr[10], now);
                end
                3'b110: begin
                    check_common(now, "burst terminate");
                    stop_burst("burst terminate");
                end
                3'b010: begin
                    command_precharge(addr[10], bank, now);
                end
                3'b001: begin
                    command_refresh(now);
                end
                default: begin
                    command_mode(addr, now);
                end
            endcase

            // Complete the initialization sequence
            if ((init_done == 0 || lapsed != 0) && init_refreshes >= 2 && mode_after_pre != 0 &&
                (init_pre_seen != 0 || lapsed != 0)) begin
                init_done     = 1;
                lapsed        = 0;
                refreshes     = 0;
                refresh_start = now;
                $display("%s: initialized at %0.1f ns, burst length %0d, CAS latency %0d",
                         PREFIX, $realtime, burst_length, cas_latency);
            end
        end

        // Move data of the burst in progress
        write_edge = 0;
        pipe_valid[(cycle + cas_latency) % 8] = 1'b0;
        if (burst_kind != BURST_NONE) begin
            column = burst_column(burst_start, burst_index, burst_len);
            if (burst_kind == BURST_WRITE) begin
                write_edge = 1;
                if (io_timing_check != 0 && now - last_dq_change < T_IS - EPSILON)
                    error("setup", $sformatf("write data changed %0.3f ns before the clock edge", now - last_dq_change));
                if (dq_drive != 4'b0000)
                    error("contention", "write data while the model drives read data");
                if (dqm != 4'hF) begin
                    write_word(burst_bank, burst_row, column, dq, dqm);
                    last_write_cycle[burst_bank] = cycle;
                end
            end else begin
                word = read_word(burst_bank, burst_row, column);
                pipe_data[(cycle + cas_latency) % 8]  = word;
                pipe_valid[(cycle + cas_latency) % 8] = 1'b1;
            end
            data_cycles = data_cycles + 1;
            burst_index = burst_index + 1;
            if (burst_index == burst_len) begin
                if (burst_auto_pre != 0) begin
                    auto_pre_pending[burst_bank] = 1;
                    auto_pre_cycle[burst_bank]   = burst_kind == BURST_WRITE ? cycle + T_WR_CLOCKS : cycle + 1;
                end
                burst_kind = BURST_NONE;
            end
        end

        // Present the next read word, masked by DQM of one clock ago
        drive_next  = pipe_valid[(cycle + 1) % 8] ? 1 : 0;
        drive_word  = pipe_data[(cycle + 1) % 8];
        drive_lanes = ~dqm_history[1];
        for (lane = 0; lane < 4; lane = lane + 1)
            if (drive_next != 0 && drive_lanes[lane] == 1'b0)
                drive_word[8 * lane +: 8] = 8'h00;
        if (drive_lanes == 4'b0000)
            drive_next = 0;

        // Wake the driver only when the bus changes, to keep idle clocks cheap
        if (drive_next != 0 || dq_drive != 4'b0000)
            -> drive_change;
    end

    // Summary
    task report;
        string first;
        first = "";
        if (errors != 0)
            first = {" (first: ", first_error, ")"};
        $display("%s: %0d errors%s, %0d reads of never-written words, %0d of %0d clocks carried data",
                 PREFIX, errors, first, unwritten_reads, data_cycles, clock_cycles);
    endtask

endmodule
