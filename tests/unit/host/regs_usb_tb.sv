// USB register read-back bench

module regs_usb_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         access = 1'b0;
    reg         write = 1'b0;
    reg  [7:0]  address = 8'd0;
    reg  [31:0] wr_data = 32'd0;
    wire [31:0] rd_data;
    wire        error;
    wire        core_soft_reset;
    wire        sdram_soft_reset;
    wire        sensor_left_soft_reset;
    wire        sensor_right_soft_reset;
    wire        trace_read_enable;
    wire        sen_l_scl_drive_low;
    wire        sen_l_sda_drive_low;
    wire        sen_l_reset_drive_low;
    wire        sen_r_scl_drive_low;
    wire        sen_r_sda_drive_low;
    wire        sen_r_reset_drive_low;

    regs_usb dut (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .board_rst_n             (rst_n),
        .access                  (access),
        .write                   (write),
        .address                 (address),
        .wr_data                 (wr_data),
        .rd_data                 (rd_data),
        .error                   (error),
        .core_soft_reset         (core_soft_reset),
        .sdram_soft_reset        (sdram_soft_reset),
        .sensor_left_soft_reset  (sensor_left_soft_reset),
        .sensor_right_soft_reset (sensor_right_soft_reset),
        .trace_read_enable       (trace_read_enable),
        .sen_l_scl_drive_low     (sen_l_scl_drive_low),
        .sen_l_sda_drive_low     (sen_l_sda_drive_low),
        .sen_l_reset_drive_low   (sen_l_reset_drive_low),
        .sen_r_scl_drive_low     (sen_r_scl_drive_low),
        .sen_r_sda_drive_low     (sen_r_sda_drive_low),
        .sen_r_reset_drive_low   (sen_r_reset_drive_low),
        .sen_l_scl               (1'b1),
        .sen_l_sda               (1'b1),
        .sen_r_scl               (1'b1),
        .sen_r_sda               (1'b1),
        .domain_open             (4'hf),
        .record_sent             (1'b0),
        .trace_sent              (1'b0),
        .timeout_event           (1'b0),
        .command_error           (1'b0),
        .command_timeout         (1'b0),
        .record_delivered        (1'b0),
        .trace_delivered         (1'b0)
    );

    always #8.333 clk = ~clk;

    wire [31:0] controls = {18'd0, sen_r_reset_drive_low, sen_r_sda_drive_low, sen_r_scl_drive_low,
                            sen_l_reset_drive_low, sen_l_sda_drive_low, sen_l_scl_drive_low,
                            3'd0, trace_read_enable, sensor_right_soft_reset, sensor_left_soft_reset,
                            sdram_soft_reset, core_soft_reset};

    integer errors = 0;
    integer checked = 0;

    // Write one register and read it back
    task automatic check(input [7:0] register, input [31:0] value, input [31:0] mask,
                         input [31:0] expected_outputs);
        begin
            @(negedge clk);
            access = 1'b1; write = 1'b1; address = register; wr_data = value;
            @(negedge clk);
            write = 1'b0; wr_data = 32'd0;
            #1;
            if ((rd_data & mask) !== (value & mask) || error !== 1'b0) begin
                $display("FAIL register %02h: wrote %08h, read %08h, error %b", register, value, rd_data, error);
                errors = errors + 1;
            end
            if (controls !== expected_outputs) begin
                $display("FAIL register %02h: outputs %08h after writing %08h, expected %08h", register, controls,
                         value, expected_outputs);
                errors = errors + 1;
            end
            access = 1'b0;
            checked = checked + 1;
        end
    endtask


    initial begin
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        $display("regs_usb: read-back of every writable register");

        check(8'h02, 32'h5a5a_a5a5, 32'hffff_ffff, 32'h0000_0000);
        check(8'h04, 32'h0000_0001, 32'h1, 32'h0000_0001);
        check(8'h04, 32'h0000_0002, 32'h1, 32'h0000_0000);
        check(8'h05, 32'h0000_0001, 32'h1, 32'h0000_0002);
        check(8'h05, 32'h0000_0000, 32'h1, 32'h0000_0000);
        check(8'h06, 32'h0000_0001, 32'h1, 32'h0000_0004);
        check(8'h06, 32'h0000_0000, 32'h1, 32'h0000_0000);
        check(8'h07, 32'h0000_0001, 32'h1, 32'h0000_0008);
        check(8'h07, 32'h0000_0000, 32'h1, 32'h0000_0000);
        check(8'h08, 32'h0000_0001, 32'h1, 32'h0000_0010);
        check(8'h08, 32'h0000_0002, 32'h1, 32'h0000_0000);
        check(8'h09, 32'h0000_0005, 32'h7, 32'h0000_0500);
        check(8'h09, 32'h0000_0002, 32'h7, 32'h0000_0200);
        check(8'h09, 32'h0000_0000, 32'h7, 32'h0000_0000);
        check(8'h0a, 32'h0000_0003, 32'h7, 32'h0000_1800);
        check(8'h0a, 32'h0000_0004, 32'h7, 32'h0000_2000);
        check(8'h0a, 32'h0000_0000, 32'h7, 32'h0000_0000);

        if (errors == 0)
            $display("PASS regs_usb: %0d writes read back", checked);
        else
            $display("FAIL regs_usb: %0d errors in %0d writes", errors, checked);
        $finish;
    end

endmodule
