// SDRAM model self-test

`timescale 1ns/1ps

module sdram_selftest;

    localparam [2:0] NOP   = 3'b111;
    localparam [2:0] ACT   = 3'b011;
    localparam [2:0] READ  = 3'b101;
    localparam [2:0] WRITE = 3'b100;
    localparam [2:0] BST   = 3'b110;
    localparam [2:0] PRE   = 3'b010;
    localparam [2:0] REF   = 3'b001;
    localparam [2:0] MRS   = 3'b000;

    real    period;
    string  scenario, expected_check;
    integer failures, read_checks;

    reg        clk;
    reg        cke, cs_n, ras_n, cas_n, we_n;
    reg [1:0]  ba;
    reg [12:0] addr;
    reg [3:0]  dqm;
    reg [31:0] dq_out;
    reg        dq_drive;
    wire [31:0] dq;
    integer errors, unwritten_reads, data_cycles, clock_cycles;

    assign dq = dq_drive ? dq_out : 32'bz;

    sdram_model #(.PREFIX("sdram"), .POWERUP_NS(2000.0)) memory (
        .clk             (clk),
        .cke             (cke),
        .cs_n            (cs_n),
        .ras_n           (ras_n),
        .cas_n           (cas_n),
        .we_n            (we_n),
        .ba              (ba),
        .addr            (addr),
        .dqm             (dqm),
        .dq              (dq),
        .errors          (errors),
        .unwritten_reads (unwritten_reads),
        .data_cycles     (data_cycles),
        .clock_cycles    (clock_cycles)
    );

    initial begin
        if (!$value$plusargs("period=%f", period))
            period = 8.0;
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "legal";
        if (!$value$plusargs("expect=%s", expected_check))
            expected_check = scenario;
        clk = 1'b0;
        forever #(period / 2.0) clk = ~clk;
    end

    // Expected read data by clock number
    integer    cycle;
    reg [31:0] expect_data  [0:63];
    reg        expect_valid [0:63];
    initial begin : expect_init
        integer index;
        cycle = 0;
        for (index = 0; index < 64; index = index + 1)
            expect_valid[index] = 1'b0;
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (expect_valid[cycle % 64]) begin
            read_checks = read_checks + 1;
            if (dq !== expect_data[cycle % 64]) begin
                failures = failures + 1;
                $display("FAIL read data %08h at clock %0d, expected %08h", dq, cycle, expect_data[cycle % 64]);
            end
            expect_valid[cycle % 64] = 1'b0;
        end
    end

    // Drive one command on the falling edge
    task command(input [2:0] code, input [1:0] bank, input [12:0] address);
        @(negedge clk);
        cs_n = (code == NOP);
        {ras_n, cas_n, we_n} = code;
        ba = bank;
        addr = address;
    endtask

    task idle(input integer clocks);
        integer index;
        for (index = 0; index < clocks; index = index + 1)
            command(NOP, 2'd0, 13'd0);
    endtask

    function [31:0] pattern(input integer bank, input integer row, input integer column);
        pattern = {bank[1:0], row[12:0], column[8:0], 8'h5A} ^ 32'h9E37_79B9;
    endfunction

    task wait_ns(input real span);
        idle($rtoi(span / period) + 1);
    endtask

    task initialize(input [12:0] mode);
        #(2100.0);
        command(PRE, 2'd0, 13'h400);
        wait_ns(15.0);
        command(REF, 2'd0, 13'd0);
        wait_ns(66.0);
        command(REF, 2'd0, 13'd0);
        wait_ns(66.0);
        command(MRS, 2'd0, mode);
        idle(2);
    endtask

    // Write a burst, one word per clock, and stop it with a burst terminate
    task write_burst(input integer bank, input integer row, input integer column, input integer words,
                     input integer terminate, input integer auto_pre);
        integer index;
        for (index = 0; index < words; index = index + 1) begin
            if (index == 0)
                command(WRITE, bank, {2'b00, auto_pre[0], 1'b0, column[8:0]});
            else
                command(NOP, 2'd0, 13'd0);
            dq_drive = 1'b1;
            dq_out = pattern(bank, row, column + index);
        end
        if (terminate != 0)
            command(BST, 2'd0, 13'd0);
        else
            command(NOP, 2'd0, 13'd0);
        dq_drive = 1'b0;
    endtask

    task read_burst(input integer bank, input integer row, input integer column, input integer words,
                    input integer terminate, input integer auto_pre);
        integer index;
        for (index = 0; index < words; index = index + 1) begin
            if (index == 0)
                command(READ, bank, {2'b00, auto_pre[0], 1'b0, column[8:0]});
            else
                command(NOP, 2'd0, 13'd0);
            expect_data[(cycle + 1 + 3) % 64]  = pattern(bank, row, column + index);
            expect_valid[(cycle + 1 + 3) % 64] = 1'b1;
        end
        if (terminate != 0)
            command(BST, 2'd0, 13'd0);
        idle(4);
    endtask

    // Legal traffic: full-page bursts, refresh, auto precharge and masked bytes
    task legal;
        integer round, bank;
        initialize(13'h037);
        for (round = 0; round < 40; round = round + 1) begin
            bank = round % 4;
            command(ACT, bank, round);
            idle(2);
            write_burst(bank, round, 8 * round, 256, 1, 0);
            idle(2);
            read_burst(bank, round, 8 * round, 256, 1, 0);
            command(PRE, bank, 13'd0);
            idle(2);
            command(REF, 2'd0, 13'd0);
            idle(9);
        end
        command(MRS, 2'd0, 13'h033);
        idle(2);
        for (round = 0; round < 8; round = round + 1) begin
            command(ACT, round % 4, 100 + round);
            idle(2);
            write_burst(round % 4, 100 + round, 16, 8, 0, 1);
            idle(8);
            command(ACT, round % 4, 100 + round);
            idle(2);
            read_burst(round % 4, 100 + round, 16, 8, 0, 1);
            idle(4);
        end

        // Mask the upper bytes of one write and read the word back
        command(ACT, 2'd2, 13'd7);
        idle(2);
        command(WRITE, 2'd2, 13'd3);
        dq_drive = 1'b1;
        dq_out = 32'hAABBCCDD;
        dqm = 4'b1100;
        idle(8);
        dq_drive = 1'b0;
        dqm = 4'b0000;
        idle(2);
        command(PRE, 2'd2, 13'd0);
        idle(2);

        // Keep refreshing for a while
        for (round = 0; round < 40; round = round + 1) begin
            idle(900);
            command(REF, 2'd0, 13'd0);
        end
        idle(20);
    endtask

    task violation;
        case (scenario)
            "tRCD": begin
                initialize(13'h030);
                command(ACT, 2'd0, 13'd1);
                command(WRITE, 2'd0, 13'd0);
            end
            "tRP": begin
                initialize(13'h030);
                command(ACT, 2'd0, 13'd1);
                idle(6);
                command(PRE, 2'd0, 13'd0);
                command(ACT, 2'd0, 13'd2);
            end
            "tRAS": begin
                initialize(13'h030);
                command(ACT, 2'd0, 13'd1);
                idle(2);
                command(PRE, 2'd0, 13'd0);
            end
            "tRC": begin
                initialize(13'h030);
                command(ACT, 2'd0, 13'd1);
                idle(13);
                command(PRE, 2'd0, 13'd0);
                idle(4);
                command(ACT, 2'd0, 13'd2);
            end
            "tWR": begin
                initialize(13'h030);
                command(ACT, 2'd0, 13'd1);
                idle(6);
                command(WRITE, 2'd0, 13'd0);
                dq_drive = 1'b1;
                command(PRE, 2'd0, 13'd0);
                dq_drive = 1'b0;
            end
            "tRRD": begin
                initialize(13'h030);
                command(ACT, 2'd0, 13'd1);
                command(ACT, 2'd1, 13'd1);
            end
            "tRFC": begin
                initialize(13'h030);
                command(REF, 2'd0, 13'd0);
                idle(2);
                command(ACT, 2'd0, 13'd1);
            end
            "tMRD": begin
                initialize(13'h030);
                command(MRS, 2'd0, 13'h030);
                command(ACT, 2'd0, 13'd1);
            end
            "refresh": begin
                initialize(13'h030);
                idle(10000);
                command(ACT, 2'd0, 13'd1);
            end
            "CL": begin
                initialize(13'h020);
            end
            "state": begin
                initialize(13'h030);
                command(READ, 2'd1, 13'd0);
            end
            "active": begin
                initialize(13'h030);
                command(ACT, 2'd0, 13'd1);
                idle(8);
                command(ACT, 2'd0, 13'd2);
            end
            "init": begin
                #(2100.0);
                command(ACT, 2'd0, 13'd1);
            end
            "unwritten": begin
                initialize(13'h030);
                command(ACT, 2'd0, 13'd1);
                idle(2);
                command(READ, 2'd0, 13'd5);
                idle(4);
            end
            "setup": begin
                initialize(13'h030);
                @(posedge clk);
                #(period - 0.5);
                cs_n = 1'b0;
                {ras_n, cas_n, we_n} = ACT;
                idle(2);
            end
            "hold": begin
                initialize(13'h030);
                @(posedge clk);
                #(0.3);
                cs_n = 1'b0;
                {ras_n, cas_n, we_n} = ACT;
                idle(2);
            end
            "contention": begin
                initialize(13'h030);
                command(ACT, 2'd0, 13'd1);
                idle(2);
                write_burst(0, 1, 0, 1, 0, 0);
                command(READ, 2'd0, 13'd0);
                idle(2);
                command(WRITE, 2'd0, 13'd1);
                dq_drive = 1'b1;
                idle(1);
                dq_drive = 1'b0;
                idle(4);
            end
            default: begin
                $display("FAIL unknown scenario %s", scenario);
                failures = failures + 1;
            end
        endcase
        idle(4);
    endtask

    initial begin
        failures = 0;
        read_checks = 0;
        cke = 1'b1;
        cs_n = 1'b1;
        {ras_n, cas_n, we_n} = NOP;
        ba = 2'd0;
        addr = 13'd0;
        dqm = 4'd0;
        dq_out = 32'd0;
        dq_drive = 1'b0;
        #1;
        $display("sdram selftest: scenario %s, clock %0.2f ns", scenario, period);
        if (scenario == "legal")
            legal();
        else
            violation();
        memory.report();
        if (scenario == "legal") begin
            $display("sdram selftest: %0d read words checked", read_checks);
            if (errors != 0 || failures != 0 || read_checks != 40 * 256 + 8 * 8)
                $display("FAIL sdram selftest legal");
            else
                $display("PASS sdram selftest legal");
        end else if (errors != 0 && memory.first_error == expected_check)
            $display("PASS sdram selftest %s caught", scenario);
        else
            $display("FAIL sdram selftest %s: %0d errors, first '%s'", scenario, errors, memory.first_error);
        $finish;
    end

endmodule
