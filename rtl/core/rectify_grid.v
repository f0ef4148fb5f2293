// Remap grid and offset interpolation

module rectify_grid (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              clear,
    input  wire [10:0]       width,

    input  wire              grid_wr_en,
    input  wire [9:0]        grid_wr_index,
    // Bits [31:26] and [15:10] of a grid word are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]       grid_wr_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire              row_start,
    input  wire [10:0]       row_y,

    output reg               offset_valid,
    output reg  [10:0]       offset_x,
    output reg  [10:0]       offset_y,
    output reg signed [9:0]  offset_dx,
    output reg signed [5:0]  offset_dy
);

    localparam [4:0] LEAD = 5'd20;

    // Clamp dy as the word is written, and keep dy and dx in 16 bits
    wire signed [9:0] written_dy = grid_wr_data[25:16];
    wire        [5:0] clamped_dy = (written_dy < -10'sd32) ? 6'b100000 :
                                   (written_dy > 10'sd31)  ? 6'b011111 : written_dy[5:0];

    reg  [9:0]  read_address;
    wire [15:0] node;

    lib_ram_1r1w #(
        .WIDTH      (16),
        .DEPTH      (1024),
        .ADDR_WIDTH (10)
    ) grid (
        .wr_clk  (clk),
        .wr_en   (grid_wr_en),
        .wr_addr (grid_wr_index),
        .wr_data ({clamped_dy, grid_wr_data[9:0]}),
        .rd_clk  (clk),
        .rd_en   (1'b1),
        .rd_addr (read_address),
        .rd_data (node)
    );

    // Row and pixel counters
    reg        row_active;
    reg        issuing;
    reg [4:0]  lead;
    reg [10:0] row;
    reg [10:0] column;
    wire       cell_end = issuing && column[5:0] == 6'd63;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            row_active <= 1'b0;
            issuing    <= 1'b0;
            lead       <= 5'd0;
            row        <= 11'd0;
            column     <= 11'd0;
        end else if (clear) begin
            row_active <= 1'b0;
            issuing    <= 1'b0;
        end else if (row_start) begin
            row_active <= 1'b1;
            issuing    <= 1'b0;
            lead       <= 5'd0;
            row        <= row_y;
            column     <= 11'd0;
        end else if (row_active) begin
            if (!issuing) begin
                lead <= lead + 5'd1;
                if (lead == LEAD)
                    issuing <= 1'b1;
            end else begin
                column <= column + 11'd1;
                if (column + 11'd1 == width) begin
                    issuing    <= 1'b0;
                    row_active <= 1'b0;
                end
            end
        end

    // Interpolate one grid column per pass
    // A pass reads the nodes above and below the row and forms
    // v = 64 * N0 + fy * (N1 - N0), for dx in step 3 and dy in step 4.
    reg               engine_busy;
    reg [2:0]         engine_step;
    reg [5:0]         engine_node;
    reg signed [9:0]  upper_dx;
    reg signed [5:0]  upper_dy;
    reg signed [10:0] step_dx;
    reg signed [6:0]  step_dy;
    reg signed [16:0] product;
    reg signed [16:0] value_dx;
    wire              engine_go = row_active && !engine_busy && engine_node <= {1'b0, column[10:6]} + 6'd2;

    always @* begin
        read_address = {row[10:6], engine_node[4:0]};
        if (engine_step == 3'd1)
            read_address = {row[10:6] + 5'd1, engine_node[4:0]};
    end

    wire signed [10:0] operand = (engine_step == 3'd3) ? step_dx : {{4{step_dy[6]}}, step_dy};
    wire signed [6:0]  weight  = {1'b0, row[5:0]};

    always @(posedge clk)
        product <= operand * weight;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            engine_busy <= 1'b0;
            engine_step <= 3'd0;
            engine_node <= 6'd0;
        end else if (clear || row_start) begin
            engine_busy <= 1'b0;
            engine_step <= 3'd0;
            engine_node <= 6'd0;
        end else if (engine_go) begin
            engine_busy <= 1'b1;
            engine_step <= 3'd1;
        end else if (engine_busy) begin
            engine_step <= engine_step + 3'd1;
            if (engine_step == 3'd5) begin
                engine_busy <= 1'b0;
                engine_step <= 3'd0;
                engine_node <= engine_node + 6'd1;
            end
        end

    always @(posedge clk) begin
        if (engine_step == 3'd1) begin
            upper_dx <= node[9:0];
            upper_dy <= node[15:10];
        end
        if (engine_step == 3'd2) begin
            step_dx <= {node[9], node[9:0]} - {upper_dx[9], upper_dx};
            step_dy <= {node[15], node[15:10]} - {upper_dy[5], upper_dy};
        end
        if (engine_step == 3'd4)
            value_dx <= {upper_dx[9], upper_dx, 6'd0} + product;
    end

    // Keep the columns of the current cell and the one after it
    // Node 0 and 1 start the row, every later node arrives one cell ahead.
    wire signed [11:0] value_dy = {upper_dy, 6'd0} + product[11:0];
    reg  signed [16:0] current_dx, next_dx, ahead_dx;
    reg  signed [11:0] current_dy, next_dy, ahead_dy;

    always @(posedge clk) begin
        if (engine_step == 3'd5) begin
            if (engine_node == 6'd0) begin
                current_dx <= value_dx;
                current_dy <= value_dy;
            end else if (engine_node == 6'd1) begin
                next_dx <= value_dx;
                next_dy <= value_dy;
            end else begin
                ahead_dx <= value_dx;
                ahead_dy <= value_dy;
            end
        end
        if (cell_end) begin
            next_dx <= ahead_dx;
            next_dy <= ahead_dy;
        end
    end

    // Step the horizontal interpolation by one pixel per clock
    // The sum (64 - fx) * v0 + fx * v1 grows by v1 - v0 per pixel and runs
    // on into the next cell without a correction.
    reg signed [22:0] sum_dx;
    reg signed [17:0] sum_dy;
    reg signed [17:0] slope_dx;
    reg signed [12:0] slope_dy;

    always @(posedge clk) begin
        if (!issuing && lead == LEAD) begin
            sum_dx   <= {current_dx, 6'd0};
            sum_dy   <= {current_dy, 6'd0};
            slope_dx <= {next_dx[16], next_dx} - {current_dx[16], current_dx};
            slope_dy <= {next_dy[11], next_dy} - {current_dy[11], current_dy};
        end else if (issuing) begin
            sum_dx <= sum_dx + {{5{slope_dx[17]}}, slope_dx};
            sum_dy <= sum_dy + {{5{slope_dy[12]}}, slope_dy};
            if (cell_end) begin
                slope_dx <= {ahead_dx[16], ahead_dx} - {next_dx[16], next_dx};
                slope_dy <= {ahead_dy[11], ahead_dy} - {next_dy[11], next_dy};
            end
        end
    end

    // Round the offsets to 1/16 pixel
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [22:0] rounded_dx = sum_dx + 23'sd2048;
    wire signed [17:0] rounded_dy = sum_dy + 18'sd2048;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            offset_valid <= 1'b0;
        else
            offset_valid <= issuing & ~clear;

    always @(posedge clk) begin
        offset_x  <= column;
        offset_y  <= row;
        offset_dx <= rounded_dx[21:12];
        offset_dy <= rounded_dy[17:12];
    end

endmodule
