// Item tallies at the stores that a reset can flush

`define TALLY_MERGE dut.u_core.u_merge
`define TALLY_HELD  dut.u_core.u_trace
`define TALLY_STORE dut.u_bridge.trace

    integer tally_records_queued, tally_ends_queued, tally_pair_starts, tally_starts_without_bank;
    integer tally_held_taken, tally_held_sent;
    integer tally_core_queued, tally_core_taken, tally_bridge_events, tally_loss_entries, tally_read_back;

    initial begin
        tally_records_queued      = 0;
        tally_ends_queued         = 0;
        tally_pair_starts         = 0;
        tally_starts_without_bank = 0;
        tally_held_taken          = 0;
        tally_held_sent           = 0;
        tally_core_queued         = 0;
        tally_core_taken          = 0;
        tally_bridge_events       = 0;
        tally_loss_entries        = 0;
        tally_read_back           = 0;
    end

    // Count core-side transfers
    always @(posedge dut.clk_core) begin
        if (dut.u_record_fifo.wr_en && dut.u_record_fifo.wr_ready) begin
            tally_records_queued = tally_records_queued + 1;
            if (dut.u_record_fifo.wr_data[63:62] == 2'b10)
                tally_ends_queued = tally_ends_queued + 1;
        end
        if (`TALLY_MERGE.rst_n && `TALLY_MERGE.pair_start) begin
            tally_pair_starts = tally_pair_starts + 1;
            if (!`TALLY_MERGE.start_bank_free)
                tally_starts_without_bank = tally_starts_without_bank + 1;
        end
        // Count only from the board reset on, as the account does, because
        // the merge's take strobe is combinational and can read unknown
        // state before the first reset clock
        if (`TALLY_HELD.board_rst_n === 1'b1) begin
            tally_held_taken = tally_held_taken + `TALLY_HELD.taken;
            tally_held_sent  = tally_held_sent + `TALLY_HELD.trace_valid;
        end
        if (`TALLY_STORE.core_events.wr_en && `TALLY_STORE.core_events.wr_ready)
            tally_core_queued = tally_core_queued + 1;
    end

    // Count SDRAM-side transfers of the trace store
    always @(posedge `TALLY_STORE.clk) begin
        if (`TALLY_STORE.core_events.rd_en && `TALLY_STORE.core_events.rd_valid)
            tally_core_taken = tally_core_taken + 1;
        if (`TALLY_STORE.bridge_trace_valid && `TALLY_STORE.bridge_trace_ready)
            tally_bridge_events = tally_bridge_events + 1;
        if (`TALLY_STORE.take_lost)
            tally_loss_entries = tally_loss_entries + 1;
        if (`TALLY_STORE.usb_entries.wr_en && `TALLY_STORE.usb_entries.wr_ready)
            tally_read_back = tally_read_back + 1;
    end

    final begin
        $display("tb: tally records_queued %0d", tally_records_queued);
        $display("tb: tally ends_queued %0d", tally_ends_queued);
        $display("tb: tally pair_starts %0d", tally_pair_starts);
        $display("tb: tally starts_without_bank %0d", tally_starts_without_bank);
        $display("tb: tally held_taken %0d", tally_held_taken);
        $display("tb: tally held_sent %0d", tally_held_sent);
        $display("tb: tally core_queued %0d", tally_core_queued);
        $display("tb: tally core_taken %0d", tally_core_taken);
        $display("tb: tally bridge_events %0d", tally_bridge_events);
        $display("tb: tally loss_entries %0d", tally_loss_entries);
        $display("tb: tally read_back %0d", tally_read_back);
        $display("tb: tally records_received %0d", records_received);
        $display("tb: tally trace_received %0d", traces_received);
        $display("tb: tally cut_packets %0d", host.partial_packets);
    end
