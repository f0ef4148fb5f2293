// FPGA board top

`include "release.vh"

module detector_fpga (
    // Left sensor
    input  wire        sen_l_clk_p,
    input  wire [3:0]  sen_l_data_p,
    inout  wire        sen_l_scl,
    inout  wire        sen_l_sda,
    output wire        sen_l_reset_n,
    output wire        sen_l_fsync,

    // Right sensor
    input  wire        sen_r_clk_p,
    input  wire [3:0]  sen_r_data_p,
    inout  wire        sen_r_scl,
    inout  wire        sen_r_sda,
    output wire        sen_r_reset_n,
    output wire        sen_r_fsync,

    // SDRAM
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

    // Host FIFO
    input  wire        usb_clkout,
    inout  wire [7:0]  usb_data,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,
    input  wire        usb_reset_n,

    // Housekeeping
    input  wire        osc_25m,
    input  wire        button_reset_n,
    output wire [3:0]  led
);

    // Tie the N legs of the LVDS pairs
    // nextpnr places the N pad of each LVDS pair itself and rejects a second
    // port on it, so only the P sides are ports here. lib_lvds_in ignores N.
    detector_top #(
        .ND            (`DETECTOR_ND),
        .RELEASE_MAJOR (`DETECTOR_RELEASE_MAJOR),
        .RELEASE_MINOR (`DETECTOR_RELEASE_MINOR)
    ) u_detector (
        .sen_l_clk_p    (sen_l_clk_p),
        .sen_l_clk_n    (1'b0),
        .sen_l_data_p   (sen_l_data_p),
        .sen_l_data_n   (4'b0000),
        .sen_l_scl      (sen_l_scl),
        .sen_l_sda      (sen_l_sda),
        .sen_l_reset_n  (sen_l_reset_n),
        .sen_l_fsync    (sen_l_fsync),
        .sen_r_clk_p    (sen_r_clk_p),
        .sen_r_clk_n    (1'b0),
        .sen_r_data_p   (sen_r_data_p),
        .sen_r_data_n   (4'b0000),
        .sen_r_scl      (sen_r_scl),
        .sen_r_sda      (sen_r_sda),
        .sen_r_reset_n  (sen_r_reset_n),
        .sen_r_fsync    (sen_r_fsync),
        .sdram_clk      (sdram_clk),
        .sdram_cke      (sdram_cke),
        .sdram_cs_n     (sdram_cs_n),
        .sdram_ras_n    (sdram_ras_n),
        .sdram_cas_n    (sdram_cas_n),
        .sdram_we_n     (sdram_we_n),
        .sdram_ba       (sdram_ba),
        .sdram_addr     (sdram_addr),
        .sdram_dqm      (sdram_dqm),
        .sdram_dq       (sdram_dq),
        .usb_clkout     (usb_clkout),
        .usb_data       (usb_data),
        .usb_rxf_n      (usb_rxf_n),
        .usb_txe_n      (usb_txe_n),
        .usb_rd_n       (usb_rd_n),
        .usb_wr_n       (usb_wr_n),
        .usb_oe_n       (usb_oe_n),
        .usb_siwu_n     (usb_siwu_n),
        .usb_reset_n    (usb_reset_n),
        .osc_25m        (osc_25m),
        .button_reset_n (button_reset_n),
        .led            (led)
    );

endmodule
