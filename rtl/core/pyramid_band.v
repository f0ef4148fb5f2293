// Cell-row band and fetch port of one lane

module pyramid_band (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire [3:0]   cfg_roi_width,

    input  wire         pixel_valid,
    input  wire [4:0]   pixel_slot,
    input  wire [5:0]   pixel_u,
    input  wire [6:0]   pixel_v,
    input  wire [7:0]   pixel_magnitude,
    input  wire [2:0]   pixel_bin,

    output reg          done_valid,
    output reg  [4:0]   done_slot,
    output reg  [4:0]   done_index,

    input  wire         fetch_valid,
    input  wire [4:0]   fetch_slot,
    input  wire [4:0]   fetch_row,
    input  wire [3:0]   fetch_column,
    output wire [383:0] fetch_data,

    output reg          overrun
);

    // Cell row j lives in bank j mod 3
    function [1:0] bank_of;
        input [5:0] row;
        reg   [5:0] rest;
        begin
            rest = row;
            if (rest >= 6'd48)
                rest = rest - 6'd48;
            if (rest >= 6'd24)
                rest = rest - 6'd24;
            if (rest >= 6'd12)
                rest = rest - 6'd12;
            if (rest >= 6'd6)
                rest = rest - 6'd6;
            if (rest >= 6'd3)
                rest = rest - 6'd3;
            bank_of = rest[1:0];
        end
    endfunction

    function [95:0] bank_word;
        input [1:0]   bank;
        input [287:0] words;
        case (bank)
            2'd0:    bank_word = words[95:0];
            2'd1:    bank_word = words[191:96];
            default: bank_word = words[287:192];
        endcase
    endfunction

    // Accumulate the four pixels of a cell on one histogram row
    reg  [79:0] partial;
    reg         cell_complete;
    reg  [4:0]  cell_slot;
    reg  [3:0]  cell_column;
    reg  [4:0]  cell_row;
    reg  [1:0]  cell_phase;
    wire [79:0] partial_next;

    genvar bin;
    generate
        for (bin = 0; bin < 8; bin = bin + 1) begin : g_partial
            wire [9:0] base = (pixel_u[1:0] == 2'd0) ? 10'd0 : partial[10*bin +: 10];
            assign partial_next[10*bin +: 10] = base + ((pixel_bin == bin) ? {2'b00, pixel_magnitude} : 10'd0);
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            cell_complete <= 1'b0;
        else
            cell_complete <= pixel_valid && pixel_u[1:0] == 2'd3 && !clear;

    always @(posedge clk)
        if (pixel_valid) begin
            partial     <= partial_next;
            cell_slot   <= pixel_slot;
            cell_column <= pixel_u[5:2];
            cell_row    <= pixel_v[6:2];
            cell_phase  <= pixel_v[1:0];
        end

    // Cell operations waiting for a bank read port
    // An operation is {done, needs read, bank, row, slot, column, partial}.
    localparam OP_BITS = 1 + 1 + 2 + 5 + 5 + 4 + 80;

    wire [OP_BITS-1:0] new_op = {cell_phase == 2'd3 && cell_column == cfg_roi_width - 4'd1,
                                 cell_phase != 2'd0, bank_of({1'b0, cell_row}), cell_row,
                                 cell_slot, cell_column, partial};

    reg  [OP_BITS-1:0] queue_head;
    reg  [OP_BITS-1:0] queue_tail;
    reg                head_valid;
    reg                tail_valid;

    wire               head_done   = queue_head[OP_BITS-1];
    wire               head_read   = queue_head[OP_BITS-2];
    wire [1:0]         head_bank   = queue_head[OP_BITS-3 -: 2];
    wire [4:0]         head_row    = queue_head[93:89];
    wire [8:0]         head_addr   = queue_head[88:80];
    wire [79:0]        head_sum    = queue_head[79:0];

    // Fetch reads, first column now and second column in the next clock
    wire [1:0] fetch_top    = bank_of({1'b0, fetch_row});
    wire [1:0] fetch_bottom = bank_of({1'b0, fetch_row} + 6'd1);
    wire [8:0] fetch_addr   = {fetch_slot, fetch_column};

    reg        second_valid;
    reg  [1:0] second_top;
    reg  [1:0] second_bottom;
    reg  [4:0] second_slot;
    reg  [4:0] second_row;
    reg  [3:0] second_column;

    wire [2:0] second_busy = second_valid ? ((3'b001 << second_top) | (3'b001 << second_bottom)) : 3'b000;
    wire [2:0] first_busy  = fetch_valid ? ((3'b001 << fetch_top) | (3'b001 << fetch_bottom)) : 3'b000;
    wire [2:0] bank_busy   = second_busy | first_busy;
    wire [8:0] second_addr = {second_slot, second_column};

    // A new fetch may share the port with the second read of the previous
    // one only when it is the next block of the same row
    wire fetch_conflict = fetch_valid && second_valid &&
                          !(fetch_slot == second_slot && fetch_row == second_row && fetch_column == second_column);

    // Serve the head operation
    // Every operation passes the update stage, and one without a read adds
    // its partial sums to zero.
    reg          update_valid;
    reg          update_done;
    reg          update_read;
    reg  [1:0]   update_bank;
    reg  [4:0]   update_row;
    reg  [8:0]   update_addr;
    reg  [79:0]  update_sum;

    wire         head_pop = head_valid && !(head_read && bank_busy[head_bank]);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            head_valid   <= 1'b0;
            tail_valid   <= 1'b0;
            update_valid <= 1'b0;
            overrun      <= 1'b0;
        end else if (clear) begin
            head_valid   <= 1'b0;
            tail_valid   <= 1'b0;
            update_valid <= 1'b0;
            overrun      <= 1'b0;
        end else begin
            update_valid <= head_pop;
            overrun      <= fetch_conflict || (cell_complete && tail_valid && !head_pop);

            case ({cell_complete, head_pop})
                2'b10: begin
                    if (!head_valid)
                        head_valid <= 1'b1;
                    else
                        tail_valid <= 1'b1;
                end
                2'b01: begin
                    head_valid <= tail_valid;
                    tail_valid <= 1'b0;
                end
                2'b11: begin
                    head_valid <= 1'b1;
                    tail_valid <= tail_valid;
                end
                default: ;
            endcase
        end

    always @(posedge clk) begin
        case ({cell_complete, head_pop})
            2'b10: begin
                if (!head_valid)
                    queue_head <= new_op;
                else
                    queue_tail <= new_op;
            end
            2'b01:
                queue_head <= queue_tail;
            2'b11: begin
                if (tail_valid) begin
                    queue_head <= queue_tail;
                    queue_tail <= new_op;
                end else begin
                    queue_head <= new_op;
                end
            end
            default: ;
        endcase

        if (head_pop) begin
            update_done <= head_done;
            update_read <= head_read;
            update_bank <= head_bank;
            update_row  <= head_row;
            update_addr <= head_addr;
            update_sum  <= head_sum;
        end
    end

    // Banks
    wire [287:0] bank_data;
    wire [95:0]  update_old = bank_word(update_bank, bank_data);
    wire [95:0]  update_result;

    genvar bin_index;
    generate
        for (bin_index = 0; bin_index < 8; bin_index = bin_index + 1) begin : g_add
            wire [11:0] old_value = update_read ? update_old[12*bin_index +: 12] : 12'd0;
            assign update_result[12*bin_index +: 12] = old_value + {2'b00, update_sum[10*bin_index +: 10]};
        end
    endgenerate

    genvar bank;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
            reg  [8:0] read_addr;
            reg        read_enable;

            always @* begin
                read_enable = 1'b1;
                if (second_busy[bank])
                    read_addr = second_addr;
                else if (first_busy[bank])
                    read_addr = fetch_addr;
                else if (head_valid && head_read && head_bank == bank)
                    read_addr = head_addr;
                else begin
                    read_enable = 1'b0;
                    read_addr   = head_addr;
                end
            end

            lib_ram_1r1w #(
                .WIDTH      (96),
                .DEPTH      (512),
                .ADDR_WIDTH (9)
            ) cells (
                .wr_clk  (clk),
                .wr_en   (update_valid && update_bank == bank),
                .wr_addr (update_addr),
                .wr_data (update_result),
                .rd_clk  (clk),
                .rd_en   (read_enable),
                .rd_addr (read_addr),
                .rd_data (bank_data[96*bank +: 96])
            );
        end
    endgenerate

    // Report a complete cell row after its last write
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            done_valid <= 1'b0;
            done_slot  <= 5'd0;
            done_index <= 5'd0;
        end else begin
            done_valid <= update_valid && update_done && !clear;
            done_slot  <= update_addr[8:4];
            done_index <= update_row;
        end

    // Track the fetch through its two reads
    reg        first_valid_q;
    reg  [1:0] first_top_q;
    reg  [1:0] first_bottom_q;
    reg  [1:0] answer_top;
    reg  [1:0] answer_bottom;
    reg  [95:0] top_left;
    reg  [95:0] bottom_left;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            second_valid  <= 1'b0;
            first_valid_q <= 1'b0;
        end else begin
            second_valid  <= fetch_valid && !clear;
            first_valid_q <= fetch_valid && !clear;
        end

    always @(posedge clk) begin
        second_top     <= fetch_top;
        second_bottom  <= fetch_bottom;
        second_slot    <= fetch_slot;
        second_row     <= fetch_row;
        second_column  <= fetch_column + 4'd1;
        first_top_q    <= fetch_top;
        first_bottom_q <= fetch_bottom;
        answer_top     <= first_top_q;
        answer_bottom  <= first_bottom_q;
        if (first_valid_q) begin
            top_left    <= bank_word(first_top_q, bank_data);
            bottom_left <= bank_word(first_bottom_q, bank_data);
        end
    end

    assign fetch_data = {bank_word(answer_bottom, bank_data), bottom_left,
                         bank_word(answer_top, bank_data), top_left};

endmodule
