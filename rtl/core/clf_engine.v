// Classifier engine

module clf_engine #(
    parameter WEIGHT_BITS      = 12,
    parameter WEIGHT_INIT_FILE = ""
) (
    input  wire                      clk,
    input  wire                      rst_n,

    input  wire                      pair_start,
    input  wire                      pair_end,
    input  wire                      pair_abort,
    input  wire [3:0]                cfg_roi_width,
    input  wire [4:0]                cfg_roi_height,
    input  wire [31:0]               cfg_clf_bias,
    input  wire [31:0]               cfg_clf_threshold,
    input  wire [11:0]               lane_count,
    input  wire [63:0]               slot_short,

    input  wire [1:0]                cellrow_done,
    input  wire [1:0]                cellrow_start,
    input  wire [9:0]                cellrow_slot,
    input  wire [9:0]                cellrow_index,
    output reg  [1:0]                fetch_valid,
    output reg  [4:0]                fetch_slot,
    output reg  [4:0]                fetch_row,
    output reg  [3:0]                fetch_column,
    input  wire [767:0]              fetch_data,

    input  wire                      weight_hold,
    input  wire                      weight_rd_en,
    input  wire [6:0]                weight_rd_addr,
    output wire [32*WEIGHT_BITS-1:0] weight_rd_data,
    input  wire                      weight_wr_en,
    input  wire [6:0]                weight_wr_addr,
    input  wire [32*WEIGHT_BITS-1:0] weight_wr_data,

    input  wire                      close_hold,
    output reg                       close_valid,
    output reg                       close_lane,
    output reg  [4:0]                close_slot,
    output reg  [2:0]                close_i,
    output reg  [1:0]                close_j,
    output reg  [31:0]               close_score,
    output reg                       close_detect,

    output wire [1:0]                overrun_event,
    output reg                       unfinished_event
);

    localparam WORD_BITS = 32 * WEIGHT_BITS;

    // Engine state
    localparam [1:0] STATE_RUN   = 2'd0;
    localparam [1:0] STATE_FLUSH = 2'd1;
    localparam [1:0] STATE_SWEEP = 2'd2;

    reg [1:0]  state;
    reg        in_pair;
    reg [3:0]  flush_count;
    reg [11:0] sweep_addr;
    reg        sweep_counts;
    reg        sweep_write;
    reg [10:0] sweep_write_addr;

    wire flush     = pair_end || pair_abort;
    wire config_ok = (cfg_roi_width >= 4'd8) && (cfg_roi_height >= 5'd16) && (cfg_roi_height <= 5'd18);
    wire running   = (state == STATE_RUN) && in_pair && !flush && config_ok;
    wire sweep_read = (state == STATE_SWEEP) && !sweep_addr[11];

    // Take no job between pairs
    // Rows of a pair that ended are still pending in the slot state until the
    // next pair_start clears it.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            in_pair <= 1'b0;
        else if (flush)
            in_pair <= 1'b0;
        else if (pair_start)
            in_pair <= 1'b1;

    // Flush the pipeline, then clear the bank
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state        <= STATE_SWEEP;
            flush_count  <= 4'd0;
            sweep_addr   <= 12'd0;
            sweep_counts <= 1'b0;
        end else if (flush) begin
            state        <= STATE_FLUSH;
            flush_count  <= 4'd0;
            sweep_counts <= pair_end;
        end else begin
            case (state)
                STATE_FLUSH:
                    if (flush_count == 4'd12) begin
                        state      <= STATE_SWEEP;
                        sweep_addr <= 12'd0;
                    end else begin
                        flush_count <= flush_count + 4'd1;
                    end
                STATE_SWEEP:
                    if (sweep_addr == 12'd2048)
                        state <= STATE_RUN;
                    else
                        sweep_addr <= sweep_addr + 12'd1;
                default: ;
            endcase
        end

    // Block buffers
    // A block buffer holds the raw values, the sum and the reciprocal of one
    // fetched block until its FEAT issues. Buffers are used in turn.
    reg  [1:0]   buffer_busy;
    reg  [1:0]   buffer_summed;
    reg  [1:0]   buffer_ready;
    reg          alloc_pointer;
    reg          divide_pointer;
    reg          feat_pointer;
    reg          pair_pointer;
    reg  [383:0] raw_0;
    reg  [383:0] raw_1;
    reg  [16:0]  sum_0;
    reg  [16:0]  sum_1;
    reg  [16:0]  recip_0;
    reg  [16:0]  recip_1;
    reg  [23:0]  meta_0;
    reg  [23:0]  meta_1;

    // Schedule block fetches
    wire       fetch_go;
    wire       job_lane;
    wire [4:0] job_slot;
    wire [4:0] job_row;
    wire [3:0] job_column;

    clf_scheduler u_scheduler (
        .clk            (clk),
        .rst_n          (rst_n),
        .pair_start     (pair_start),
        .enable         (running),
        .flush          (flush),
        .cfg_roi_width  (cfg_roi_width),
        .cfg_roi_height (cfg_roi_height),
        .lane_count     (lane_count),
        .slot_short     (slot_short),
        .cellrow_done   (cellrow_done),
        .cellrow_start  (cellrow_start),
        .cellrow_slot   (cellrow_slot),
        .cellrow_index  (cellrow_index),
        .buffer_free    (!buffer_busy[alloc_pointer]),
        .fetch_go       (fetch_go),
        .fetch_lane     (job_lane),
        .fetch_slot     (job_slot),
        .fetch_row      (job_row),
        .fetch_column   (job_column),
        .overrun_event  (overrun_event)
    );

    // Window ranges of the fetched block
    // Only the low four bits of the block row are kept, which is enough for q.
    wire [3:0] width_margin  = cfg_roi_width - 4'd8;
    wire       job_short     = slot_short[{job_lane, job_slot}];
    wire [4:0] height_margin = job_short ? 5'd0 : cfg_roi_height - 5'd16;
    wire [2:0] i_low  = (job_column > 4'd6) ? job_column[2:0] - 3'd6 : 3'd0;
    wire [2:0] i_high = (job_column < width_margin) ? job_column[2:0] : width_margin[2:0];
    wire [1:0] j_low  = (job_row > 5'd14) ? job_row[1:0] - 2'd2 : 2'd0;
    wire [1:0] j_high = (job_row < height_margin) ? job_row[1:0] : height_margin[1:0];
    wire [23:0] job_meta = {job_lane, job_slot, job_column, job_row[3:0], i_low, i_high, j_low, j_high};

    // Fetch request and data return
    reg       fetch_buffer;
    reg       fetch_lane_q;
    reg [1:0] return_valid;
    reg [1:0] return_buffer;
    reg [1:0] return_lane;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fetch_valid   <= 2'b00;
            fetch_slot    <= 5'd0;
            fetch_row     <= 5'd0;
            fetch_column  <= 4'd0;
            fetch_buffer  <= 1'b0;
            fetch_lane_q  <= 1'b0;
            return_valid  <= 2'b00;
            return_buffer <= 2'b00;
            return_lane   <= 2'b00;
        end else begin
            fetch_valid     <= fetch_go ? {job_lane, !job_lane} : 2'b00;
            fetch_slot      <= job_slot;
            fetch_row       <= job_row;
            fetch_column    <= job_column;
            fetch_buffer    <= alloc_pointer;
            fetch_lane_q    <= job_lane;
            return_valid    <= flush ? 2'b00 : {return_valid[0], |fetch_valid};
            return_buffer   <= {return_buffer[0], fetch_buffer};
            return_lane     <= {return_lane[0], fetch_lane_q};
        end

    // Register the answer at the boundary
    reg          data_valid;
    reg          data_buffer;
    reg  [383:0] lane_data;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            data_valid  <= 1'b0;
            data_buffer <= 1'b0;
        end else begin
            data_valid  <= return_valid[1] && !flush;
            data_buffer <= return_buffer[1];
        end

    always @(posedge clk)
        lane_data <= return_lane[1] ? fetch_data[767:384] : fetch_data[383:0];

    // Sum the block in two clocks
    reg  [111:0] quad_sum;
    reg          quad_valid;
    reg          quad_buffer;
    reg  [16:0]  block_sum;
    reg          block_sum_valid;
    reg          block_sum_buffer;

    wire [111:0] quad_next;
    genvar quad;
    generate
        for (quad = 0; quad < 8; quad = quad + 1) begin : g_quad
            wire [11:0] value_0 = lane_data[48*quad +: 12];
            wire [11:0] value_1 = lane_data[48*quad + 12 +: 12];
            wire [11:0] value_2 = lane_data[48*quad + 24 +: 12];
            wire [11:0] value_3 = lane_data[48*quad + 36 +: 12];
            assign quad_next[14*quad +: 14] = {2'b00, value_0} + {2'b00, value_1}
                                            + {2'b00, value_2} + {2'b00, value_3};
        end
    endgenerate

    wire [16:0] quad_total = {3'd0, quad_sum[13:0]}   + {3'd0, quad_sum[27:14]}
                           + {3'd0, quad_sum[41:28]}  + {3'd0, quad_sum[55:42]}
                           + {3'd0, quad_sum[69:56]}  + {3'd0, quad_sum[83:70]}
                           + {3'd0, quad_sum[97:84]}  + {3'd0, quad_sum[111:98]};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            quad_valid       <= 1'b0;
            quad_buffer      <= 1'b0;
            block_sum_valid  <= 1'b0;
            block_sum_buffer <= 1'b0;
        end else begin
            quad_valid       <= data_valid && !flush;
            quad_buffer      <= data_buffer;
            block_sum_valid  <= quad_valid && !flush;
            block_sum_buffer <= quad_buffer;
        end

    always @(posedge clk) begin
        quad_sum  <= quad_next;
        block_sum <= quad_total;
    end

    // Reciprocal
    wire        divider_busy;
    wire        divider_done;
    wire [16:0] divider_quotient;
    wire        divider_start = !divider_busy && !divider_done && buffer_summed[divide_pointer] && !flush;

    clf_reciprocal u_reciprocal (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (flush),
        .start     (divider_start),
        .block_sum (divide_pointer ? sum_1 : sum_0),
        .busy      (divider_busy),
        .done      (divider_done),
        .quotient  (divider_quotient)
    );

    // Issue one operation per clock
    reg  [1:0]  feature_pending;
    reg  [1:0]  feature_age_0;
    reg  [1:0]  feature_age_1;
    reg  [21:0] feature_meta_0;
    reg  [21:0] feature_meta_1;
    reg  [2:0]  cursor_i_0;
    reg  [2:0]  cursor_i_1;
    reg  [1:0]  cursor_j_0;
    reg  [1:0]  cursor_j_1;

    wire feat_possible = buffer_ready[feat_pointer] && !feature_pending[feat_pointer];
    wire pair_age_ok   = pair_pointer ? (feature_age_1 == 2'd2) : (feature_age_0 == 2'd2);
    wire pair_possible = feature_pending[pair_pointer] && pair_age_ok;
    wire issue_enable  = running && !weight_hold && !close_hold;
    wire issue_feat    = issue_enable && feat_possible;
    wire issue_pair    = issue_enable && !feat_possible && pair_possible;

    wire [21:0] pair_meta   = pair_pointer ? feature_meta_1 : feature_meta_0;
    wire [2:0]  cursor_i    = pair_pointer ? cursor_i_1 : cursor_i_0;
    wire [1:0]  cursor_j    = pair_pointer ? cursor_j_1 : cursor_j_0;
    wire        pair_lane   = pair_meta[21];
    wire [4:0]  pair_slot   = pair_meta[20:16];
    wire [3:0]  pair_column = pair_meta[15:12];
    wire [3:0]  pair_row    = pair_meta[11:8];
    wire [2:0]  pair_i_low  = pair_meta[7:5];
    wire [2:0]  pair_i_high = pair_meta[4:2];
    wire [1:0]  pair_j_high = pair_meta[1:0];
    wire        pair_last   = (cursor_i == pair_i_high) && (cursor_j == pair_j_high);

    wire [10:0] pair_window = {pair_lane, pair_slot, cursor_j, cursor_i};
    wire [3:0]  block_dy    = pair_row - {2'd0, cursor_j};
    wire [3:0]  block_dx    = pair_column - {1'b0, cursor_i};
    wire [6:0]  pair_q      = {block_dy, 3'b000} - {3'b000, block_dy} + {3'b000, block_dx};

    wire [23:0] feat_meta   = feat_pointer ? meta_1 : meta_0;
    wire [21:0] feat_keep   = {feat_meta[23:4], feat_meta[1:0]};

    // Operation pipeline control, one register set per cycle
    reg         op_valid;
    reg         op_feat;
    reg         op_buffer;
    reg  [6:0]  op_q;
    reg  [10:0] op_window;
    reg         op_bypass;

    wire op_is_pair = op_valid && !op_feat;

    // Track buffers and issue
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            buffer_busy     <= 2'b00;
            buffer_summed   <= 2'b00;
            buffer_ready    <= 2'b00;
            alloc_pointer   <= 1'b0;
            divide_pointer  <= 1'b0;
            feat_pointer    <= 1'b0;
            pair_pointer    <= 1'b0;
            feature_pending <= 2'b00;
            feature_age_0   <= 2'd0;
            feature_age_1   <= 2'd0;
            cursor_i_0      <= 3'd0;
            cursor_i_1      <= 3'd0;
            cursor_j_0      <= 2'd0;
            cursor_j_1      <= 2'd0;
            op_valid        <= 1'b0;
            op_feat         <= 1'b0;
            op_buffer       <= 1'b0;
            op_q            <= 7'd0;
            op_window       <= 11'd0;
            op_bypass       <= 1'b0;
        end else if (flush) begin
            buffer_busy     <= 2'b00;
            buffer_summed   <= 2'b00;
            buffer_ready    <= 2'b00;
            alloc_pointer   <= 1'b0;
            divide_pointer  <= 1'b0;
            feat_pointer    <= 1'b0;
            pair_pointer    <= 1'b0;
            feature_pending <= 2'b00;
            op_valid        <= 1'b0;
        end else begin
            // Age the feature buffers
            if (feature_age_0 != 2'd2)
                feature_age_0 <= feature_age_0 + 2'd1;
            if (feature_age_1 != 2'd2)
                feature_age_1 <= feature_age_1 + 2'd1;

            // Allocate on fetch
            if (fetch_go) begin
                buffer_busy[alloc_pointer] <= 1'b1;
                alloc_pointer <= !alloc_pointer;
            end

            // Mark the sum and the reciprocal
            if (block_sum_valid)
                buffer_summed[block_sum_buffer] <= 1'b1;
            if (divider_start)
                buffer_summed[divide_pointer] <= 1'b0;
            if (divider_done) begin
                buffer_ready[divide_pointer] <= 1'b1;
                divide_pointer <= !divide_pointer;
            end

            // Issue
            op_valid  <= issue_feat || issue_pair;
            op_feat   <= issue_feat;
            op_buffer <= issue_feat ? feat_pointer : pair_pointer;
            op_q      <= pair_q;
            op_window <= pair_window;
            op_bypass <= issue_pair && op_is_pair && (op_window == pair_window);

            if (issue_feat) begin
                buffer_busy[feat_pointer]     <= 1'b0;
                buffer_ready[feat_pointer]    <= 1'b0;
                feature_pending[feat_pointer] <= 1'b1;
                feat_pointer <= !feat_pointer;
                if (feat_pointer) begin
                    feature_age_1 <= 2'd0;
                    cursor_i_1    <= feat_meta[9:7];
                    cursor_j_1    <= feat_meta[3:2];
                end else begin
                    feature_age_0 <= 2'd0;
                    cursor_i_0    <= feat_meta[9:7];
                    cursor_j_0    <= feat_meta[3:2];
                end
            end

            if (issue_pair) begin
                if (pair_last) begin
                    feature_pending[pair_pointer] <= 1'b0;
                    pair_pointer <= !pair_pointer;
                end else if (pair_pointer) begin
                    cursor_i_1 <= (cursor_i == pair_i_high) ? pair_i_low : cursor_i + 3'd1;
                    cursor_j_1 <= (cursor_i == pair_i_high) ? cursor_j + 2'd1 : cursor_j;
                end else begin
                    cursor_i_0 <= (cursor_i == pair_i_high) ? pair_i_low : cursor_i + 3'd1;
                    cursor_j_0 <= (cursor_i == pair_i_high) ? cursor_j + 2'd1 : cursor_j;
                end
            end
        end

    // Block buffer contents
    always @(posedge clk) begin
        if (fetch_go && !alloc_pointer)
            meta_0 <= job_meta;
        if (fetch_go && alloc_pointer)
            meta_1 <= job_meta;
        if (data_valid && !data_buffer)
            raw_0 <= lane_data;
        if (data_valid && data_buffer)
            raw_1 <= lane_data;
        if (block_sum_valid && !block_sum_buffer)
            sum_0 <= block_sum;
        if (block_sum_valid && block_sum_buffer)
            sum_1 <= block_sum;
        if (divider_done && !divide_pointer)
            recip_0 <= divider_quotient;
        if (divider_done && divide_pointer)
            recip_1 <= divider_quotient;
        if (issue_feat && !feat_pointer)
            feature_meta_0 <= feat_keep;
        if (issue_feat && feat_pointer)
            feature_meta_1 <= feat_keep;
    end

    // Weight RAM
    wire [WORD_BITS-1:0] weight_word;

    lib_ram_1r1w #(
        .WIDTH      (WORD_BITS),
        .DEPTH      (105),
        .ADDR_WIDTH (7),
        .INIT_FILE  (WEIGHT_INIT_FILE)
    ) u_weights (
        .wr_clk  (clk),
        .wr_en   (weight_wr_en),
        .wr_addr (weight_wr_addr),
        .wr_data (weight_wr_data),
        .rd_clk  (clk),
        .rd_en   (weight_rd_en || op_is_pair),
        .rd_addr (weight_rd_en ? weight_rd_addr : op_q),
        .rd_data (weight_word)
    );

    assign weight_rd_data = weight_word;

    // Later cycles of the operation
    reg         stage2_valid;
    reg         stage2_feat;
    reg         stage2_buffer;
    reg  [10:0] stage2_window;
    reg         stage2_bypass;
    reg  [16:0] stage2_recip;
    reg         stage3_valid;
    reg         stage3_feat;
    reg         stage3_buffer;
    reg  [10:0] stage3_window;
    reg         stage3_bypass;
    reg  [5:0]  stage_pair;
    reg  [65:0] stage_window;
    reg  [5:0]  stage_bypass;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage_pair   <= 6'd0;
        end else begin
            stage2_valid <= op_valid;
            stage3_valid <= stage2_valid;
            stage_pair   <= {stage_pair[4:0], stage3_valid && !stage3_feat};
        end

    always @(posedge clk) begin
        stage2_feat   <= op_feat;
        stage2_buffer <= op_buffer;
        stage2_window <= op_window;
        stage2_bypass <= op_bypass;
        stage2_recip  <= op_buffer ? recip_1 : recip_0;
        stage3_feat   <= stage2_feat;
        stage3_buffer <= stage2_buffer;
        stage3_window <= stage2_window;
        stage3_bypass <= stage2_bypass;
        stage_window  <= {stage_window[54:0], stage3_window};
        stage_bypass  <= {stage_bypass[4:0], stage3_bypass};
    end

    // Cycle 8 and 9 views of the pair
    wire        read_pair     = stage_pair[4];
    wire [10:0] read_window   = stage_window[54:44];
    wire        read_bypass   = stage_bypass[4];
    wire        update_pair   = stage_pair[5];
    wire [10:0] update_window = stage_window[65:55];
    wire        update_bypass = stage_bypass[5];

    // Multipliers
    wire [32*20-1:0] products;

    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : g_mac
            reg  [11:0] a_stage2;
            reg  [11:0] a_stage3;
            reg  [17:0] b_stage3;
            reg  [7:0]  feature_0;
            reg  [7:0]  feature_1;
            reg  [19:0] product_q;

            wire [WEIGHT_BITS-1:0] weight = weight_word[WEIGHT_BITS*k +: WEIGHT_BITS];
            wire [17:0] weight_wide = {{(18-WEIGHT_BITS){weight[WEIGHT_BITS-1]}}, weight};
            wire [11:0] raw_value   = op_buffer ? raw_1[12*k +: 12] : raw_0[12*k +: 12];
            wire [7:0]  feature     = op_buffer ? feature_1 : feature_0;

            // Keep 22 product bits
            // A pair product fits in 20 signed bits. A feature product a[k] * r
            // stays below 1 << 22 because a[k] <= n, so min(255, ...) never acts.
            wire signed [21:0] a_wide  = {10'd0, a_stage3};
            wire signed [21:0] b_wide  = {{4{b_stage3[17]}}, b_stage3};
            wire signed [21:0] product = a_wide * b_wide;
            wire [7:0] feature_next    = product[21:14];

            // Select operands
            always @(posedge clk) begin
                a_stage2 <= op_feat ? raw_value : {4'd0, feature};
                a_stage3 <= a_stage2;
                b_stage3 <= stage2_feat ? {1'b0, stage2_recip} : weight_wide;
                product_q <= product[19:0];
            end

            // Store features of a FEAT
            always @(posedge clk)
                if (stage3_valid && stage3_feat) begin
                    if (stage3_buffer)
                        feature_1 <= feature_next;
                    else
                        feature_0 <= feature_next;
                end

            assign products[20*k +: 20] = product_q;
        end
    endgenerate

    // Adder tree
    // Every level is a registered two-input add. A wider add in one clock is
    // merged by synthesis into a carry-save tree in LUTs, which costs more.
    wire [16*21-1:0] level1_next;
    reg  [16*21-1:0] level1;
    wire [8*22-1:0]  level2_next;
    reg  [8*22-1:0]  level2;
    wire [4*23-1:0]  level3_next;
    reg  [4*23-1:0]  level3;
    reg  [47:0]      level4;
    reg  [24:0]      partial;

    genvar node;
    generate
        for (node = 0; node < 16; node = node + 1) begin : g_level1
            wire [19:0] left  = products[40*node +: 20];
            wire [19:0] right = products[40*node + 20 +: 20];
            assign level1_next[21*node +: 21] = {left[19], left} + {right[19], right};
        end
        for (node = 0; node < 8; node = node + 1) begin : g_level2
            wire [20:0] left  = level1[42*node +: 21];
            wire [20:0] right = level1[42*node + 21 +: 21];
            assign level2_next[22*node +: 22] = {left[20], left} + {right[20], right};
        end
        for (node = 0; node < 4; node = node + 1) begin : g_level3
            wire [21:0] left  = level2[44*node +: 22];
            wire [21:0] right = level2[44*node + 22 +: 22];
            assign level3_next[23*node +: 23] = {left[21], left} + {right[21], right};
        end
    endgenerate

    always @(posedge clk) begin
        level1 <= level1_next;
        level2 <= level2_next;
        level3 <= level3_next;
        level4[23:0]  <= {level3[22], level3[22:0]}  + {level3[45], level3[45:23]};
        level4[47:24] <= {level3[68], level3[68:46]} + {level3[91], level3[91:69]};
        partial <= {level4[23], level4[23:0]} + {level4[47], level4[47:24]};
    end

    // Open-window bank
    // An entry is {count[6:0], score[31:0]}. A pair issued right behind a pair
    // to the same window skips its read, because that clock holds the write
    // of the pair ahead, and takes the written value from the bypass register.
    wire [38:0] entry_read;
    reg  [38:0] bypass_entry;

    wire [38:0] entry_old   = update_bypass ? bypass_entry : entry_read;
    wire [31:0] score_new   = entry_old[31:0] + {{7{partial[24]}}, partial};
    wire [6:0]  count_new   = entry_old[38:32] + 7'd1;
    wire        closing     = entry_old[38:32] == 7'd104;
    wire [38:0] entry_write = closing ? 39'd0 : {count_new, score_new};

    wire        bank_rd_en   = (read_pair && !read_bypass) || sweep_read;
    wire [10:0] bank_rd_addr = read_pair ? read_window : sweep_addr[10:0];
    wire        bank_wr_en   = update_pair || sweep_write;
    wire [10:0] bank_wr_addr = update_pair ? update_window : sweep_write_addr;
    wire [38:0] bank_wr_data = update_pair ? entry_write : 39'd0;

    lib_ram_1r1w #(
        .WIDTH      (39),
        .DEPTH      (2048),
        .ADDR_WIDTH (11)
    ) u_bank (
        .wr_clk  (clk),
        .wr_en   (bank_wr_en),
        .wr_addr (bank_wr_addr),
        .wr_data (bank_wr_data),
        .rd_clk  (clk),
        .rd_en   (bank_rd_en),
        .rd_addr (bank_rd_addr),
        .rd_data (entry_read)
    );

    always @(posedge clk)
        if (update_pair)
            bypass_entry <= entry_write;

    // Count open windows while clearing
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sweep_write      <= 1'b0;
            sweep_write_addr <= 11'd0;
            unfinished_event <= 1'b0;
        end else begin
            sweep_write      <= sweep_read;
            sweep_write_addr <= sweep_addr[10:0];
            unfinished_event <= sweep_write && sweep_counts && (entry_read[38:32] != 7'd0);
        end

    // Close the window
    reg        close1_valid;
    reg [10:0] close1_window;
    reg [31:0] close1_sum;
    reg        close2_valid;
    reg [10:0] close2_window;
    reg [31:0] close2_score;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            close1_valid <= 1'b0;
            close2_valid <= 1'b0;
            close_valid  <= 1'b0;
        end else begin
            close1_valid <= update_pair && closing;
            close2_valid <= close1_valid;
            close_valid  <= close2_valid;
        end

    always @(posedge clk) begin
        close1_window <= update_window;
        close1_sum    <= score_new;
        close2_window <= close1_window;
        close2_score  <= close1_sum + cfg_clf_bias;
        close_lane    <= close2_window[10];
        close_slot    <= close2_window[9:5];
        close_j       <= close2_window[4:3];
        close_i       <= close2_window[2:0];
        close_score   <= close2_score;
        close_detect  <= $signed(close2_score) >= $signed(cfg_clf_threshold);
    end

endmodule
