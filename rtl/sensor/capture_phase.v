// Capture phase stepping

module capture_phase (
    // register side
    input  wire        clk_usb,
    input  wire        rst_usb_n,
    input  wire        write,
    input  wire [31:0] wr_data,
    output wire [31:0] state,

    // sensor PLL
    input  wire        pll_locked,
    output reg         phase_step,
    output reg         phase_later,

    // sensor domain, which drives the PLL ports
    input  wire        clk_sen,
    input  wire        rst_sen_n
);

    localparam [5:0] PHASE_STEPS = 6'd48;
    localparam [2:0] PULSE_CLOCKS = 3'd4;

    // Register side
    reg  [5:0] position;
    reg  [5:0] remaining;
    reg        later;
    reg        request;
    reg        refused;
    wire       done_s;
    wire       locked_s;
    reg        step_done;

    wire busy = remaining != 6'd0 || request || done_s;

    wire [24:0] unused_wr_data = {wr_data[31:9], wr_data[7:6]};

    lib_sync #(.WIDTH(2), .RESET_VALUE(0)) phase_status_sync (
        .clk(clk_usb), .rst_n(rst_usb_n), .d({pll_locked, step_done}), .q({locked_s, done_s}));

    // Take a request, then hand over one step at a time
    // The direction is loaded with the count and is stable for at least one
    // clock before the request rises, so both cross in one synchronizer.
    // A PLL that loses lock restarts at its built-in phase, so the count and
    // the position are dropped with it.
    always @(posedge clk_usb or negedge rst_usb_n)
        if (!rst_usb_n) begin
            position  <= 6'd0;
            remaining <= 6'd0;
            later     <= 1'b0;
            request   <= 1'b0;
            refused   <= 1'b0;
        end else if (!locked_s) begin
            position  <= 6'd0;
            remaining <= 6'd0;
            request   <= 1'b0;
            if (write)
                refused <= 1'b1;
        end else if (write) begin
            if (busy || wr_data[5:0] >= PHASE_STEPS)
                refused <= 1'b1;
            else begin
                refused   <= 1'b0;
                later     <= wr_data[8];
                remaining <= wr_data[5:0];
            end
        end else if (request && done_s) begin
            request   <= 1'b0;
            remaining <= remaining - 6'd1;
            if (later)
                position <= (position == PHASE_STEPS - 6'd1) ? 6'd0 : position + 6'd1;
            else
                position <= (position == 6'd0) ? PHASE_STEPS - 6'd1 : position - 6'd1;
        end else if (!request && !done_s && remaining != 6'd0) begin
            request <= 1'b1;
        end

    assign state = {6'd0, refused, busy, 2'd0, remaining, 7'd0, later, 2'd0, position};

    // Sensor side
    wire       request_s;
    wire       later_s;
    reg        stepping;
    reg  [2:0] pulse_count;

    lib_sync #(.WIDTH(2), .RESET_VALUE(0)) phase_request_sync (
        .clk(clk_sen), .rst_n(rst_sen_n), .d({later, request}), .q({later_s, request_s}));

    // Drive one step per request
    // The direction is set a clock ahead of the step pulse and held until the
    // next request. The pulse is high for four clocks and low for three more
    // before the step is reported done, so the PLL sees both edges with the
    // direction stable whichever edge it acts on.
    always @(posedge clk_sen or negedge rst_sen_n)
        if (!rst_sen_n) begin
            phase_step  <= 1'b0;
            phase_later <= 1'b0;
            step_done   <= 1'b0;
            stepping    <= 1'b0;
            pulse_count <= 3'd0;
        end else if (stepping) begin
            pulse_count <= pulse_count + 3'd1;
            if (pulse_count == 3'd0)
                phase_step <= 1'b1;
            if (pulse_count == PULSE_CLOCKS)
                phase_step <= 1'b0;
            if (pulse_count == 3'd7) begin
                stepping  <= 1'b0;
                step_done <= 1'b1;
            end
        end else if (request_s && !step_done) begin
            phase_later <= later_s;
            stepping    <= 1'b1;
            pulse_count <= 3'd0;
        end else if (!request_s) begin
            step_done <= 1'b0;
        end

endmodule
