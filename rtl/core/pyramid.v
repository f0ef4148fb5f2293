// Pyramid lanes and shared row buffer

module pyramid (
    input  wire          clk,
    input  wire          rst_n,

    input  wire [10:0]   cfg_width,
    input  wire [10:0]   cfg_height,
    input  wire [3:0]    cfg_roi_width,
    input  wire [4:0]    cfg_roi_height,

    input  wire          pair_start,
    input  wire          pair_abort,

    input  wire          rect_valid,
    input  wire [10:0]   rect_x,
    input  wire [10:0]   rect_y,
    input  wire [11:0]   rect_data,

    input  wire          roi_write,
    input  wire [1:0]    roi_lane,
    input  wire [4:0]    roi_slot,
    input  wire [10:0]   roi_x0,
    input  wire [10:0]   roi_y0,
    input  wire [4:0]    roi_scale,
    input  wire          roi_commit,

    output wire [3:0]    cellrow_done,
    output wire [3:0]    cellrow_start,
    output wire [19:0]   cellrow_slot,
    output wire [19:0]   cellrow_index,

    input  wire [3:0]    fetch_valid,
    input  wire [19:0]   fetch_slot,
    input  wire [19:0]   fetch_row,
    input  wire [15:0]   fetch_column,
    output wire [1535:0] fetch_data,

    output wire [3:0]    lane_overrun
);

    // Previous rectified row, read at the incoming column
    // The write of pixel x waits one clock so that it never meets the read
    // of the same column.
    reg         write_valid;
    reg  [10:0] write_x;
    reg  [11:0] pixel_current;
    reg  [11:0] pixel_left;
    reg  [11:0] pixel_up_left;
    wire [11:0] pixel_up;

    lib_ram_1r1w #(
        .WIDTH      (12),
        .DEPTH      (2048),
        .ADDR_WIDTH (11)
    ) row_buffer (
        .wr_clk  (clk),
        .wr_en   (write_valid),
        .wr_addr (write_x),
        .wr_data (pixel_current),
        .rd_clk  (clk),
        .rd_en   (rect_valid),
        .rd_addr (rect_x),
        .rd_data (pixel_up)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= rect_valid;

    always @(posedge clk)
        if (rect_valid) begin
            write_x       <= rect_x;
            pixel_current <= rect_data;
            pixel_left    <= pixel_current;
            pixel_up_left <= pixel_up;
        end

    // ROI table banks
    // A bank becomes active at pair_start when its list was committed. The
    // count of a lane is its last slot written plus one.
    reg        active_bank;
    reg        read_bank;
    reg        committed;
    reg [23:0] active_count;
    reg [23:0] pending_count;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            active_bank   <= 1'b0;
            committed     <= 1'b0;
            active_count  <= 24'd0;
            pending_count <= 24'd0;
        end else if (pair_start) begin
            if (committed) begin
                active_bank  <= !active_bank;
                active_count <= pending_count;
            end else begin
                active_count <= 24'd0;
            end
            committed     <= 1'b0;
            pending_count <= 24'd0;
        end else begin
            if (roi_write)
                case (roi_lane)
                    2'd0:    pending_count[5:0]   <= {1'b0, roi_slot} + 6'd1;
                    2'd1:    pending_count[11:6]  <= {1'b0, roi_slot} + 6'd1;
                    2'd2:    pending_count[17:12] <= {1'b0, roi_slot} + 6'd1;
                    default: pending_count[23:18] <= {1'b0, roi_slot} + 6'd1;
                endcase
            if (roi_commit)
                committed <= 1'b1;
        end

    always @(posedge clk)
        read_bank <= active_bank;

    // Lanes

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [4:0]  read_slot;
            wire [26:0] entry_0;
            wire [26:0] entry_1;
            wire        write_lane = roi_write && roi_lane == lane;

            lib_ram_1r1w #(
                .WIDTH      (27),
                .DEPTH      (32),
                .ADDR_WIDTH (5)
            ) roi_bank_0 (
                .wr_clk  (clk),
                .wr_en   (write_lane && active_bank),
                .wr_addr (roi_slot),
                .wr_data ({roi_scale, roi_y0, roi_x0}),
                .rd_clk  (clk),
                .rd_en   (!active_bank),
                .rd_addr (read_slot),
                .rd_data (entry_0)
            );

            lib_ram_1r1w #(
                .WIDTH      (27),
                .DEPTH      (32),
                .ADDR_WIDTH (5)
            ) roi_bank_1 (
                .wr_clk  (clk),
                .wr_en   (write_lane && !active_bank),
                .wr_addr (roi_slot),
                .wr_data ({roi_scale, roi_y0, roi_x0}),
                .rd_clk  (clk),
                .rd_en   (active_bank),
                .rd_addr (read_slot),
                .rd_data (entry_1)
            );

            pyramid_lane lane_unit (
                .clk            (clk),
                .rst_n          (rst_n),
                .cfg_width      (cfg_width),
                .cfg_height     (cfg_height),
                .cfg_roi_width  (cfg_roi_width),
                .cfg_roi_height (cfg_roi_height),
                .pair_start     (pair_start),
                .pair_abort     (pair_abort),
                .roi_count      (active_count[6*lane +: 6]),
                .roi_read_slot  (read_slot),
                .roi_read_data  (read_bank ? entry_1 : entry_0),
                .rect_valid     (rect_valid),
                .rect_x         (rect_x),
                .rect_y         (rect_y),
                .pixel_current  (pixel_current),
                .pixel_left     (pixel_left),
                .pixel_up       (pixel_up),
                .pixel_up_left  (pixel_up_left),
                .cellrow_done   (cellrow_done[lane]),
                .cellrow_start  (cellrow_start[lane]),
                .cellrow_slot   (cellrow_slot[5*lane +: 5]),
                .cellrow_index  (cellrow_index[5*lane +: 5]),
                .fetch_valid    (fetch_valid[lane]),
                .fetch_slot     (fetch_slot[5*lane +: 5]),
                .fetch_row      (fetch_row[5*lane +: 5]),
                .fetch_column   (fetch_column[4*lane +: 4]),
                .fetch_data     (fetch_data[384*lane +: 384]),
                .overrun        (lane_overrun[lane])
            );
        end
    endgenerate

endmodule
