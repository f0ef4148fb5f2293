// Trace writer and reader

module trace_store #(
    parameter FLUSH_IDLE = 131072
) (
    // core domain events
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        board_core_rst_n,
    input  wire        core_trace_valid,
    input  wire [3:0]  core_trace_type,
    input  wire [31:0] core_trace_payload,

    // SDRAM domain
    input  wire        clk,
    input  wire        rst_n,
    input  wire        board_rst_n,
    input  wire        bridge_trace_valid,
    input  wire [3:0]  bridge_trace_type,
    input  wire [31:0] bridge_trace_payload,
    output wire        bridge_trace_ready,
    input  wire        bridge_trace_lost,

    output reg         sdram_wr_req,
    output wire [15:0] sdram_wr_block,
    output wire [4:0]  sdram_wr_len,
    input  wire        sdram_wr_ack,
    input  wire        sdram_wr_pull,
    output wire [63:0] sdram_wr_pair,
    output wire        sdram_wr_high,

    output reg         sdram_rd_req,
    output wire [15:0] sdram_rd_block,
    output wire [4:0]  sdram_rd_len,
    input  wire        sdram_rd_ack,
    input  wire        sdram_rd_valid,
    input  wire [31:0] sdram_rd_word,

    output reg  [15:0] ring_blocks,
    output reg  [15:0] lost_count,

    // loss accounts, kept through the domain resets
    output reg  [31:0] core_queued,
    output reg  [31:0] core_taken,
    output reg  [31:0] store_unsent,
    output reg  [31:0] read_back,

    // USB domain read-back
    input  wire        clk_usb,
    input  wire        rst_usb_n,
    output wire [63:0] usb_entry,
    output wire        usb_entry_valid,
    input  wire        usb_entry_pop
);

    localparam [15:0] RING_FIRST  = 16'd30720;
    localparam [15:0] RING_LAST   = 16'd65535;
    localparam [15:0] RING_BLOCKS = 16'd34816;
    localparam [3:0]  TYPE_LOST   = 4'd9;

    // Core events with loss count

    // A full FIFO drops the event and counts it. The count goes in-band as
    // a lost-entries event as soon as there is room again.
    wire        core_fifo_ready;
    reg  [15:0] core_lost;
    wire        core_send_lost = core_lost != 16'd0 && !core_trace_valid;
    wire        core_push = core_fifo_ready && (core_trace_valid || core_send_lost);
    wire [35:0] core_event = core_trace_valid ? {core_trace_type, core_trace_payload}
                                              : {TYPE_LOST, 16'd0, core_lost};

    always @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n)
            core_lost <= 16'd0;
        else if (core_trace_valid && !core_fifo_ready)
            core_lost <= (core_lost == 16'hffff) ? core_lost : core_lost + 1'b1;
        else if (core_push && !core_trace_valid)
            core_lost <= 16'd0;

    wire [35:0] event_data;
    wire        event_valid;
    wire        event_pop;
    wire [9:0]  unused_event_level_w;
    wire [9:0]  unused_event_level_r;

    async_fifo #(.WIDTH(36), .ADDR_WIDTH(9)) core_events (
        .wr_clk(clk_core), .wr_rst_n(rst_core_n), .wr_en(core_push), .wr_data(core_event),
        .wr_ready(core_fifo_ready), .wr_level(unused_event_level_w),
        .rd_clk(clk), .rd_rst_n(rst_n), .rd_en(event_pop), .rd_data(event_data),
        .rd_valid(event_valid), .rd_level(unused_event_level_r));

    // Time stamp in units of 16 clocks
    reg [31:0] clock_count;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            clock_count <= 32'd0;
        else
            clock_count <= clock_count + 1'b1;

    // Staging in two halves of one block each

    reg  [1:0]  half_full;
    reg         fill_half;
    reg  [6:0]  fill_index;
    reg         fill_last;
    reg         fill_nonzero;
    reg         drain_half;
    reg  [16:0] idle_clocks;
    reg         idle_expired;
    reg         bridge_held;
    reg  [35:0] bridge_event;
    reg  [15:0] bridge_lost;
    reg         bridge_lost_any;

    wire stage_room = !half_full[fill_half];
    wire take_bridge = stage_room && bridge_held;
    wire take_lost   = stage_room && !bridge_held && bridge_lost_any;
    wire take_core   = stage_room && !bridge_held && !bridge_lost_any && event_valid;
    wire stage_write = take_bridge || take_lost || take_core;

    // The same as a write or a pad, written without the priority between them
    wire stage_advance = stage_room && (bridge_held || bridge_lost_any || event_valid ||
                                        (fill_nonzero && idle_expired));

    // Select the entry without the room test
    // The entry register is written only in a clock of stage_advance, when
    // this selection equals the one of the take signals, so the room test
    // is left out to keep the half flags off the entry multiplexer.
    wire        stage_any   = bridge_held || bridge_lost_any || event_valid;
    wire [35:0] stage_event = bridge_held     ? bridge_event :
                              bridge_lost_any ? {TYPE_LOST, 16'd0, bridge_lost} : event_data;
    wire [63:0] stage_entry = stage_any ? {stage_event[35:32], clock_count[31:4], stage_event[31:0]} : 64'd0;

    // The FIFO pops only a valid head, so its pop leaves the valid term out
    assign event_pop = stage_room && !bridge_held && !bridge_lost_any;

    // Bridge events wait in one register, and the bridge counts its own losses
    assign bridge_trace_ready = !bridge_held;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            bridge_held     <= 1'b0;
            bridge_event    <= 36'd0;
            bridge_lost     <= 16'd0;
            bridge_lost_any <= 1'b0;
        end else begin
            if (bridge_trace_valid && !bridge_held) begin
                bridge_held  <= 1'b1;
                bridge_event <= {bridge_trace_type, bridge_trace_payload};
            end else if (take_bridge) begin
                bridge_held <= 1'b0;
            end

            // Keep the non-zero test of the count in its own flop
            if (bridge_trace_lost) begin
                bridge_lost     <= (bridge_lost == 16'hffff) ? bridge_lost : bridge_lost + 1'b1;
                bridge_lost_any <= 1'b1;
            end else if (take_lost) begin
                bridge_lost     <= 16'd0;
                bridge_lost_any <= 1'b0;
            end
        end

    // Fill, padding a part-filled half after a quiet spell
    reg  wrote_half;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fill_half    <= 1'b0;
            fill_index   <= 7'd0;
            fill_last    <= 1'b0;
            fill_nonzero <= 1'b0;
            idle_clocks  <= 17'd0;
            idle_expired <= 1'b0;
            wrote_half   <= 1'b0;
        end else begin
            wrote_half <= 1'b0;
            // Keep the index tests a clock ahead
            if (stage_advance) begin
                fill_index   <= fill_index + 1'b1;
                fill_last    <= fill_index == 7'd126;
                fill_nonzero <= fill_index != 7'd127;
                if (fill_last) begin
                    fill_half  <= ~fill_half;
                    wrote_half <= 1'b1;
                end
            end

            // Flag the end of the quiet spell a clock ahead
            if (stage_write || !fill_nonzero) begin
                idle_clocks  <= 17'd0;
                idle_expired <= 1'b0;
            end else if (!idle_expired) begin
                idle_clocks  <= idle_clocks + 1'b1;
                idle_expired <= idle_clocks == FLUSH_IDLE[16:0] - 17'd1;
            end
        end

    // Write the staging RAM a clock after the choice
    // The choice and the entry multiplexer fill the clock, so the RAM write
    // port takes registered inputs. A half is marked full a clock after its
    // last write, before anything can read it.
    reg         stage_write_q;
    reg  [7:0]  stage_address_q;
    reg  [63:0] stage_entry_q;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stage_write_q   <= 1'b0;
            stage_address_q <= 8'd0;
            stage_entry_q   <= 64'd0;
        end else begin
            stage_write_q   <= stage_advance;
            stage_address_q <= {fill_half, fill_index};
            stage_entry_q   <= stage_entry;
        end

    reg  [7:0]  pull_index;
    reg         pull_high;
    wire [63:0] stage_read;

    lib_ram_1r1w #(.WIDTH(64), .DEPTH(256), .ADDR_WIDTH(8)) stage (
        .wr_clk(clk), .wr_en(stage_write_q), .wr_addr(stage_address_q),
        .wr_data(stage_entry_q),
        .rd_clk(clk), .rd_en(sdram_wr_pull && !pull_index[0]), .rd_addr({drain_half, pull_index[7:1]}),
        .rd_data(stage_read));

    // The controller takes the whole entry from the RAM output and selects
    // the word behind its register
    assign sdram_wr_pair = stage_read;
    assign sdram_wr_high = pull_high;

    // Ring

    // Writes stop while the ring is full, so an entry is never overwritten
    // before it has been read back. What cannot be staged is counted as lost.
    reg  [15:0] write_block;
    reg  [15:0] read_block;
    reg         write_busy;
    reg  [8:0]  words_pulled;

    wire ring_full = ring_blocks == RING_BLOCKS;

    assign sdram_wr_block = write_block;
    assign sdram_wr_len   = 5'd0;
    assign sdram_rd_block = read_block;
    assign sdram_rd_len   = 5'd0;

    function [15:0] next_block;
        input [15:0] block;
        next_block = (block == RING_LAST) ? RING_FIRST : block + 1'b1;
    endfunction

    wire        usb_fifo_ready;
    wire [8:0]  usb_fifo_level;
    reg         read_busy;
    reg  [8:0]  words_read;
    reg         read_room;

    // Register the room check for a block of 128 entries
    // It asks for one entry more than the block needs, because the level
    // can rise by one entry in the clock before the request is made.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            read_room <= 1'b0;
        else
            read_room <= usb_fifo_level <= 9'd127 && usb_fifo_ready;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            half_full    <= 2'b00;
            drain_half   <= 1'b0;
            write_block  <= RING_FIRST;
            read_block   <= RING_FIRST;
            ring_blocks  <= 16'd0;
            sdram_wr_req <= 1'b0;
            sdram_rd_req <= 1'b0;
            write_busy   <= 1'b0;
            read_busy    <= 1'b0;
            words_pulled <= 9'd0;
            words_read   <= 9'd0;
            pull_index   <= 8'd0;
            pull_high    <= 1'b0;
        end else begin
            // Mark a filled half
            if (wrote_half)
                half_full[~fill_half] <= 1'b1;

            // Write a full half to the ring
            if (!write_busy && !sdram_wr_req && half_full[drain_half] && !ring_full)
                sdram_wr_req <= 1'b1;
            if (sdram_wr_ack) begin
                sdram_wr_req <= 1'b0;
                write_busy   <= 1'b1;
                words_pulled <= 9'd0;
                pull_index   <= 8'd0;
            end
            pull_high <= pull_index[0];
            if (sdram_wr_pull) begin
                pull_index   <= pull_index + 1'b1;
                words_pulled <= words_pulled + 1'b1;
                if (words_pulled == 9'd255) begin
                    write_busy             <= 1'b0;
                    half_full[drain_half]  <= 1'b0;
                    drain_half             <= ~drain_half;
                end
            end

            // Read back complete blocks while the USB FIFO has room for one
            if (!read_busy && !sdram_rd_req && ring_blocks != 16'd0 && read_room)
                sdram_rd_req <= 1'b1;
            if (sdram_rd_ack) begin
                sdram_rd_req <= 1'b0;
                read_busy    <= 1'b1;
                words_read   <= 9'd0;
            end
            if (sdram_rd_valid && read_busy) begin
                words_read <= words_read + 1'b1;
                if (words_read == 9'd255) begin
                    read_busy  <= 1'b0;
                    read_block <= next_block(read_block);
                end
            end

            // Count blocks once their write is taken
            if (sdram_wr_ack && !(sdram_rd_ack))
                ring_blocks <= ring_blocks + 1'b1;
            else if (sdram_rd_ack && !sdram_wr_ack)
                ring_blocks <= ring_blocks - 1'b1;
            if (sdram_wr_ack)
                write_block <= next_block(write_block);
        end

    // Lost entries, from bridge events and from the core's in-band counts
    wire [16:0] lost_core_sum = {1'b0, lost_count} + {1'b0, event_data[15:0]};

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            lost_count <= 16'd0;
        else if (take_core && event_data[35:32] == TYPE_LOST)
            lost_count <= lost_core_sum[16] ? 16'hffff : lost_core_sum[15:0];
        else if (bridge_trace_lost && lost_count != 16'hffff)
            lost_count <= lost_count + 1'b1;

    // Read-back into the USB domain, padding dropped
    reg  [31:0] low_word;
    reg         have_low;
    wire [63:0] read_entry = {sdram_rd_word, low_word};
    wire        usb_push = sdram_rd_valid && read_busy && have_low && read_entry[63:60] != 4'd0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            low_word <= 32'd0;
            have_low <= 1'b0;
        end else if (sdram_rd_valid && read_busy) begin
            low_word <= sdram_rd_word;
            have_low <= !have_low;
        end

    wire [8:0] unused_usb_level;

    async_fifo #(.WIDTH(64), .ADDR_WIDTH(8)) usb_entries (
        .wr_clk(clk), .wr_rst_n(rst_n), .wr_en(usb_push), .wr_data(read_entry),
        .wr_ready(usb_fifo_ready), .wr_level(usb_fifo_level),
        .rd_clk(clk_usb), .rd_rst_n(rst_usb_n), .rd_en(usb_entry_pop), .rd_data(usb_entry),
        .rd_valid(usb_entry_valid), .rd_level(unused_usb_level));

    // Count entries into the core event FIFO, kept through a core reset
    always @(posedge clk_core or negedge board_core_rst_n)
        if (!board_core_rst_n)
            core_queued <= 32'd0;
        else if (core_push)
            core_queued <= core_queued + 1'b1;

    // Count entries through the SDRAM side, kept through an SDRAM reset
    // An entry read from the ring while the USB side is closed is dropped by
    // the FIFO, so an entry leaves the store only when the FIFO takes it.
    // The events are registered first and counted a clock later, to keep
    // the FIFO level and the staging choice off the 32-bit carry chains.
    wire        bridge_accept = bridge_trace_valid && !bridge_held;
    wire        usb_written   = usb_push && usb_fifo_ready;
    reg         bridge_accept_q;
    reg         stage_taken_q;
    reg         core_taken_q;
    reg         usb_written_q;
    wire [1:0]  store_in      = {1'b0, bridge_accept_q} + {1'b0, stage_taken_q};
    wire [2:0]  store_change  = {1'b0, store_in} - {2'b00, usb_written_q};

    always @(posedge clk or negedge board_rst_n)
        if (!board_rst_n) begin
            bridge_accept_q <= 1'b0;
            stage_taken_q   <= 1'b0;
            core_taken_q    <= 1'b0;
            usb_written_q   <= 1'b0;
            core_taken      <= 32'd0;
            store_unsent    <= 32'd0;
            read_back       <= 32'd0;
        end else begin
            bridge_accept_q <= bridge_accept;
            stage_taken_q   <= take_core || take_lost;
            core_taken_q    <= take_core;
            usb_written_q   <= usb_written;
            if (core_taken_q)
                core_taken <= core_taken + 1'b1;
            if (usb_written_q)
                read_back <= read_back + 1'b1;
            store_unsent <= store_unsent + {{29{store_change[2]}}, store_change};
        end

endmodule
