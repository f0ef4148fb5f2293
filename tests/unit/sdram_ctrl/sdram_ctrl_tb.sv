// SDRAM controller testbench

`timescale 1ns / 1ps

module sdram_ctrl_tb;

    localparam INIT_WAIT = 200;

    // Run settings
    string  mode;
    integer seed;
    integer run_cycles;
    real    phase_ns;
    real    out_delay_ns;
    real    flight_ns;

    initial begin
        if (!$value$plusargs("mode=%s", mode)) mode = "random";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 200000;
        if (!$value$plusargs("phase_ns=%f", phase_ns)) phase_ns = 3.333;
        if (!$value$plusargs("out_delay_ns=%f", out_delay_ns)) out_delay_ns = 5.0;
        if (!$value$plusargs("flight_ns=%f", flight_ns)) flight_ns = 0.5;
    end

    // Clocks from one source, the I/O clock shifted
    reg clk = 1'b0;
    reg clk_io = 1'b0;
    reg rst_n = 1'b0;

    always #4 clk = ~clk;
    initial begin
        #0.001;
        #(phase_ns);
        forever #4 clk_io = ~clk_io;
    end

    // Device under test
    wire        view0_ack, view1_ack, replay_ack, trace_wr_ack, trace_rd_ack;
    wire        view0_pull, view1_pull, trace_wr_pull;
    wire        replay_valid, trace_rd_valid;
    wire [31:0] rd_word;
    wire        init_done;
    reg         view0_req = 0, view1_req = 0, replay_req = 0, trace_wr_req = 0, trace_rd_req = 0;
    reg  [15:0] view0_block = 0, view1_block = 0, replay_block = 0, trace_wr_block = 0, trace_rd_block = 0;
    reg  [4:0]  view0_len = 0, view1_len = 0, replay_len = 0, trace_wr_len = 0, trace_rd_len = 0;
    reg  [31:0] view0_word = 0, view1_word = 0;
    // The trace writer presents a pair of words and which one is pulled; the
    // other word of the pair is filled with noise
    reg  [63:0] trace_wr_pair = 0;
    reg         trace_wr_high = 0;

    wire        pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
    wire [1:0]  pin_ba;
    wire [12:0] pin_addr;
    wire [3:0]  pin_dqm;
    wire [31:0] pin_dq_out;
    wire        pin_dq_oe;
    wire [31:0] pin_dq_in;

    sdram_ctrl #(.INIT_WAIT(INIT_WAIT)) dut (
        .clk(clk), .clk_io(clk_io), .rst_n(rst_n), .init_done(init_done),
        .view0_req(view0_req), .view0_block(view0_block), .view0_len(view0_len),
        .view0_ack(view0_ack), .view0_pull(view0_pull), .view0_word(view0_word),
        .view1_req(view1_req), .view1_block(view1_block), .view1_len(view1_len),
        .view1_ack(view1_ack), .view1_pull(view1_pull), .view1_word(view1_word),
        .replay_req(replay_req), .replay_block(replay_block), .replay_len(replay_len),
        .replay_ack(replay_ack), .replay_valid(replay_valid),
        .trace_wr_req(trace_wr_req), .trace_wr_block(trace_wr_block), .trace_wr_len(trace_wr_len),
        .trace_wr_ack(trace_wr_ack), .trace_wr_pull(trace_wr_pull), .trace_wr_pair(trace_wr_pair),
        .trace_wr_high(trace_wr_high),
        .trace_rd_req(trace_rd_req), .trace_rd_block(trace_rd_block), .trace_rd_len(trace_rd_len),
        .trace_rd_ack(trace_rd_ack), .trace_rd_valid(trace_rd_valid),
        .rd_word(rd_word),
        .sdram_clk(pin_clk), .sdram_cke(pin_cke), .sdram_cs_n(pin_cs_n), .sdram_ras_n(pin_ras_n),
        .sdram_cas_n(pin_cas_n), .sdram_we_n(pin_we_n), .sdram_ba(pin_ba), .sdram_addr(pin_addr),
        .sdram_dqm(pin_dqm), .sdram_dq_out(pin_dq_out), .sdram_dq_oe(pin_dq_oe), .sdram_dq_in(pin_dq_in));

    // Board delays, as transport delays
    reg        board_clk = 0, board_cke = 0, board_cs_n = 1, board_ras_n = 1, board_cas_n = 1, board_we_n = 1;
    reg [1:0]  board_ba = 0;
    reg [12:0] board_addr = 0;
    reg [3:0]  board_dqm = 4'hf;
    localparam [31:0] FLOATING = 32'hF10A_F10A;
    reg [31:0] board_dq_fpga = 32'h0;
    reg        board_oe = 0;
    reg [31:0] board_dq_back = 32'hF10A_F10A;
    wire [31:0] model_dq_out;
    wire        model_drive;

    // Each change is launched as its own process, because intra-assignment
    // delays on nonblocking assignments are not transport delays in Verilator.
    task automatic delay_clock(input logic value);
        fork begin #(out_delay_ns) board_clk = value; end join_none
    endtask

    task automatic delay_command(input logic [23:0] value);
        fork begin
            #(out_delay_ns);
            {board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_addr, board_dqm} = value;
        end join_none
    endtask

    task automatic delay_data(input logic [31:0] value, input logic enable);
        fork begin
            #(out_delay_ns);
            board_dq_fpga = value;
            board_oe = enable;
        end join_none
    endtask

    task automatic delay_back(input logic [31:0] value);
        fork begin #(flight_ns) board_dq_back = value; end join_none
    endtask

    always @(pin_clk) delay_clock(pin_clk);
    always @(pin_cke or pin_cs_n or pin_ras_n or pin_cas_n or pin_we_n or pin_ba or pin_addr or pin_dqm)
        delay_command({pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_ba, pin_addr, pin_dqm});
    always @(pin_dq_out or pin_dq_oe) delay_data(pin_dq_out, pin_dq_oe);
    always @(model_dq_out or model_drive) delay_back(model_drive ? model_dq_out : FLOATING);

    assign pin_dq_in = board_dq_back;

    sdram_model #(.POWER_UP_CLOCKS(INIT_WAIT)) model (
        .clk(board_clk), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n), .cas_n(board_cas_n),
        .we_n(board_we_n), .ba(board_ba), .addr(board_addr), .dqm(board_dqm),
        .dq_in(board_dq_fpga), .dq_out(model_dq_out), .dq_drive(model_drive));

    // From a reset until the controller is initialized again
    bit      reset_window = 0;
    realtime reset_time = 0.0;

    always @(reset_window)
        model.masking_allowed = reset_window;

    // Bus contention at the SDRAM pins
    integer errors = 0;
    always @(posedge clk or negedge clk)
        if (board_oe && model_drive) begin
            errors++;
            if (errors <= 10)
                $display("ERROR at %0.1f ns: both ends drive the data bus", $realtime);
        end

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0.1f ns: %s", $realtime, message);
    endtask

    // Shadow memory and expected read data
    logic [31:0] shadow [int unsigned];
    integer version = 0;

    function automatic int unsigned word_index(input [15:0] block, input integer word);
        return {block, 8'd0} + word;
    endfunction

    function automatic [31:0] pattern(input [15:0] block, input integer word, input integer stamp);
        return {block[7:0], word[7:0], stamp[15:0]} ^ 32'h5A5A_0000;
    endfunction

    // Write clients: data planned at acceptance, pulled in order
    typedef struct { logic [15:0] block; integer words; integer stamp; } burst_t;
    typedef struct { logic [15:0] block; integer word; integer stamp; } column_t;
    column_t column_queue [$];
    // Separate queues, because arrays of queues misbehave in Verilator
    burst_t write_queue_0 [$];
    burst_t write_queue_1 [$];
    burst_t write_queue_2 [$];
    integer write_word_done [3];
    integer read_word_done [2];
    logic [31:0] expect_queue_0 [$];
    logic [31:0] expect_queue_1 [$];
    integer pulled [3];
    integer received [2];

    initial
        for (int i = 0; i < 3; i++) begin
            write_word_done[i] = 0;
            pulled[i] = 0;
        end
    initial
        for (int i = 0; i < 2; i++) begin
            read_word_done[i] = 0;
            received[i] = 0;
        end

    task automatic accept_write(input integer client, input [15:0] block, input [4:0] len);
        burst_t entry;
        entry.block = block;
        entry.words = (len == 0 ? 32 : len) * 8;
        entry.stamp = version++;
        for (int w = 0; w < entry.words; w++)
            shadow[word_index(block, w)] = pattern(block, w, entry.stamp);
        for (int w = 0; w < entry.words; w += 8)
            column_queue.push_back('{block, w, entry.stamp});
        case (client)
            0: write_queue_0.push_back(entry);
            1: write_queue_1.push_back(entry);
            default: write_queue_2.push_back(entry);
        endcase
    endtask

    task automatic accept_read(input integer client, input [15:0] block, input [4:0] len);
        integer words;
        logic [31:0] value;
        words = (len == 0 ? 32 : len) * 8;
        for (int w = 0; w < words; w++) begin
            value = shadow.exists(word_index(block, w)) ? shadow[word_index(block, w)] :
                    (32'hDEAD_0000 | (word_index(block, w) & 16'hffff));
            if (client == 0)
                expect_queue_0.push_back(value);
            else
                expect_queue_1.push_back(value);
        end
    endtask

    // Give the pulled word one clock later
    task automatic next_word(input integer client, output logic [31:0] value);
        burst_t entry;
        integer size;
        size = client == 0 ? write_queue_0.size() : client == 1 ? write_queue_1.size() : write_queue_2.size();
        if (size == 0) begin
            fail($sformatf("pull on write client %0d with nothing accepted", client));
            value = 32'h0;
            return;
        end
        entry = client == 0 ? write_queue_0[0] : client == 1 ? write_queue_1[0] : write_queue_2[0];
        value = pattern(entry.block, write_word_done[client], entry.stamp);
        write_word_done[client]++;
        if (write_word_done[client] == entry.words) begin
            write_word_done[client] = 0;
            case (client)
                0: void'(write_queue_0.pop_front());
                1: void'(write_queue_1.pop_front());
                default: void'(write_queue_2.pop_front());
            endcase
        end
    endtask

    logic [31:0] word_next;
    always @(posedge clk) begin
        if (view0_pull) begin next_word(0, word_next); view0_word <= word_next; pulled[0]++; end
        if (view1_pull) begin next_word(1, word_next); view1_word <= word_next; pulled[1]++; end
        if (trace_wr_pull) begin
            next_word(2, word_next);
            trace_wr_high <= pulled[2][0];
            trace_wr_pair <= pulled[2][0] ? {word_next, $urandom} : {$urandom, word_next};
            pulled[2]++;
        end
        if (replay_valid) check_read(0);
        if (trace_rd_valid) check_read(1);
        if (replay_valid && trace_rd_valid)
            fail("two read clients valid at once");
    end

    task automatic check_read(input integer client);
        logic [31:0] expected;
        received[client]++;
        if ((client == 0 ? expect_queue_0.size() : expect_queue_1.size()) == 0) begin
            fail($sformatf("read data on client %0d with nothing accepted", client));
            return;
        end
        expected = client == 0 ? expect_queue_0.pop_front() : expect_queue_1.pop_front();
        if (rd_word !== expected)
            fail($sformatf("read client %0d got %h, expected %h", client, rd_word, expected));
    endtask

    // Statistics
    longint data_cycles = 0;
    longint busy_cycles = 0;
    longint total_cycles = 0;
    bit     measuring = 0;
    always @(posedge clk)
        if (measuring) begin
            total_cycles++;
            if (view0_pull || view1_pull || trace_wr_pull || replay_valid || trace_rd_valid)
                data_cycles++;
            if (view0_req || view1_req || replay_req || trace_wr_req || trace_rd_req ||
                dut.cur_valid || dut.next_valid || dut.pull_left != 0 || dut.read_valid ||
                dut.read_start != 0)
                busy_cycles++;
        end

    // Requests are taken at the clock edge, so acknowledges are sampled in
    // the middle of the clock, where they are stable.
    bit view0_taken, view1_taken, replay_taken, trace_wr_taken, trace_rd_taken;
    always @(negedge clk) begin
        view0_taken    = view0_ack;
        view1_taken    = view1_ack;
        replay_taken   = replay_ack;
        trace_wr_taken = trace_wr_ack;
        trace_rd_taken = trace_rd_ack;
        if (view0_ack) accept_write(0, view0_block, view0_len);
        if (view1_ack) accept_write(1, view1_block, view1_len);
        if (trace_wr_ack) accept_write(2, trace_wr_block, trace_wr_len);
        if (replay_ack) accept_read(0, replay_block, replay_len);
        if (trace_rd_ack) accept_read(1, trace_rd_block, trace_rd_len);
    end

    // Random traffic
    function automatic [15:0] random_block();
        // A few rows in each bank, so requests meet on banks and rows
        return {($urandom % 4) == 0 ? 13'd8191 : 13'($urandom % 6), 3'($urandom)};
    endfunction

    function automatic [4:0] random_len();
        case ($urandom % 4)
            0: return 5'd0;
            1: return 5'd1;
            default: return 5'($urandom);
        endcase
    endfunction

    integer rate;
    integer port_mask;
    bit     traffic_stop = 0;
    bit     traffic_pause = 0;
    bit     hold_view0 = 0;
    bit     hold_replay = 0;

    task automatic random_traffic(input integer cycles);
        for (int c = 0; c < cycles; c++) begin
            @(posedge clk);
            if (traffic_stop) break;
            if (!hold_view0 && (view0_taken || !view0_req)) begin view0_req <= !traffic_pause && port_mask[0] && ($urandom % (rate)) == 0; view0_block <= random_block(); view0_len <= random_len(); end
            if (view1_taken || !view1_req) begin view1_req <= !traffic_pause && port_mask[1] && ($urandom % (rate)) == 0; view1_block <= random_block(); view1_len <= random_len(); end
            if (trace_wr_taken || !trace_wr_req) begin trace_wr_req <= !traffic_pause && port_mask[3] && ($urandom % (2 * rate)) == 0; trace_wr_block <= random_block(); trace_wr_len <= random_len(); end
            if (!hold_replay && (replay_taken || !replay_req)) begin replay_req <= !traffic_pause && port_mask[2] && ($urandom % (rate)) == 0; replay_block <= random_block(); replay_len <= random_len(); end
            if (trace_rd_taken || !trace_rd_req) begin trace_rd_req <= !traffic_pause && port_mask[4] && ($urandom % (2 * rate)) == 0; trace_rd_block <= random_block(); trace_rd_len <= random_len(); end
        end
    endtask

    // Bridge traffic

    // Pixel streams of two views at 74.25 MHz, lines of 2200 clocks with 1920
    // active pixels, the right view late by SKEW lines and 50 ppm slower.
    localparam real PIXEL_NS = 1000.0 / 74.25;
    localparam integer WORDS_PER_LINE = 960;
    integer lines;
    real    skew_lines;
    integer waiting_words [2];
    integer worst_waiting [2];
    integer line_written [2];
    integer word_in_line [2];
    integer requested_in_line [2];
    integer replay_line;
    integer replay_view;
    integer replay_word;
    real    replay_credit;

    function automatic integer words_available(input integer view, input real now_ns);
        real pixel_ns;
        real t;
        integer line;
        integer in_line;
        integer active;
        pixel_ns = PIXEL_NS * (view == 1 ? 1.00005 : 1.0);
        t = now_ns / pixel_ns - (view == 1 ? skew_lines * 2200.0 : 0.0) - 1000.0;
        if (t < 0.0)
            return 0;
        line = $rtoi(t) / 2200;
        in_line = $rtoi(t) % 2200;
        if (line >= lines)
            return lines * WORDS_PER_LINE;
        active = in_line >= 1920 ? 1920 : in_line;
        return line * WORDS_PER_LINE + active / 2;
    endfunction

    // Block of view v, line y, burst k: buffer 0 at byte 0, view at +5 MiB
    function automatic [15:0] view_block(input integer view, input integer line, input integer burst);
        return (view * 5 * 1024 * 1024 + line * 4096 + burst * 1024) >> 10;
    endfunction

    integer written_words [2];
    integer accepted_words [2];

    task automatic bridge_traffic(input bit saturate);
        integer avail;
        integer burst;
        integer words;
        integer block_count [3];
        real    start_ns;
        start_ns = $realtime;
        for (int v = 0; v < 2; v++) begin
            accepted_words[v] = 0;
            worst_waiting[v] = 0;
        end
        for (int i = 0; i < 3; i++)
            block_count[i] = 0;
        replay_line = 0;
        replay_view = 0;
        replay_word = 0;
        replay_credit = 0.0;
        measuring = 1;
        while (saturate ? total_cycles < run_cycles :
               (accepted_words[0] < lines * WORDS_PER_LINE || accepted_words[1] < lines * WORDS_PER_LINE)) begin
            @(posedge clk);

            // Count what was taken
            if (view0_taken) begin accepted_words[0] += (view0_len == 0 ? 256 : view0_len * 8); block_count[0]++; end
            if (view1_taken) begin accepted_words[1] += (view1_len == 0 ? 256 : view1_len * 8); block_count[1]++; end
            if (replay_taken) begin
                block_count[2]++;
                replay_word += (replay_len == 0 ? 256 : replay_len * 8);
                replay_credit -= (replay_len == 0 ? 256 : replay_len * 8);
                if (replay_word == WORDS_PER_LINE) begin
                    replay_word = 0;
                    replay_view ^= 1;
                    if (replay_view == 0)
                        replay_line++;
                end
            end
            // View writers
            for (int v = 0; v < 2; v++) begin
                avail = saturate ? 1 << 30 : words_available(v, $realtime - start_ns);
                waiting_words[v] = avail - accepted_words[v];
                if (!saturate && waiting_words[v] > worst_waiting[v])
                    worst_waiting[v] = waiting_words[v];
                burst = (accepted_words[v] % WORDS_PER_LINE) / 256;
                words = burst == 3 ? 192 : 256;
                if (saturate && block_count[v] > block_count[2] + 1)
                    avail = 0;
                if (v == 0) begin
                    view0_req   <= avail - accepted_words[v] >= words && !view0_taken;
                    view0_block <= view_block(0, (accepted_words[v] / WORDS_PER_LINE) % 1080, burst);
                    view0_len   <= words == 256 ? 5'd0 : 5'(words / 8);
                end else begin
                    view1_req   <= avail - accepted_words[v] >= words && !view1_taken;
                    view1_block <= view_block(1, (accepted_words[v] / WORDS_PER_LINE) % 1080, burst);
                    view1_len   <= words == 256 ? 5'd0 : 5'(words / 8);
                end
            end

            // Replay reader at 130.6 MB/s, one line behind the slower view
            replay_credit += saturate ? 1000.0 : 8.0 * 130.6e6 / 4.0 / 1.0e9;
            if (replay_credit > 512.0)
                replay_credit = 512.0;
            burst = replay_word / 256;
            words = burst == 3 ? 192 : 256;
            replay_req   <= replay_credit >= words &&
                            (saturate ? block_count[2] <= block_count[0] :
                             (replay_line + 1) * WORDS_PER_LINE <= accepted_words[0] &&
                             (replay_line + 1) * WORDS_PER_LINE <= accepted_words[1]) &&
                            !replay_taken;
            replay_block <= view_block(replay_view, replay_line % 1080, burst);
            replay_len   <= words == 256 ? 5'd0 : 5'(words / 8);

            // Trace writes at 2 MB/s, 1 KiB every 512 us
            if (trace_wr_taken || !trace_wr_req) begin
                trace_wr_req   <= (total_cycles % 64000) == 100;
                trace_wr_block <= 16'd30720 + 16'(total_cycles / 64000);
                trace_wr_len   <= 5'd0;
            end
        end
        measuring = 0;
        view0_req <= 0;
        view1_req <= 0;
        replay_req <= 0;
        trace_wr_req <= 0;
    endtask

    // Pin monitor

    // The pins are sampled in the middle of the clock, where they show what
    // the last rising edge launched. The image holds what the SDRAM must
    // contain after every word launched unmasked has been written.
    logic [31:0] device_image [int unsigned];
    integer  open_row [4];
    integer  write_beats = 0;
    column_t write_column;
    integer  masked_beats = 0;
    integer  interrupted_words = 0;
    realtime last_rise = 0.0;
    realtime monitor_time = 0.0;
    bit      pins_started = 0;

    localparam [3:0] PIN_NOP       = 4'b0111;
    localparam [3:0] PIN_ACTIVE    = 4'b0011;
    localparam [3:0] PIN_READ      = 4'b0101;
    localparam [3:0] PIN_WRITE     = 4'b0100;
    localparam [3:0] PIN_PRECHARGE = 4'b0010;
    localparam [3:0] PIN_REFRESH   = 4'b0001;
    localparam [3:0] PIN_MODE      = 4'b0000;

    wire [3:0] pin_command = {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n};
    logic [15:0] last_read_block = 16'd0;
    event read_seen, write_seen, refresh_seen;

    always @(posedge clk) last_rise = $realtime;

    always @(negedge clk) begin
        monitor_time = $realtime;
        if (pins_started && pin_cke !== 1'b1)
            fail($sformatf("CKE is %b", pin_cke));
        if (pin_cke === 1'b1)
            pins_started = 1;

        // Check the pins and ports from the first edge after a reset
        if (reset_window && last_rise > reset_time) begin
            if (pin_dqm !== 4'hF)
                fail($sformatf("DQM %b in a reset or its recovery", pin_dqm));
            if (pin_dq_oe !== 1'b0)
                fail("data bus driven in a reset or its recovery");
            if (!rst_n && pin_command !== PIN_NOP)
                fail($sformatf("command %b in a reset", pin_command));
            if (rst_n && !(pin_command inside {PIN_NOP, PIN_PRECHARGE, PIN_REFRESH, PIN_MODE}))
                fail($sformatf("command %b before the initialization ends", pin_command));
            if (view0_ack || view1_ack || replay_ack || trace_wr_ack || trace_rd_ack)
                fail("request acknowledged in a reset or its recovery");
            if (view0_pull || view1_pull || trace_wr_pull)
                fail("word pulled in a reset or its recovery");
            if (replay_valid || trace_rd_valid)
                fail("read data delivered in a reset or its recovery");
        end

        // Follow rows and write columns
        if (pin_command == PIN_ACTIVE)
            open_row[pin_ba] = pin_addr;
        if (pin_command == PIN_READ) begin
            last_read_block = {13'(open_row[pin_ba]), pin_addr[8], pin_ba};
            -> read_seen;
        end
        if (pin_command == PIN_REFRESH)
            -> refresh_seen;
        if (pin_command == PIN_WRITE) begin
            -> write_seen;
            if (write_beats != 0)
                fail("write command inside a write burst");
            if (column_queue.size() == 0) begin
                fail("write command with no column accepted");
            end else begin
                write_column = column_queue.pop_front();
                write_beats = 8;
                if ({13'(open_row[pin_ba]), pin_addr[8], pin_ba} !== write_column.block ||
                    pin_addr[7:0] !== 8'(write_column.word))
                    fail($sformatf("write to bank %0d row %0d column %0d, expected block %h word %0d",
                                   pin_ba, open_row[pin_ba], pin_addr[8:0], write_column.block,
                                   write_column.word));
            end
        end

        // Record each write word as the SDRAM takes it
        if (write_beats != 0) begin
            integer word;
            word = write_column.word + 8 - write_beats;
            if (pin_dqm == 4'h0) begin
                if (pin_dq_oe !== 1'b1)
                    fail("write word on a released data bus");
                if (pin_dq_out !== pattern(write_column.block, word, write_column.stamp))
                    fail($sformatf("write word %h to block %h word %0d, expected %h", pin_dq_out,
                                   write_column.block, word,
                                   pattern(write_column.block, word, write_column.stamp)));
                device_image[word_index(write_column.block, word)] = pin_dq_out;
                if (reset_window)
                    interrupted_words++;
            end else if (pin_dqm == 4'hF) begin
                if (!reset_window)
                    fail("write word masked outside a reset");
                masked_beats++;
            end else begin
                fail($sformatf("write word with DQM %b", pin_dqm));
            end
            write_beats--;
        end
    end

    // The image must equal the SDRAM model's memory word for word
    task automatic compare_image();
        integer differences;
        differences = 0;
        foreach (model.memory[where])
            if (!device_image.exists(where) || device_image[where] !== model.memory[where]) begin
                differences++;
                if (differences <= 5)
                    fail($sformatf("SDRAM word %h holds %h, expected %s", where, model.memory[where],
                                   device_image.exists(where) ? $sformatf("%h", device_image[where]) :
                                   "no write"));
            end
        foreach (device_image[where])
            if (!model.memory.exists(where)) begin
                differences++;
                if (differences <= 5)
                    fail($sformatf("SDRAM word %h never written", where));
            end
        $display("sdram_ctrl_tb: %0d words in the SDRAM, %0d differ from the launched words",
                 device_image.size(), differences);
    endtask

    // Resets

    string  reset_kind;
    integer reset_count;
    integer hold_limit;
    integer resets_done [string];
    integer reset_number = 0;

    // Drop every burst the reset ends and forget the words not yet launched.
    // A write command launched before the reset and not yet sampled by the
    // pin monitor keeps its column.
    task automatic forget_bursts();
        column_t launched;
        bit      keep;
        keep = pin_command == PIN_WRITE && last_rise > monitor_time && column_queue.size() != 0;
        if (keep)
            launched = column_queue[0];
        write_queue_0.delete();
        write_queue_1.delete();
        write_queue_2.delete();
        column_queue.delete();
        if (keep)
            column_queue.push_back(launched);
        expect_queue_0.delete();
        expect_queue_1.delete();
        for (int i = 0; i < 3; i++)
            write_word_done[i] = 0;
    endtask

    task automatic wait_command(input string kind);
        bit seen;
        seen = 0;
        fork
            begin
                fork
                    begin
                        case (kind)
                            "read":  @(read_seen);
                            "write": @(write_seen);
                            default: @(refresh_seen);
                        endcase
                        seen = 1;
                    end
                    repeat (50000) @(posedge clk);
                join_any
                disable fork;
            end
        join
        if (!seen)
            fail($sformatf("no %s command to reset into", kind));
    endtask

    task automatic one_reset(input string kind);
        integer after;
        integer hold;
        real    phase;

        // Place the reset after the command, inside its burst or refresh
        if (kind == "random") begin
            repeat ($urandom_range(1, 4) == 1 ? $urandom_range(1, 300) : $urandom_range(300, 4000))
                @(posedge clk);
            after = 0;
        end else begin
            repeat ($urandom_range(100, 2000)) @(posedge clk);
            wait_command(kind);
            after = kind == "refresh" ? $urandom_range(0, 8) : $urandom_range(0, 7);
        end
        repeat (after) @(posedge clk);
        // Keep the assertion off the falling edge, where its order against
        // the pin monitor is a race in simulation
        phase = $urandom_range(1, 78) / 10.0;
        if (phase >= 4.0)
            phase += 0.1;

        #(phase);

        // Assert the reset
        reset_number++;
        $display("sdram_ctrl_tb: reset %0d (%s) at %0.1f ns, %0d clocks after the command",
                 reset_number, kind, $realtime, after);
        rst_n = 1'b0;
        reset_time = $realtime;
        reset_window = 1;
        forget_bursts();
        if (resets_done.exists(kind))
            resets_done[kind]++;
        else
            resets_done[kind] = 1;

        // Release it after a rising edge, as the reset synchronizer does
        hold = $urandom_range(1, 3) == 1 ? $urandom_range(40, hold_limit) : $urandom_range(2, 40);
        repeat (hold) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        shadow = device_image;

        // Request a read of the block the reset hit and a write, both in the
        // first clock after the release
        traffic_pause = 1;
        hold_replay = 1;
        hold_view0 = 1;
        replay_req <= 1'b1;
        replay_block <= kind == "write" ? write_column.block : kind == "read" ? last_read_block : random_block();
        replay_len <= 5'd1;
        view0_req <= 1'b1;
        view0_block <= random_block();
        view0_len <= random_len();

        wait (init_done);
        reset_window = 0;
        fork
            begin wait (replay_taken); @(posedge clk); hold_replay = 0; end
            begin wait (view0_taken); @(posedge clk); hold_view0 = 0; end
        join
        traffic_pause = 0;
    endtask

    task automatic reset_traffic();
        string kinds [4];
        kinds = '{"read", "write", "refresh", "random"};
        fork
            random_traffic(1 << 30);
        join_none
        for (int n = 0; n < reset_count; n++)
            one_reset(reset_kind == "mixed" ? kinds[n % 4] : reset_kind);
        repeat (2000) @(posedge clk);
        traffic_stop = 1;
        @(posedge clk);
        view0_req <= 0; view1_req <= 0; replay_req <= 0; trace_wr_req <= 0; trace_rd_req <= 0;
    endtask

    // Sequence
    initial begin
        if (!$value$plusargs("lines=%d", lines)) lines = 64;
        if (!$value$plusargs("rate=%d", rate)) rate = 8;
        if (!$value$plusargs("port_mask=%d", port_mask)) port_mask = 31;
        if (!$value$plusargs("skew_lines=%f", skew_lines)) skew_lines = 1.3;
        if (!$value$plusargs("kind=%s", reset_kind)) reset_kind = "mixed";
        if (!$value$plusargs("resets=%d", reset_count)) reset_count = 40;
        if (!$value$plusargs("hold_limit=%d", hold_limit)) hold_limit = 2000;
        void'($urandom(seed));
        $display("sdram_ctrl_tb: mode %s, I/O clock %0.2f ns late, outputs %0.2f ns, flight %0.2f ns",
                 mode, phase_ns, out_delay_ns, flight_ns);
        #100;
        rst_n = 1'b1;
        wait (init_done);
        $display("sdram_ctrl_tb: initialization done at %0.1f ns", $realtime);

        if (mode == "random") begin
            measuring = 1;
            random_traffic(run_cycles);
            measuring = 0;
            view0_req <= 0; view1_req <= 0; replay_req <= 0; trace_wr_req <= 0; trace_rd_req <= 0;
        end else if (mode == "reset") begin
            reset_traffic();
        end else if (mode == "bridge") begin
            bridge_traffic(0);
        end else begin
            bridge_traffic(1);
        end

        // Drain
        repeat (2000) @(posedge clk);
        if (write_queue_0.size() + write_queue_1.size() + write_queue_2.size() != 0)
            fail("write bursts never pulled");
        if (expect_queue_0.size() + expect_queue_1.size() != 0)
            fail("read words never returned");

        $display("sdram_ctrl_tb: %0d words written (%0d, %0d, %0d), %0d read (%0d, %0d), %0d refreshes",
                 pulled[0] + pulled[1] + pulled[2], pulled[0], pulled[1], pulled[2],
                 received[0] + received[1], received[0], received[1], model.refreshes);
        $display("sdram_ctrl_tb: %0d cycles measured, %0d busy, %0d with data",
                 total_cycles, busy_cycles, data_cycles);
        $display("sdram_ctrl_tb: efficiency %0.2f %% of busy cycles, bus use %0.2f %% of all cycles",
                 100.0 * data_cycles / busy_cycles, 100.0 * data_cycles / total_cycles);
        if (mode == "bridge")
            $display("sdram_ctrl_tb: most words waiting to be written %0d (view 0), %0d (view 1)",
                     worst_waiting[0], worst_waiting[1]);
        if (mode == "reset") begin
            compare_image();
            foreach (resets_done[kind])
                $display("sdram_ctrl_tb: %0d resets placed %s", resets_done[kind],
                         kind == "random" ? "at random" : {"in a ", kind});
            $display("sdram_ctrl_tb: %0d words of cut write bursts written before the reset, %0d masked",
                     interrupted_words, masked_beats);
        end
        errors += model.errors;
        if (pulled[0] + pulled[1] + received[0] == 0)
            fail("no traffic");
        if (errors == 0)
            $display("PASS sdram_ctrl_tb %s", mode);
        else
            $display("FAIL sdram_ctrl_tb %s: %0d errors", mode, errors);
        $finish;
    end

endmodule
