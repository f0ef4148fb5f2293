// Trace store loss accounts through core, SDRAM and USB resets
`timescale 1ns/1ps

module trace_loss_tb;

    localparam [3:0] TYPE_LOST   = 4'd9;
    localparam [3:0] TYPE_BRIDGE = 4'd3;

    reg clk_core = 1'b0;
    reg clk_sdram = 1'b0;
    reg clk_usb = 1'b0;
    always #10.0 clk_core = ~clk_core;
    always #4.0 clk_sdram = ~clk_sdram;
    always #8.333 clk_usb = ~clk_usb;

    reg rst_core_n = 1'b0;
    reg rst_sdram_n = 1'b0;
    reg rst_usb_n = 1'b0;
    reg board_n = 1'b0;

    integer errors = 0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 20)
            $display("trace_loss_tb: ERROR at %0.1f ns: %s", $realtime, text);
    endtask

    // Event sources
    reg        core_on = 1'b0;
    reg        bridge_on = 1'b0;
    reg        core_valid = 1'b0;
    reg [3:0]  core_type = 4'd1;
    reg [31:0] core_payload = 32'd0;
    reg [30:0] core_number = 31'd0;
    reg        bridge_valid = 1'b0;
    reg [31:0] bridge_payload = 32'd0;
    reg [30:0] bridge_number = 31'd0;
    wire       bridge_ready;

    // Give every event a payload of its own
    always @(posedge clk_core) begin
        core_valid   <= rst_core_n && core_on && ($urandom % 4) != 0;
        core_type    <= 4'd1 + 4'($urandom % 8);
        core_payload <= {1'b0, core_number};
        core_number  <= core_number + 1'b1;
    end

    always @(posedge clk_sdram) begin
        bridge_valid   <= rst_sdram_n && bridge_on && ($urandom % 64) == 0;
        bridge_payload <= {1'b1, bridge_number};
        bridge_number  <= bridge_number + 1'b1;
    end

    // SDRAM port model: whole blocks of 256 words
    wire        sdram_wr_req, sdram_rd_req;
    wire [15:0] sdram_wr_block, sdram_rd_block;
    wire [4:0]  sdram_wr_len, sdram_rd_len;
    wire [63:0] sdram_wr_pair;
    wire        sdram_wr_high;
    wire [31:0] sdram_wr_word = sdram_wr_high ? sdram_wr_pair[63:32] : sdram_wr_pair[31:0];
    reg         sdram_wr_ack = 1'b0, sdram_rd_ack = 1'b0;
    reg         sdram_wr_pull = 1'b0;
    reg         sdram_rd_valid = 1'b0;
    reg  [31:0] sdram_rd_word = 32'd0;
    reg         sdram_stall = 1'b0;
    reg  [31:0] ring [int];

    localparam [1:0] MODEL_IDLE = 2'd0, MODEL_WRITE = 2'd1, MODEL_WAIT = 2'd2, MODEL_READ = 2'd3;

    reg [1:0]  model_state = MODEL_IDLE;
    reg [15:0] model_block = 16'd0;
    reg [8:0]  model_count = 9'd0;

    always @(posedge clk_sdram or negedge rst_sdram_n)
        if (!rst_sdram_n) begin
            model_state    <= MODEL_IDLE;
            sdram_wr_ack   <= 1'b0;
            sdram_rd_ack   <= 1'b0;
            sdram_wr_pull  <= 1'b0;
            sdram_rd_valid <= 1'b0;
        end else begin
            sdram_wr_ack   <= 1'b0;
            sdram_rd_ack   <= 1'b0;
            sdram_rd_valid <= 1'b0;
            case (model_state)
                MODEL_IDLE:
                    if (!sdram_stall && sdram_wr_req) begin
                        sdram_wr_ack <= 1'b1;
                        model_count  <= 9'd0;
                        model_state  <= MODEL_WRITE;
                    end else if (!sdram_stall && sdram_rd_req) begin
                        sdram_rd_ack <= 1'b1;
                        model_block  <= sdram_rd_block;
                        model_count  <= 9'd0;
                        model_state  <= MODEL_WAIT;
                    end
                MODEL_WRITE: begin
                    sdram_wr_pull <= model_count != 9'd256;
                    model_count   <= model_count + 1'b1;
                    if (model_count == 9'd256)
                        model_state <= MODEL_IDLE;
                end
                MODEL_WAIT: begin
                    model_count <= model_count + 1'b1;
                    if (model_count == 9'd4) begin
                        model_count <= 9'd0;
                        model_state <= MODEL_READ;
                    end
                end
                default: begin
                    sdram_rd_valid <= 1'b1;
                    sdram_rd_word  <= ring[{model_block, model_count[7:0]}];
                    model_count    <= model_count + 1'b1;
                    if (model_count == 9'd255)
                        model_state <= MODEL_IDLE;
                end
            endcase
        end

    // Write words one clock after their pull
    reg        pull_q = 1'b0;
    reg [7:0]  pull_count = 8'd0;
    reg [15:0] pull_block = 16'd0;

    always @(posedge clk_sdram) begin
        pull_q <= sdram_wr_pull;
        if (sdram_wr_ack) begin
            pull_block <= sdram_wr_block;
            pull_count <= 8'd0;
        end
        if (pull_q) begin
            ring[{pull_block, pull_count}] = sdram_wr_word;
            pull_count <= pull_count + 1'b1;
        end
    end

    // USB reader
    reg         usb_on = 1'b1;
    reg         usb_enable = 1'b1;
    wire [63:0] usb_entry;
    wire        usb_entry_valid;
    wire        usb_entry_pop = usb_enable && usb_entry_valid;

    always @(posedge clk_usb)
        usb_enable <= usb_on;
    integer     popped = 0;

    wire [15:0] ring_blocks, lost_count;
    wire [31:0] core_queued, core_taken, store_unsent, read_back;

    trace_store #(.FLUSH_IDLE(256)) dut (
        .clk_core(clk_core), .rst_core_n(rst_core_n), .board_core_rst_n(board_n),
        .core_trace_valid(core_valid), .core_trace_type(core_type), .core_trace_payload(core_payload),
        .clk(clk_sdram), .rst_n(rst_sdram_n), .board_rst_n(board_n),
        .bridge_trace_valid(bridge_valid), .bridge_trace_type(TYPE_BRIDGE),
        .bridge_trace_payload(bridge_payload), .bridge_trace_ready(bridge_ready), .bridge_trace_lost(1'b0),
        .sdram_wr_req(sdram_wr_req), .sdram_wr_block(sdram_wr_block), .sdram_wr_len(sdram_wr_len),
        .sdram_wr_ack(sdram_wr_ack), .sdram_wr_pull(sdram_wr_pull), .sdram_wr_pair(sdram_wr_pair),
        .sdram_wr_high(sdram_wr_high),
        .sdram_rd_req(sdram_rd_req), .sdram_rd_block(sdram_rd_block), .sdram_rd_len(sdram_rd_len),
        .sdram_rd_ack(sdram_rd_ack), .sdram_rd_valid(sdram_rd_valid), .sdram_rd_word(sdram_rd_word),
        .ring_blocks(ring_blocks), .lost_count(lost_count),
        .core_queued(core_queued), .core_taken(core_taken), .store_unsent(store_unsent), .read_back(read_back),
        .clk_usb(clk_usb), .rst_usb_n(rst_usb_n),
        .usb_entry(usb_entry), .usb_entry_valid(usb_entry_valid), .usb_entry_pop(usb_entry_pop));

    // Follow every entry through the three stores by its type and payload
    localparam integer FIFO = 0, STORE = 1, READBACK = 2;
    int     entries [bit [37:0]];
    integer size [0:2] = '{0, 0, 0};
    string  names [0:2] = '{"core event FIFO", "trace store", "read-back FIFO"};

    task automatic enter(input integer store, input bit [35:0] key);
        if (entries.exists({store[1:0], key}))
            entries[{store[1:0], key}] = entries[{store[1:0], key}] + 1;
        else
            entries[{store[1:0], key}] = 1;
        size[store] = size[store] + 1;
    endtask

    task automatic leave(input integer store, input bit [35:0] key);
        if (!entries.exists({store[1:0], key}) || entries[{store[1:0], key}] == 0)
            fail($sformatf("entry %09h leaves the %s without having entered it", key, names[store]));
        else begin
            entries[{store[1:0], key}] = entries[{store[1:0], key}] - 1;
            size[store] = size[store] - 1;
        end
    endtask

    // Sample the strobes at the falling edge, where the bench inputs and the
    // combinational strobes are settled for the next rising edge. The FIFO
    // ports are taken as the boundaries of the stores.
    always @(negedge clk_core)
        if (dut.core_events.wr_push)
            enter(FIFO, dut.core_events.wr_data);

    always @(negedge clk_sdram) begin
        if (dut.core_events.rd_pop) begin
            leave(FIFO, dut.core_events.rd_data);
            enter(STORE, dut.core_events.rd_data);
        end
        if (bridge_valid && bridge_ready)
            enter(STORE, {TYPE_BRIDGE, bridge_payload});
        if (dut.take_lost)
            enter(STORE, {TYPE_LOST, 16'd0, dut.bridge_lost});
        if (dut.usb_entries.wr_push) begin
            leave(STORE, {dut.usb_entries.wr_data[63:60], dut.usb_entries.wr_data[31:0]});
            enter(READBACK, {dut.usb_entries.wr_data[63:60], dut.usb_entries.wr_data[31:0]});
        end
    end

    always @(negedge clk_usb)
        if (usb_entry_pop) begin
            leave(READBACK, {usb_entry[63:60], usb_entry[31:0]});
            popped = popped + 1;
        end

    task automatic wait_core(input integer clocks);
        repeat (clocks) @(posedge clk_core);
    endtask

    // Compare the accounts with the entries that never left a store
    task automatic check_accounts(input string when);
        $display("trace_loss_tb: %s: core FIFO %0d (account %0d), store %0d (account %0d), read-back %0d (account %0d)",
                 when, size[FIFO], core_queued - core_taken, size[STORE], store_unsent, size[READBACK],
                 read_back - popped);
        if (core_queued - core_taken != size[FIFO])
            fail($sformatf("%s: core FIFO account %0d, %0d entries", when, core_queued - core_taken, size[FIFO]));
        if (store_unsent != size[STORE])
            fail($sformatf("%s: store account %0d, %0d entries", when, store_unsent, size[STORE]));
        if (read_back - popped != size[READBACK])
            fail($sformatf("%s: read-back account %0d, %0d entries", when, read_back - popped, size[READBACK]));
    endtask

    // Let everything drain, with the partial half flushed and read back
    task automatic drain();
        core_on = 1'b0;
        bridge_on = 1'b0;
        sdram_stall = 1'b0;
        usb_on = 1'b1;
        wait_core(12000);
    endtask

    integer fifo_before, store_before, readback_before;

    initial begin
        $display("trace_loss_tb: board reset");
        wait_core(4);
        board_n = 1'b1;
        rst_core_n = 1'b1;
        rst_sdram_n = 1'b1;
        rst_usb_n = 1'b1;
        wait_core(50);

        $display("trace_loss_tb: traffic without a reset");
        core_on = 1'b1;
        bridge_on = 1'b1;
        wait_core(3000);
        drain();
        check_accounts("no reset");
        if (size[FIFO] != 0 || size[STORE] != 0 || size[READBACK] != 0)
            fail("entries left over without a reset");

        $display("trace_loss_tb: core reset with the core event FIFO backed up");
        fifo_before = size[FIFO];
        core_on = 1'b1;
        sdram_stall = 1'b1;
        wait_core(2500);
        @(posedge clk_core);
        #3 rst_core_n = 1'b0;
        wait_core(8);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        wait_core(20);
        drain();
        check_accounts("after the core reset");
        if (size[FIFO] == fifo_before)
            fail("core reset: nothing lost in the core event FIFO");

        $display("trace_loss_tb: SDRAM reset with blocks in the ring");
        store_before = size[STORE];
        core_on = 1'b1;
        bridge_on = 1'b1;
        usb_on = 1'b0;
        wait_core(6000);
        @(posedge clk_sdram);
        #1 rst_sdram_n = 1'b0;
        wait_core(8);
        @(negedge clk_sdram);
        rst_sdram_n = 1'b1;
        wait_core(500);
        drain();
        check_accounts("after the SDRAM reset");
        if (size[STORE] == store_before)
            fail("SDRAM reset: nothing lost in the trace store");

        $display("trace_loss_tb: USB reset with a full read-back FIFO");
        readback_before = size[READBACK];
        core_on = 1'b1;
        usb_on = 1'b0;
        wait_core(6000);
        @(posedge clk_usb);
        #2 rst_usb_n = 1'b0;
        wait_core(8);
        @(negedge clk_usb);
        rst_usb_n = 1'b1;
        wait_core(500);
        drain();
        check_accounts("after the USB reset");
        if (size[READBACK] == readback_before)
            fail("USB reset: nothing lost in the read-back FIFO");

        $display("trace_loss_tb: USB reset while a block is read back");
        store_before = size[STORE];
        core_on = 1'b1;
        wait_core(3000);
        wait (dut.read_busy && dut.words_read == 9'd100);
        @(posedge clk_usb);
        #2 rst_usb_n = 1'b0;
        wait_core(8);
        @(negedge clk_usb);
        rst_usb_n = 1'b1;
        wait_core(500);
        drain();
        check_accounts("after the USB reset in a block");
        if (size[STORE] == store_before)
            fail("USB reset in a block: no entry dropped at the closed read-back FIFO");

        $display("trace_loss_tb: %0d entries read, %0d core entries queued", popped, core_queued);
        if (errors == 0)
            $display("PASS trace_loss_tb: core FIFO, trace store and read-back losses counted");
        else
            $display("FAIL trace_loss_tb: %0d errors", errors);
        $finish;
    end

endmodule
