// SDRAM controller, plain form
//
// The activate decision as first written, with the bank selected ahead of
// its flag, kept as the reference that tests/unit/sdram_ctrl/equiv.sh proves
// rtl/sdram/sdram_ctrl.v equal to.

module sdram_ctrl_plain #(
    parameter INIT_WAIT        = 12500,
    parameter REFRESH_INTERVAL = 975,
    parameter READ_LATENCY     = 10
) (
    input  wire        clk,
    // Kept for a shifted capture clock, unused since read data is captured on clk
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        clk_io,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        rst_n,
    output reg         init_done,

    // view 0 writes
    input  wire        view0_req,
    input  wire [15:0] view0_block,
    input  wire [4:0]  view0_len,
    output wire        view0_ack,
    output wire        view0_pull,
    input  wire [31:0] view0_word,

    // view 1 writes
    input  wire        view1_req,
    input  wire [15:0] view1_block,
    input  wire [4:0]  view1_len,
    output wire        view1_ack,
    output wire        view1_pull,
    input  wire [31:0] view1_word,

    // replay reads
    input  wire        replay_req,
    input  wire [15:0] replay_block,
    input  wire [4:0]  replay_len,
    output wire        replay_ack,
    output wire        replay_valid,

    // trace writes
    input  wire        trace_wr_req,
    input  wire [15:0] trace_wr_block,
    input  wire [4:0]  trace_wr_len,
    output wire        trace_wr_ack,
    output wire        trace_wr_pull,
    // The trace writer presents its staged entry of two words and which of
    // them the pull takes, and the word is selected behind the register
    input  wire [63:0] trace_wr_pair,
    input  wire        trace_wr_high,

    // trace reads
    input  wire        trace_rd_req,
    input  wire [15:0] trace_rd_block,
    input  wire [4:0]  trace_rd_len,
    output wire        trace_rd_ack,
    output wire        trace_rd_valid,

    output reg  [31:0] rd_word,

    // SDRAM pins
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_addr,
    output wire [3:0]  sdram_dqm,
    output wire [31:0] sdram_dq_out,
    output reg         sdram_dq_oe,
    input  wire [31:0] sdram_dq_in
);

    // Timing in clocks of 8 ns
    localparam T_RCD = 2;
    localparam T_RRD = 2;
    localparam T_RFC = 9;
    localparam T_RP  = 2;
    localparam T_MRD = 2;
    localparam BURST = 8;

    // Last column command with auto precharge to the next activate
    localparam WRITE_RECOVERY = 12;
    localparam READ_RECOVERY  = 11;

    // Read to write turnaround so the bus is released first
    localparam READ_TO_WRITE = 13;

    // Mode: burst of 8, sequential, CAS latency 3
    localparam [12:0] MODE_WORD = 13'b000_0_00_011_0_011;

    // {cs_n, ras_n, cas_n, we_n}
    localparam [3:0] CMD_NOP       = 4'b0111;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;

    localparam [2:0] PORT_VIEW0    = 3'd0;
    localparam [2:0] PORT_VIEW1    = 3'd1;
    localparam [2:0] PORT_REPLAY   = 3'd2;
    localparam [2:0] PORT_TRACE_WR = 3'd3;
    localparam [2:0] PORT_TRACE_RD = 3'd4;

    // Initialization

    localparam [2:0] INIT_WAITING   = 3'd0;
    localparam [2:0] INIT_PRECHARGE = 3'd1;
    localparam [2:0] INIT_REFRESH_1 = 3'd2;
    localparam [2:0] INIT_REFRESH_2 = 3'd3;
    localparam [2:0] INIT_MODE      = 3'd4;
    localparam [2:0] INIT_SETTLE    = 3'd5;
    localparam [2:0] INIT_DONE      = 3'd6;

    reg [2:0]  init_state;
    reg [13:0] init_timer;
    reg        init_issue;
    reg [3:0]  init_cmd;
    reg [12:0] init_addr;

    // Every reset, the domain soft reset included, runs the whole sequence.
    // The controller cannot tell a board reset from a soft one, and the wait
    // also covers any refresh, row cycle or burst that the reset cut short.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            init_state <= INIT_WAITING;
            init_timer <= INIT_WAIT[13:0];
            init_done  <= 1'b0;
        end else begin
            if (init_timer != 14'd0)
                init_timer <= init_timer - 1'b1;
            else
                case (init_state)
                    INIT_WAITING: begin
                        init_state <= INIT_PRECHARGE;
                    end
                    INIT_PRECHARGE: begin
                        init_state <= INIT_REFRESH_1;
                        init_timer <= T_RP;
                    end
                    INIT_REFRESH_1: begin
                        init_state <= INIT_REFRESH_2;
                        init_timer <= T_RFC;
                    end
                    INIT_REFRESH_2: begin
                        init_state <= INIT_MODE;
                        init_timer <= T_RFC;
                    end
                    INIT_MODE: begin
                        init_state <= INIT_SETTLE;
                        init_timer <= T_MRD;
                    end
                    INIT_SETTLE: begin
                        init_state <= INIT_DONE;
                        init_done  <= 1'b1;
                    end
                    default: ;
                endcase
        end

    always @(*) begin
        init_issue = 1'b0;
        init_cmd   = CMD_NOP;
        init_addr  = 13'd0;
        if (init_timer == 14'd0)
            case (init_state)
                INIT_PRECHARGE: begin
                    init_issue = 1'b1;
                    init_cmd   = CMD_PRECHARGE;
                    init_addr  = 13'h0400;
                end
                INIT_REFRESH_1, INIT_REFRESH_2: begin
                    init_issue = 1'b1;
                    init_cmd   = CMD_REFRESH;
                end
                INIT_MODE: begin
                    init_issue = 1'b1;
                    init_cmd   = CMD_MODE;
                    init_addr  = MODE_WORD;
                end
                default: ;
            endcase
    end

    // Refresh debt

    reg [9:0] refresh_timer;
    reg [3:0] refresh_debt;
    reg       debt_clear;
    reg [3:0] rfc_timer;
    wire      issue_refresh;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            refresh_timer <= 10'd0;
            refresh_debt  <= 4'd0;
            debt_clear    <= 1'b1;
        end else begin
            if (!init_done || refresh_timer == REFRESH_INTERVAL - 1)
                refresh_timer <= 10'd0;
            else
                refresh_timer <= refresh_timer + 1'b1;

            // Keep the zero test of the debt in its own flop for the acknowledge
            if (init_done && refresh_timer == REFRESH_INTERVAL - 1 && !issue_refresh) begin
                refresh_debt <= refresh_debt + 1'b1;
                debt_clear   <= refresh_debt == 4'hf;
            end else if (issue_refresh && !(refresh_timer == REFRESH_INTERVAL - 1)) begin
                refresh_debt <= refresh_debt - 1'b1;
                debt_clear   <= refresh_debt == 4'd1;
            end
        end

    // Request selection

    wire [4:0]  port_req   = {trace_rd_req, trace_wr_req, replay_req, view1_req, view0_req};
    wire [15:0] port_block [0:4];
    wire [4:0]  port_len   [0:4];

    assign port_block[0] = view0_block;
    assign port_block[1] = view1_block;
    assign port_block[2] = replay_block;
    assign port_block[3] = trace_wr_block;
    assign port_block[4] = trace_rd_block;
    assign port_len[0]   = view0_len;
    assign port_len[1]   = view1_len;
    assign port_len[2]   = replay_len;
    assign port_len[3]   = trace_wr_len;
    assign port_len[4]   = trace_rd_len;

    reg         cur_valid;
    reg  [2:0]  cur_port;
    reg         cur_write;
    reg  [1:0]  cur_bank;
    reg  [12:0] cur_row;
    reg  [8:0]  cur_col;
    reg  [5:0]  cur_left;
    reg         cur_active;
    reg  [1:0]  cur_rcd;

    reg         next_valid;
    reg  [2:0]  next_port;
    reg         next_write;
    reg  [1:0]  next_bank;
    reg  [12:0] next_row;
    reg  [8:0]  next_col;
    reg  [5:0]  next_left;
    reg         next_active;
    reg  [1:0]  next_rcd;

    reg         view1_first;
    reg         avoid_valid;
    reg  [1:0]  avoid_bank;
    reg  [4:0]  conflict_free;
    reg  [4:0]  order_mask;
    reg  [2:0]  pick;
    reg         pick_valid;
    reg  [4:0]  choice_port;
    reg  [2:0]  choice;
    integer     p;

    // Rank ports, views first, then replay, trace writes and trace reads.
    // A request whose bank differs from the running burst goes first, so its
    // activate can hide behind that burst. The choice is registered and taken
    // a clock later, when the waiting burst, if any, has become the running one.
    function [2:0] rank;
        input integer position;
        input         swap;
        begin
            if (position == 0)
                rank = swap ? PORT_VIEW1 : PORT_VIEW0;
            else if (position == 1)
                rank = swap ? PORT_VIEW0 : PORT_VIEW1;
            else
                rank = position[2:0];
        end
    endfunction

    // The bank to avoid is the waiting burst's, or else the running one's.
    // It is kept in registers of its own, set with the bursts (below).
    always @(*) begin
        for (p = 0; p < 5; p = p + 1)
            conflict_free[p] = !avoid_valid || port_block[p][1:0] != avoid_bank;
        pick       = 3'd0;
        pick_valid = 1'b0;
        order_mask = port_req & conflict_free;
        if (order_mask == 5'd0)
            order_mask = port_req;
        for (p = 4; p >= 0; p = p - 1)
            if (order_mask[rank(p, view1_first)]) begin
                pick       = rank(p, view1_first);
                pick_valid = 1'b1;
            end
    end

    // A port may withdraw its request, so the choice is checked against it
    // The choice is also kept one-hot, so that each acknowledge is one LUT
    // from flops, because the bridge's replay reader acts on it in the same clock.
    // A choice made in the clock of an acknowledge is never used, because the
    // waiting burst blocks the acknowledge in the next clock.
    wire [4:0] port_ack     = choice_port & port_req & {5{!next_valid && init_done && debt_clear}};
    wire       take_request = port_ack != 5'd0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            choice_port <= 5'd0;
            choice      <= 3'd0;
        end else begin
            choice_port <= pick_valid ? 5'd1 << pick : 5'd0;
            choice      <= pick;
        end

    assign view0_ack    = port_ack[PORT_VIEW0];
    assign view1_ack    = port_ack[PORT_VIEW1];
    assign replay_ack   = port_ack[PORT_REPLAY];
    assign trace_wr_ack = port_ack[PORT_TRACE_WR];
    assign trace_rd_ack = port_ack[PORT_TRACE_RD];

    // Command decision

    reg  [3:0] bank_timer [0:3];
    reg  [3:0] bank_ready;
    reg        gap_read_ok;
    reg        gap_write_ok;
    reg  [1:0] rrd_timer;
    reg  [3:0] since_column;
    reg        last_column_write;

    // The tests that the decision needs are kept in flags a clock ahead
    // (below): the gap before the running burst's next column, its row to
    // column delay, the refresh timer and both activate timers at zero, and
    // whether its next column is the last. A burst exists only after init_done, and
    // the refresh debt grows only after it, so the decision needs no
    // init_done term of its own.
    reg  cur_gap_ok;
    reg  cur_rcd_zero;
    reg  rfc_zero;
    reg  activate_ok;
    reg  last_column;
    reg  next_last;

    wire issue_column = cur_valid && cur_active && cur_rcd_zero && cur_gap_ok;

    wire activate_cur  = cur_valid && !cur_active;
    wire activate_next = !activate_cur && next_valid && !next_active &&
                         (!cur_valid || next_bank != cur_bank);
    wire [1:0] activate_bank = activate_cur ? cur_bank : next_bank;
    wire issue_activate = !issue_column && (activate_cur || activate_next) &&
                          bank_ready[activate_bank] && activate_ok;

    wire all_banks_idle = bank_ready == 4'b1111;
    assign issue_refresh = refresh_debt != 4'd0 && !cur_valid && !next_valid &&
                           all_banks_idle && rfc_zero && gap_read_ok;

    // The decision is registered in the first stage of the command pipeline
    // as the kind of command and its fields, and the command is formed from
    // them in the second stage (below), so the pins see the same clock.
    // The four kinds never meet in one clock: the initialization commands
    // come before init_done, a column or activate needs a burst and a
    // refresh none, and an activate is never issued with a column.
    reg        decided_init;
    reg        decided_column;
    reg        decided_activate;
    reg        decided_refresh;
    reg [3:0]  decided_init_cmd;
    reg [12:0] decided_init_addr;
    reg        decided_write;
    reg [1:0]  decided_column_bank;
    reg        decided_last;
    reg [8:0]  decided_col;
    reg [1:0]  decided_activate_bank;
    reg [12:0] decided_row;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            decided_init          <= 1'b0;
            decided_column        <= 1'b0;
            decided_activate      <= 1'b0;
            decided_refresh       <= 1'b0;
            decided_init_cmd      <= CMD_NOP;
            decided_init_addr     <= 13'd0;
            decided_write         <= 1'b0;
            decided_column_bank   <= 2'd0;
            decided_last          <= 1'b0;
            decided_col           <= 9'd0;
            decided_activate_bank <= 2'd0;
            decided_row           <= 13'd0;
        end else begin
            decided_init          <= init_issue;
            decided_column        <= issue_column;
            decided_activate      <= issue_activate;
            decided_refresh       <= issue_refresh;
            decided_init_cmd      <= init_cmd;
            decided_init_addr     <= init_addr;
            decided_write         <= cur_write;
            decided_column_bank   <= cur_bank;
            decided_last          <= last_column;
            decided_col           <= cur_col;
            decided_activate_bank <= activate_bank;
            decided_row           <= activate_cur ? cur_row : next_row;
        end

    reg [3:0]  decide_cmd;
    reg [1:0]  decide_bank;
    reg [12:0] decide_addr;

    always @(*) begin
        decide_cmd  = CMD_NOP;
        decide_bank = 2'd0;
        decide_addr = 13'd0;
        if (decided_init) begin
            decide_cmd  = decided_init_cmd;
            decide_addr = decided_init_addr;
        end else if (decided_column) begin
            decide_cmd  = decided_write ? CMD_WRITE : CMD_READ;
            decide_bank = decided_column_bank;
            decide_addr = {2'b00, decided_last, 1'b0, decided_col};
        end else if (decided_activate) begin
            decide_cmd  = CMD_ACTIVE;
            decide_bank = decided_activate_bank;
            decide_addr = decided_row;
        end else if (decided_refresh) begin
            decide_cmd  = CMD_REFRESH;
        end
    end

    // Burst bookkeeping

    wire promote = next_valid && (!cur_valid || (issue_column && last_column));
    integer b;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cur_valid         <= 1'b0;
            cur_port          <= 3'd0;
            cur_write         <= 1'b0;
            cur_bank          <= 2'd0;
            cur_row           <= 13'd0;
            cur_col           <= 9'd0;
            cur_left          <= 6'd0;
            cur_active        <= 1'b0;
            cur_rcd           <= 2'd0;
            next_valid        <= 1'b0;
            next_port         <= 3'd0;
            next_write        <= 1'b0;
            next_bank         <= 2'd0;
            next_row          <= 13'd0;
            next_col          <= 9'd0;
            next_left         <= 6'd0;
            next_active       <= 1'b0;
            next_rcd          <= 2'd0;
            view1_first       <= 1'b0;
            rrd_timer         <= 2'd0;
            rfc_timer         <= 4'd0;
            since_column      <= 4'd15;
            gap_read_ok       <= 1'b1;
            gap_write_ok      <= 1'b1;
            bank_ready        <= 4'b1111;
            last_column_write <= 1'b0;
            for (b = 0; b < 4; b = b + 1)
                bank_timer[b] <= 4'd0;
        end else begin
            // Count down timers
            for (b = 0; b < 4; b = b + 1)
                if (bank_timer[b] != 4'd0) begin
                    bank_timer[b] <= bank_timer[b] - 1'b1;
                    bank_ready[b] <= bank_timer[b] == 4'd1;
                end
            if (rrd_timer != 2'd0)
                rrd_timer <= rrd_timer - 1'b1;
            if (rfc_timer != 4'd0)
                rfc_timer <= rfc_timer - 1'b1;
            if (cur_rcd != 2'd0)
                cur_rcd <= cur_rcd - 1'b1;
            if (next_rcd != 2'd0)
                next_rcd <= next_rcd - 1'b1;

            // The gap flags compare the count a clock ahead
            if (since_column != 4'd15) begin
                since_column <= since_column + 1'b1;
                gap_read_ok  <= since_column >= BURST - 1;
                gap_write_ok <= since_column >= READ_TO_WRITE - 1;
            end

            // Activate
            if (issue_activate) begin
                rrd_timer <= T_RRD - 1;
                if (activate_cur) begin
                    cur_active <= 1'b1;
                    cur_rcd    <= T_RCD - 1;
                end else begin
                    next_active <= 1'b1;
                    next_rcd    <= T_RCD - 1;
                end
            end

            // Column command
            if (issue_column) begin
                since_column      <= 4'd1;
                gap_read_ok       <= 1'b0;
                gap_write_ok      <= 1'b0;
                last_column_write <= cur_write;
                cur_col           <= cur_col + BURST;
                cur_left          <= cur_left - 1'b1;
                if (last_column) begin
                    cur_valid <= 1'b0;
                    bank_timer[cur_bank] <= cur_write ? WRITE_RECOVERY : READ_RECOVERY;
                    bank_ready[cur_bank] <= 1'b0;
                end
            end

            if (issue_refresh)
                rfc_timer <= T_RFC;

            // Move the waiting burst up
            if (promote) begin
                cur_valid  <= 1'b1;
                cur_port   <= next_port;
                cur_write  <= next_write;
                cur_bank   <= next_bank;
                cur_row    <= next_row;
                cur_col    <= next_col;
                cur_left   <= next_left;
                cur_active <= next_active || (issue_activate && activate_next);
                cur_rcd    <= (issue_activate && activate_next) ? T_RCD - 1 :
                              (next_rcd != 2'd0) ? next_rcd - 1'b1 : 2'd0;
                next_valid <= 1'b0;
            end

            // Accept a request
            if (take_request) begin
                next_valid  <= 1'b1;
                next_port   <= choice;
                next_write  <= choice == PORT_VIEW0 || choice == PORT_VIEW1 || choice == PORT_TRACE_WR;
                next_bank   <= port_block[choice][1:0];
                next_row    <= port_block[choice][15:3];
                next_col    <= {port_block[choice][2], 8'd0};
                next_left   <= (port_len[choice] == 5'd0) ? 6'd32 : {1'b0, port_len[choice]};
                next_active <= 1'b0;
                if (choice == PORT_VIEW0)
                    view1_first <= 1'b1;
                else if (choice == PORT_VIEW1)
                    view1_first <= 1'b0;
            end
        end

    // Flags of the decision, each formed from the values that its registers
    // take in this clock
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cur_gap_ok      <= 1'b1;
            cur_rcd_zero    <= 1'b1;
            rfc_zero        <= 1'b1;
            activate_ok     <= 1'b1;
            last_column  <= 1'b0;
            next_last    <= 1'b0;
        end else begin
            // A column after a read column waits for the read gap, and a
            // write after a read waits for the longer one
            if (issue_column)
                cur_gap_ok <= 1'b0;
            else if (since_column != 4'd15)
                cur_gap_ok <= ((promote ? next_write : cur_write) && !last_column_write) ?
                              since_column >= READ_TO_WRITE - 1 : since_column >= BURST - 1;
            else
                cur_gap_ok <= ((promote ? next_write : cur_write) && !last_column_write) ?
                              gap_write_ok : gap_read_ok;

            if (promote)
                cur_rcd_zero <= !(issue_activate && activate_next) && next_rcd <= 2'd1;
            else if (issue_activate && activate_cur)
                cur_rcd_zero <= 1'b0;
            else
                cur_rcd_zero <= cur_rcd <= 2'd1;

            rfc_zero    <= !issue_refresh && rfc_timer <= 4'd1;
            activate_ok <= !issue_activate && rrd_timer <= 2'd1 && !issue_refresh && rfc_timer <= 4'd1;


            if (promote)
                last_column <= next_last;
            else if (issue_column)
                last_column <= cur_left == 6'd2;
            if (take_request)
                next_last <= port_len[choice] == 5'd1;
        end

    // Bank that a new request should avoid, set with the bursts above: the
    // waiting burst's bank, or else the running burst's while there is one
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            avoid_valid <= 1'b0;
            avoid_bank  <= 2'd0;
        end else if (take_request) begin
            avoid_valid <= 1'b1;
            avoid_bank  <= port_block[choice][1:0];
        end else if (promote) begin
            avoid_valid <= 1'b1;
            avoid_bank  <= next_bank;
        end else begin
            avoid_valid <= next_valid || (cur_valid && !(issue_column && last_column));
        end

    // Command pipeline

    // Three register stages give the write client one clock from pull to
    // word and the word its own register ahead of the port select and the
    // I/O cell. The first stage is the decision above.
    reg [3:0]  cmd_stage   [1:2];
    reg [1:0]  bank_stage  [1:2];
    reg [12:0] addr_stage  [1:2];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cmd_stage[1]  <= CMD_NOP;
            bank_stage[1] <= 2'd0;
            addr_stage[1] <= 13'd0;
            cmd_stage[2]  <= CMD_NOP;
            bank_stage[2] <= 2'd0;
            addr_stage[2] <= 13'd0;
        end else begin
            cmd_stage[1]  <= decide_cmd;
            bank_stage[1] <= decide_bank;
            addr_stage[1] <= decide_addr;
            cmd_stage[2]  <= cmd_stage[1];
            bank_stage[2] <= bank_stage[1];
            addr_stage[2] <= addr_stage[1];
        end

    // Write data

    // Each port's word is registered straight from the client's block RAM
    // and the port is selected behind the registers, because the RAM output
    // leaves no time for a multiplexer in the same clock.
    reg [3:0]  pull_left;
    reg [2:0]  pull_port;
    reg        word_due;
    reg [2:0]  word_port;
    reg        word_loaded;
    reg [2:0]  word_source;
    reg [31:0] view0_word_q;
    reg [31:0] view1_word_q;
    reg [63:0] trace_pair_q;
    reg        trace_high_q;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pull_left    <= 4'd0;
            pull_port    <= 3'd0;
            word_due     <= 1'b0;
            word_port    <= 3'd0;
            word_loaded  <= 1'b0;
            word_source  <= PORT_VIEW0;
            view0_word_q <= 32'd0;
            view1_word_q <= 32'd0;
            trace_pair_q <= 64'd0;
            trace_high_q <= 1'b0;
        end else begin
            if (issue_column && cur_write) begin
                pull_left <= BURST;
                pull_port <= cur_port;
            end else if (pull_left != 4'd0) begin
                pull_left <= pull_left - 1'b1;
            end

            word_due  <= pull_left != 4'd0;
            word_port <= pull_port;

            word_loaded <= word_due;
            if (word_due) begin
                word_source  <= word_port;
                view0_word_q <= view0_word;
                view1_word_q <= view1_word;
                trace_pair_q <= trace_wr_pair;
                trace_high_q <= trace_wr_high;
            end
        end

    // Release the data bus on a clock edge, together with the rise of DQM.
    // An asynchronous clear would float the bus under a word the SDRAM is
    // still about to write.
    always @(posedge clk)
        sdram_dq_oe <= word_loaded;

    wire [31:0] word_out = (word_source == PORT_VIEW0) ? view0_word_q :
                           (word_source == PORT_VIEW1) ? view1_word_q :
                           trace_high_q ? trace_pair_q[63:32] : trace_pair_q[31:0];

    assign view0_pull    = pull_left != 4'd0 && pull_port == PORT_VIEW0;
    assign view1_pull    = pull_left != 4'd0 && pull_port == PORT_VIEW1;
    assign trace_wr_pull = pull_left != 4'd0 && pull_port == PORT_TRACE_WR;

    // Read data

    // Capture read data on the rising edge of the controller clock
    // The forwarded SDRAM clock rises half a period later, and with an
    // assumed output delay of 5 ns, tAC of 5.4 ns and tOH of 3 ns a word is
    // valid from 1.6 ns before the second rising edge after its clock edge
    // until 4 ns after it. The input and output registers of a pin share one
    // clock in the ECP5 I/O logic, so no shifted clock is used and read data
    // does not cross clocks.
    wire [31:0] dq_rise_sample;
    wire [31:0] dq_fall_sample;
    reg  [31:0] dq_in;

    reg  [READ_LATENCY-1:0] read_start;
    reg  [READ_LATENCY-1:0] read_trace;
    reg  [3:0]              read_left;
    reg                     read_to_trace;
    reg                     read_valid;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            dq_in             <= 32'd0;
            rd_word           <= 32'd0;
            read_start        <= {READ_LATENCY{1'b0}};
            read_trace        <= {READ_LATENCY{1'b0}};
            read_left         <= 4'd0;
            read_to_trace     <= 1'b0;
            read_valid        <= 1'b0;
        end else begin
            dq_in             <= dq_rise_sample;
            rd_word           <= dq_in;

            read_start <= {read_start[READ_LATENCY-2:0], issue_column && !cur_write};
            read_trace <= {read_trace[READ_LATENCY-2:0], cur_port == PORT_TRACE_RD};

            if (read_start[READ_LATENCY-1]) begin
                read_left     <= BURST - 1;
                read_to_trace <= read_trace[READ_LATENCY-1];
                read_valid    <= 1'b1;
            end else if (read_left != 4'd0) begin
                read_left <= read_left - 1'b1;
            end else begin
                read_valid <= 1'b0;
            end
        end

    assign replay_valid   = read_valid && !read_to_trace;
    assign trace_rd_valid = read_valid && read_to_trace;

    // I/O cells

    // The pin registers take no reset. Their inputs reset asynchronously,
    // so a reset reaches the pins on the next clock edge with the timing of
    // any command, and never inside the setup and hold window of the SDRAM.

    // Forward the clock from clk_io, which lags clk by 150 degrees (3.33 ns),
    // so that the command setup and the read capture on clk have about equal
    // margins
    lib_ddr_out clock_out (
        .clk(clk_io), .rst(1'b0), .d_rise(1'b1), .d_fall(1'b0), .pad(sdram_clk));

    // Keep CKE high through every reset, so that a burst cut short by a
    // reset never sees clock suspend or power-down entry. The register takes
    // no reset on purpose. After power-up it raises CKE one clock after the
    // command registers have loaded NOP.
    reg clock_enable;

    always @(posedge clk)
        clock_enable <= 1'b1;

    lib_ddr_out cke_out (
        .clk(clk), .rst(1'b0), .d_rise(clock_enable), .d_fall(clock_enable), .pad(sdram_cke));

    lib_ddr_out command_out [3:0] (
        .clk(clk), .rst(1'b0), .d_rise(cmd_stage[2]), .d_fall(cmd_stage[2]),
        .pad({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}));

    lib_ddr_out bank_out [1:0] (
        .clk(clk), .rst(1'b0), .d_rise(bank_stage[2]), .d_fall(bank_stage[2]), .pad(sdram_ba));

    lib_ddr_out address_out [12:0] (
        .clk(clk), .rst(1'b0), .d_rise(addr_stage[2]), .d_fall(addr_stage[2]), .pad(sdram_addr));

    lib_ddr_out mask_out [3:0] (
        .clk(clk), .rst(1'b0), .d_rise({4{!init_done}}), .d_fall({4{!init_done}}), .pad(sdram_dqm));

    lib_ddr_out data_out [31:0] (
        .clk(clk), .rst(1'b0), .d_rise(word_out), .d_fall(word_out), .pad(sdram_dq_out));

    lib_ddr_in data_in [31:0] (
        .clk(clk), .rst(1'b0), .pad(sdram_dq_in), .q_rise(dq_rise_sample), .q_fall(dq_fall_sample));

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_fall = ^dq_fall_sample;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
