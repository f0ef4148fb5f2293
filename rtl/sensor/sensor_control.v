// Sensor control pins

module sensor_control #(
    parameter integer FSYNC_CLOCKS = 128
) (
    // register bits, USB domain
    input  wire clk_usb,
    input  wire rst_usb_n,
    input  wire scl_drive,
    input  wire sda_drive,
    input  wire reset_drive,
    output wire scl_level,
    output wire sda_level,

    // frame sync request, SDRAM domain
    input  wire clk_sdram,
    input  wire rst_sdram_n,
    input  wire fsync_request,

    // pins
    inout  wire scl,
    inout  wire sda,
    output reg  reset_n,
    output reg  fsync
);

    // Drive the open-drain pins
    reg scl_low;
    reg sda_low;

    always @(posedge clk_usb or negedge rst_usb_n)
        if (!rst_usb_n) begin
            scl_low <= 1'b0;
            sda_low <= 1'b0;
            reset_n <= 1'b1;
        end else begin
            scl_low <= scl_drive;
            sda_low <= sda_drive;
            reset_n <= !reset_drive;
        end

    assign scl = scl_low ? 1'b0 : 1'bz;
    assign sda = sda_low ? 1'b0 : 1'bz;

    // Read the pin levels back
    // An undriven pin with its pull-up reads high.
    lib_sync #(.WIDTH(2), .RESET_VALUE(3)) pin_sync (
        .clk(clk_usb), .rst_n(rst_usb_n), .d({sda, scl}), .q({sda_level, scl_level}));

    // Stretch the frame sync to at least FSYNC_CLOCKS
    localparam integer COUNT_WIDTH = $clog2(FSYNC_CLOCKS + 1);

    reg                   request_q;
    reg [COUNT_WIDTH-1:0] remaining;

    always @(posedge clk_sdram or negedge rst_sdram_n)
        if (!rst_sdram_n) begin
            request_q <= 1'b0;
            remaining <= {COUNT_WIDTH{1'b0}};
            fsync     <= 1'b0;
        end else begin
            request_q <= fsync_request;
            if (fsync_request && !request_q)
                remaining <= FSYNC_CLOCKS[COUNT_WIDTH-1:0] - 1'b1;
            else if (remaining != {COUNT_WIDTH{1'b0}})
                remaining <= remaining - 1'b1;
            fsync <= fsync_request || remaining != {COUNT_WIDTH{1'b0}};
        end

endmodule
