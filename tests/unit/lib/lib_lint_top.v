// Library lint harness

module lib_lint_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  data,
    input  wire        pad_p,
    input  wire        pad_n,
    input  wire        ddr_rst,
    output wire [63:0] observe
);

    wire        gated_clk;
    wire        half_clk;
    wire        half_phase;
    wire        sync_rst_n;
    wire [7:0]  sync_data;
    wire [15:0] block_data;
    wire [15:0] lutram_data;
    wire [15:0] single_data;
    wire        ddr_rise;
    wire        ddr_fall;
    wire        ddr_pad;
    wire        lvds_out;
    wire        buffered_clk;
    wire        clk_sdram;
    wire        clk_sdram_io;
    wire        clk_core;
    wire        core_locked;
    wire        clk_cap;
    wire        clk_pixel;
    wire        sensor_locked;

    // Clock cells
    lib_clock_gate u_gate (.clk_in(clk), .enable(data[0]), .test_enable(1'b0), .clk_out(gated_clk));
    lib_clock_div2 u_div (.clk_in(clk), .rst_n(rst_n), .clk_out(half_clk), .phase(half_phase));
    lib_clock_buffer u_buffer (.clk_in(half_clk), .clk_out(buffered_clk));

    // Synchronizers
    lib_sync #(.WIDTH(8)) u_sync (.clk(clk), .rst_n(rst_n), .d(data), .q(sync_data));
    lib_reset_sync u_reset (.clk(clk), .rst_n_in(rst_n), .rst_n_out(sync_rst_n));

    // RAMs, block, distributed and single-port
    lib_ram_1r1w #(.WIDTH(16), .DEPTH(2048), .ADDR_WIDTH(11)) u_block (
        .wr_clk(clk), .wr_en(data[1]), .wr_addr({3'd0, data}), .wr_data({2{data}}),
        .rd_clk(clk), .rd_en(data[2]), .rd_addr({data, 3'd0}), .rd_data(block_data));
    lib_ram_1r1w #(.WIDTH(16), .DEPTH(32), .ADDR_WIDTH(5)) u_lutram (
        .wr_clk(clk), .wr_en(data[1]), .wr_addr(data[4:0]), .wr_data({2{data}}),
        .rd_clk(gated_clk), .rd_en(data[2]), .rd_addr(data[7:3]), .rd_data(lutram_data));
    lib_ram_1rw #(.WIDTH(16), .DEPTH(512), .ADDR_WIDTH(9)) u_single (
        .clk(clk), .en(data[3]), .we(data[4]), .addr({1'b0, data}), .wr_data({2{data}}),
        .rd_data(single_data));

    // I/O cells
    lib_ddr_in u_ddr_in (.clk(clk), .rst(ddr_rst), .pad(pad_p), .q_rise(ddr_rise), .q_fall(ddr_fall));
    lib_ddr_out u_ddr_out (.clk(clk), .rst(ddr_rst), .d_rise(data[5]), .d_fall(data[6]), .pad(ddr_pad));
    lib_lvds_in u_lvds (.pad_p(pad_p), .pad_n(pad_n), .out(lvds_out));

    // PLLs
    lib_pll_core u_pll_core (.clk_ref_25(clk), .rst(~rst_n), .clk_sdram(clk_sdram),
        .clk_sdram_io(clk_sdram_io), .clk_core(clk_core), .locked(core_locked));
    lib_pll_sensor u_pll_sensor (.clk_fwd(lvds_out), .rst(~rst_n), .phase_step(data[7]),
        .phase_later(data[6]), .clk_cap(clk_cap),
        .clk_pixel(clk_pixel), .locked(sensor_locked));

    assign observe = {block_data, lutram_data, single_data, sync_data, gated_clk, half_phase, sync_rst_n,
                      ddr_rise, ddr_fall, ddr_pad,
                      clk_sdram ^ clk_sdram_io ^ clk_core ^ clk_cap ^ clk_pixel ^ buffered_clk,
                      core_locked & sensor_locked};

endmodule
