// Library RAM testbench

`timescale 1ns / 1ps

module ram_tb;

    parameter WIDTH      = 16;
    parameter DEPTH      = 2048;
    parameter ADDR_WIDTH = 11;
    parameter INIT_FILE  = "";
    parameter FOUR_STATE = 0;
    parameter COLLISION_X = 1;
    parameter SEED       = 1;

    reg                   clk = 1'b0;
    reg                   wr_en = 1'b0;
    reg  [ADDR_WIDTH-1:0] wr_addr = {ADDR_WIDTH{1'b0}};
    reg  [WIDTH-1:0]      wr_data = {WIDTH{1'b0}};
    reg                   rd_en = 1'b0;
    reg  [ADDR_WIDTH-1:0] rd_addr = {ADDR_WIDTH{1'b0}};
    wire [WIDTH-1:0]      rd_data;

    reg                   sp_en = 1'b0;
    reg                   sp_we = 1'b0;
    reg  [ADDR_WIDTH-1:0] sp_addr = {ADDR_WIDTH{1'b0}};
    reg  [WIDTH-1:0]      sp_wr_data = {WIDTH{1'b0}};
    wire [WIDTH-1:0]      sp_rd_data;

    lib_ram_1r1w #(
        .WIDTH      (WIDTH),
        .DEPTH      (DEPTH),
        .ADDR_WIDTH (ADDR_WIDTH),
        .INIT_FILE  (INIT_FILE)
    ) u_dual (
        .wr_clk  (clk),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_clk  (clk),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (rd_data)
    );

    lib_ram_1rw #(
        .WIDTH      (WIDTH),
        .DEPTH      (DEPTH),
        .ADDR_WIDTH (ADDR_WIDTH),
        .INIT_FILE  (INIT_FILE)
    ) u_single (
        .clk     (clk),
        .en      (sp_en),
        .we      (sp_we),
        .addr    (sp_addr),
        .wr_data (sp_wr_data),
        .rd_data (sp_rd_data)
    );

    always #5 clk = ~clk;

    reg [WIDTH-1:0] expected        [0:DEPTH-1];
    reg [WIDTH-1:0] single_expected [0:DEPTH-1];
    integer         errors;
    integer         checks;
    integer         index;
    integer         seed;
    reg [WIDTH-1:0] held;
    reg [WIDTH-1:0] random_word;

    task fail;
        input [8*48-1:0] what;
        input integer    address;
        input [WIDTH-1:0] got;
        input [WIDTH-1:0] want;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("FAIL %0s: address %0d got %h expected %h", what, address, got, want);
        end
    endtask

    task check;
        input [8*48-1:0] what;
        input integer    address;
        input [WIDTH-1:0] got;
        input [WIDTH-1:0] want;
        begin
            checks = checks + 1;
            if (got !== want)
                fail(what, address, got, want);
        end
    endtask

    function [WIDTH-1:0] random_data;
        input integer dummy;
        integer part;
        begin
            random_data = {WIDTH{1'b0}};
            for (part = 0; part < WIDTH; part = part + 16)
                random_data = (random_data << 16) ^ ($random(seed) & 16'hffff);
            random_data = random_data ^ dummy[WIDTH-1:0];
        end
    endfunction

    initial begin
        errors = 0;
        checks = 0;
        seed   = SEED;
        $display("ram_tb: %0d x %0d, init %0s", DEPTH, WIDTH, (INIT_FILE == "") ? "none" : INIT_FILE);

        // Prepare the reference image
        for (index = 0; index < DEPTH; index = index + 1)
            expected[index] = {WIDTH{1'b0}};
        if (INIT_FILE != "")
            $readmemh(INIT_FILE, expected);
        for (index = 0; index < DEPTH; index = index + 1)
            single_expected[index] = expected[index];

        @(negedge clk);

        // Read the initial contents back
        if (INIT_FILE != "") begin
            $display("ram_tb: checking initial contents");
            for (index = 0; index < DEPTH; index = index + 1) begin
                rd_en   = 1'b1;
                rd_addr = index[ADDR_WIDTH-1:0];
                sp_en   = 1'b1;
                sp_we   = 1'b0;
                sp_addr = index[ADDR_WIDTH-1:0];
                @(negedge clk);
                check("init 1r1w", index, rd_data, expected[index]);
                check("init 1rw", index, sp_rd_data, expected[index]);
            end
            rd_en = 1'b0;
            sp_en = 1'b0;
        end

        // Fill both RAMs with a known pattern
        $display("ram_tb: writing pattern");
        for (index = 0; index < DEPTH; index = index + 1) begin
            random_word = random_data(index);
            wr_en      = 1'b1;
            wr_addr    = index[ADDR_WIDTH-1:0];
            wr_data    = random_word;
            sp_en      = 1'b1;
            sp_we      = 1'b1;
            sp_addr    = index[ADDR_WIDTH-1:0];
            sp_wr_data = ~random_word;
            expected[index]        = random_word;
            single_expected[index] = ~random_word;
            @(negedge clk);
        end
        wr_en = 1'b0;
        sp_en = 1'b0;
        sp_we = 1'b0;

        // Check one cycle of read latency
        $display("ram_tb: checking read latency");
        for (index = 0; index < 64 && index < DEPTH; index = index + 1) begin
            rd_en   = 1'b1;
            rd_addr = ((index * 37) % DEPTH);
            held    = rd_data;
            #1;
            check("no combinational read", index, rd_data, held);
            @(negedge clk);
            check("latency 1r1w", (index * 37) % DEPTH, rd_data, expected[(index * 37) % DEPTH]);
        end

        // Hold the output while rd_en is low
        $display("ram_tb: checking output hold");
        held  = rd_data;
        rd_en = 1'b0;
        for (index = 0; index < 16; index = index + 1) begin
            rd_addr = (index * 5) % DEPTH;
            wr_en   = 1'b1;
            wr_addr = (DEPTH - 1 - index) % DEPTH;
            wr_data = random_data(index + 7);
            expected[(DEPTH - 1 - index) % DEPTH] = wr_data;
            @(negedge clk);
            check("hold 1r1w", index, rd_data, held);
        end
        wr_en = 1'b0;

        // Mix reads and writes on different addresses
        $display("ram_tb: random traffic");
        for (index = 0; index < 4 * DEPTH; index = index + 1) begin
            wr_en   = ($random(seed) & 1);
            wr_addr = {$random(seed)} % DEPTH;
            wr_data = random_data(index);
            rd_en   = 1'b1;
            rd_addr = {$random(seed)} % DEPTH;
            if (rd_addr == wr_addr)
                rd_addr = (rd_addr + 1) % DEPTH;
            held = expected[rd_addr];
            if (wr_en)
                expected[wr_addr] = wr_data;
            @(negedge clk);
            check("random 1r1w", rd_addr, rd_data, held);
        end
        wr_en = 1'b0;
        rd_en = 1'b0;

        // Single port: read back, then hold through a write
        $display("ram_tb: single-port traffic");
        for (index = 0; index < DEPTH; index = index + 1) begin
            sp_en   = 1'b1;
            sp_we   = 1'b0;
            sp_addr = index[ADDR_WIDTH-1:0];
            @(negedge clk);
            check("read 1rw", index, sp_rd_data, single_expected[index]);
            held       = sp_rd_data;
            sp_we      = 1'b1;
            sp_wr_data = random_data(index + 3);
            single_expected[index] = sp_wr_data;
            @(negedge clk);
            check("hold during write 1rw", index, sp_rd_data, held);
            sp_we = 1'b0;
            @(negedge clk);
            check("read after write 1rw", index, sp_rd_data, single_expected[index]);
        end
        sp_en = 1'b0;

        // Same-address read and write in one clock
        if (FOUR_STATE && COLLISION_X) begin
            $display("ram_tb: checking collision gives X");
            wr_en   = 1'b1;
            wr_addr = 3;
            wr_data = random_data(99);
            rd_en   = 1'b1;
            rd_addr = 3;
            @(negedge clk);
            checks = checks + 1;
            if (^rd_data !== 1'bx)
                fail("collision not X", 3, rd_data, {WIDTH{1'bx}});
            wr_en = 1'b0;
            rd_en = 1'b0;
        end else if (!FOUR_STATE)
            $display("ram_tb: collision X not checked, two-state simulator");
        else
            $display("ram_tb: collision result not checked for this file list");

        $display("ram_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
