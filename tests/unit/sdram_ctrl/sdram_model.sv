// Behavioral SDR SDRAM with timing checks

`timescale 1ns / 1ps

module sdram_model #(
    parameter real T_AC       = 5.4,
    parameter real T_OH       = 2.5,
    parameter real T_IS       = 1.5,
    parameter real T_IH       = 0.8,
    parameter integer POWER_UP_CLOCKS = 12500,
    parameter integer T_RCD   = 2,
    parameter integer T_RP    = 2,
    parameter integer T_RAS   = 6,
    parameter integer T_RC    = 8,
    parameter integer T_WR    = 2,
    parameter integer T_RRD   = 2,
    parameter integer T_RFC   = 9,
    parameter integer T_MRD   = 2,
    parameter integer REFRESH_CLOCKS = 975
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
    input  wire [31:0] dq_in,
    output reg  [31:0] dq_out,
    output reg         dq_drive
);

    logic [31:0] memory [int unsigned];

    // Data outside its valid window, a value that no test writes
    localparam [31:0] INVALID = 32'hBAD0_BAD0;

    integer errors;
    integer cycle;
    integer data_words;
    integer refreshes;
    integer first_refresh_check;
    integer ready_cycle;
    bit     mode_set;
    integer init_refreshes;
    bit     precharged_after_power_up;

    // Bank state
    bit     bank_open [4];
    integer bank_row [4];
    integer bank_activated [4];
    integer bank_ready [4];
    integer bank_precharge_at [4];
    integer last_activate;
    integer last_read_start;
    integer refresh_done_at;
    integer mode_done_at;

    // Refresh allowance counted from the first mode register set, through
    // every later initialization
    integer first_ready_cycle;
    integer refresh_credit;
    integer overdue_reported;
    bit     cke_was_high;
    integer masked_words;

    // Set by a testbench while it holds the controller in reset
    bit     masking_allowed = 0;

    // Burst state
    bit     burst_write;
    bit     burst_active;
    integer burst_start;
    integer burst_bank;
    integer burst_row;
    integer burst_col;
    bit     burst_auto_precharge;

    initial begin
        errors = 0;
        cycle = 0;
        data_words = 0;
        refreshes = 0;
        mode_set = 0;
        init_refreshes = 0;
        precharged_after_power_up = 0;
        last_activate = -100;
        refresh_done_at = -100;
        mode_done_at = -100;
        burst_active = 0;
        ready_cycle = -1;
        first_ready_cycle = -1;
        refresh_credit = 0;
        overdue_reported = 0;
        cke_was_high = 0;
        masked_words = 0;
        dq_drive = 1'b0;
        dq_out = INVALID;
        for (int b = 0; b < 4; b++) begin
            bank_open[b] = 0;
            bank_activated[b] = -100;
            bank_ready[b] = 0;
            bank_precharge_at[b] = -1;
        end
    end

    task automatic violation(input string message);
        errors++;
        if (errors <= 20)
            $display("SDRAM ERROR at %0.1f ns (clock %0d): %s", $realtime, cycle, message);
    endtask

    // Input setup and hold
    realtime last_edge;
    realtime last_input_change;
    initial begin
        last_edge = -100.0;
        last_input_change = -100.0;
    end

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or addr or dqm) begin
        last_input_change = $realtime;
        if ($realtime - last_edge < T_IH && $realtime > 0.0)
            violation($sformatf("command hold %0.2f ns", $realtime - last_edge));
    end

    function automatic int unsigned word_address(input integer bank, input integer row, input integer col);
        // Word index of the byte address, bank in A[11:10], column in {A[12], A[9:2]}
        return (row << 11) | (((col >> 8) & 1) << 10) | (bank << 8) | (col & 255);
    endfunction

    // Store a write word, byte lanes under DQM left as they were
    task automatic store_word(input int unsigned where);
        logic [31:0] value;
        if (dqm != 4'b0000 && !masking_allowed)
            violation("write data masked");
        if (dqm != 4'b0000 && dqm != 4'b1111)
            violation($sformatf("partial write mask %b", dqm));
        if (dqm == 4'b1111) begin
            masked_words++;
            return;
        end
        value = memory.exists(where) ? memory[where] : 32'h0;
        for (int lane = 0; lane < 4; lane++)
            if (!dqm[lane])
                value[8 * lane +: 8] = dq_in[8 * lane +: 8];
        memory[where] = value;
        data_words++;
    endtask

    // Count down auto precharge
    task automatic start_precharge(input integer bank, input integer at);
        if (at - bank_activated[bank] < T_RAS)
            violation($sformatf("precharge of bank %0d before tRAS", bank));
        bank_precharge_at[bank] = at;
        bank_ready[bank] = at + T_RP;
    endtask

    always @(posedge clk) begin
        cycle++;
        last_edge = $realtime;

        if (cke && !cs_n && $realtime - last_input_change < T_IS && cycle > 2)
            violation($sformatf("command setup %0.2f ns", $realtime - last_input_change));

        // Close banks whose auto precharge has started
        for (int b = 0; b < 4; b++)
            if (bank_precharge_at[b] >= 0 && cycle >= bank_precharge_at[b]) begin
                bank_open[b] = 0;
                bank_precharge_at[b] = -1;
            end

        // Write data of a running burst
        if (cke_was_high && cke !== 1'b1)
            violation("clock enable low");
        if (cke === 1'b1)
            cke_was_high = 1;

        if (burst_active && burst_write && cycle < burst_start + 8)
            store_word(word_address(burst_bank, burst_row, (burst_col & ~7) | ((burst_col + cycle - burst_start) & 7)));
        if (burst_active && cycle == burst_start + 7 && burst_auto_precharge && burst_write)
            start_precharge(burst_bank, cycle + 1 + T_WR);

        // Command decode
        if (cke && !cs_n) begin
            case ({ras_n, cas_n, we_n})
                3'b011: begin
                    if (!mode_set)
                        violation("activate before mode register");
                    else if (bank_open[ba])
                        violation($sformatf("activate of open bank %0d", ba));
                    else if (cycle < bank_ready[ba])
                        violation($sformatf("activate of bank %0d inside tRP", ba));
                    else if (cycle - bank_activated[ba] < T_RC)
                        violation($sformatf("activate of bank %0d inside tRC", ba));
                    else if (cycle - last_activate < T_RRD)
                        violation("activate inside tRRD");
                    else if (cycle - refresh_done_at < T_RFC)
                        violation("activate inside tRFC");
                    else if (cycle - mode_done_at < T_MRD)
                        violation("activate inside tMRD");
                    bank_open[ba] = 1;
                    bank_row[ba] = addr;
                    bank_activated[ba] = cycle;
                    last_activate = cycle;
                end
                3'b101, 3'b100: begin
                    if (!bank_open[ba])
                        violation($sformatf("column command to closed bank %0d", ba));
                    else if (cycle - bank_activated[ba] < T_RCD)
                        violation($sformatf("column command to bank %0d inside tRCD", ba));
                    if (burst_active && cycle < burst_start + 8)
                        violation("burst interrupted");
                    if (burst_active && !burst_write && we_n == 1'b0 && cycle < burst_start + 8 + 4)
                        violation("write too soon after read data");
                    if ((addr[2:0]) != 3'd0)
                        violation("column not aligned to the burst");
                    burst_active = 1;
                    burst_write = (we_n == 1'b0);
                    burst_start = cycle;
                    burst_bank = ba;
                    burst_row = bank_row[ba];
                    burst_col = addr[8:0];
                    burst_auto_precharge = addr[10];
                    if (burst_write) begin
                        store_word(word_address(burst_bank, burst_row, burst_col));
                    end else begin
                        if (burst_auto_precharge)
                            start_precharge(ba, cycle + 8);
                        last_read_start = cycle;
                        for (int i = 0; i < 8; i++)
                            read_word(i);
                    end
                end
                3'b010: begin
                    if (addr[10]) begin
                        for (int b = 0; b < 4; b++)
                            if (bank_open[b])
                                start_precharge(b, cycle);
                        if (!mode_set && cycle >= POWER_UP_CLOCKS)
                            precharged_after_power_up = 1;
                        else if (!mode_set)
                            violation("precharge before the power-up wait");
                    end else if (bank_open[ba]) begin
                        start_precharge(ba, cycle);
                    end
                    for (int b = 0; b < 4; b++)
                        if (bank_precharge_at[b] == cycle) begin
                            bank_open[b] = 0;
                            bank_precharge_at[b] = -1;
                        end
                end
                3'b001: begin
                    for (int b = 0; b < 4; b++)
                        if (bank_open[b] || cycle < bank_ready[b])
                            violation($sformatf("refresh with bank %0d not idle", b));
                    if (cycle - refresh_done_at < T_RFC)
                        violation("refresh inside tRFC");
                    if (!precharged_after_power_up)
                        violation("refresh before the initial precharge");
                    refresh_done_at = cycle;
                    if (mode_set)
                        refreshes++;
                    else
                        init_refreshes++;
                    if (first_ready_cycle >= 0 &&
                        refresh_credit < (cycle - first_ready_cycle) / REFRESH_CLOCKS + 8)
                        refresh_credit++;
                end
                3'b000: begin
                    if (init_refreshes < 2)
                        violation("mode register set before two refreshes");
                    if (cycle - refresh_done_at < T_RFC)
                        violation("mode register set inside tRFC");
                    if (addr[2:0] != 3'b011 || addr[6:4] != 3'b011 || addr[3] || addr[9])
                        violation($sformatf("unexpected mode word %h", addr));
                    mode_set = 1;
                    mode_done_at = cycle;
                    ready_cycle = cycle;
                    if (first_ready_cycle < 0)
                        first_ready_cycle = cycle;
                end
                3'b110: violation("burst terminate not expected");
                default: ;
            endcase
        end

        if (burst_active && cycle >= burst_start + 8 && !(!burst_write && cycle < burst_start + 12))
            burst_active = 0;

        // Refresh rate, eight may be postponed
        if (mode_set && cycle - ready_cycle == (refreshes + 9) * REFRESH_CLOCKS)
            violation("refresh starved");
        if (first_ready_cycle >= 0 && overdue_reported == 0 &&
            (cycle - first_ready_cycle) / REFRESH_CLOCKS - refresh_credit > 8) begin
            violation("more than eight refreshes overdue since the first initialization");
            overdue_reported = 1;
        end
    end

    // Read data with output timing
    task automatic read_word(input integer index);
        fork
            begin
                int unsigned where;
                logic [31:0] value;
                integer started;
                started = burst_start;
                where = word_address(burst_bank, burst_row, (burst_col & ~7) | ((burst_col + index) & 7));
                value = memory.exists(where) ? memory[where] : 32'hDEAD_0000 | where[15:0];
                repeat (2 + index) @(posedge clk);
                #(T_AC);
                dq_drive = 1'b1;
                dq_out = value;
                data_words++;
                @(posedge clk);
                #(T_OH);
                dq_out = INVALID;
                if (index == 7 && last_read_start == started) begin
                    #(T_AC - T_OH);
                    if (last_read_start == started) begin
                        dq_drive = 1'b0;
                        dq_out = INVALID;
                    end
                end
            end
        join_none
    endtask

endmodule
