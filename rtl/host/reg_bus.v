// Register bus

module reg_bus #(
    parameter TIMEOUT = 4095
) (
    input  wire        clk,
    input  wire        rst_n,

    // commands from the host port
    input  wire        cmd_valid,
    input  wire        cmd_write,
    input  wire [15:0] cmd_address,
    input  wire [31:0] cmd_data,
    output wire        cmd_ready,
    output reg         rsp_valid,
    // The response and the refused count keep their names through
    // synthesis, because the crossing check of the routed design accepts
    // them by name.
    (* keep *) output reg  [1:0]  rsp_status,
    (* keep *) output reg  [31:0] rsp_data,

    // USB-domain registers
    output wire        usb_access,
    output wire        usb_write,
    output wire [7:0]  usb_address,
    output wire [31:0] usb_wr_data,
    input  wire [31:0] usb_rd_data,
    input  wire        usb_error,
    output wire [3:0]  domain_open,
    output reg         timeout_event,

    // core domain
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

    // SDRAM domain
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

    // left sensor domain
    input  wire        sensor_left_clk,
    input  wire        sensor_left_rst_n,
    output wire        sensor_left_access,
    output wire        sensor_left_write,
    output wire [15:0] sensor_left_address,
    output wire [31:0] sensor_left_wr_data,
    input  wire        sensor_left_done,
    input  wire [31:0] sensor_left_rd_data,
    input  wire        sensor_left_error,

    // right sensor domain
    input  wire        sensor_right_clk,
    input  wire        sensor_right_rst_n,
    output wire        sensor_right_access,
    output wire        sensor_right_write,
    output wire [15:0] sensor_right_address,
    output wire [31:0] sensor_right_wr_data,
    input  wire        sensor_right_done,
    input  wire [31:0] sensor_right_rd_data,
    input  wire        sensor_right_error
);

    localparam [1:0] STATUS_OK      = 2'd0;
    localparam [1:0] STATUS_RESET   = 2'd1;
    localparam [1:0] STATUS_UNKNOWN = 2'd2;
    localparam [1:0] STATUS_REFUSED = 2'd3;

    localparam [2:0] STATE_IDLE  = 3'd0;
    localparam [2:0] STATE_LOCAL = 3'd1;
    localparam [2:0] STATE_START = 3'd2;
    localparam [2:0] STATE_WAIT  = 3'd3;

    localparam [1:0] TARGET_CORE  = 2'd0;
    localparam [1:0] TARGET_SDRAM = 2'd1;
    localparam [1:0] TARGET_LEFT  = 2'd2;
    localparam [1:0] TARGET_RIGHT = 2'd3;

    reg  [2:0]  state;
    reg         held_write;
    reg  [15:0] held_address;
    reg  [31:0] held_data;
    reg  [1:0]  target;
    reg  [3:0]  request;
    reg  [11:0] timer;

    wire [3:0]  acknowledge;
    wire [3:0]  open;
    wire [3:0]  in_reset;
    wire [3:0]  answer_error;
    wire [3:0]  answer_refused;
    wire [3:0]  locked;
    wire [31:0] answer_data [0:3];

    assign cmd_ready   = state == STATE_IDLE;
    assign domain_open = open;

    // Decode the address range
    wire is_local = cmd_address[15:8] == 8'h00;
    wire is_left  = cmd_address[15:8] == 8'h01;
    wire is_right = cmd_address[15:8] == 8'h02;
    wire is_sdram = cmd_address[15:8] == 8'h10;
    wire is_core  = cmd_address[15:13] == 3'b001;

    wire [1:0] cmd_target = is_core  ? TARGET_CORE  :
                            is_sdram ? TARGET_SDRAM :
                            is_left  ? TARGET_LEFT  : TARGET_RIGHT;

    // Settings lock status, answered here and not by regs_usb
    wire is_lock_status = held_address[7:0] == 8'h1C || held_address[7:0] == 8'h1D;

    (* keep *) reg [15:0] settings_refused;

    wire [31:0] lock_status = (held_address[7:0] == 8'h1C) ? {30'd0, locked[TARGET_SDRAM], locked[TARGET_CORE]}
                                                           : {16'd0, settings_refused};

    // Local registers answer in the clock after the command
    assign usb_access  = state == STATE_LOCAL && !is_lock_status;
    assign usb_write   = held_write;
    assign usb_address = held_address[7:0];
    assign usb_wr_data = held_data;

    wire timer_end = timer == TIMEOUT[11:0];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state            <= STATE_IDLE;
            held_write       <= 1'b0;
            held_address     <= 16'd0;
            held_data        <= 32'd0;
            target           <= 2'd0;
            request          <= 4'd0;
            timer            <= 12'd0;
            rsp_valid        <= 1'b0;
            rsp_status       <= STATUS_OK;
            rsp_data         <= 32'd0;
            timeout_event    <= 1'b0;
            settings_refused <= 16'd0;
        end else begin
            rsp_valid     <= 1'b0;
            timeout_event <= 1'b0;

            case (state)
                STATE_IDLE:
                    if (cmd_valid) begin
                        held_write   <= cmd_write;
                        held_address <= cmd_address;
                        held_data    <= cmd_data;
                        target       <= cmd_target;
                        timer        <= 12'd0;
                        if (is_local)
                            state <= STATE_LOCAL;
                        else if (is_core || is_sdram || is_left || is_right)
                            state <= STATE_START;
                        else begin
                            rsp_valid  <= 1'b1;
                            rsp_status <= STATUS_UNKNOWN;
                            rsp_data   <= 32'd0;
                        end
                    end

                STATE_LOCAL: begin
                    rsp_valid <= 1'b1;
                    state     <= STATE_IDLE;
                    if (is_lock_status) begin
                        rsp_status <= STATUS_OK;
                        rsp_data   <= held_write ? 32'd0 : lock_status;
                    end else begin
                        rsp_status <= usb_error ? STATUS_UNKNOWN : STATUS_OK;
                        rsp_data   <= (usb_error || held_write) ? 32'd0 : usb_rd_data;
                    end
                end

                // Wait for the link and for the last acknowledge to drop
                // After a USB reset the link needs a few clocks to open
                // although the target runs, so only a target that is itself
                // in reset is answered at once.
                STATE_START: begin
                    timer <= timer + 1'b1;
                    if (in_reset[target] || timer_end) begin
                        rsp_valid     <= 1'b1;
                        rsp_status    <= STATUS_RESET;
                        rsp_data      <= 32'd0;
                        timeout_event <= !in_reset[target];
                        state         <= STATE_IDLE;
                    end else if (open[target] && !acknowledge[target]) begin
                        request[target] <= 1'b1;
                        timer           <= 12'd0;
                        state           <= STATE_WAIT;
                    end
                end

                STATE_WAIT: begin
                    timer <= timer + 1'b1;
                    if (!open[target] || timer_end) begin
                        request       <= 4'd0;
                        rsp_valid     <= 1'b1;
                        rsp_status    <= STATUS_RESET;
                        rsp_data      <= 32'd0;
                        timeout_event <= open[target];
                        state         <= STATE_IDLE;
                    end else if (acknowledge[target]) begin
                        request       <= 4'd0;
                        rsp_valid     <= 1'b1;
                        rsp_status    <= answer_error[target]   ? STATUS_UNKNOWN :
                                         answer_refused[target] ? STATUS_REFUSED : STATUS_OK;
                        rsp_data      <= (answer_error[target] || answer_refused[target]) ? 32'd0
                                                                                       : answer_data[target];
                        state         <= STATE_IDLE;
                        if (!answer_error[target] && answer_refused[target] && settings_refused != 16'hFFFF)
                            settings_refused <= settings_refused + 1'b1;
                    end
                end

                default:
                    state <= STATE_IDLE;
            endcase
        end

    // Targets
    wire [1:0] unused_sensor_locked = locked[TARGET_RIGHT:TARGET_LEFT];

    reg_target core_target (
        .usb_clk(clk), .usb_rst_n(rst_n),
        .usb_request(request[TARGET_CORE]), .usb_write(held_write), .usb_address(held_address),
        .usb_wr_data(held_data), .usb_acknowledge(acknowledge[TARGET_CORE]),
        .usb_rd_data(answer_data[TARGET_CORE]), .usb_error(answer_error[TARGET_CORE]),
        .usb_refused(answer_refused[TARGET_CORE]), .usb_locked(locked[TARGET_CORE]),
        .usb_open(open[TARGET_CORE]), .usb_target_in_reset(in_reset[TARGET_CORE]),
        .clk(core_clk), .rst_n(core_rst_n),
        .access(core_access), .write(core_write), .address(core_address), .wr_data(core_wr_data),
        .done(core_done), .rd_data(core_rd_data), .error(core_error),
        .refused(core_refused), .locked(core_locked));

    reg_target sdram_target (
        .usb_clk(clk), .usb_rst_n(rst_n),
        .usb_request(request[TARGET_SDRAM]), .usb_write(held_write), .usb_address(held_address),
        .usb_wr_data(held_data), .usb_acknowledge(acknowledge[TARGET_SDRAM]),
        .usb_rd_data(answer_data[TARGET_SDRAM]), .usb_error(answer_error[TARGET_SDRAM]),
        .usb_refused(answer_refused[TARGET_SDRAM]), .usb_locked(locked[TARGET_SDRAM]),
        .usb_open(open[TARGET_SDRAM]), .usb_target_in_reset(in_reset[TARGET_SDRAM]),
        .clk(sdram_clk), .rst_n(sdram_rst_n),
        .access(sdram_access), .write(sdram_write), .address(sdram_address), .wr_data(sdram_wr_data),
        .done(sdram_done), .rd_data(sdram_rd_data), .error(sdram_error),
        .refused(sdram_refused), .locked(sdram_locked));

    reg_target sensor_left_target (
        .usb_clk(clk), .usb_rst_n(rst_n),
        .usb_request(request[TARGET_LEFT]), .usb_write(held_write), .usb_address(held_address),
        .usb_wr_data(held_data), .usb_acknowledge(acknowledge[TARGET_LEFT]),
        .usb_rd_data(answer_data[TARGET_LEFT]), .usb_error(answer_error[TARGET_LEFT]),
        .usb_refused(answer_refused[TARGET_LEFT]), .usb_locked(locked[TARGET_LEFT]),
        .usb_open(open[TARGET_LEFT]), .usb_target_in_reset(in_reset[TARGET_LEFT]),
        .clk(sensor_left_clk), .rst_n(sensor_left_rst_n),
        .access(sensor_left_access), .write(sensor_left_write), .address(sensor_left_address),
        .wr_data(sensor_left_wr_data),
        .done(sensor_left_done), .rd_data(sensor_left_rd_data), .error(sensor_left_error),
        .refused(1'b0), .locked(1'b0));

    reg_target sensor_right_target (
        .usb_clk(clk), .usb_rst_n(rst_n),
        .usb_request(request[TARGET_RIGHT]), .usb_write(held_write), .usb_address(held_address),
        .usb_wr_data(held_data), .usb_acknowledge(acknowledge[TARGET_RIGHT]),
        .usb_rd_data(answer_data[TARGET_RIGHT]), .usb_error(answer_error[TARGET_RIGHT]),
        .usb_refused(answer_refused[TARGET_RIGHT]), .usb_locked(locked[TARGET_RIGHT]),
        .usb_open(open[TARGET_RIGHT]), .usb_target_in_reset(in_reset[TARGET_RIGHT]),
        .clk(sensor_right_clk), .rst_n(sensor_right_rst_n),
        .access(sensor_right_access), .write(sensor_right_write), .address(sensor_right_address),
        .wr_data(sensor_right_wr_data),
        .done(sensor_right_done), .rd_data(sensor_right_rd_data), .error(sensor_right_error),
        .refused(1'b0), .locked(1'b0));

endmodule
