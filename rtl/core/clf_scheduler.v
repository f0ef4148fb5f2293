// Classifier block-row scheduler

module clf_scheduler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pair_start,
    input  wire        enable,
    input  wire        flush,
    input  wire [3:0]  cfg_roi_width,
    input  wire [4:0]  cfg_roi_height,
    input  wire [11:0] lane_count,
    input  wire [63:0] slot_short,

    input  wire [1:0]  cellrow_done,
    input  wire [1:0]  cellrow_start,
    input  wire [9:0]  cellrow_slot,
    input  wire [9:0]  cellrow_index,

    input  wire        buffer_free,
    output wire        fetch_go,
    output wire        fetch_lane,
    output wire [4:0]  fetch_slot,
    output wire [4:0]  fetch_row,
    output wire [3:0]  fetch_column,
    output reg  [1:0]  overrun_event
);

    // Running job
    reg       job_active;
    reg [5:0] job_slot;
    reg [4:0] job_row;
    reg [3:0] job_column;

    // Pair epoch
    // Each slot tags its last cellrow_start with the epoch, so that a toggle
    // at pair_start retires every slot without clearing it.
    reg epoch;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            epoch <= 1'b0;
        else if (pair_start)
            epoch <= !epoch;

    // Decode lane events
    wire [4:0] event_slot  [0:1];
    wire [4:0] event_index [0:1];
    wire [1:0] done_ok;
    wire [1:0] start_ok;
    wire [1:0] queue_push;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_event
            wire [5:0] count     = lane_count[6*lane +: 6];
            wire       known     = {1'b0, event_slot[lane]} < count;
            wire       short_roi = slot_short[32*lane + event_slot[lane]];
            wire [4:0] height    = short_roi ? 5'd16 : cfg_roi_height;
            assign event_slot[lane]  = cellrow_slot[5*lane +: 5];
            assign event_index[lane] = cellrow_index[5*lane +: 5];
            assign done_ok[lane]     = cellrow_done[lane] && known && !pair_start;
            assign start_ok[lane]    = cellrow_start[lane] && known && !pair_start;
            assign queue_push[lane]  = done_ok[lane] && (event_index[lane] != 5'd0)
                                       && (event_index[lane] < height);
        end
    endgenerate

    // Last start of each slot
    wire [383:0] start_seen;

    genvar slot;
    generate
        for (slot = 0; slot < 64; slot = slot + 1) begin : g_slot
            localparam       LANE = slot / 32;
            localparam [5:0] SLOT_ID = slot;

            reg [5:0] seen;

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    seen <= 6'd0;
                else if (start_ok[LANE] && (event_slot[LANE] == SLOT_ID[4:0]))
                    seen <= {epoch, event_index[LANE]};

            assign start_seen[6*slot +: 6] = seen;
        end
    endgenerate

    // Job queue of each lane
    // A cellrow_done with index c queues block row c - 1 of its slot.
    wire [9:0] queue_head [0:1];
    wire [1:0] queue_full;
    wire [1:0] queue_waiting;
    wire [1:0] queue_pop;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_queue
            reg  [5:0] write_pointer;
            reg  [5:0] read_pointer;
            reg  [6:0] count;
            wire       store = queue_push[lane] && !queue_full[lane];

            assign queue_full[lane]    = count == 7'd64;
            assign queue_waiting[lane] = count != 7'd0;

            lib_ram_1r1w #(
                .WIDTH      (10),
                .DEPTH      (64),
                .ADDR_WIDTH (6)
            ) u_queue (
                .wr_clk  (clk),
                .wr_en   (store),
                .wr_addr (write_pointer),
                .wr_data ({event_slot[lane], event_index[lane] - 5'd1}),
                .rd_clk  (clk),
                .rd_en   (queue_pop[lane]),
                .rd_addr (read_pointer),
                .rd_data (queue_head[lane])
            );

            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    write_pointer <= 6'd0;
                    read_pointer  <= 6'd0;
                    count         <= 7'd0;
                end else if (flush || pair_start) begin
                    write_pointer <= 6'd0;
                    read_pointer  <= 6'd0;
                    count         <= 7'd0;
                end else begin
                    if (store)
                        write_pointer <= write_pointer + 6'd1;
                    if (queue_pop[lane])
                        read_pointer <= read_pointer + 6'd1;
                    count <= count + {6'd0, store} - {6'd0, queue_pop[lane]};
                end
        end
    endgenerate

    // Pop the lanes in turn
    reg       head_valid;
    reg       head_lane;
    reg       last_lane;
    wire      pop_any  = enable && !job_active && !head_valid && (queue_waiting != 2'b00);
    wire      pop_lane = queue_waiting[1] && (!queue_waiting[0] || !last_lane);

    assign queue_pop = pop_any ? {pop_lane, !pop_lane} : 2'b00;

    // Check the head row against the last start of its slot
    // A start in this clock counts too, because the register has not seen it.
    wire [4:0] head_slot  = head_lane ? queue_head[1][9:5] : queue_head[0][9:5];
    wire [4:0] head_row   = head_lane ? queue_head[1][4:0] : queue_head[0][4:0];
    wire [5:0] head_seen  = start_seen[6*{head_lane, head_slot} +: 6];
    wire [5:0] head_limit = {1'b0, head_row} + 6'd3;
    wire       head_seen_ended = (head_seen[5] == epoch) && ({1'b0, head_seen[4:0]} >= head_limit);
    wire       head_event_ended = start_ok[head_lane] && (event_slot[head_lane] == head_slot)
                                  && ({1'b0, event_index[head_lane]} >= head_limit);
    wire       head_expired = head_seen_ended || head_event_ended;
    wire       take = head_valid && !head_expired && !flush;

    // End the running job when its row leaves the band
    wire [5:0] job_limit = {1'b0, job_row} + 6'd3;
    wire       abandon   = job_active && start_ok[job_slot[5]]
                           && (event_slot[job_slot[5]] == job_slot[4:0])
                           && ({1'b0, event_index[job_slot[5]]} >= job_limit);

    wire [3:0] last_column = cfg_roi_width - 4'd2;

    assign fetch_go     = job_active && enable && buffer_free && !abandon;
    assign fetch_lane   = job_slot[5];
    assign fetch_slot   = job_slot[4:0];
    assign fetch_row    = job_row;
    assign fetch_column = job_column;

    // Take and run jobs
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_lane  <= 1'b0;
            last_lane  <= 1'b0;
            job_active <= 1'b0;
            job_slot   <= 6'd0;
            job_row    <= 5'd0;
            job_column <= 4'd0;
        end else if (flush || pair_start) begin
            head_valid <= 1'b0;
            job_active <= 1'b0;
        end else begin
            head_valid <= pop_any;
            if (pop_any) begin
                head_lane <= pop_lane;
                last_lane <= pop_lane;
            end

            if (take) begin
                job_active <= 1'b1;
                job_slot   <= {head_lane, head_slot};
                job_row    <= head_row;
                job_column <= 4'd0;
            end else if (abandon) begin
                job_active <= 1'b0;
            end else if (fetch_go) begin
                job_column <= job_column + 4'd1;
                if (job_column == last_column)
                    job_active <= 1'b0;
            end
        end

    // Count rows that left the band unfetched, and rows the queue could not hold
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            overrun_event <= 2'b00;
        else
            overrun_event <= {(head_valid && head_expired && head_lane) || (abandon && job_slot[5])
                                  || (queue_push[1] && queue_full[1]),
                              (head_valid && head_expired && !head_lane) || (abandon && !job_slot[5])
                                  || (queue_push[0] && queue_full[0])};

endmodule
