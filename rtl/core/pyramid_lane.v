// Pyramid lane

module pyramid_lane (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [10:0]  cfg_width,
    input  wire [10:0]  cfg_height,
    input  wire [3:0]   cfg_roi_width,
    input  wire [4:0]   cfg_roi_height,

    input  wire         pair_start,
    input  wire         pair_abort,

    input  wire [5:0]   roi_count,
    output reg  [4:0]   roi_read_slot,
    input  wire [26:0]  roi_read_data,

    input  wire         rect_valid,
    input  wire [10:0]  rect_x,
    input  wire [10:0]  rect_y,
    input  wire [11:0]  pixel_current,
    input  wire [11:0]  pixel_left,
    input  wire [11:0]  pixel_up,
    input  wire [11:0]  pixel_up_left,

    output reg          cellrow_done,
    output reg          cellrow_start,
    output reg  [4:0]   cellrow_slot,
    output reg  [4:0]   cellrow_index,

    input  wire         fetch_valid,
    input  wire [4:0]   fetch_slot,
    input  wire [4:0]   fetch_row,
    input  wire [3:0]   fetch_column,
    output wire [383:0] fetch_data,

    output reg          overrun
);

    function [17:0] scale_step;
        input [4:0] scale;
        case (scale)
            5'd0:    scale_step = 18'd4096;
            5'd1:    scale_step = 18'd4598;
            5'd2:    scale_step = 18'd5161;
            5'd3:    scale_step = 18'd5793;
            5'd4:    scale_step = 18'd6502;
            5'd5:    scale_step = 18'd7298;
            5'd6:    scale_step = 18'd8192;
            5'd7:    scale_step = 18'd9195;
            5'd8:    scale_step = 18'd10321;
            5'd9:    scale_step = 18'd11585;
            5'd10:   scale_step = 18'd13004;
            5'd11:   scale_step = 18'd14596;
            5'd12:   scale_step = 18'd16384;
            5'd13:   scale_step = 18'd18390;
            5'd14:   scale_step = 18'd20643;
            5'd15:   scale_step = 18'd23170;
            5'd16:   scale_step = 18'd26008;
            5'd17:   scale_step = 18'd29193;
            5'd18:   scale_step = 18'd32768;
            5'd19:   scale_step = 18'd36781;
            5'd20:   scale_step = 18'd41285;
            5'd21:   scale_step = 18'd46341;
            5'd22:   scale_step = 18'd52016;
            5'd23:   scale_step = 18'd58386;
            5'd24:   scale_step = 18'd65536;
            5'd25:   scale_step = 18'd73562;
            5'd26:   scale_step = 18'd82570;
            5'd27:   scale_step = 18'd92682;
            5'd28:   scale_step = 18'd104032;
            5'd29:   scale_step = 18'd116772;
            5'd30:   scale_step = 18'd131072;
            default: scale_step = 18'd4096;
        endcase
    endfunction

    function [4:0] lowest_set;
        input [31:0] mask;
        integer index;
        begin
            lowest_set = 5'd0;
            for (index = 31; index >= 0; index = index - 1)
                if (mask[index])
                    lowest_set = index[4:0];
        end
    endfunction

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_SORT = 2'd1;
    localparam [1:0] STATE_RUN  = 2'd2;

    wire       clear    = pair_start || pair_abort;
    wire [5:0] last_col = {cfg_roi_width, 2'b01};
    wire [4:0] last_slot = roi_count[4:0] - 5'd1;

    wire [10:0] roi_x0    = roi_read_data[10:0];
    wire [10:0] roi_y0    = roi_read_data[21:11];
    wire [4:0]  roi_scale = roi_read_data[26:22];

    reg  [1:0]  lane_state;
    wire        row_end = rect_valid && rect_x == cfg_width - 11'd1;

    // Rank, scaled-row and row-list tables
    reg         scan_issue;
    wire        rank_write;
    wire [4:0]  rank_write_slot;
    wire [4:0]  rank_write_value;
    wire [4:0]  rank_read_slot;
    wire [4:0]  rank_value;

    reg         rows_write;
    reg  [4:0]  rows_write_slot;
    reg  [6:0]  rows_write_value;
    wire [4:0]  rows_read_slot;
    wire [6:0]  rows_value;

    wire        list_write;
    wire [4:0]  list_write_rank;
    wire [15:0] list_write_entry;
    wire        list_read;
    wire [4:0]  list_read_rank;
    wire [15:0] list_entry;

    lib_ram_1r1w #(
        .WIDTH      (5),
        .DEPTH      (32),
        .ADDR_WIDTH (5)
    ) rank_table (
        .wr_clk  (clk),
        .wr_en   (rank_write),
        .wr_addr (rank_write_slot),
        .wr_data (rank_write_value),
        .rd_clk  (clk),
        .rd_en   (scan_issue),
        .rd_addr (rank_read_slot),
        .rd_data (rank_value)
    );

    lib_ram_1r1w #(
        .WIDTH      (7),
        .DEPTH      (32),
        .ADDR_WIDTH (5)
    ) row_table (
        .wr_clk  (clk),
        .wr_en   (rows_write),
        .wr_addr (rows_write_slot),
        .wr_data (rows_write_value),
        .rd_clk  (clk),
        .rd_en   (scan_issue),
        .rd_addr (rows_read_slot),
        .rd_data (rows_value)
    );

    lib_ram_1r1w #(
        .WIDTH      (16),
        .DEPTH      (32),
        .ADDR_WIDTH (5)
    ) row_list (
        .wr_clk  (clk),
        .wr_en   (list_write),
        .wr_addr (list_write_rank),
        .wr_data (list_write_entry),
        .rd_clk  (clk),
        .rd_en   (list_read),
        .rd_addr (list_read_rank),
        .rd_data (list_entry)
    );

    // Rank the slots by X0 once per pair
    // Rank is the number of slots with a smaller X0, or the same X0 and a
    // lower slot. Slots of one row never share X0, so the order of ties
    // does not matter.
    reg        sort_issue;
    reg  [4:0] sort_slot;
    reg  [5:0] sort_step;
    reg        sort_data_valid;
    reg  [4:0] sort_slot_q;
    reg  [5:0] sort_step_q;
    reg  [10:0] sort_key;
    reg  [4:0] sort_rank;

    wire [4:0] sort_read_slot = (sort_step == 6'd0) ? sort_slot : sort_step[4:0] - 5'd1;
    wire [4:0] sort_other     = sort_step_q[4:0] - 5'd1;
    wire       sort_less      = roi_x0 < sort_key || (roi_x0 == sort_key && sort_other < sort_slot_q);
    wire       sort_final     = sort_data_valid && sort_step_q != 6'd0 && sort_step_q == roi_count;

    assign rank_write       = sort_final;
    assign rank_write_slot  = sort_slot_q;
    assign rank_write_value = sort_rank + {4'd0, sort_less};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            lane_state      <= STATE_IDLE;
            sort_issue      <= 1'b0;
            sort_slot       <= 5'd0;
            sort_step       <= 6'd0;
            sort_data_valid <= 1'b0;
            sort_slot_q     <= 5'd0;
            sort_step_q     <= 6'd0;
        end else if (pair_abort) begin
            lane_state      <= STATE_IDLE;
            sort_issue      <= 1'b0;
            sort_data_valid <= 1'b0;
        end else if (pair_start) begin
            lane_state      <= STATE_SORT;
            sort_issue      <= 1'b1;
            sort_slot       <= 5'd0;
            sort_step       <= 6'd0;
            sort_data_valid <= 1'b0;
        end else begin
            sort_data_valid <= lane_state == STATE_SORT && sort_issue && roi_count != 6'd0;
            sort_slot_q     <= sort_slot;
            sort_step_q     <= sort_step;

            if (lane_state == STATE_SORT && sort_issue) begin
                if (roi_count == 6'd0) begin
                    sort_issue <= 1'b0;
                    lane_state <= STATE_RUN;
                end else if (sort_step == roi_count) begin
                    sort_step <= 6'd0;
                    if (sort_slot == last_slot)
                        sort_issue <= 1'b0;
                    else
                        sort_slot <= sort_slot + 5'd1;
                end else begin
                    sort_step <= sort_step + 6'd1;
                end
            end

            if (sort_final && sort_slot_q == last_slot)
                lane_state <= STATE_RUN;
        end

    always @(posedge clk)
        if (sort_data_valid) begin
            if (sort_step_q == 6'd0) begin
                sort_key  <= roi_x0;
                sort_rank <= 5'd0;
            end else begin
                sort_rank <= sort_rank + {4'd0, sort_less};
            end
        end

    // Row bookkeeping
    // mask_now holds the ranks still to start in the current row and
    // mask_next the result of the scan for the row after it.
    reg  [10:0] current_row;
    reg  [31:0] mask_now;
    reg  [31:0] mask_next;
    reg         next_ready;
    reg  [10:0] scan_target;
    reg  [31:0] scan_mask;

    reg  [4:0]  scan_slot;
    reg         scan_1_valid;
    reg         scan_1_last;
    reg  [4:0]  scan_1_slot;
    reg         scan_2_valid;
    reg         scan_2_last;
    reg         scan_2_alive;
    reg  [4:0]  scan_2_slot;
    reg  [4:0]  scan_2_rank;
    reg  [6:0]  scan_2_row;
    reg  [10:0] scan_2_y0;
    reg  [24:8] scan_2_product;
    reg         scan_3_valid;
    reg         scan_3_last;
    reg         scan_3_hit;
    reg  [4:0]  scan_3_slot;
    reg  [4:0]  scan_3_rank;
    reg  [6:0]  scan_3_row;
    reg  [3:0]  scan_3_fy;

    reg         load_1_valid;
    reg         load_2_valid;
    reg  [4:0]  load_2_slot;
    reg  [6:0]  load_2_row;
    reg  [3:0]  load_2_fy;

    wire        scan_busy   = scan_issue || scan_1_valid || scan_2_valid || scan_3_valid;
    wire        load_busy   = load_1_valid || load_2_valid;
    wire [10:0] scan_next   = current_row + 11'd1;
    wire        scan_launch = lane_state == STATE_RUN && !scan_busy && !next_ready && mask_now == 32'd0 &&
                              !load_busy && scan_target != scan_next && scan_next < cfg_height;

    // Scan every slot for a scaled row on the target row
    // One step table serves the scan and the loader, which never overlap
    wire [17:0] roi_step = scale_step(roi_scale);

    // Limit the ROI to 16 cells from scale 24 up
    wire       short_roi  = roi_scale >= 5'd24 && cfg_roi_height > 5'd16;
    wire [4:0] roi_height = short_roi ? 5'd16 : cfg_roi_height;
    wire [6:0] last_row   = {roi_height, 2'b01};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] scan_product = {18'd0, rows_value} * {7'd0, roi_step};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [12:0] scan_iy      = {2'b00, scan_2_y0} + scan_2_product[24:12];
    wire [31:0] scan_bit     = 32'd1 << scan_3_rank;
    wire [31:0] scan_result  = scan_mask | (scan_3_hit ? scan_bit : 32'd0);
    wire        scan_done    = scan_3_valid && scan_3_last;

    assign rank_read_slot   = scan_slot;
    assign rows_read_slot   = scan_slot;
    assign list_write       = scan_3_valid && scan_3_hit;
    assign list_write_rank  = scan_3_rank;
    assign list_write_entry = {scan_3_slot, scan_3_row, scan_3_fy};

    always @* begin
        rows_write       = 1'b0;
        rows_write_slot  = sort_slot_q;
        rows_write_value = 7'd0;
        if (sort_final) begin
            rows_write = 1'b1;
        end else if (scan_3_valid && scan_3_hit) begin
            rows_write       = 1'b1;
            rows_write_slot  = scan_3_slot;
            rows_write_value = scan_3_row + 7'd1;
        end
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            scan_issue   <= 1'b0;
            scan_slot    <= 5'd0;
            scan_1_valid <= 1'b0;
            scan_2_valid <= 1'b0;
            scan_3_valid <= 1'b0;
            scan_target  <= 11'd0;
        end else if (clear) begin
            scan_issue   <= 1'b0;
            scan_slot    <= 5'd0;
            scan_1_valid <= 1'b0;
            scan_2_valid <= 1'b0;
            scan_3_valid <= 1'b0;
            scan_target  <= 11'd0;
        end else begin
            scan_1_valid <= scan_issue;
            scan_2_valid <= scan_1_valid;
            scan_3_valid <= scan_2_valid;

            if (scan_launch) begin
                scan_target <= scan_next;
                scan_slot   <= 5'd0;
                scan_issue  <= roi_count != 6'd0;
            end else if (scan_issue) begin
                if (scan_slot == last_slot)
                    scan_issue <= 1'b0;
                else
                    scan_slot <= scan_slot + 5'd1;
            end
        end

    always @(posedge clk) begin
        scan_1_slot <= scan_slot;
        scan_1_last <= scan_slot == last_slot;

        scan_2_last    <= scan_1_last;
        scan_2_slot    <= scan_1_slot;
        scan_2_rank    <= rank_value;
        scan_2_row     <= rows_value;
        scan_2_y0      <= roi_y0;
        scan_2_product <= scan_product[24:8];
        scan_2_alive   <= rows_value <= last_row;

        scan_3_last <= scan_2_last;
        scan_3_slot <= scan_2_slot;
        scan_3_rank <= scan_2_rank;
        scan_3_row  <= scan_2_row;
        scan_3_fy   <= scan_2_product[11:8];
        scan_3_hit  <= scan_2_alive && scan_iy == {2'b00, scan_target} - 13'd1;

        if (scan_launch)
            scan_mask <= 32'd0;
        else if (scan_3_valid && scan_3_hit)
            scan_mask <= scan_result;
    end

    // Segment generator
    // The segment is the ROI whose scaled columns are being produced. The
    // pending entry holds the next ROI of the row so that it can take over
    // at the last column of the current one.
    reg         pending_valid;
    reg  [10:0] pending_x0;
    reg  [17:0] pending_step;
    reg  [4:0]  pending_slot;
    reg  [6:0]  pending_row;
    reg  [3:0]  pending_fy;

    reg         segment_active;
    reg  [11:0] segment_trigger;
    reg  [11:0] segment_fraction;
    reg  [17:0] segment_step;
    reg  [5:0]  segment_col;
    reg  [4:0]  segment_slot;
    reg  [6:0]  segment_row;
    reg  [3:0]  segment_fy;

    wire        hit           = segment_active && rect_valid && {1'b0, rect_x} == segment_trigger;
    wire        segment_last  = segment_col == last_col;
    wire [12:0] fraction_sum  = {1'b0, segment_fraction} + {1'b0, segment_step[11:0]};
    wire        take_pending  = pending_valid && (!segment_active || (hit && segment_last)) && !row_end;
    wire [4:0]  next_rank     = lowest_set(mask_now);
    wire        load_start    = lane_state == STATE_RUN && mask_now != 32'd0 && !pending_valid && !load_busy && !row_end;

    assign list_read      = load_start;
    assign list_read_rank = next_rank;

    always @* begin
        if (lane_state == STATE_SORT)
            roi_read_slot = sort_read_slot;
        else if (load_1_valid)
            roi_read_slot = list_entry[15:11];
        else
            roi_read_slot = scan_slot;
    end

    wire row_leftover = (segment_active && !(hit && segment_last)) || pending_valid || load_busy ||
                        mask_now != 32'd0;
    wire scan_late    = rect_y + 11'd1 < cfg_height && !next_ready &&
                        !(scan_done && scan_target == rect_y + 11'd1);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            current_row    <= 11'd0;
            mask_now       <= 32'd0;
            mask_next      <= 32'd0;
            next_ready     <= 1'b0;
            load_1_valid   <= 1'b0;
            load_2_valid   <= 1'b0;
            pending_valid  <= 1'b0;
            segment_active <= 1'b0;
        end else if (clear) begin
            current_row    <= 11'd0;
            mask_now       <= 32'd0;
            next_ready     <= 1'b0;
            load_1_valid   <= 1'b0;
            load_2_valid   <= 1'b0;
            pending_valid  <= 1'b0;
            segment_active <= 1'b0;
        end else begin
            load_1_valid <= load_start;
            load_2_valid <= load_1_valid && !row_end;

            if (load_start)
                mask_now[next_rank] <= 1'b0;

            // Finished scans go to the next row, or straight into a row
            // that has already begun
            if (scan_done) begin
                if (scan_target == current_row) begin
                    mask_now <= scan_result;
                end else begin
                    mask_next  <= scan_result;
                    next_ready <= 1'b1;
                end
            end else if (scan_launch && roi_count == 6'd0) begin
                mask_next  <= 32'd0;
                next_ready <= 1'b1;
            end

            if (load_2_valid && !row_end)
                pending_valid <= 1'b1;

            if (hit) begin
                segment_col      <= segment_col + 6'd1;
                segment_fraction <= fraction_sum[11:0];
                segment_trigger  <= segment_trigger + {6'd0, segment_step[17:12]} + {11'd0, fraction_sum[12]};
                if (segment_last)
                    segment_active <= 1'b0;
            end

            if (take_pending) begin
                pending_valid    <= 1'b0;
                segment_active   <= 1'b1;
                segment_trigger  <= {1'b0, pending_x0} + 12'd1;
                segment_fraction <= 12'd0;
                segment_step     <= pending_step;
                segment_col      <= 6'd0;
                segment_slot     <= pending_slot;
                segment_row      <= pending_row;
                segment_fy       <= pending_fy;
            end

            // Close the row and bring in the scan of the next one
            if (row_end) begin
                current_row    <= rect_y + 11'd1;
                segment_active <= 1'b0;
                pending_valid  <= 1'b0;
                load_1_valid   <= 1'b0;
                load_2_valid   <= 1'b0;
                next_ready     <= 1'b0;
                if (next_ready)
                    mask_now <= mask_next;
                else if (scan_done && scan_target == rect_y + 11'd1)
                    mask_now <= scan_result;
                else
                    mask_now <= 32'd0;
            end
        end

    always @(posedge clk) begin
        load_2_slot <= list_entry[15:11];
        load_2_row  <= list_entry[10:4];
        load_2_fy   <= list_entry[3:0];
        if (load_2_valid) begin
            pending_x0   <= roi_x0;
            pending_step <= roi_step;
            pending_slot <= load_2_slot;
            pending_row  <= load_2_row;
            pending_fy   <= load_2_fy;
        end
    end

    // Resample stage 1: horizontal interpolation
    reg        stage_1_valid;
    reg  [3:0] stage_1_fx;
    reg  [3:0] stage_1_fy;
    reg  [4:0] stage_1_slot;
    reg  [5:0] stage_1_col;
    reg  [6:0] stage_1_row;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            stage_1_valid <= 1'b0;
        else
            stage_1_valid <= hit && !clear;

    always @(posedge clk) begin
        stage_1_fx   <= segment_fraction[11:8];
        stage_1_fy   <= segment_fy;
        stage_1_slot <= segment_slot;
        stage_1_col  <= segment_col;
        stage_1_row  <= segment_row;
    end

    wire signed [12:0] top_difference    = $signed({1'b0, pixel_up}) - $signed({1'b0, pixel_up_left});
    wire signed [12:0] bottom_difference = $signed({1'b0, pixel_current}) - $signed({1'b0, pixel_left});
    wire signed [16:0] top_product       = top_difference * $signed({1'b0, stage_1_fx});
    wire signed [16:0] bottom_product    = bottom_difference * $signed({1'b0, stage_1_fx});

    reg         stage_2_valid;
    reg  [3:0]  stage_2_fy;
    reg  [4:0]  stage_2_slot;
    reg  [5:0]  stage_2_col;
    reg  [6:0]  stage_2_row;
    reg  [16:0] stage_2_top;
    reg  [16:0] stage_2_bottom;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            stage_2_valid <= 1'b0;
        else
            stage_2_valid <= stage_1_valid && !clear;

    always @(posedge clk) begin
        stage_2_fy     <= stage_1_fy;
        stage_2_slot   <= stage_1_slot;
        stage_2_col    <= stage_1_col;
        stage_2_row    <= stage_1_row;
        stage_2_top    <= $unsigned($signed({1'b0, pixel_up_left, 4'd0}) + top_product);
        stage_2_bottom <= $unsigned($signed({1'b0, pixel_left, 4'd0}) + bottom_product);
    end

    // Resample stage 2: vertical interpolation with rounding
    wire signed [17:0] vertical_difference = $signed({1'b0, stage_2_bottom}) - $signed({1'b0, stage_2_top});
    wire signed [22:0] vertical_product    = vertical_difference * $signed({1'b0, stage_2_fy});

    reg         stage_3_valid;
    reg  [4:0]  stage_3_slot;
    reg  [5:0]  stage_3_col;
    reg  [6:0]  stage_3_row;
    reg  [8:0]  stage_3_sum;

    // Keep bits 20 to 12, the sum before the limit of 255
    /* verilator lint_off UNUSEDSIGNAL */
    wire [22:0] vertical_sum = $unsigned($signed({2'b00, stage_2_top, 4'd0}) + vertical_product + 23'sd2048);
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            stage_3_valid <= 1'b0;
        else
            stage_3_valid <= stage_2_valid && !clear;

    always @(posedge clk) begin
        stage_3_slot <= stage_2_slot;
        stage_3_col  <= stage_2_col;
        stage_3_row  <= stage_2_row;
        stage_3_sum  <= vertical_sum[20:12];
    end

    // Resample stage 3: scale to 8 bits and read the two rows above
    reg        stage_4_valid;
    reg  [4:0] stage_4_slot;
    reg  [5:0] stage_4_col;
    reg  [6:0] stage_4_row;
    reg  [7:0] stage_4_pixel;
    wire [15:0] rows_above;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            stage_4_valid <= 1'b0;
        else
            stage_4_valid <= stage_3_valid && !clear;

    always @(posedge clk) begin
        stage_4_slot  <= stage_3_slot;
        stage_4_col   <= stage_3_col;
        stage_4_row   <= stage_3_row;
        stage_4_pixel <= stage_3_sum[8] ? 8'd255 : stage_3_sum[7:0];
    end

    // Two scaled rows per slot, the newer in the top byte
    lib_ram_1r1w #(
        .WIDTH      (16),
        .DEPTH      (2048),
        .ADDR_WIDTH (11)
    ) gradient_rows (
        .wr_clk  (clk),
        .wr_en   (stage_4_valid),
        .wr_addr ({stage_4_slot, stage_4_col}),
        .wr_data ({stage_4_pixel, rows_above[15:8]}),
        .rd_clk  (clk),
        .rd_en   (stage_3_valid),
        .rd_addr ({stage_3_slot, stage_3_col}),
        .rd_data (rows_above)
    );

    // Gradient at the column before the current one
    reg  [7:0] above_1;
    reg  [7:0] above_2;
    reg  [7:0] pixel_1;
    reg  [7:0] below_1;

    wire [7:0]        row_minus_1 = rows_above[15:8];
    wire [7:0]        row_minus_2 = rows_above[7:0];
    wire signed [8:0] gradient_x  = $signed({1'b0, row_minus_1}) - $signed({1'b0, above_2});
    wire signed [8:0] gradient_y  = $signed({1'b0, pixel_1}) - $signed({1'b0, below_1});
    wire              gradient_valid = stage_4_valid && stage_4_col >= 6'd2 && stage_4_row >= 7'd2;
    wire [5:0]        gradient_u  = stage_4_col - 6'd2;
    wire [6:0]        gradient_v  = stage_4_row - 7'd2;

    always @(posedge clk)
        if (stage_4_valid) begin
            above_2 <= above_1;
            above_1 <= row_minus_1;
            pixel_1 <= stage_4_pixel;
            below_1 <= row_minus_2;
        end

    wire        histogram_valid;
    wire [7:0]  histogram_magnitude;
    wire [2:0]  histogram_bin;
    wire [17:0] histogram_tag;

    pyramid_cordic #(
        .TAG_WIDTH (18)
    ) cordic (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (clear),
        .in_valid      (gradient_valid),
        .in_gx         (gradient_x),
        .in_gy         (gradient_y),
        .in_tag        ({stage_4_slot, gradient_u, gradient_v}),
        .out_valid     (histogram_valid),
        .out_magnitude (histogram_magnitude),
        .out_bin       (histogram_bin),
        .out_tag       (histogram_tag)
    );

    wire       band_done;
    wire [4:0] band_done_slot;
    wire [4:0] band_done_index;
    wire       band_overrun;

    pyramid_band band (
        .clk             (clk),
        .rst_n           (rst_n),
        .clear           (clear),
        .cfg_roi_width   (cfg_roi_width),
        .pixel_valid     (histogram_valid),
        .pixel_slot      (histogram_tag[17:13]),
        .pixel_u         (histogram_tag[12:7]),
        .pixel_v         (histogram_tag[6:0]),
        .pixel_magnitude (histogram_magnitude),
        .pixel_bin       (histogram_bin),
        .done_valid      (band_done),
        .done_slot       (band_done_slot),
        .done_index      (band_done_index),
        .fetch_valid     (fetch_valid),
        .fetch_slot      (fetch_slot),
        .fetch_row       (fetch_row),
        .fetch_column    (fetch_column),
        .fetch_data      (fetch_data),
        .overrun         (band_overrun)
    );

    // Cell-row events
    // A start goes out in the clock after the first column of histogram row
    // 4j, long before the first write of row j reaches the bank it shares
    // with row j - 3. A done that meets a start waits one clock.
    wire [6:0] start_v     = stage_1_row - 7'd2;
    wire       start_now   = stage_1_valid && stage_1_col == 6'd0 && stage_1_row >= 7'd2 && start_v[1:0] == 2'd0;

    reg        held_done;
    reg  [4:0] held_slot;
    reg  [4:0] held_index;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cellrow_done  <= 1'b0;
            cellrow_start <= 1'b0;
            cellrow_slot  <= 5'd0;
            cellrow_index <= 5'd0;
            held_done     <= 1'b0;
            held_slot     <= 5'd0;
            held_index    <= 5'd0;
            overrun       <= 1'b0;
        end else if (clear) begin
            cellrow_done  <= 1'b0;
            cellrow_start <= 1'b0;
            held_done     <= 1'b0;
            overrun       <= 1'b0;
        end else begin
            cellrow_done  <= 1'b0;
            cellrow_start <= 1'b0;
            overrun       <= band_overrun || (start_now && band_done && held_done) ||
                             (row_end && (row_leftover || scan_late)) ||
                             (scan_done && scan_target == current_row);

            if (start_now) begin
                cellrow_start <= 1'b1;
                cellrow_slot  <= stage_1_slot;
                cellrow_index <= start_v[6:2];
                if (band_done) begin
                    held_done  <= 1'b1;
                    held_slot  <= band_done_slot;
                    held_index <= band_done_index;
                end
            end else if (held_done) begin
                cellrow_done  <= 1'b1;
                cellrow_slot  <= held_slot;
                cellrow_index <= held_index;
                held_done     <= band_done;
                held_slot     <= band_done_slot;
                held_index    <= band_done_index;
            end else if (band_done) begin
                cellrow_done  <= 1'b1;
                cellrow_slot  <= band_done_slot;
                cellrow_index <= band_done_index;
            end
        end

endmodule
