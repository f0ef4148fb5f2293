// Detection merge and records

module det_merge #(
    parameter COMMIT_WAIT = 65535
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        board_rst_n,

    input  wire        pair_start,
    input  wire [11:0] pair_sequence,
    input  wire        pair_stereo_lost,
    input  wire        pair_empty,
    input  wire        pair_end,
    input  wire        pair_abort,

    input  wire        win_valid,
    input  wire [11:0] win_x,
    input  wire [11:0] win_y,
    input  wire [11:0] win_width,
    input  wire [11:0] win_height,
    input  wire [4:0]  win_scale,
    input  wire [31:0] win_score,
    input  wire        win_detect,

    input  wire        roi_commit,
    input  wire [7:0]  roi_count,
    input  wire [7:0]  roi_dropped,

    output wire        rec_valid,
    output wire [63:0] rec_data,
    input  wire        rec_ready,

    output reg         trace_valid,
    output reg  [3:0]  trace_type,
    output reg  [31:0] trace_payload,

    output reg  [31:0] pairs_processed,
    output reg  [31:0] windows_scored,
    output reg  [31:0] detections,
    output reg  [31:0] detections_sent,
    output reg  [31:0] rois_placed,
    output reg  [31:0] proposals_dropped,
    output reg  [15:0] detection_overflows,
    output reg  [15:0] pairs_skipped,

    output reg  [31:0] records_queued,
    output reg  [31:0] pairs_unsent
);

    localparam [1:0] BANK_FREE    = 2'd0;
    localparam [1:0] BANK_COLLECT = 2'd1;
    localparam [1:0] BANK_COMMIT  = 2'd2;
    localparam [1:0] BANK_READY   = 2'd3;

    localparam [3:0] TRACE_DETECTION  = 4'd6;
    localparam [3:0] TRACE_END_OF_PAIR = 4'd7;

    // Bank state, one bank collecting while the other is merged
    reg [1:0]  bank_state    [0:1];
    reg [8:0]  bank_count    [0:1];
    reg        bank_overflow [0:1];
    reg [11:0] bank_sequence [0:1];
    reg        bank_lost     [0:1];
    reg        bank_empty    [0:1];
    reg        bank_aborted  [0:1];
    reg [20:0] bank_windows  [0:1];
    reg        bank_committed [0:1];
    reg [7:0]  bank_rois     [0:1];
    reg [7:0]  bank_dropped  [0:1];

    reg        collect_active;
    reg        collect_bank;
    reg        next_bank;
    reg        merge_bank;
    reg        roi_commit_q;
    reg [15:0] commit_timer;

    wire commit_edge   = roi_commit && !roi_commit_q;
    wire start_bank_free = bank_state[next_bank] == BANK_FREE;
    wire store_detection = collect_active && win_valid && win_detect && bank_count[collect_bank] != 9'd256;

    // Merge side hooks used by the collection logic
    wire merge_release;

    // Detection store, two banks of 256
    localparam ENTRY_BITS = 85;

    wire                  read_enable;
    wire [8:0]            read_address;
    wire [ENTRY_BITS-1:0] read_entry;

    lib_ram_1r1w #(.WIDTH(ENTRY_BITS), .DEPTH(512), .ADDR_WIDTH(9)) store (
        .wr_clk  (clk),
        .wr_en   (store_detection),
        .wr_addr ({collect_bank, bank_count[collect_bank][7:0]}),
        .wr_data ({win_scale, win_x, win_y, win_width, win_height, win_score}),
        .rd_clk  (clk),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (read_entry));

    // Collect the pair and wait for its ROI commit
    wire [32:0] rois_sum    = {1'b0, rois_placed} + {25'd0, roi_count};
    wire [32:0] dropped_sum = {1'b0, proposals_dropped} + {25'd0, roi_dropped};
    integer b;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            for (b = 0; b < 2; b = b + 1) begin
                bank_state[b]     <= BANK_FREE;
                bank_count[b]     <= 9'd0;
                bank_overflow[b]  <= 1'b0;
                bank_sequence[b]  <= 12'd0;
                bank_lost[b]      <= 1'b0;
                bank_empty[b]     <= 1'b0;
                bank_aborted[b]   <= 1'b0;
                bank_windows[b]   <= 21'd0;
                bank_committed[b] <= 1'b0;
                bank_rois[b]      <= 8'd0;
                bank_dropped[b]   <= 8'd0;
            end
            collect_active <= 1'b0;
            collect_bank   <= 1'b0;
            next_bank      <= 1'b0;
            roi_commit_q   <= 1'b0;
            commit_timer   <= 16'd0;
            pairs_skipped  <= 16'd0;
            rois_placed       <= 32'd0;
            proposals_dropped <= 32'd0;
            windows_scored    <= 32'd0;
            detections        <= 32'd0;
        end else begin
            roi_commit_q <= roi_commit;

            if (merge_release)
                bank_state[merge_bank] <= BANK_FREE;

            // Count the stream
            if (win_valid && windows_scored != 32'hffffffff)
                windows_scored <= windows_scored + 1'b1;
            if (win_valid && win_detect && detections != 32'hffffffff)
                detections <= detections + 1'b1;
            if (collect_active && win_valid) begin
                bank_windows[collect_bank] <= bank_windows[collect_bank] + 1'b1;
                if (win_detect) begin
                    if (store_detection)
                        bank_count[collect_bank] <= bank_count[collect_bank] + 1'b1;
                    else
                        bank_overflow[collect_bank] <= 1'b1;
                end
            end

            // Take the commit into the pair that placed it
            if (commit_edge) begin
                rois_placed       <= rois_sum[32] ? 32'hffffffff : rois_sum[31:0];
                proposals_dropped <= dropped_sum[32] ? 32'hffffffff : dropped_sum[31:0];
                if (collect_active && !bank_committed[collect_bank]) begin
                    bank_committed[collect_bank] <= 1'b1;
                    bank_rois[collect_bank]      <= roi_count;
                    bank_dropped[collect_bank]   <= roi_dropped;
                end else if (!collect_active && bank_state[collect_bank] == BANK_COMMIT) begin
                    bank_state[collect_bank]   <= BANK_READY;
                    bank_rois[collect_bank]    <= roi_count;
                    bank_dropped[collect_bank] <= roi_dropped;
                end
            end

            // Give up on a commit after the time limit
            if (bank_state[collect_bank] == BANK_COMMIT && !collect_active) begin
                commit_timer <= commit_timer + 1'b1;
                if (commit_timer == COMMIT_WAIT[15:0])
                    bank_state[collect_bank] <= BANK_READY;
            end else
                commit_timer <= 16'd0;

            // Close the pair
            if (collect_active && (pair_end || pair_abort)) begin
                collect_active <= 1'b0;
                bank_sequence[collect_bank] <= pair_sequence;
                bank_lost[collect_bank]     <= pair_stereo_lost;
                bank_empty[collect_bank]    <= pair_empty;
                bank_aborted[collect_bank]  <= pair_abort;
                if (pair_abort || pair_empty || bank_committed[collect_bank] ||
                    (commit_edge && !bank_committed[collect_bank]))
                    bank_state[collect_bank] <= BANK_READY;
                else
                    bank_state[collect_bank] <= BANK_COMMIT;
            end

            // Open the next pair
            // A commit still missing at the next pair start will not come,
            // because the ground plane abandons its work there.
            // A pair that never ended is closed as aborted.
            if (pair_start) begin
                if (bank_state[collect_bank] == BANK_COMMIT)
                    bank_state[collect_bank] <= BANK_READY;
                if (collect_active) begin
                    bank_state[collect_bank]   <= BANK_READY;
                    bank_aborted[collect_bank] <= 1'b1;
                end
                if (start_bank_free) begin
                    collect_active               <= 1'b1;
                    collect_bank                 <= next_bank;
                    next_bank                    <= ~next_bank;
                    bank_state[next_bank]        <= BANK_COLLECT;
                    bank_count[next_bank]        <= 9'd0;
                    bank_overflow[next_bank]     <= 1'b0;
                    bank_windows[next_bank]      <= 21'd0;
                    bank_committed[next_bank]    <= 1'b0;
                    bank_rois[next_bank]         <= 8'd0;
                    bank_dropped[next_bank]      <= 8'd0;
                end else begin
                    collect_active <= 1'b0;
                    if (pairs_skipped != 16'hffff)
                        pairs_skipped <= pairs_skipped + 1'b1;
                end
            end
        end

    // Merge
    // Each pass finds the best detection left and removes every detection
    // that overlaps the one kept before it. This keeps exactly the set of
    // the greedy rule, one detection per pass.
    localparam [2:0] MERGE_IDLE = 3'd0;
    localparam [2:0] MERGE_INIT = 3'd1;
    localparam [2:0] MERGE_PASS = 3'd2;
    localparam [2:0] MERGE_KEEP = 3'd3;
    localparam [2:0] MERGE_EOF  = 3'd4;

    reg [2:0]   merge_state;
    reg [255:0] alive;
    reg [8:0]   pass_index;
    reg [8:0]   kept;

    // Pipeline: address, RAM output, compare
    reg         issue_valid;
    reg [7:0]   issue_index;
    reg         issue_alive;
    reg         stage_valid;
    reg [7:0]   stage_index;
    reg         stage_alive;
    reg [60:0]  stage_key;
    reg [13:0]  stage_centre_x;
    reg [13:0]  stage_centre_y;
    reg [11:0]  stage_width;
    reg [11:0]  stage_height;
    reg [11:0]  stage_min_width;
    reg [11:0]  stage_min_height;

    reg         best_valid;
    reg [7:0]   best_index;
    reg [60:0]  best_key;
    reg [13:0]  best_centre_x;
    reg [13:0]  best_centre_y;
    reg [11:0]  best_width;
    reg [11:0]  best_height;

    reg         last_valid;
    reg [13:0]  last_centre_x;
    reg [13:0]  last_centre_y;
    reg [11:0]  last_width;
    reg [11:0]  last_height;

    reg         out_valid;
    reg [63:0]  out_data;
    reg         out_is_eof;

    wire [8:0]  merge_count = bank_count[merge_bank];
    wire        out_free    = !out_valid;
    wire        pass_done   = !issue_valid && !stage_valid && pass_index == merge_count;

    assign read_enable  = merge_state == MERGE_PASS && pass_index != merge_count;
    assign read_address = {merge_bank, pass_index[7:0]};

    assign merge_release = merge_state == MERGE_EOF && out_free;

    // Unpack the RAM entry
    wire [4:0]  entry_scale  = read_entry[84:80];
    wire [11:0] entry_x      = read_entry[79:68];
    wire [11:0] entry_y      = read_entry[67:56];
    wire [11:0] entry_width  = read_entry[55:44];
    wire [11:0] entry_height = read_entry[43:32];
    wire [31:0] entry_score  = read_entry[31:0];

    // A larger key is better: higher score, then lower scale, y and x
    wire [60:0] entry_key = {~entry_score[31], entry_score[30:0], ~entry_scale, ~entry_y, ~entry_x};

    wire [11:0] min_width  = (last_width < entry_width) ? last_width : entry_width;
    wire [11:0] min_height = (last_height < entry_height) ? last_height : entry_height;

    // Overlap with the detection kept last
    wire signed [14:0] offset_x = {1'b0, stage_centre_x} - {1'b0, last_centre_x};
    wire signed [14:0] offset_y = {1'b0, stage_centre_y} - {1'b0, last_centre_y};
    wire signed [14:0] limit_x  = {3'b000, stage_min_width};
    wire signed [14:0] limit_y  = {3'b000, stage_min_height};
    wire overlap = last_valid &&
                   offset_x < limit_x && -offset_x < limit_x &&
                   offset_y < limit_y && -offset_y < limit_y;

    wire candidate = stage_valid && stage_alive && !overlap;
    wire better    = !best_valid || stage_key > best_key;

    // Record fields of the best detection
    wire [31:0] best_score = {~best_key[60], best_key[59:29]};
    wire [4:0]  best_scale = ~best_key[28:24];
    wire [11:0] best_y     = ~best_key[23:12];
    wire [11:0] best_x     = ~best_key[11:0];

    wire [63:0] detection_record = {2'b00, best_scale, best_x, best_y, 1'b0, best_score};

    // Empty and aborted pairs report zero counts
    wire        plain_pair = !bank_empty[merge_bank] && !bank_aborted[merge_bank];
    wire [63:0] eof_record = {2'b10, bank_lost[merge_bank], bank_empty[merge_bank], bank_aborted[merge_bank],
                              plain_pair && bank_overflow[merge_bank], bank_sequence[merge_bank],
                              kept,
                              plain_pair ? bank_rois[merge_bank] : 8'd0,
                              plain_pair ? bank_dropped[merge_bank] : 8'd0,
                              plain_pair ? bank_windows[merge_bank] : 21'd0};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            merge_state      <= MERGE_IDLE;
            merge_bank       <= 1'b0;
            alive            <= 256'd0;
            pass_index       <= 9'd0;
            kept             <= 9'd0;
            issue_valid      <= 1'b0;
            issue_index      <= 8'd0;
            issue_alive      <= 1'b0;
            stage_valid      <= 1'b0;
            stage_index      <= 8'd0;
            stage_alive      <= 1'b0;
            stage_key        <= 61'd0;
            stage_centre_x   <= 14'd0;
            stage_centre_y   <= 14'd0;
            stage_width      <= 12'd0;
            stage_height     <= 12'd0;
            stage_min_width  <= 12'd0;
            stage_min_height <= 12'd0;
            best_valid       <= 1'b0;
            best_index       <= 8'd0;
            best_key         <= 61'd0;
            best_centre_x    <= 14'd0;
            best_centre_y    <= 14'd0;
            best_width       <= 12'd0;
            best_height      <= 12'd0;
            last_valid       <= 1'b0;
            last_centre_x    <= 14'd0;
            last_centre_y    <= 14'd0;
            last_width       <= 12'd0;
            last_height      <= 12'd0;
            out_valid        <= 1'b0;
            out_data         <= 64'd0;
            out_is_eof       <= 1'b0;
        end else begin
            if (out_valid && rec_ready)
                out_valid <= 1'b0;

            // Issue, read, compare
            issue_valid <= read_enable;
            issue_index <= pass_index[7:0];
            issue_alive <= alive[pass_index[7:0]];

            stage_valid      <= issue_valid;
            stage_index      <= issue_index;
            stage_alive      <= issue_alive;
            stage_key        <= entry_key;
            stage_centre_x   <= {1'b0, entry_x, 1'b0} + {2'b00, entry_width};
            stage_centre_y   <= {1'b0, entry_y, 1'b0} + {2'b00, entry_height};
            stage_width      <= entry_width;
            stage_height     <= entry_height;
            stage_min_width  <= min_width;
            stage_min_height <= min_height;

            if (stage_valid && stage_alive && overlap)
                alive[stage_index] <= 1'b0;
            if (candidate && better) begin
                best_valid    <= 1'b1;
                best_index    <= stage_index;
                best_key      <= stage_key;
                best_centre_x <= stage_centre_x;
                best_centre_y <= stage_centre_y;
                best_width    <= stage_width;
                best_height   <= stage_height;
            end

            case (merge_state)
                MERGE_IDLE:
                    if (bank_state[merge_bank] == BANK_READY)
                        merge_state <= MERGE_INIT;

                MERGE_INIT: begin
                    alive       <= {256{1'b1}};
                    pass_index  <= 9'd0;
                    kept        <= 9'd0;
                    best_valid  <= 1'b0;
                    last_valid  <= 1'b0;
                    merge_state <= (merge_count == 9'd0 || !plain_pair) ? MERGE_EOF : MERGE_PASS;
                end

                MERGE_PASS:
                    if (read_enable)
                        pass_index <= pass_index + 1'b1;
                    else if (pass_done)
                        merge_state <= best_valid ? MERGE_KEEP : MERGE_EOF;

                // Send the best one and start the next pass
                MERGE_KEEP:
                    if (out_free) begin
                        out_valid          <= 1'b1;
                        out_data           <= detection_record;
                        out_is_eof         <= 1'b0;
                        alive[best_index]  <= 1'b0;
                        kept               <= kept + 1'b1;
                        last_valid         <= 1'b1;
                        last_centre_x      <= best_centre_x;
                        last_centre_y      <= best_centre_y;
                        last_width         <= best_width;
                        last_height        <= best_height;
                        best_valid         <= 1'b0;
                        pass_index         <= 9'd0;
                        merge_state        <= MERGE_PASS;
                    end

                MERGE_EOF:
                    if (out_free) begin
                        out_valid   <= 1'b1;
                        out_data    <= eof_record;
                        out_is_eof  <= 1'b1;
                        merge_bank  <= ~merge_bank;
                        merge_state <= MERGE_IDLE;
                    end

                default:
                    merge_state <= MERGE_IDLE;
            endcase
        end

    assign rec_valid = out_valid;
    assign rec_data  = out_data;

    // Trace and counters of the records sent
    wire record_sent = out_valid && rec_ready;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            trace_valid         <= 1'b0;
            trace_type          <= 4'd0;
            trace_payload       <= 32'd0;
            pairs_processed     <= 32'd0;
            detections_sent     <= 32'd0;
            detection_overflows <= 16'd0;
        end else begin
            trace_valid <= record_sent;
            if (record_sent) begin
                if (out_is_eof) begin
                    trace_type    <= TRACE_END_OF_PAIR;
                    trace_payload <= {17'd0, out_data[59], out_data[60], out_data[61], out_data[57:46]};
                    if (pairs_processed != 32'hffffffff)
                        pairs_processed <= pairs_processed + 1'b1;
                    if (out_data[58] && detection_overflows != 16'hffff)
                        detection_overflows <= detection_overflows + 1'b1;
                end else begin
                    trace_type    <= TRACE_DETECTION;
                    trace_payload <= {out_data[61:57], out_data[56:45], out_data[44:33], 3'b000};
                    if (detections_sent != 32'hffffffff)
                        detections_sent <= detections_sent + 1'b1;
                end
            end
        end

    // Loss accounts, kept through a core reset
    // A pair stays in pairs_unsent from the opening of its bank until its
    // end-of-frame record is queued.
    wire pair_opened = pair_start && start_bank_free;
    wire pair_closed = record_sent && out_is_eof;

    always @(posedge clk or negedge board_rst_n)
        if (!board_rst_n) begin
            records_queued <= 32'd0;
            pairs_unsent   <= 32'd0;
        end else begin
            if (record_sent)
                records_queued <= records_queued + 1'b1;
            if (pair_opened && !pair_closed)
                pairs_unsent <= pairs_unsent + 1'b1;
            else if (pair_closed && !pair_opened)
                pairs_unsent <= pairs_unsent - 1'b1;
        end

endmodule
