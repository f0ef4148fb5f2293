// Sensor-domain registers

module regs_sensor (
    input  wire        clk,
    input  wire        rst_n,

    // register bus target
    input  wire        access,
    input  wire        write,
    input  wire [15:0] address,
    input  wire [31:0] wr_data,
    output reg         done,
    output reg  [31:0] rd_data,
    output reg         error,

    // frame geometry from the SDRAM domain
    input  wire        geometry_request,
    input  wire [21:0] geometry_word,
    output reg         geometry_acknowledge,
    output wire [10:0] cfg_frame_width,
    output wire [10:0] cfg_frame_height,

    // receiver status
    input  wire [3:0]  lane_locked,
    input  wire [10:0] frame_lines,
    input  wire [10:0] line_pixels,
    input  wire [15:0] geometry_errors,
    input  wire [15:0] alignment_losses,
    input  wire [15:0] frame_count
);

    // Both sensors decode only the low byte, the bus has chosen the domain
    wire mapped = address[7:0] <= 8'h06;

    wire unused_write = write;
    wire [39:0] unused_bits = {address[15:8], wr_data};

    // Take the geometry word in a four-phase handshake
    // The word is held by the SDRAM domain from before the request rises
    // until the acknowledge has been seen, so it is sampled without a
    // synchronizer and always as a whole. The register keeps its name
    // through synthesis, because the crossing check accepts it by name.
    wire       geometry_request_s;
    (* keep *) reg [21:0] geometry;

    lib_sync #(.WIDTH(1), .RESET_VALUE(0)) geometry_request_sync (
        .clk(clk), .rst_n(rst_n), .d(geometry_request), .q(geometry_request_s));

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            geometry             <= {11'd1080, 11'd1920};
            geometry_acknowledge <= 1'b0;
        end else if (geometry_request_s && !geometry_acknowledge) begin
            geometry             <= geometry_word;
            geometry_acknowledge <= 1'b1;
        end else if (!geometry_request_s) begin
            geometry_acknowledge <= 1'b0;
        end

    assign cfg_frame_width  = geometry[10:0];
    assign cfg_frame_height = geometry[21:11];

    // Read multiplexer
    reg [31:0] read_value;

    always @(*)
        case (address[7:0])
            8'h00:   read_value = {28'd0, lane_locked};
            8'h01:   read_value = {21'd0, frame_lines};
            8'h02:   read_value = {21'd0, line_pixels};
            8'h03:   read_value = {16'd0, geometry_errors};
            8'h04:   read_value = {10'd0, geometry};
            8'h05:   read_value = {16'd0, alignment_losses};
            8'h06:   read_value = {16'd0, frame_count};
            default: read_value = 32'd0;
        endcase

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            done    <= 1'b0;
            rd_data <= 32'd0;
            error   <= 1'b0;
        end else begin
            done    <= access;
            rd_data <= read_value;
            error   <= access && !mapped;
        end

endmodule
