// Scale table and disparity settings of the core registers
`timescale 1ns/1ps

module scale_table_tb;

    parameter ND = 70;

    localparam DISPARITY_BITS = $clog2(ND);

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #10 clk = !clk;

    reg         access = 1'b0;
    reg         write = 1'b0;
    reg  [15:0] address = 16'd0;
    reg  [31:0] wr_data = 32'd0;
    wire        done;
    wire [31:0] rd_data;
    wire        error;
    wire        refused;
    wire        sod_wr_en;
    wire [6:0]  sod_wr_index;
    wire [4:0]  sod_wr_data;
    wire [DISPARITY_BITS-1:0] cfg_u_margin;
    wire [DISPARITY_BITS-1:0] cfg_prop_min_disparity;

    regs_core #(.ND(ND)) dut (
        .clk(clk), .rst_n(rst_n),
        .access(access), .write(write), .address(address), .wr_data(wr_data),
        .done(done), .rd_data(rd_data), .error(error), .refused(refused),
        .capture_run(1'b0), .sdram_draining(1'b0), .pair_in_flight(1'b0),
        .capture_run_seen(), .settings_locked(),
        .cfg_width(), .cfg_height(), .cfg_line_period(), .cfg_pair_lines(), .cfg_u_margin(cfg_u_margin),
        .cfg_fit_first_bin(), .cfg_fit_last_bin(), .cfg_fit_min_count(), .cfg_fit_min_points(),
        .cfg_default_plane_a(), .cfg_default_plane_b(), .cfg_prop_min_disparity(cfg_prop_min_disparity),
        .cfg_prop_min_count(), .cfg_roi_width(), .cfg_roi_height(), .cfg_clf_bias(), .cfg_clf_threshold(),
        .sod_wr_en(sod_wr_en), .sod_wr_index(sod_wr_index), .sod_wr_data(sod_wr_data),
        .grid_left_wr_en(), .grid_right_wr_en(), .grid_wr_index(), .grid_wr_data(),
        .weight_wr_en(), .weight_wr_index(), .weight_wr_data(),
        .pairs_processed(32'd0), .windows_scored(32'd0), .detections(32'd0), .detections_sent(32'd0),
        .rois_placed(32'd0), .proposals_dropped(32'd0), .drop_no_scale(16'd0), .drop_too_large(16'd0),
        .drop_no_lane(16'd0), .drop_over_cap(16'd0), .drop_duplicate(16'd0), .fit_failures(16'd0),
        .clf_overruns(16'd0), .clf_unfinished(16'd0), .replay_underruns(16'd0), .detection_overflows(16'd0),
        .pairs_skipped(16'd0), .plane_a(32'd0), .plane_b(32'd0),
        .records_queued(32'd0), .pairs_unsent(32'd0), .trace_held_unsent(32'd0), .trace_core_queued(32'd0));

    // Ground-plane copy of the table, written by the strobes of regs_core
    wire [5*ND-1:0] ground_entries;

    scale_table #(.ND(ND)) ground_copy (
        .clk(clk), .enable(1'b1), .rst_n(rst_n),
        .wr_en(sod_wr_en), .wr_index(sod_wr_index), .wr_data(sod_wr_data),
        .entries(ground_entries));

    integer checks = 0;
    integer errors = 0;
    reg     round_to_24 = 1'b0;

    // Default scale from the specification, or the rule that rounds up to 24
    function integer default_scale(input integer d);
        integer rounded;
        begin
            rounded = $rtoi(6.0 * $ln(d / 4.0) / $ln(2.0) + 0.5);
            if (d < 4)
                default_scale = 31;
            else if (round_to_24)
                default_scale = rounded > 24 ? 24 : rounded;
            else if (d >= 64)
                default_scale = 24;
            else
                default_scale = rounded > 23 ? 23 : rounded;
        end
    endfunction

    task access_word(input is_write, input [15:0] where, input [31:0] value,
                     output [31:0] result, output failed);
        begin
            @(posedge clk);
            access  <= 1'b1;
            write   <= is_write;
            address <= where;
            wr_data <= value;
            @(posedge clk);
            access <= 1'b0;
            write  <= 1'b0;
            @(negedge clk);
            result = rd_data;
            failed = error;
        end
    endtask

    task check_read(input [15:0] where, input [31:0] want, input want_error, input [255:0] what);
        reg [31:0] value;
        reg        failed;
        begin
            access_word(1'b0, where, 32'd0, value, failed);
            checks = checks + 1;
            if (failed !== want_error || (!want_error && value !== want)) begin
                errors = errors + 1;
                if (errors <= 8)
                    $display("scale_table_tb: ERROR %0s at 0x%04h: read %0d (error %b), expected %0d (error %b)",
                             what, where, value, failed, want, want_error);
            end
        end
    endtask

    reg [31:0] ignored;
    reg        ignored_error;
    reg [4:0]  written [0:127];
    integer    d;

    initial begin
        if ($test$plusargs("round_to_24"))
            round_to_24 = 1'b1;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        // Read the default table after reset
        $display("scale_table_tb: %0d levels, %0d-bit disparity settings%0s", ND, DISPARITY_BITS,
                 round_to_24 ? ", expecting the rule that rounds up to 24" : "");
        for (d = 0; d < ND; d = d + 1)
            check_read(16'h2100 + d, default_scale(d), 1'b0, "default entry");
        for (d = 0; d < ND; d = d + 1) begin
            checks = checks + 1;
            if (ground_entries[5*d +: 5] !== default_scale(d)) begin
                errors = errors + 1;
                $display("scale_table_tb: ERROR ground copy entry %0d is %0d after reset", d, ground_entries[5*d +: 5]);
            end
        end
        check_read(16'h2100 + ND, 32'd0, 1'b1, "entry past the table");

        // Load every entry and read it back from both copies
        for (d = 0; d < ND; d = d + 1) begin
            written[d] = $random;
            access_word(1'b1, 16'h2100 + d, {27'd0, written[d]}, ignored, ignored_error);
            repeat (2) @(posedge clk);
        end
        for (d = 0; d < ND; d = d + 1)
            check_read(16'h2100 + d, {27'd0, written[d]}, 1'b0, "loaded entry");
        for (d = 0; d < ND; d = d + 1) begin
            checks = checks + 1;
            if (ground_entries[5*d +: 5] !== written[d]) begin
                errors = errors + 1;
                $display("scale_table_tb: ERROR ground copy entry %0d is %0d, written %0d", d, ground_entries[5*d +: 5], written[d]);
            end
        end

        // Keep every bit of a disparity setting and no more
        access_word(1'b1, 16'h200B, ND - 4, ignored, ignored_error);
        check_read(16'h200B, ND - 4, 1'b0, "PROP_MIN_DISPARITY");
        access_word(1'b1, 16'h200B, (1 << DISPARITY_BITS) + 3, ignored, ignored_error);
        check_read(16'h200B, 3, 1'b0, "PROP_MIN_DISPARITY above its width");
        access_word(1'b1, 16'h2004, ND - 1, ignored, ignored_error);
        check_read(16'h2004, ND - 1, 1'b0, "U_MARGIN");
        checks = checks + 1;
        if (cfg_u_margin !== ND - 1 || cfg_prop_min_disparity !== 3) begin
            errors = errors + 1;
            $display("scale_table_tb: ERROR setting ports %0d and %0d", cfg_u_margin, cfg_prop_min_disparity);
        end

        if (errors == 0)
            $display("PASS scale_table_tb: %0d checks at %0d levels", checks, ND);
        else
            $display("FAIL scale_table_tb: %0d of %0d checks at %0d levels", errors, checks, ND);
        $finish;
    end

endmodule
