// DP16KD block RAM with initial contents

`timescale 1ns / 1ps

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module DP16KD (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
    input  wire DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
    input  wire DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter integer DATA_WIDTH_A = 18;
    parameter integer DATA_WIDTH_B = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter GSR                 = "ENABLED";
    parameter INIT_DATA           = "STATIC";

    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    localparam [64*320-1:0] CONTENTS = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    localparam integer WIDE = (DATA_WIDTH_A == 36) ? 1 : 0;

    // Reject the settings this model does not cover
    function width_valid(input integer width);
        width_valid = (width == 1 || width == 2 || width == 4 || width == 9 || width == 18);
    endfunction

    initial begin
        if ((WIDE != 0) ? (DATA_WIDTH_B != 36) : !(width_valid(DATA_WIDTH_A) && width_valid(DATA_WIDTH_B))) begin
            $display("DP16KD: widths %0d and %0d are not modelled in %m", DATA_WIDTH_A, DATA_WIDTH_B);
            $finish;
        end
        if (RESETMODE != "SYNC" || (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") ||
            (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")) begin
            $display("DP16KD: reset or output register mode is not modelled in %m");
            $finish;
        end
        if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE") ||
            (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE")) begin
            $display("DP16KD: write mode is not modelled in %m");
            $finish;
        end
    end

    // Load the 1024 rows of 18 bits, sixteen rows to an INITVAL word at a 20-bit pitch
    reg [17:0] rows [0:1023];
    integer row;
    initial
        for (row = 0; row < 1024; row = row + 1)
            rows[row] = CONTENTS[(row / 16) * 320 + (row % 16) * 20 +: 18];

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    wire select_a = CEA && {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    wire select_b = CEB && {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

    function [2:0] decode(input [5*8-1:0] text);
        decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
    endfunction

    // Place a narrow word within its row
    // Widths below 9 fill the eight data bits of each byte and leave its ninth bit unused.
    function integer field_offset(input integer width, input [13:0] address);
        field_offset = (width == 18) ? 0 :
                       (width == 9)  ? 9 * address[3] :
                                       9 * address[3] + width * (address[2:0] >> log_width(width));
    endfunction

    function integer log_width(input integer width);
        log_width = (width == 1) ? 0 : (width == 2) ? 1 : 2;
    endfunction

    function [17:0] field_mask(input integer width, input [13:0] address);
        field_mask = (width == 18) ? {{9{address[1]}}, {9{address[0]}}} :
                                     (((18'd1 << width) - 18'd1) << field_offset(width, address));
    endfunction

    function [17:0] written(input integer width, input [13:0] address, input [17:0] old_word, input [17:0] data);
        written = (old_word & ~field_mask(width, address)) |
                  ((data << field_offset(width, address)) & field_mask(width, address));
    endfunction

    function [17:0] picked(input integer width, input [13:0] address, input [17:0] word);
        picked = (word >> field_offset(width, address)) & ((18'd1 << width) - 18'd1);
    endfunction

    // Merge two 9-bit bytes under their enables
    function [17:0] merge(input [17:0] old_word, input [17:0] new_word, input [1:0] enables);
        merge = {enables[1] ? new_word[17:9] : old_word[17:9], enables[0] ? new_word[8:0] : old_word[8:0]};
    endfunction

    // Access stamps of both ports
    // A read that meets a write of the other port on the same word in the same time step
    // has no defined data, so it reads unknown as in the RTL model. The stamp of the
    // read is kept when the writing port moves on.
    realtime   access_time_a, access_time_b, poison_time_a, poison_time_b;
    reg [9:0]  access_row_a, access_row_b;
    reg [17:0] access_bits_a, access_bits_b;
    reg        access_write_a, access_write_b;
    initial begin
        access_time_a  = -1.0;
        access_time_b  = -2.0;
        poison_time_a  = -3.0;
        poison_time_b  = -4.0;
        access_row_a   = 10'd0;
        access_row_b   = 10'd0;
        access_bits_a  = 18'd0;
        access_bits_b  = 18'd0;
        access_write_a = 1'b0;
        access_write_b = 1'b0;
    end

    wire clash = access_time_a == access_time_b && access_row_a[9:WIDE] == access_row_b[9:WIDE] &&
                 (access_bits_a & access_bits_b) != 18'd0 && (access_write_a || access_write_b);

    // Report a collision at the next access of either port, when the stamps are settled
    always @(posedge CLKA)
        if (clash && select_a)
            $display("DP16KD: read and write of one word at %0t in %m", access_time_a);

    always @(posedge CLKB)
        if (clash && select_b && !(select_a && CLKA))
            $display("DP16KD: read and write of one word at %0t in %m", access_time_b);

    reg [17:0] latch_a, latch_b, out_reg_a, out_reg_b;
    reg [35:0] wide_latch, wide_out_reg;
    reg [17:0] row_a, row_b;

    /* verilator lint_off BLKSEQ */
    /* verilator lint_off MULTIDRIVEN */

    // Port A, and the write side of the 36-bit mode
    always @(posedge CLKA) begin
        if (RSTA)
            latch_a <= 18'd0;
        else if (select_a) begin
            if (clash && !access_write_b)
                poison_time_b <= access_time_b;
            access_time_a  <= $realtime;
            access_row_a   <= addr_a[13:4];
            access_bits_a  <= (WIDE || DATA_WIDTH_A == 18) ? 18'h3ffff : field_mask(DATA_WIDTH_A, addr_a);
            access_write_a <= WEA;
            row_a = rows[addr_a[13:4]];
            if (WIDE) begin
                if (WEA) begin
                    rows[{addr_a[13:5], 1'b0}] <= merge(rows[{addr_a[13:5], 1'b0}], data_a, addr_a[1:0]);
                    rows[{addr_a[13:5], 1'b1}] <= merge(rows[{addr_a[13:5], 1'b1}], data_b, addr_a[3:2]);
                end
            end else if (WEA) begin
                rows[addr_a[13:4]] <= written(DATA_WIDTH_A, addr_a, row_a, data_a);
                if (WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= picked(DATA_WIDTH_A, addr_a, written(DATA_WIDTH_A, addr_a, row_a, data_a));
                else if (WRITEMODE_A == "READBEFOREWRITE")
                    latch_a <= picked(DATA_WIDTH_A, addr_a, row_a);
            end else
                latch_a <= picked(DATA_WIDTH_A, addr_a, row_a);
        end
        if (RSTA)
            out_reg_a <= 18'd0;
        else if (OCEA)
            out_reg_a <= latch_a;
    end

    // Port B, and the read side of the 36-bit mode
    always @(posedge CLKB) begin
        if (RSTB) begin
            latch_b    <= 18'd0;
            wide_latch <= 36'd0;
        end else if (select_b) begin
            if (clash && !access_write_a)
                poison_time_a <= access_time_a;
            access_time_b  <= $realtime;
            access_row_b   <= addr_b[13:4];
            access_bits_b  <= (WIDE || DATA_WIDTH_B == 18) ? 18'h3ffff : field_mask(DATA_WIDTH_B, addr_b);
            access_write_b <= WEB && !WIDE;
            row_b = rows[addr_b[13:4]];
            if (WIDE)
                wide_latch <= {rows[{addr_b[13:5], 1'b1}], rows[{addr_b[13:5], 1'b0}]};
            else if (WEB) begin
                rows[addr_b[13:4]] <= written(DATA_WIDTH_B, addr_b, row_b, data_b);
                if (WRITEMODE_B == "WRITETHROUGH")
                    latch_b <= picked(DATA_WIDTH_B, addr_b, written(DATA_WIDTH_B, addr_b, row_b, data_b));
                else if (WRITEMODE_B == "READBEFOREWRITE")
                    latch_b <= picked(DATA_WIDTH_B, addr_b, row_b);
            end else
                latch_b <= picked(DATA_WIDTH_B, addr_b, row_b);
        end
        if (RSTB) begin
            out_reg_b    <= 18'd0;
            wide_out_reg <= 36'd0;
        end else if (OCEB) begin
            out_reg_b    <= latch_b;
            wide_out_reg <= wide_latch;
        end
    end

    /* verilator lint_on MULTIDRIVEN */
    /* verilator lint_on BLKSEQ */

    // Read unknown after a collision
    wire        unknown_a = (clash && !access_write_a) || poison_time_a == access_time_a;
    wire        unknown_b = (clash && !access_write_b) || poison_time_b == access_time_b;
    wire [35:0] wide_read = unknown_b ? 36'bx : wide_latch;
    wire [17:0] read_a    = unknown_a ? 18'bx : latch_a;
    wire [17:0] read_b    = unknown_b ? 18'bx : latch_b;

    wire [35:0] wide_out = (REGMODE_B == "OUTREG") ? wide_out_reg : wide_read;
    wire [17:0] out_a    = WIDE ? wide_out[17:0]  : (REGMODE_A == "OUTREG") ? out_reg_a : read_a;
    wire [17:0] out_b    = WIDE ? wide_out[35:18] : (REGMODE_B == "OUTREG") ? out_reg_b : read_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
