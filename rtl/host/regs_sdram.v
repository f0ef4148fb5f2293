// SDRAM-domain registers

module regs_sdram (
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

    // settings
    output reg         cfg_capture_enable,
    output reg  [22:0] cfg_fsync_period,
    output reg  [15:0] cfg_skew_limit,
    output reg  [10:0] cfg_frame_width,
    output reg  [10:0] cfg_frame_height,

    // status and counters
    input  wire [1:0]  sensor_up,
    input  wire [1:0]  sensor_locked,
    input  wire [1:0]  sensor_active,
    input  wire        sdram_ready,
    input  wire [15:0] drop_skew,
    input  wire [15:0] drop_missing,
    input  wire [15:0] drop_no_buffer,
    input  wire [15:0] drop_core_busy,
    input  wire [15:0] drop_overflow,
    input  wire [15:0] drop_link,
    input  wire [15:0] drop_abort,
    input  wire [31:0] pairs_taken,
    input  wire [15:0] protocol_errors,
    input  wire [15:0] trace_write_block,
    input  wire [15:0] trace_read_block,
    input  wire [15:0] trace_fill,
    input  wire [15:0] trace_lost,

    // trace loss accounts
    input  wire [31:0] trace_core_taken,
    input  wire [31:0] trace_store_unsent,
    input  wire [31:0] trace_read_back
);

    wire in_bank    = address[15:8] == 8'h10;
    wire in_setting = in_bank && address[7:0] <= 8'h04;
    wire in_status  = in_bank && address[7:0] == 8'h08;
    wire in_drops   = in_bank && address[7:0] >= 8'h10 && address[7:0] <= 8'h18;
    wire in_trace   = in_bank && address[7:0] >= 8'h20 && address[7:0] <= 8'h23;
    wire in_losses  = in_bank && address[7:0] >= 8'h24 && address[7:0] <= 8'h26;
    wire mapped     = in_setting || in_status || in_drops || in_trace || in_losses;

    wire stereo_lost = sensor_up != 2'b11;

    wire [8:0] unused_wr_data = wr_data[31:23];

    // Read multiplexer
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (in_setting)
            case (address[2:0])
                3'd0:    read_value = {31'd0, cfg_capture_enable};
                3'd1:    read_value = {9'd0, cfg_fsync_period};
                3'd2:    read_value = {16'd0, cfg_skew_limit};
                3'd3:    read_value = {21'd0, cfg_frame_width};
                default: read_value = {21'd0, cfg_frame_height};
            endcase
        else if (in_status)
            read_value = {24'd0, sdram_ready, stereo_lost, sensor_active[1], sensor_active[0],
                          sensor_locked[1], sensor_locked[0], sensor_up[1], sensor_up[0]};
        else if (in_drops)
            case (address[3:0])
                4'h0:    read_value = {16'd0, drop_skew};
                4'h1:    read_value = {16'd0, drop_missing};
                4'h2:    read_value = {16'd0, drop_no_buffer};
                4'h3:    read_value = {16'd0, drop_core_busy};
                4'h4:    read_value = {16'd0, drop_overflow};
                4'h5:    read_value = {16'd0, drop_link};
                4'h6:    read_value = {16'd0, drop_abort};
                4'h7:    read_value = pairs_taken;
                default: read_value = {16'd0, protocol_errors};
            endcase
        else if (in_trace)
            case (address[1:0])
                2'd0:    read_value = {16'd0, trace_write_block};
                2'd1:    read_value = {16'd0, trace_read_block};
                2'd2:    read_value = {16'd0, trace_fill};
                default: read_value = {16'd0, trace_lost};
            endcase
        else if (in_losses)
            case (address[1:0])
                2'd0:    read_value = trace_core_taken;
                2'd1:    read_value = trace_store_unsent;
                default: read_value = trace_read_back;
            endcase
    end

    // Settings
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cfg_capture_enable <= 1'b0;
            cfg_fsync_period   <= 23'd4166667;
            cfg_skew_limit     <= 16'd7412;
            cfg_frame_width    <= 11'd1920;
            cfg_frame_height   <= 11'd1080;
        end else if (access && write && in_setting)
            case (address[2:0])
                3'd0:    cfg_capture_enable <= wr_data[0];
                3'd1:    cfg_fsync_period   <= wr_data[22:0];
                3'd2:    cfg_skew_limit     <= wr_data[15:0];
                3'd3:    cfg_frame_width    <= wr_data[10:0];
                default: cfg_frame_height   <= wr_data[10:0];
            endcase

    // Answer in the next clock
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
