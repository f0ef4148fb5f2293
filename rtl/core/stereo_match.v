// Stereo matcher

module stereo_match #(
    parameter ND             = 64,
    parameter DISPARITY_BITS = $clog2(ND)
) (
    input  wire                      clk_half,
    input  wire                      phase,
    input  wire                      rst_n,

    // Bit 0 of both is zero, because W and H are multiples of 8 and 4
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [10:0]               cfg_width,
    input  wire [10:0]               cfg_height,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire                      pair_start,
    input  wire                      pair_abort,

    input  wire                      half_left_valid,
    input  wire [9:0]                half_left_x,
    input  wire [9:0]                half_left_y,
    input  wire [11:0]               half_left_data,
    input  wire                      half_right_valid,
    input  wire [9:0]                half_right_x,
    input  wire [9:0]                half_right_y,
    input  wire [11:0]               half_right_data,

    output wire                      disp_valid,
    output wire [9:0]                disp_x,
    output wire [9:0]                disp_y,
    output wire [DISPARITY_BITS-1:0] disp_value,
    output wire                      disp_ok,
    output reg                       stream_error
);

    localparam [31:0] FLUSH_WIDE  = ND + 2;
    localparam [10:0] FLUSH_STEPS = FLUSH_WIDE[10:0];

    // Derive the half-scale geometry
    reg  [10:0] half_width;
    reg  [9:0]  last_row;
    reg  [10:0] last_step;

    always @(posedge clk_half)
        if (phase) begin
            half_width <= {1'b0, cfg_width[10:1]};
            last_row   <= cfg_height[10:1] - 10'd1;
            last_step  <= {1'b0, cfg_width[10:1]} + FLUSH_STEPS;
        end

    wire clear      = pair_start | pair_abort;
    wire input_step = half_left_valid;
    wire row_end    = input_step && ({1'b0, half_left_x} + 11'd1 == half_width);

    // Generate the steps after the last column of a row
    // Every row runs on for ND + 3 columns past its end to drain the window,
    // aggregation and right-winner stages. After the last image row, two
    // rows below the image are generated from the line buffers.
    reg        generate_active;
    reg [10:0] generate_column;
    reg [9:0]  generate_row;
    reg        generate_repeat;
    reg [1:0]  rows_left;
    wire       generate_step = generate_active & ~input_step;

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n) begin
            generate_active <= 1'b0;
            generate_column <= 11'd0;
            generate_row    <= 10'd0;
            generate_repeat <= 1'b0;
            rows_left       <= 2'd0;
        end else if (phase) begin
            if (clear) begin
                generate_active <= 1'b0;
                rows_left       <= 2'd0;
            end else if (row_end) begin
                generate_active <= 1'b1;
                generate_column <= half_width;
                generate_row    <= half_left_y;
                generate_repeat <= 1'b0;
                if (half_left_y == last_row)
                    rows_left <= 2'd2;
            end else if (generate_step) begin
                if (generate_column != last_step)
                    generate_column <= generate_column + 11'd1;
                else if (rows_left != 2'd0) begin
                    generate_column <= 11'd0;
                    generate_row    <= generate_row + 10'd1;
                    generate_repeat <= 1'b1;
                    rows_left       <= rows_left - 2'd1;
                end else
                    generate_active <= 1'b0;
            end
        end

    // Flag streams out of step and rows that arrive during a flush
    wire mismatch = (half_left_valid != half_right_valid) ||
                    (half_left_valid && (half_left_x != half_right_x || half_left_y != half_right_y));

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n)
            stream_error <= 1'b0;
        else if (phase) begin
            if (pair_start)
                stream_error <= 1'b0;
            else if (mismatch || (input_step && generate_active))
                stream_error <= 1'b1;
        end

    // Merge input and generated steps
    wire        head_valid   = input_step | generate_step;
    wire [10:0] head_column  = input_step ? {1'b0, half_left_x} : generate_column;
    wire [9:0]  head_row     = input_step ? half_left_y : generate_row;
    wire        head_repeat  = ~input_step & generate_repeat;
    wire        head_outside = head_column >= half_width;

    // Register the step for the line buffer write
    reg        step_valid;
    reg [10:0] step_column;
    reg [9:0]  step_row;
    reg        step_outside;
    reg        step_first;
    reg        step_top;
    reg        step_repeat;
    reg        step_census;

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n)
            step_valid <= 1'b0;
        else if (phase)
            step_valid <= head_valid & ~clear;

    always @(posedge clk_half)
        if (phase) begin
            step_column  <= head_column;
            step_row     <= head_row - 10'd2;
            step_outside <= head_outside;
            step_first   <= head_column == 11'd0;
            step_top     <= head_row == 10'd0 && !head_repeat;
            step_repeat  <= head_repeat;
            step_census  <= head_repeat || head_row >= 10'd2;
        end

    // Census of both views
    wire        read_enable  = phase & head_valid & ~head_outside;
    wire        write_enable = phase & step_valid & ~step_outside;
    wire        shift        = step_valid & step_census;
    wire [23:0] census_left;
    wire [23:0] census_right;

    stereo_census left_census (
        .clk_half      (clk_half),
        .phase         (phase),
        .read_enable   (read_enable),
        .read_address  (head_column[9:0]),
        .load          (input_step),
        .pixel         (half_left_data),
        .write_enable  (write_enable),
        .write_address (step_column[9:0]),
        .top_row       (step_top),
        .repeat_row    (step_repeat),
        .first_column  (step_first),
        .shift         (shift),
        .census        (census_left)
    );

    stereo_census right_census (
        .clk_half      (clk_half),
        .phase         (phase),
        .read_enable   (read_enable),
        .read_address  (head_column[9:0]),
        .load          (input_step),
        .pixel         (half_right_data),
        .write_enable  (write_enable),
        .write_address (step_column[9:0]),
        .top_row       (step_top),
        .repeat_row    (step_repeat),
        .first_column  (step_first),
        .shift         (shift),
        .census        (census_right)
    );

    // Track the window and census stages
    reg        window_valid;
    reg [10:0] window_column;
    reg [9:0]  window_row;
    reg        census_valid;
    reg [10:0] census_x;
    reg [9:0]  census_y;

    always @(posedge clk_half or negedge rst_n)
        if (!rst_n) begin
            window_valid <= 1'b0;
            census_valid <= 1'b0;
        end else if (phase) begin
            window_valid <= shift & ~clear;
            census_valid <= window_valid & ~clear & (window_column >= 11'd2);
        end

    always @(posedge clk_half)
        if (phase) begin
            window_column <= step_column;
            window_row    <= step_row;
            census_x      <= window_column - 11'd2;
            census_y      <= window_row;
        end

    // Costs, aggregation and both winners
    wire            cost_valid;
    wire [10:0]     cost_x;
    wire [9:0]      cost_y;
    wire [ND*7-1:0] cost;

    stereo_cost #(
        .ND (ND)
    ) costs (
        .clk_half     (clk_half),
        .rst_n        (rst_n),
        .phase        (phase),
        .clear        (clear),
        .half_width   (half_width),
        .in_valid     (census_valid),
        .in_x         (census_x),
        .in_y         (census_y),
        .census_left  (census_left),
        .census_right (census_right),
        .out_valid    (cost_valid),
        .out_x        (cost_x),
        .out_y        (cost_y),
        .out_cost     (cost)
    );

    wire                      winner_valid;
    wire [10:0]               winner_x;
    wire [9:0]                winner_y;
    wire [DISPARITY_BITS-1:0] winner;

    stereo_winner #(
        .ND             (ND),
        .DISPARITY_BITS (DISPARITY_BITS)
    ) left_winner (
        .clk_half      (clk_half),
        .rst_n         (rst_n),
        .phase         (phase),
        .clear         (clear),
        .in_valid      (cost_valid),
        .in_x          (cost_x),
        .in_y          (cost_y),
        .in_cost       (cost),
        .out_valid     (winner_valid),
        .out_x         (winner_x),
        .out_y         (winner_y),
        .out_disparity (winner)
    );

    wire disparity_valid;

    stereo_check #(
        .ND             (ND),
        .DISPARITY_BITS (DISPARITY_BITS)
    ) check (
        .clk_half     (clk_half),
        .rst_n        (rst_n),
        .phase        (phase),
        .clear        (clear),
        .half_width   (half_width),
        .cost_valid   (cost_valid),
        .cost         (cost),
        .winner_valid (winner_valid),
        .winner_x     (winner_x),
        .winner_y     (winner_y),
        .winner       (winner),
        .disp_valid   (disparity_valid),
        .disp_x       (disp_x),
        .disp_y       (disp_y),
        .disp_value   (disp_value),
        .disp_ok      (disp_ok)
    );

    // Show each sample in a phase-high clock only
    assign disp_valid = disparity_valid & phase;

endmodule
