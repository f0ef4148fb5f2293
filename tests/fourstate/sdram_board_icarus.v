// SDRAM board delays for Icarus Verilog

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

    // Delay every change as a transport delay
    // Icarus shares the storage of an automatic task among the processes it
    // forks, so the fork per change of the common board model lets a clock
    // edge take the value of the next edge. A delayed nonblocking assignment
    // keeps each value.
    always @(fpga_clk)
        mem_clk <= #(out_delay_ns) fpga_clk;

    always @(fpga_cke or fpga_cs_n or fpga_ras_n or fpga_cas_n or fpga_we_n or fpga_ba or fpga_addr or fpga_dqm)
        {mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n, mem_ba, mem_addr, mem_dqm} <= #(out_delay_ns)
            {fpga_cke, fpga_cs_n, fpga_ras_n, fpga_cas_n, fpga_we_n, fpga_ba, fpga_addr, fpga_dqm};

    always @(fpga_dq_oe or fpga_dq)
        if (fpga_dq_oe || to_mem_on)
            {to_mem, to_mem_on} <= #(out_delay_ns) {fpga_dq, fpga_dq_oe};

    always @(mem_dq_drive or mem_dq)
        if (mem_dq_drive != 4'b0000 || to_fpga_on != 4'b0000)
            {to_fpga, to_fpga_on} <= #(flight_ns) {mem_dq, mem_dq_drive};

    assign mem_dq[7:0]    = to_mem_on ? to_mem[7:0]   : 8'bz;
    assign mem_dq[15:8]   = to_mem_on ? to_mem[15:8]  : 8'bz;
    assign mem_dq[23:16]  = to_mem_on ? to_mem[23:16] : 8'bz;
    assign mem_dq[31:24]  = to_mem_on ? to_mem[31:24] : 8'bz;

    assign fpga_dq[7:0]   = to_fpga_on[0] ? to_fpga[7:0]   : 8'bz;
    assign fpga_dq[15:8]  = to_fpga_on[1] ? to_fpga[15:8]  : 8'bz;
    assign fpga_dq[23:16] = to_fpga_on[2] ? to_fpga[23:16] : 8'bz;
    assign fpga_dq[31:24] = to_fpga_on[3] ? to_fpga[31:24] : 8'bz;

endmodule
