// Register bus target

module reg_target (
    // USB side
    input  wire        usb_clk,
    input  wire        usb_rst_n,
    input  wire        usb_request,
    input  wire        usb_write,
    input  wire [15:0] usb_address,
    input  wire [31:0] usb_wr_data,
    output wire        usb_acknowledge,
    output wire [31:0] usb_rd_data,
    output wire        usb_error,
    output wire        usb_refused,
    output wire        usb_locked,
    output wire        usb_open,
    output wire        usb_target_in_reset,

    // target domain
    input  wire        clk,
    input  wire        rst_n,
    output reg         access,
    // The held registers keep their names through synthesis, because the
    // crossing check of the routed design accepts them by name.
    (* keep *) output reg         write,
    (* keep *) output reg  [15:0] address,
    (* keep *) output reg  [31:0] wr_data,
    input  wire        done,
    input  wire [31:0] rd_data,
    input  wire        error,
    input  wire        refused,
    input  wire        locked
);

    localparam [1:0] STATE_IDLE   = 2'd0;
    localparam [1:0] STATE_ACCESS = 2'd1;
    localparam [1:0] STATE_ANSWER = 2'd2;
    localparam [1:0] STATE_HOLD   = 2'd3;

    wire usb_clear;
    wire open;
    wire clear;

    domain_link link (
        .a_clk(usb_clk), .a_rst_n(usb_rst_n), .a_open(usb_open), .a_clear(usb_clear),
        .b_clk(clk), .b_rst_n(rst_n), .b_open(open), .b_clear(clear));

    wire unused_usb_clear = usb_clear;

    // Synchronize the request
    wire request_s;

    lib_sync #(.WIDTH(1), .RESET_VALUE(0)) request_sync (
        .clk(clk), .rst_n(rst_n), .d(usb_request), .q(request_s));

    // Serve one access per request
    // Address and data are held by the USB side from before the request
    // rises until the acknowledge has been seen, so they are sampled here
    // without a synchronizer. Read data are held the same way in the other
    // direction.
    reg [1:0]  state;
    reg        acknowledge_sync0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state             <= STATE_IDLE;
            access            <= 1'b0;
            write             <= 1'b0;
            address           <= 16'd0;
            wr_data           <= 32'd0;
            acknowledge_sync0 <= 1'b0;
        end else if (clear) begin
            state             <= STATE_IDLE;
            access            <= 1'b0;
            acknowledge_sync0 <= 1'b0;
        end else begin
            access <= 1'b0;
            case (state)
                STATE_IDLE:
                    if (open && request_s) begin
                        access  <= 1'b1;
                        write   <= usb_write;
                        address <= usb_address;
                        wr_data <= usb_wr_data;
                        state   <= STATE_ACCESS;
                    end

                STATE_ACCESS:
                    if (done)
                        state <= STATE_ANSWER;

                STATE_ANSWER: begin
                    acknowledge_sync0 <= 1'b1;
                    state             <= STATE_HOLD;
                end

                default:
                    if (!request_s) begin
                        acknowledge_sync0 <= 1'b0;
                        state             <= STATE_IDLE;
                    end
            endcase
        end

    // Latch the answer
    // The answer has no reset. An acknowledge raised just before a reset of
    // this domain still reaches the USB side, which must then read the
    // answer of the completed access and not a cleared register.
    reg [31:0] answer_data;
    reg        answer_error;
    reg        answer_refused;

    always @(posedge clk)
        if (state == STATE_ACCESS && done) begin
            answer_data    <= write ? 32'd0 : rd_data;
            answer_error   <= error;
            answer_refused <= refused;
        end

    // Return the acknowledge and the reset level
    wire in_reset = !rst_n;

    lib_sync #(.WIDTH(1), .RESET_VALUE(0)) acknowledge_sync (
        .clk(usb_clk), .rst_n(usb_rst_n), .d(acknowledge_sync0), .q(usb_acknowledge));

    lib_sync #(.WIDTH(1), .RESET_VALUE(0)) reset_sync (
        .clk(usb_clk), .rst_n(usb_rst_n), .d(in_reset), .q(usb_target_in_reset));

    // Return the settings lock for status only
    lib_sync #(.WIDTH(1), .RESET_VALUE(0)) locked_sync (
        .clk(usb_clk), .rst_n(usb_rst_n), .d(locked), .q(usb_locked));

    assign usb_rd_data = answer_data;
    assign usb_error   = answer_error;
    assign usb_refused = answer_refused;

endmodule
