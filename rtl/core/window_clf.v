// Window classifier

module window_clf #(
    parameter WEIGHT_BITS      = 12,
    parameter WEIGHT_INIT_FILE = ""
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   pair_start,
    input  wire                   pair_end,
    input  wire                   pair_abort,
    input  wire [3:0]             cfg_roi_width,
    input  wire [4:0]             cfg_roi_height,
    input  wire [31:0]            cfg_clf_bias,
    input  wire [31:0]            cfg_clf_threshold,

    input  wire                   roi_write,
    input  wire [1:0]             roi_lane,
    input  wire [4:0]             roi_slot,
    input  wire [10:0]            roi_x0,
    input  wire [10:0]            roi_y0,
    input  wire [4:0]             roi_scale,
    input  wire                   roi_commit,

    input  wire [3:0]             cellrow_done,
    input  wire [3:0]             cellrow_start,
    input  wire [19:0]            cellrow_slot,
    input  wire [19:0]            cellrow_index,
    output wire [3:0]             fetch_valid,
    output wire [19:0]            fetch_slot,
    output wire [19:0]            fetch_row,
    output wire [15:0]            fetch_column,
    input  wire [1535:0]          fetch_data,

    input  wire                   weight_wr_en,
    input  wire [11:0]            weight_wr_index,
    input  wire [WEIGHT_BITS-1:0] weight_wr_data,

    output reg                    win_valid,
    output reg  [11:0]            win_x,
    output reg  [11:0]            win_y,
    output reg  [11:0]            win_width,
    output reg  [11:0]            win_height,
    output reg  [4:0]             win_scale,
    output reg  [31:0]            win_score,
    output reg                    win_detect,

    output reg  [15:0]            clf_overruns,
    output reg  [15:0]            clf_unfinished
);

    localparam WORD_BITS = 32 * WEIGHT_BITS;

    // ROI table banks
    reg        active_bank;
    reg        committed;
    reg [23:0] active_count;
    reg [23:0] pending_count;

    // Slots whose ROI is 16 cells high, bit {lane, slot}
    reg [127:0] active_short;
    reg [127:0] pending_short;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            active_short  <= 128'd0;
            pending_short <= 128'd0;
        end else begin
            if (pair_start && committed)
                active_short <= pending_short;
            if (roi_write)
                pending_short[{roi_lane, roi_slot}] <= roi_scale >= 5'd24;
        end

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

    // Weight writes
    // A write reads the word of engine 0 and writes the merged word into both
    // copies. Issue holds for three clocks so that no pipeline read meets the
    // write port on the same word. Indexes past the last weight are ignored.
    reg [1:0]             weight_phase;
    reg [6:0]             weight_word_index;
    reg [4:0]             weight_position;
    reg [WEIGHT_BITS-1:0] weight_value;

    wire                 weight_hold     = weight_phase != 2'd0;
    wire                 weight_rd_en    = weight_phase == 2'd2;
    wire                 weight_store    = weight_phase == 2'd3;
    wire [WORD_BITS-1:0] weight_old_word;
    reg  [WORD_BITS-1:0] weight_new_word;
    integer              weight_index;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            weight_phase      <= 2'd0;
            weight_word_index <= 7'd0;
            weight_position   <= 5'd0;
            weight_value      <= {WEIGHT_BITS{1'b0}};
        end else if (weight_phase != 2'd0) begin
            weight_phase <= weight_phase + 2'd1;
        end else if (weight_wr_en && (weight_wr_index < 12'd3360)) begin
            weight_phase      <= 2'd1;
            weight_word_index <= weight_wr_index[11:5];
            weight_position   <= weight_wr_index[4:0];
            weight_value      <= weight_wr_data;
        end

    always @* begin
        weight_new_word = weight_old_word;
        for (weight_index = 0; weight_index < 32; weight_index = weight_index + 1)
            if (weight_position == weight_index[4:0])
                weight_new_word[WEIGHT_BITS*weight_index +: WEIGHT_BITS] = weight_value;
    end

    // Engines
    wire [1:0]  engine_fetch_valid   [0:1];
    wire [4:0]  engine_fetch_slot    [0:1];
    wire [4:0]  engine_fetch_row     [0:1];
    wire [3:0]  engine_fetch_column  [0:1];
    wire        engine_close_valid   [0:1];
    wire        engine_close_lane    [0:1];
    wire [4:0]  engine_close_slot    [0:1];
    wire [2:0]  engine_close_i       [0:1];
    wire [1:0]  engine_close_j       [0:1];
    wire [31:0] engine_close_score   [0:1];
    wire        engine_close_detect  [0:1];
    wire [1:0]  engine_overrun       [0:1];
    wire        engine_unfinished    [0:1];
    wire        engine1_hold;

    genvar engine;
    generate
        for (engine = 0; engine < 2; engine = engine + 1) begin : g_engine
            // Only engine 0 serves the read of a weight write
            /* verilator lint_off UNUSEDSIGNAL */
            wire [WORD_BITS-1:0] read_word;
            /* verilator lint_on UNUSEDSIGNAL */

            clf_engine #(
                .WEIGHT_BITS      (WEIGHT_BITS),
                .WEIGHT_INIT_FILE (WEIGHT_INIT_FILE)
            ) u_engine (
                .clk               (clk),
                .rst_n             (rst_n),
                .pair_start        (pair_start),
                .pair_end          (pair_end),
                .pair_abort        (pair_abort),
                .cfg_roi_width     (cfg_roi_width),
                .cfg_roi_height    (cfg_roi_height),
                .cfg_clf_bias      (cfg_clf_bias),
                .cfg_clf_threshold (cfg_clf_threshold),
                .lane_count        (active_count[12*engine +: 12]),
                .slot_short        (active_short[64*engine +: 64]),
                .cellrow_done      (cellrow_done[2*engine +: 2]),
                .cellrow_start     (cellrow_start[2*engine +: 2]),
                .cellrow_slot      (cellrow_slot[10*engine +: 10]),
                .cellrow_index     (cellrow_index[10*engine +: 10]),
                .fetch_valid       (engine_fetch_valid[engine]),
                .fetch_slot        (engine_fetch_slot[engine]),
                .fetch_row         (engine_fetch_row[engine]),
                .fetch_column      (engine_fetch_column[engine]),
                .fetch_data        (fetch_data[768*engine +: 768]),
                .weight_hold       (weight_hold),
                .weight_rd_en      (engine == 0 ? weight_rd_en : 1'b0),
                .weight_rd_addr    (weight_word_index),
                .weight_rd_data    (read_word),
                .weight_wr_en      (weight_store),
                .weight_wr_addr    (weight_word_index),
                .weight_wr_data    (weight_new_word),
                .close_hold        (engine == 1 ? engine1_hold : 1'b0),
                .close_valid       (engine_close_valid[engine]),
                .close_lane        (engine_close_lane[engine]),
                .close_slot        (engine_close_slot[engine]),
                .close_i           (engine_close_i[engine]),
                .close_j           (engine_close_j[engine]),
                .close_score       (engine_close_score[engine]),
                .close_detect      (engine_close_detect[engine]),
                .overrun_event     (engine_overrun[engine]),
                .unfinished_event  (engine_unfinished[engine])
            );

            // Drive both lanes of the engine
            assign fetch_valid[2*engine +: 2]   = engine_fetch_valid[engine];
            assign fetch_slot[10*engine +: 10]  = {2{engine_fetch_slot[engine]}};
            assign fetch_row[10*engine +: 10]   = {2{engine_fetch_row[engine]}};
            assign fetch_column[8*engine +: 8]  = {2{engine_fetch_column[engine]}};

            if (engine == 0) begin : g_old_word
                assign weight_old_word = read_word;
            end
        end
    endgenerate

    // Engine 1 record FIFO
    // Engine 0 records wait one clock beside the FIFO read, so that a pop
    // decided in a clock without an engine 0 record meets an empty slot.
    localparam RECORD_BITS = 45;

    reg  [3:0] fifo_write;
    reg  [3:0] fifo_read;
    reg  [4:0] fifo_count;
    reg        fifo_popped;
    reg        record_0_valid;
    reg  [RECORD_BITS-1:0] record_0;

    wire [RECORD_BITS-1:0] record_1 = {1'b1, engine_close_lane[1], engine_close_slot[1], engine_close_i[1],
                                       engine_close_j[1], engine_close_score[1], engine_close_detect[1]};
    wire [RECORD_BITS-1:0] fifo_head;
    wire                   fifo_pop  = !engine_close_valid[0] && (fifo_count != 5'd0);
    wire                   fifo_push = engine_close_valid[1];

    assign engine1_hold = fifo_count > 5'd2;

    lib_ram_1r1w #(
        .WIDTH      (RECORD_BITS),
        .DEPTH      (16),
        .ADDR_WIDTH (4)
    ) u_record_fifo (
        .wr_clk  (clk),
        .wr_en   (fifo_push),
        .wr_addr (fifo_write),
        .wr_data (record_1),
        .rd_clk  (clk),
        .rd_en   (fifo_pop),
        .rd_addr (fifo_read),
        .rd_data (fifo_head)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fifo_write     <= 4'd0;
            fifo_read      <= 4'd0;
            fifo_count     <= 5'd0;
            fifo_popped    <= 1'b0;
            record_0_valid <= 1'b0;
        end else begin
            if (fifo_push)
                fifo_write <= fifo_write + 4'd1;
            if (fifo_pop)
                fifo_read <= fifo_read + 4'd1;
            fifo_count     <= fifo_count + {4'd0, fifo_push} - {4'd0, fifo_pop};
            fifo_popped    <= fifo_pop;
            record_0_valid <= engine_close_valid[0];
        end

    always @(posedge clk)
        record_0 <= {1'b0, engine_close_lane[0], engine_close_slot[0], engine_close_i[0],
                     engine_close_j[0], engine_close_score[0], engine_close_detect[0]};

    // Merge with engine 0 first
    wire                   merge_valid  = record_0_valid || fifo_popped;
    wire [RECORD_BITS-1:0] merge_record = record_0_valid ? record_0 : fifo_head;

    // ROI table
    wire [26:0] roi_entry;

    lib_ram_1r1w #(
        .WIDTH      (27),
        .DEPTH      (256),
        .ADDR_WIDTH (8)
    ) u_roi_table (
        .wr_clk  (clk),
        .wr_en   (roi_write),
        .wr_addr ({!active_bank, roi_lane, roi_slot}),
        .wr_data ({roi_scale, roi_y0, roi_x0}),
        .rd_clk  (clk),
        .rd_en   (merge_valid),
        .rd_addr ({active_bank, merge_record[44:43], merge_record[42:38]}),
        .rd_data (roi_entry)
    );

    // Pyramid step of each scale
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

    // Window position in three clocks
    reg        place1_valid;
    reg [2:0]  place1_i;
    reg [1:0]  place1_j;
    reg [31:0] place1_score;
    reg        place1_detect;
    reg        place2_valid;
    reg [2:0]  place2_i;
    reg [1:0]  place2_j;
    reg [31:0] place2_score;
    reg        place2_detect;
    reg [10:0] place2_x0;
    reg [10:0] place2_y0;
    reg [4:0]  place2_scale;
    reg [17:0] place2_step;
    reg        place3_valid;
    reg [31:0] place3_score;
    reg        place3_detect;
    reg [10:0] place3_x0;
    reg [10:0] place3_y0;
    reg [4:0]  place3_scale;
    reg [17:6] place3_step;
    reg [9:0]  place3_x_offset;
    reg [8:0]  place3_y_offset;

    // Form (4 * i + 1) * st and (4 * j + 1) * st by shifts
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] step_wide = {4'd0, place2_step};
    wire [21:0] x_product = step_wide
                          + (place2_i[0] ? {step_wide[19:0], 2'b00} : 22'd0)
                          + (place2_i[1] ? {step_wide[18:0], 3'b000} : 22'd0)
                          + (place2_i[2] ? {step_wide[17:0], 4'b0000} : 22'd0);
    wire [20:0] y_product = step_wide[20:0]
                          + (place2_j[0] ? {step_wide[18:0], 2'b00} : 21'd0)
                          + (place2_j[1] ? {step_wide[17:0], 3'b000} : 21'd0);
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            place1_valid <= 1'b0;
            place2_valid <= 1'b0;
            place3_valid <= 1'b0;
            win_valid    <= 1'b0;
        end else begin
            place1_valid <= merge_valid;
            place2_valid <= place1_valid;
            place3_valid <= place2_valid;
            win_valid    <= place3_valid;
        end

    always @(posedge clk) begin
        place1_i      <= merge_record[37:35];
        place1_j      <= merge_record[34:33];
        place1_score  <= merge_record[32:1];
        place1_detect <= merge_record[0];

        place2_i      <= place1_i;
        place2_j      <= place1_j;
        place2_score  <= place1_score;
        place2_detect <= place1_detect;
        place2_x0     <= roi_entry[10:0];
        place2_y0     <= roi_entry[21:11];
        place2_scale  <= roi_entry[26:22];
        place2_step   <= scale_step(roi_entry[26:22]);

        place3_x_offset <= x_product[21:12];
        place3_y_offset <= y_product[20:12];
        place3_score  <= place2_score;
        place3_detect <= place2_detect;
        place3_x0     <= place2_x0;
        place3_y0     <= place2_y0;
        place3_scale  <= place2_scale;
        place3_step   <= place2_step[17:6];

        win_x      <= {1'b0, place3_x0} + {2'd0, place3_x_offset};
        win_y      <= {1'b0, place3_y0} + {3'd0, place3_y_offset};
        win_width  <= {1'b0, place3_step[17:7]};
        win_height <= place3_step[17:6];
        win_scale  <= place3_scale;
        win_score  <= place3_score;
        win_detect <= place3_detect;
    end

    // Counters
    wire [2:0] overrun_sum    = {2'd0, engine_overrun[0][0]} + {2'd0, engine_overrun[0][1]}
                              + {2'd0, engine_overrun[1][0]} + {2'd0, engine_overrun[1][1]};
    wire [1:0] unfinished_sum = {1'b0, engine_unfinished[0]} + {1'b0, engine_unfinished[1]};
    wire [16:0] overruns_next   = {1'b0, clf_overruns} + {14'd0, overrun_sum};
    wire [16:0] unfinished_next = {1'b0, clf_unfinished} + {15'd0, unfinished_sum};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            clf_overruns   <= 16'd0;
            clf_unfinished <= 16'd0;
        end else begin
            clf_overruns   <= overruns_next[16] ? 16'hFFFF : overruns_next[15:0];
            clf_unfinished <= unfinished_next[16] ? 16'hFFFF : unfinished_next[15:0];
        end

endmodule
