// Host side out of context

module host_ooc_top (
    input  wire        usb_clk,
    input  wire        usb_rst_n,
    input  wire        usb_board_rst_n,
    input  wire [7:0]  usb_data_in,
    output wire [7:0]  usb_data_out,
    output wire        usb_data_oe,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,
    input  wire [63:0] record_data,
    input  wire        record_valid,
    output wire        record_pop,
    input  wire [63:0] trace_data,
    input  wire        trace_valid,
    output wire        trace_pop,
    output wire [4:0]  soft_resets,
    output wire [5:0]  pin_drive,
    input  wire [3:0]  pins,

    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire        core_access,
    output wire        core_write,
    output wire [15:0] core_address,
    output wire [31:0] core_wr_data,
    input  wire        core_done,
    input  wire [31:0] core_rd_data,
    input  wire        core_error,
    input  wire        core_refused,
    input  wire        core_locked,

    input  wire        sdram_clk,
    input  wire        sdram_rst_n,
    output wire        sdram_access,
    output wire        sdram_write,
    output wire [15:0] sdram_address,
    output wire [31:0] sdram_wr_data,
    input  wire        sdram_done,
    input  wire [31:0] sdram_rd_data,
    input  wire        sdram_error,
    input  wire        sdram_refused,
    input  wire        sdram_locked,

    input  wire        left_clk,
    input  wire        left_rst_n,
    output wire        left_access,
    output wire        left_write,
    output wire [15:0] left_address,
    output wire [31:0] left_wr_data,
    input  wire        left_done,
    input  wire [31:0] left_rd_data,
    input  wire        left_error,

    input  wire        right_clk,
    input  wire        right_rst_n,
    output wire        right_access,
    output wire        right_write,
    output wire [15:0] right_address,
    output wire [31:0] right_wr_data,
    input  wire        right_done,
    input  wire [31:0] right_rd_data,
    input  wire        right_error
);

    wire        cmd_valid, cmd_write, cmd_ready, rsp_valid;
    wire [15:0] cmd_address;
    wire [31:0] cmd_data, rsp_data;
    wire [1:0]  rsp_status;
    wire        usb_access, usb_write, usb_error;
    wire [7:0]  usb_address;
    wire [31:0] usb_wr_data, usb_rd_data;
    wire [3:0]  domain_open;
    wire        timeout_event, record_sent, trace_sent, command_error;
    wire        record_delivered, trace_delivered, command_timeout;

    host_port port (
        .clk(usb_clk), .rst_n(usb_rst_n),
        .usb_data_in(usb_data_in), .usb_data_out(usb_data_out), .usb_data_oe(usb_data_oe),
        .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n),
        .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
        .cmd_valid(cmd_valid), .cmd_write(cmd_write), .cmd_address(cmd_address), .cmd_data(cmd_data),
        .cmd_ready(cmd_ready), .rsp_valid(rsp_valid), .rsp_status(rsp_status), .rsp_data(rsp_data),
        .record_data(record_data), .record_valid(record_valid), .record_pop(record_pop),
        .trace_data(trace_data), .trace_valid(trace_valid), .trace_pop(trace_pop),
        .trace_read_enable(soft_resets[4]),
        .record_sent(record_sent), .trace_sent(trace_sent), .record_delivered(record_delivered),
        .trace_delivered(trace_delivered), .command_error(command_error), .command_timeout(command_timeout));

    reg_bus bus (
        .clk(usb_clk), .rst_n(usb_rst_n),
        .cmd_valid(cmd_valid), .cmd_write(cmd_write), .cmd_address(cmd_address), .cmd_data(cmd_data),
        .cmd_ready(cmd_ready), .rsp_valid(rsp_valid), .rsp_status(rsp_status), .rsp_data(rsp_data),
        .usb_access(usb_access), .usb_write(usb_write), .usb_address(usb_address), .usb_wr_data(usb_wr_data),
        .usb_rd_data(usb_rd_data), .usb_error(usb_error), .domain_open(domain_open),
        .timeout_event(timeout_event),
        .core_clk(core_clk), .core_rst_n(core_rst_n), .core_access(core_access), .core_write(core_write),
        .core_address(core_address), .core_wr_data(core_wr_data), .core_done(core_done),
        .core_rd_data(core_rd_data), .core_error(core_error),
        .core_refused(core_refused), .core_locked(core_locked),
        .sdram_clk(sdram_clk), .sdram_rst_n(sdram_rst_n), .sdram_access(sdram_access),
        .sdram_write(sdram_write), .sdram_address(sdram_address), .sdram_wr_data(sdram_wr_data),
        .sdram_done(sdram_done), .sdram_rd_data(sdram_rd_data), .sdram_error(sdram_error),
        .sdram_refused(sdram_refused), .sdram_locked(sdram_locked),
        .sensor_left_clk(left_clk), .sensor_left_rst_n(left_rst_n), .sensor_left_access(left_access),
        .sensor_left_write(left_write), .sensor_left_address(left_address),
        .sensor_left_wr_data(left_wr_data), .sensor_left_done(left_done),
        .sensor_left_rd_data(left_rd_data), .sensor_left_error(left_error),
        .sensor_right_clk(right_clk), .sensor_right_rst_n(right_rst_n), .sensor_right_access(right_access),
        .sensor_right_write(right_write), .sensor_right_address(right_address),
        .sensor_right_wr_data(right_wr_data), .sensor_right_done(right_done),
        .sensor_right_rd_data(right_rd_data), .sensor_right_error(right_error));

    regs_usb registers (
        .clk(usb_clk), .rst_n(usb_rst_n), .board_rst_n(usb_board_rst_n),
        .access(usb_access), .write(usb_write), .address(usb_address), .wr_data(usb_wr_data),
        .rd_data(usb_rd_data), .error(usb_error),
        .core_soft_reset(soft_resets[0]), .sdram_soft_reset(soft_resets[1]),
        .sensor_left_soft_reset(soft_resets[2]), .sensor_right_soft_reset(soft_resets[3]),
        .trace_read_enable(soft_resets[4]),
        .sen_l_scl_drive_low(pin_drive[0]), .sen_l_sda_drive_low(pin_drive[1]),
        .sen_l_reset_drive_low(pin_drive[2]), .sen_r_scl_drive_low(pin_drive[3]),
        .sen_r_sda_drive_low(pin_drive[4]), .sen_r_reset_drive_low(pin_drive[5]),
        .sen_l_scl(pins[0]), .sen_l_sda(pins[1]), .sen_r_scl(pins[2]), .sen_r_sda(pins[3]),
        .domain_open(domain_open), .record_sent(record_sent), .trace_sent(trace_sent),
        .timeout_event(timeout_event), .command_error(command_error), .command_timeout(command_timeout),
        .record_delivered(record_delivered), .trace_delivered(trace_delivered));

endmodule
