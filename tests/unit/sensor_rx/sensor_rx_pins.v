// Sensor receiver on its own pins

module sensor_rx_pins (
    input  wire        sen_l_clk_p,
    input  wire [3:0]  sen_l_data_p,
    input  wire        pll_reset,
    output wire        pll_locked,
    output wire        activity,
    input  wire        rst_n,
    input  wire [10:0] cfg_width,
    input  wire [10:0] cfg_height,
    output wire        sof,
    output wire [3:0]  lane_locked,
    output wire [15:0] frame_count,
    output wire [10:0] frame_lines,
    output wire [10:0] frame_pixels,
    output wire [15:0] geometry_errors,
    output wire [15:0] alignment_losses,
    input  wire        clk_sdram,
    output wire [13:0] entry,
    output wire        entry_valid,
    input  wire        entry_pop
);

    wire       link_clk;
    wire [3:0] link_data;
    wire       clk_cap;
    wire       clk_sen;
    wire       rst_cap_n;
    wire       rst_sen_n;
    wire       rst_sdram_n;

    // Buffer the link
    lib_lvds_in clock_buffer (.pad_p(sen_l_clk_p), .pad_n(1'b0), .out(link_clk));

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : buffers
            lib_lvds_in data_buffer (.pad_p(sen_l_data_p[lane]), .pad_n(1'b0), .out(link_data[lane]));
        end
    endgenerate

    // Release the domain resets
    wire domain_ok = rst_n && pll_locked && !pll_reset;

    lib_reset_sync cap_reset (.clk(clk_cap), .rst_n_in(domain_ok), .rst_n_out(rst_cap_n));
    lib_reset_sync sen_reset (.clk(clk_sen), .rst_n_in(domain_ok), .rst_n_out(rst_sen_n));
    lib_reset_sync sdram_reset (.clk(clk_sdram), .rst_n_in(rst_n), .rst_n_out(rst_sdram_n));

    sensor_rx receiver (
        .link_clk(link_clk), .link_data(link_data),
        .pll_reset(pll_reset), .pll_locked(pll_locked), .clk_cap(clk_cap), .clk_sen(clk_sen),
        .activity(activity),
        .rst_cap_n(rst_cap_n),
        .rst_sen_n(rst_sen_n), .cfg_width(cfg_width), .cfg_height(cfg_height),
        .sof(sof), .lane_locked(lane_locked), .frame_count(frame_count),
        .frame_lines(frame_lines), .frame_pixels(frame_pixels),
        .geometry_errors(geometry_errors), .alignment_losses(alignment_losses),
        .clk_sdram(clk_sdram), .rst_sdram_n(rst_sdram_n),
        .entry(entry), .entry_valid(entry_valid), .entry_pop(entry_pop));

endmodule
