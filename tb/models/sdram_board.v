// Board between the FPGA's SDRAM pins and the SDRAM
//
// Every FPGA output reaches the SDRAM after the clock-to-pad delay of its
// I/O register plus the flight time, and read data reach the FPGA pads after
// the flight time. The defaults are the assumed values of the specification's
// I/O timing budget: 4.5 ns clock to pad and 0.5 ns flight each way. The
// direction of the data bus is taken from the two output enables, which a
// board does not need but a two-state simulator does.

`timescale 1ns/1ps

module sdram_board (
    // FPGA side
    input  wire        fpga_clk,
    input  wire        fpga_cke,
    input  wire        fpga_cs_n,
    input  wire        fpga_ras_n,
    input  wire        fpga_cas_n,
    input  wire        fpga_we_n,
    input  wire [1:0]  fpga_ba,
    input  wire [12:0] fpga_addr,
    input  wire [3:0]  fpga_dqm,
    inout  wire [31:0] fpga_dq,
    input  wire        fpga_dq_oe,

    // SDRAM side
    output reg         mem_clk,
    output reg         mem_cke,
    output reg         mem_cs_n,
    output reg         mem_ras_n,
    output reg         mem_cas_n,
    output reg         mem_we_n,
    output reg  [1:0]  mem_ba,
    output reg  [12:0] mem_addr,
    output reg  [3:0]  mem_dqm,
    inout  wire [31:0] mem_dq,
    input  wire [3:0]  mem_dq_drive
);

    real out_delay_ns;
    real flight_ns;

    reg [31:0] to_mem;
    reg        to_mem_on;
    reg [31:0] to_fpga;
    reg [3:0]  to_fpga_on;

    initial begin
        if (!$value$plusargs("sdram_out_delay_ns=%f", out_delay_ns))
            out_delay_ns = 5.0;
        if (!$value$plusargs("sdram_flight_ns=%f", flight_ns))
            flight_ns = 0.5;
        $display("sdram board: %.2f ns from FPGA register to SDRAM pin, %.2f ns back",
                 out_delay_ns, flight_ns);
        mem_clk    = 1'b0;
        mem_cke    = 1'b0;
        {mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n} = 4'b1111;
        mem_ba     = 2'd0;
        mem_addr   = 13'd0;
        mem_dqm    = 4'b1111;
        to_mem     = 32'd0;
        to_mem_on  = 1'b0;
        to_fpga    = 32'd0;
        to_fpga_on = 4'b0000;
    end

    // Launch each change as a process of its own, so that the delay is a
    // transport delay under Verilator. Icarus shares the storage of forked
    // copies of an automatic task, so the four-state run has a board model of
    // its own.
    task automatic delay_clock(input reg value);
        fork begin #(out_delay_ns) mem_clk = value; end join_none
    endtask

    task automatic delay_command(input reg [24:0] value);
        fork begin
            #(out_delay_ns);
            {mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n, mem_ba, mem_addr, mem_dqm} = value;
        end join_none
    endtask

    task automatic delay_write(input reg [31:0] value, input reg enable);
        fork begin
            #(out_delay_ns);
            to_mem    = value;
            to_mem_on = enable;
        end join_none
    endtask

    task automatic delay_read(input reg [31:0] value, input reg [3:0] enable);
        fork begin
            #(flight_ns);
            to_fpga    = value;
            to_fpga_on = enable;
        end join_none
    endtask

    always @(fpga_clk)
        delay_clock(fpga_clk);

    always @(fpga_cke or fpga_cs_n or fpga_ras_n or fpga_cas_n or fpga_we_n or fpga_ba or fpga_addr or fpga_dqm)
        delay_command({fpga_cke, fpga_cs_n, fpga_ras_n, fpga_cas_n, fpga_we_n, fpga_ba, fpga_addr, fpga_dqm});

    always @(fpga_dq_oe or fpga_dq)
        if (fpga_dq_oe || to_mem_on)
            delay_write(fpga_dq, fpga_dq_oe);

    always @(mem_dq_drive or mem_dq)
        if (mem_dq_drive != 4'b0000 || to_fpga_on != 4'b0000)
            delay_read(mem_dq, mem_dq_drive);

    assign mem_dq[7:0]    = to_mem_on ? to_mem[7:0]   : 8'bz;
    assign mem_dq[15:8]   = to_mem_on ? to_mem[15:8]  : 8'bz;
    assign mem_dq[23:16]  = to_mem_on ? to_mem[23:16] : 8'bz;
    assign mem_dq[31:24]  = to_mem_on ? to_mem[31:24] : 8'bz;

    assign fpga_dq[7:0]   = to_fpga_on[0] ? to_fpga[7:0]   : 8'bz;
    assign fpga_dq[15:8]  = to_fpga_on[1] ? to_fpga[15:8]  : 8'bz;
    assign fpga_dq[23:16] = to_fpga_on[2] ? to_fpga[23:16] : 8'bz;
    assign fpga_dq[31:24] = to_fpga_on[3] ? to_fpga[31:24] : 8'bz;

endmodule
