// Netlist in place of detector_top

module detector_top #(
    parameter ND               = 64,
    parameter RELEASE_MAJOR    = 1,
    parameter RELEASE_MINOR    = 0,
    parameter WEIGHT_INIT_FILE = ""
) (
    input  wire        sen_l_clk_p,
    input  wire        sen_l_clk_n,
    input  wire [3:0]  sen_l_data_p,
    input  wire [3:0]  sen_l_data_n,
    inout  wire        sen_l_scl,
    inout  wire        sen_l_sda,
    output wire        sen_l_reset_n,
    output wire        sen_l_fsync,
    input  wire        sen_r_clk_p,
    input  wire        sen_r_clk_n,
    input  wire [3:0]  sen_r_data_p,
    input  wire [3:0]  sen_r_data_n,
    inout  wire        sen_r_scl,
    inout  wire        sen_r_sda,
    output wire        sen_r_reset_n,
    output wire        sen_r_fsync,
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_addr,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,
    input  wire        usb_clkout,
    inout  wire [7:0]  usb_data,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,
    input  wire        usb_reset_n,
    input  wire        osc_25m,
    input  wire        button_reset_n,
    output wire [3:0]  led
);

    // The RAM contents and the build settings come from the netlist, so the
    // parameters are not used
    /* verilator lint_off UNUSEDPARAM */
    localparam UNUSED_FILE     = WEIGHT_INIT_FILE;
    localparam UNUSED_SETTINGS = {ND, RELEASE_MAJOR, RELEASE_MINOR};
    /* verilator lint_on UNUSEDPARAM */

    detector_netlist u_netlist (.*);

    // Data bus direction for the board model
    `include "netlist_dq_oe.vh"

endmodule
