// Asynchronous FIFO

module async_fifo #(
    parameter WIDTH      = 16,
    parameter ADDR_WIDTH = 11,
    // 1: full and empty come from flops, formed from the far pointer one
    // clock older (the one the levels use). 0: both are compared in the
    // clock of the access, one clock sooner, for a FIFO too shallow to
    // cover the longer round trip.
    parameter FLAG_STAGE = 1
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst_n,
    input  wire                  wr_en,
    input  wire [WIDTH-1:0]      wr_data,
    output wire                  wr_ready,
    output wire [ADDR_WIDTH:0]   wr_level,

    input  wire                  rd_clk,
    input  wire                  rd_rst_n,
    input  wire                  rd_en,
    output wire [WIDTH-1:0]      rd_data,
    output wire                  rd_valid,
    output wire [ADDR_WIDTH:0]   rd_level
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    function [ADDR_WIDTH:0] to_gray;
        input [ADDR_WIDTH:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    // Each bit is the parity of the gray bits from it upwards, written as a
    // reduction of its own so that synthesis maps a tree rather than a chain
    function [ADDR_WIDTH:0] from_gray;
        input [ADDR_WIDTH:0] value;
        integer i;
        begin
            for (i = ADDR_WIDTH; i >= 0; i = i - 1)
                from_gray[i] = ^(value >> i);
        end
    endfunction

    wire wr_link_open;
    wire wr_clear;
    wire rd_link_open;
    wire rd_clear;

    domain_link link (
        .a_clk(wr_clk), .a_rst_n(wr_rst_n), .a_open(wr_link_open), .a_clear(wr_clear),
        .b_clk(rd_clk), .b_rst_n(rd_rst_n), .b_open(rd_link_open), .b_clear(rd_clear));

    // Open each port three of its own clocks after the link
    // A domain whose clock comes from a PLL has no clock edges during its
    // reset, so its pointer is cleared only when the link comes up, and the
    // far side's synchronizer needs two clocks to pass the cleared value on.
    // Whether the count has reached three is kept in a flop of its own, so
    // that the open test is one LUT.
    reg [1:0] wr_settle;
    reg [1:0] rd_settle;
    reg       wr_settled;
    reg       rd_settled;
    wire      wr_open = wr_link_open && wr_settled;
    wire      rd_open = rd_link_open && rd_settled;

    always @(posedge wr_clk or negedge wr_rst_n)
        if (!wr_rst_n) begin
            wr_settle  <= 2'd0;
            wr_settled <= 1'b0;
        end else if (!wr_link_open) begin
            wr_settle  <= 2'd0;
            wr_settled <= 1'b0;
        end else if (wr_settle != 2'd3) begin
            wr_settle  <= wr_settle + 2'd1;
            wr_settled <= wr_settle == 2'd2;
        end

    always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n) begin
            rd_settle  <= 2'd0;
            rd_settled <= 1'b0;
        end else if (!rd_link_open) begin
            rd_settle  <= 2'd0;
            rd_settled <= 1'b0;
        end else if (rd_settle != 2'd3) begin
            rd_settle  <= rd_settle + 2'd1;
            rd_settled <= rd_settle == 2'd2;
        end

    wire                rd_fetch;
    wire [WIDTH-1:0]    ram_data;
    reg  [ADDR_WIDTH:0] rd_ptr;
    reg  [ADDR_WIDTH:0] rd_ptr_gray_sync0;

    // Write side

    // The pointers that cross have no asynchronous reset. They keep their
    // value through a reset of their own domain and are cleared only after
    // the far side has acknowledged that its port is blocked.
    reg  [ADDR_WIDTH:0] wr_ptr;
    reg  [ADDR_WIDTH:0] wr_ptr_gray_sync0;
    reg  [ADDR_WIDTH:0] rd_ptr_seen;
    wire [ADDR_WIDTH:0] rd_ptr_gray_w;
    wire [ADDR_WIDTH:0] wr_ptr_next = wr_ptr + 1'b1;
    wire                wr_full;
    wire                wr_push;

    // The gray code of the far pointer with the two top bits inverted is the
    // write pointer of a full FIFO
    wire [ADDR_WIDTH:0] full_pattern = {~rd_ptr_gray_w[ADDR_WIDTH:ADDR_WIDTH-1], rd_ptr_gray_w[ADDR_WIDTH-2:0]};

    // With FLAG_STAGE, the flag of the next clock is chosen by the push from
    // two compares of flops: the pointer as it stands and the pointer after
    // one more push, kept in gray code in a flop of its own. The read
    // pointer it is compared with is then one clock older in the clock in
    // which the flag is used, which only overstates the fill, and is the
    // pointer that wr_level counts with, so the flag is set exactly when
    // wr_level reads the depth.
    reg [ADDR_WIDTH:0] wr_ptr_gray_after;
    reg                wr_full_q;

    assign wr_full  = FLAG_STAGE ? wr_full_q : (wr_ptr_gray_sync0 == full_pattern);
    assign wr_ready = wr_open && !wr_full;
    assign wr_push  = wr_en && wr_ready;

    always @(posedge wr_clk or negedge wr_rst_n)
        if (!wr_rst_n)
            wr_full_q <= 1'b1;
        else if (wr_clear)
            wr_full_q <= 1'b1;
        else if (wr_push)
            wr_full_q <= wr_ptr_gray_after == full_pattern;
        else
            wr_full_q <= wr_ptr_gray_sync0 == full_pattern;

    // Take the level from a read pointer one clock older, which only
    // overstates it, to keep the gray decode off the level path
    assign wr_level = wr_open ? wr_ptr - rd_ptr_seen : {(ADDR_WIDTH + 1){1'b0}};

    always @(posedge wr_clk) begin
        rd_ptr_seen <= from_gray(rd_ptr_gray_w);
        if (wr_clear) begin
            wr_ptr            <= {(ADDR_WIDTH + 1){1'b0}};
            wr_ptr_gray_sync0 <= {(ADDR_WIDTH + 1){1'b0}};
            wr_ptr_gray_after <= to_gray({{ADDR_WIDTH{1'b0}}, 1'b1});
        end else if (wr_push) begin
            wr_ptr            <= wr_ptr_next;
            wr_ptr_gray_sync0 <= to_gray(wr_ptr_next);
            wr_ptr_gray_after <= to_gray(wr_ptr_next + 1'b1);
        end
    end

    lib_sync #(.WIDTH(ADDR_WIDTH + 1), .RESET_VALUE(0)) rd_ptr_gray_sync (
        .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_ptr_gray_sync0), .q(rd_ptr_gray_w));

    // Storage

    lib_ram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH), .ADDR_WIDTH(ADDR_WIDTH)) ram (
        .wr_clk(wr_clk), .wr_en(wr_push), .wr_addr(wr_ptr[ADDR_WIDTH-1:0]), .wr_data(wr_data),
        .rd_clk(rd_clk), .rd_en(rd_fetch), .rd_addr(rd_ptr[ADDR_WIDTH-1:0]), .rd_data(ram_data));

    // Read side

    // The RAM output register holds the next entry and a fabric register
    // holds the head, so the consumer sees no block RAM delay. A RAM slot
    // counts as free to the writer once fetched, because the RAM output
    // holds while rd_en is low.
    reg                 next_valid;
    reg                 head_valid;
    reg  [WIDTH-1:0]    head_data;
    reg  [ADDR_WIDTH:0] wr_ptr_seen;
    wire [ADDR_WIDTH:0] wr_ptr_gray_r;
    wire [ADDR_WIDTH:0] rd_ptr_next = rd_ptr + 1'b1;
    wire                rd_pop;
    wire                head_load;

    // With FLAG_STAGE, whether the RAM holds an unfetched entry comes from a
    // flop, chosen by the fetch from two compares of flops as on the write
    // side. The write pointer it is compared with is then the one that
    // rd_level counts with, so the flag is set exactly when the RAM part of
    // rd_level is not zero.
    reg [ADDR_WIDTH:0] rd_ptr_gray_after;
    reg                rd_any_q;
    wire               rd_any = FLAG_STAGE ? rd_any_q : (rd_ptr_gray_sync0 != wr_ptr_gray_r);

    always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n)
            rd_any_q <= 1'b0;
        else if (rd_clear)
            rd_any_q <= 1'b0;
        else if (rd_fetch)
            rd_any_q <= rd_ptr_gray_after != wr_ptr_gray_r;
        else
            rd_any_q <= rd_ptr_gray_sync0 != wr_ptr_gray_r;

    assign rd_valid  = rd_open && head_valid;
    assign rd_data   = head_data;
    assign rd_pop    = rd_en && rd_valid;
    // The same as next_valid && (!head_valid || rd_pop), and a fetch when the
    // next entry is free or moves up, written flat so that the pop enters
    // last
    assign head_load = next_valid && (!head_valid || (rd_en && rd_open));
    assign rd_fetch  = rd_open && rd_any && (!next_valid || !head_valid || rd_en);

    // Count only entries written a clock ago, which have had a chance to be
    // fetched. A level of n with the head valid then promises n pops in
    // consecutive clocks, as it did when the RAM output was the head.
    assign rd_level = rd_open ? wr_ptr_seen - rd_ptr + {{ADDR_WIDTH{1'b0}}, next_valid}
                                + {{ADDR_WIDTH{1'b0}}, head_valid}
                              : {(ADDR_WIDTH + 1){1'b0}};

    lib_sync #(.WIDTH(ADDR_WIDTH + 1), .RESET_VALUE(0)) wr_ptr_gray_sync (
        .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_ptr_gray_sync0), .q(wr_ptr_gray_r));

    always @(posedge rd_clk) begin
        wr_ptr_seen <= from_gray(wr_ptr_gray_r);
        if (rd_clear) begin
            rd_ptr            <= {(ADDR_WIDTH + 1){1'b0}};
            rd_ptr_gray_sync0 <= {(ADDR_WIDTH + 1){1'b0}};
            rd_ptr_gray_after <= to_gray({{ADDR_WIDTH{1'b0}}, 1'b1});
        end else if (rd_fetch) begin
            rd_ptr            <= rd_ptr_next;
            rd_ptr_gray_sync0 <= to_gray(rd_ptr_next);
            rd_ptr_gray_after <= to_gray(rd_ptr_next + 1'b1);
        end
    end

    always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n) begin
            next_valid <= 1'b0;
            head_valid <= 1'b0;
        end else if (rd_clear) begin
            next_valid <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            if (rd_fetch)
                next_valid <= 1'b1;
            else if (head_load)
                next_valid <= 1'b0;

            if (head_load)
                head_valid <= 1'b1;
            else if (rd_pop)
                head_valid <= 1'b0;
        end

    always @(posedge rd_clk)
        if (head_load)
            head_data <= ram_data;

endmodule
