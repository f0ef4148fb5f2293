// Ground plane testbench wrapper

module ground_plane_tb #(
    parameter ND             = 64,
    parameter DISPARITY_BITS = $clog2(ND)
) (
    input  wire                      clk,
    input  wire                      rst_n,
    output reg                       tick_next,

    input  wire [10:0]               cfg_width,
    input  wire [10:0]               cfg_height,
    input  wire [5:0]                cfg_u_margin,
    input  wire [8:0]                cfg_fit_first_bin,
    input  wire [8:0]                cfg_fit_last_bin,
    input  wire [8:0]                cfg_fit_min_count,
    input  wire [8:0]                cfg_fit_min_points,
    input  wire [31:0]               cfg_default_plane_a,
    input  wire [31:0]               cfg_default_plane_b,
    input  wire [5:0]                cfg_prop_min_disparity,
    input  wire [8:0]                cfg_prop_min_count,
    input  wire [3:0]                cfg_roi_width,
    input  wire [4:0]                cfg_roi_height,

    input  wire                      sod_wr_en,
    input  wire [6:0]                sod_wr_index,
    input  wire [4:0]                sod_wr_data,

    input  wire                      pair_start,
    input  wire                      pair_empty,
    input  wire                      pair_end,
    input  wire                      pair_abort,

    input  wire                      disp_valid,
    input  wire [9:0]                disp_x,
    input  wire [9:0]                disp_y,
    input  wire [DISPARITY_BITS-1:0] disp_value,
    input  wire                      disp_ok,

    output wire                      roi_write,
    output wire [1:0]                roi_lane,
    output wire [4:0]                roi_slot,
    output wire [10:0]               roi_x0,
    output wire [10:0]               roi_y0,
    output wire [4:0]                roi_scale,
    output wire                      roi_commit,
    output wire [7:0]                roi_count,
    output wire [7:0]                roi_dropped,
    output wire                      trace_valid,
    output wire [3:0]                trace_type,
    output wire [31:0]               trace_payload,
    output wire [31:0]               plane_a,
    output wire [31:0]               plane_b,
    output wire [15:0]               fit_failures,
    output wire [15:0]               drop_no_scale,
    output wire [15:0]               drop_too_large,
    output wire [15:0]               drop_no_lane,
    output wire [15:0]               drop_duplicate,
    output wire                      overrun
);

    wire clk_half;
    wire phase;

    lib_clock_div2 u_divider (
        .clk_in  (clk),
        .rst_n   (rst_n),
        .clk_out (clk_half),
        .phase   (phase)
    );

    // Mirror the divider phase for both cell models
    // The ASIC model ties phase high, so the bench keeps its own copy to
    // know which core clock edge is also a divided edge.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            tick_next <= 1'b0;
        else
            tick_next <= ~tick_next;

    ground_plane #(
        .ND             (ND),
        .DISPARITY_BITS (DISPARITY_BITS)
    ) u_dut (
        .clk_half               (clk_half),
        .phase                  (phase),
        .rst_n                  (rst_n),
        .cfg_width              (cfg_width),
        .cfg_height             (cfg_height),
        .cfg_u_margin           (cfg_u_margin),
        .cfg_fit_first_bin      (cfg_fit_first_bin),
        .cfg_fit_last_bin       (cfg_fit_last_bin),
        .cfg_fit_min_count      (cfg_fit_min_count),
        .cfg_fit_min_points     (cfg_fit_min_points),
        .cfg_default_plane_a    (cfg_default_plane_a),
        .cfg_default_plane_b    (cfg_default_plane_b),
        .cfg_prop_min_disparity (cfg_prop_min_disparity),
        .cfg_prop_min_count     (cfg_prop_min_count),
        .cfg_roi_width          (cfg_roi_width),
        .cfg_roi_height         (cfg_roi_height),
        .sod_wr_en              (sod_wr_en),
        .sod_wr_index           (sod_wr_index),
        .sod_wr_data            (sod_wr_data),
        .pair_start             (pair_start),
        .pair_empty             (pair_empty),
        .pair_end               (pair_end),
        .pair_abort             (pair_abort),
        .disp_valid             (disp_valid),
        .disp_x                 (disp_x),
        .disp_y                 (disp_y),
        .disp_value             (disp_value),
        .disp_ok                (disp_ok),
        .roi_write              (roi_write),
        .roi_lane               (roi_lane),
        .roi_slot               (roi_slot),
        .roi_x0                 (roi_x0),
        .roi_y0                 (roi_y0),
        .roi_scale              (roi_scale),
        .roi_commit             (roi_commit),
        .roi_count              (roi_count),
        .roi_dropped            (roi_dropped),
        .trace_valid            (trace_valid),
        .trace_type             (trace_type),
        .trace_payload          (trace_payload),
        .plane_a                (plane_a),
        .plane_b                (plane_b),
        .fit_failures           (fit_failures),
        .drop_no_scale          (drop_no_scale),
        .drop_too_large         (drop_too_large),
        .drop_no_lane           (drop_no_lane),
        .drop_duplicate         (drop_duplicate),
        .overrun                (overrun)
    );

endmodule
