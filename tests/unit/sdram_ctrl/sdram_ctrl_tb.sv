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
    reg  [31:0] view0_word = 0, view1_word = 0, trace_wr_word = 0;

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
        .trace_wr_ack(trace_wr_ack), .trace_wr_pull(trace_wr_pull), .trace_wr_word(trace_wr_word),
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
        if (trace_wr_pull) begin next_word(2, word_next); trace_wr_word <= word_next; pulled[2]++; end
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

    task automatic random_traffic(input integer cycles);
        for (int c = 0; c < cycles; c++) begin
            @(posedge clk);
            if (view0_taken || !view0_req) begin view0_req <= port_mask[0] && ($urandom % (rate)) == 0; view0_block <= random_block(); view0_len <= random_len(); end
            if (view1_taken || !view1_req) begin view1_req <= port_mask[1] && ($urandom % (rate)) == 0; view1_block <= random_block(); view1_len <= random_len(); end
            if (trace_wr_taken || !trace_wr_req) begin trace_wr_req <= port_mask[3] && ($urandom % (2 * rate)) == 0; trace_wr_block <= random_block(); trace_wr_len <= random_len(); end
            if (replay_taken || !replay_req) begin replay_req <= port_mask[2] && ($urandom % (rate)) == 0; replay_block <= random_block(); replay_len <= random_len(); end
            if (trace_rd_taken || !trace_rd_req) begin trace_rd_req <= port_mask[4] && ($urandom % (2 * rate)) == 0; trace_rd_block <= random_block(); trace_rd_len <= random_len(); end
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

    // Sequence
    initial begin
        if (!$value$plusargs("lines=%d", lines)) lines = 64;
        if (!$value$plusargs("rate=%d", rate)) rate = 8;
        if (!$value$plusargs("port_mask=%d", port_mask)) port_mask = 31;
        if (!$value$plusargs("skew_lines=%f", skew_lines)) skew_lines = 1.3;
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
