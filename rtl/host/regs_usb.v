// USB-domain registers

module regs_usb #(
    parameter       ND            = 64,
    parameter       WEIGHT_BITS   = 12,
    parameter       RELEASE_MAJOR = 1,
    parameter       RELEASE_MINOR = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        board_rst_n,

    // local access from the bus master, answered in the same clock
    input  wire        access,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [31:0] wr_data,
    output reg  [31:0] rd_data,
    output wire        error,

    // soft resets and controls
    output reg         core_soft_reset,
    output reg         sdram_soft_reset,
    output reg         sensor_left_soft_reset,
    output reg         sensor_right_soft_reset,
    output reg         trace_read_enable,
    output wire        sen_l_scl_drive_low,
    output wire        sen_l_sda_drive_low,
    output wire        sen_l_reset_drive_low,
    output wire        sen_r_scl_drive_low,
    output wire        sen_r_sda_drive_low,
    output wire        sen_r_reset_drive_low,
    output wire        capture_phase_left_write,
    output wire        capture_phase_right_write,
    input  wire [31:0] capture_phase_left,
    input  wire [31:0] capture_phase_right,

    // pins and status
    input  wire        sen_l_scl,
    input  wire        sen_l_sda,
    input  wire        sen_r_scl,
    input  wire        sen_r_sda,
    input  wire [3:0]  domain_open,
    input  wire        record_sent,
    input  wire        trace_sent,
    input  wire        timeout_event,
    input  wire        command_error,
    input  wire        command_timeout,
    input  wire        record_delivered,
    input  wire        trace_delivered
);

    localparam [31:0] DEVICE_ID = 32'h50444554;
    localparam [7:0]  ND_BYTE   = ND[7:0];
    localparam [7:0]  MAJOR_BYTE = RELEASE_MAJOR[7:0];
    localparam [7:0]  MINOR_BYTE = RELEASE_MINOR[7:0];
    localparam [7:0]  WEIGHT_BYTE = WEIGHT_BITS;

    reg [31:0] scratch;
    reg [2:0]  sensor_left_control;
    reg [2:0]  sensor_right_control;
    reg [31:0] records_sent;
    reg [31:0] traces_sent;
    reg [15:0] bus_timeouts;
    reg [15:0] command_errors;
    reg [15:0] command_timeouts;
    reg [31:0] records_delivered, traces_delivered;

    // Synchronize the I2C pins
    wire [3:0] pins_s;

    lib_sync #(.WIDTH(4), .RESET_VALUE(4'hf)) pin_sync (
        .clk(clk), .rst_n(rst_n), .d({sen_r_sda, sen_r_scl, sen_l_sda, sen_l_scl}), .q(pins_s));

    // Read multiplexer
    assign error = !((address <= 8'h0e) || (address >= 8'h10 && address <= 8'h16));

    always @(*)
        case (address)
            8'h00:   rd_data = DEVICE_ID;
            8'h01:   rd_data = {MAJOR_BYTE, MINOR_BYTE, WEIGHT_BYTE, ND_BYTE};
            8'h02:   rd_data = scratch;
            8'h03:   rd_data = {28'd0, domain_open};
            8'h04:   rd_data = {31'd0, core_soft_reset};
            8'h05:   rd_data = {31'd0, sdram_soft_reset};
            8'h06:   rd_data = {31'd0, sensor_left_soft_reset};
            8'h07:   rd_data = {31'd0, sensor_right_soft_reset};
            8'h08:   rd_data = {31'd0, trace_read_enable};
            8'h09:   rd_data = {29'd0, sensor_left_control};
            8'h0a:   rd_data = {29'd0, sensor_right_control};
            8'h0b:   rd_data = {30'd0, pins_s[1:0]};
            8'h0c:   rd_data = {30'd0, pins_s[3:2]};
            8'h0d:   rd_data = capture_phase_left;
            8'h0e:   rd_data = capture_phase_right;
            8'h10:   rd_data = records_sent;
            8'h11:   rd_data = traces_sent;
            8'h12:   rd_data = {16'd0, bus_timeouts};
            8'h13:   rd_data = {16'd0, command_errors};
            8'h14:   rd_data = {16'd0, command_timeouts};
            8'h15:   rd_data = records_delivered;
            8'h16:   rd_data = traces_delivered;
            default: rd_data = 32'd0;
        endcase

    // Writable registers
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            scratch                 <= 32'd0;
            core_soft_reset         <= 1'b0;
            sdram_soft_reset        <= 1'b0;
            sensor_left_soft_reset  <= 1'b0;
            sensor_right_soft_reset <= 1'b0;
            trace_read_enable       <= 1'b0;
        end else if (access && write)
            case (address)
                8'h02: scratch                 <= wr_data;
                8'h04: core_soft_reset         <= wr_data[0];
                8'h05: sdram_soft_reset        <= wr_data[0];
                8'h06: sensor_left_soft_reset  <= wr_data[0];
                8'h07: sensor_right_soft_reset <= wr_data[0];
                8'h08: trace_read_enable       <= wr_data[0];
                default: ;
            endcase

    // Sensor pin controls
    // These take the board reset only, so a sensor held in reset or an I2C
    // transfer in progress is not released by a USB reset.
    always @(posedge clk or negedge board_rst_n)
        if (!board_rst_n) begin
            sensor_left_control  <= 3'd0;
            sensor_right_control <= 3'd0;
        end else if (access && write) begin
            if (address == 8'h09)
                sensor_left_control <= wr_data[2:0];
            if (address == 8'h0a)
                sensor_right_control <= wr_data[2:0];
        end

    assign sen_l_scl_drive_low   = sensor_left_control[0];
    assign sen_l_sda_drive_low   = sensor_left_control[1];
    assign sen_l_reset_drive_low = sensor_left_control[2];
    assign sen_r_scl_drive_low   = sensor_right_control[0];
    assign sen_r_sda_drive_low   = sensor_right_control[1];
    assign sen_r_reset_drive_low = sensor_right_control[2];

    // Capture phase requests, served by capture_phase
    assign capture_phase_left_write  = access && write && address == 8'h0d;
    assign capture_phase_right_write = access && write && address == 8'h0e;

    // Event counters
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            records_sent     <= 32'd0;
            traces_sent      <= 32'd0;
            bus_timeouts     <= 16'd0;
            command_errors   <= 16'd0;
            command_timeouts <= 16'd0;
        end else begin
            if (record_sent && records_sent != 32'hffffffff)
                records_sent <= records_sent + 1'b1;
            if (trace_sent && traces_sent != 32'hffffffff)
                traces_sent <= traces_sent + 1'b1;
            if (timeout_event && bus_timeouts != 16'hffff)
                bus_timeouts <= bus_timeouts + 1'b1;
            if (command_error && command_errors != 16'hffff)
                command_errors <= command_errors + 1'b1;
            if (command_timeout && command_timeouts != 16'hffff)
                command_timeouts <= command_timeouts + 1'b1;
        end

    // Delivered packets, kept through a USB reset
    // These wrap instead of saturating, so that the difference to the count
    // of the sending domain stays exact.
    always @(posedge clk or negedge board_rst_n)
        if (!board_rst_n) begin
            records_delivered <= 32'd0;
            traces_delivered  <= 32'd0;
        end else begin
            if (record_delivered)
                records_delivered <= records_delivered + 1'b1;
            if (trace_delivered)
                traces_delivered <= traces_delivered + 1'b1;
        end

endmodule
