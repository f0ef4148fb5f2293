// ECP5 primitive simulation models

`timescale 1ns / 1ps

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */

module DP16KD (
    DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
    DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0, ADA13, ADA12,
    ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
    ADA1, ADA0, CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
    DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, ADB13, ADB12,
    ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
    ADB1, ADB0, CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5;
    input  DIA4, DIA3, DIA2, DIA1, DIA0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6;
    input  ADA5, ADA4, ADA3, ADA2, ADA1, ADA0, CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0;
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5;
    input  DIB4, DIB3, DIB2, DIB1, DIB0, ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6;
    input  ADB5, ADB4, ADB3, ADB2, ADB1, ADB0, CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0;
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5;
    output DOA4, DOA3, DOA2, DOA1, DOA0, DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10;
    output DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0;

    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter GSR                 = "AUTO";

    localparam integer WIDTH = DATA_WIDTH_A;
    localparam integer MODE  = (WIDTH == 1) ? 0 : (WIDTH == 2) ? 1 : (WIDTH == 4) ? 2 :
                               (WIDTH == 9) ? 3 : (WIDTH == 18) ? 4 : 5;
    localparam integer DEPTH = 16384 >> MODE;

    // Reject the settings this model does not cover
    initial
        if (DATA_WIDTH_A != DATA_WIDTH_B || REGMODE_A != "NOREG" || REGMODE_B != "NOREG" ||
            WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL" ||
            CSDECODE_A != "0b000" || CSDECODE_B != "0b000") begin
            $display("DP16KD model: unsupported configuration in %m");
            $finish;
        end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] data_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] addr_a  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] addr_b  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [35:0] data_ab = {data_b, data_a};
    /* verilator lint_on UNUSEDSIGNAL */

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = OCEA | OCEB | RSTA | RSTB | CSA2 | CSA1 | CSA0 | CSB2 | CSB1 | CSB0;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [17:0]      data_a_q;
    reg [35:0]      data_b_q;

    wire [13-MODE:0] word_a = addr_a[13:MODE];
    wire [13-MODE:0] word_b = addr_b[13:MODE];

    // Merge a write under the 9-bit byte enables of the x18 and x36 modes
    function [WIDTH-1:0] merge;
        input [WIDTH-1:0] merge_old;
        input [WIDTH-1:0] merge_new;
        input [3:0]       merge_enables;
        integer merge_bit;
        begin
            merge = merge_new;
            if (MODE >= 4)
                for (merge_bit = 0; merge_bit < WIDTH; merge_bit = merge_bit + 1)
                    if (!merge_enables[merge_bit / 9])
                        merge[merge_bit] = merge_old[merge_bit];
        end
    endfunction

    // Collision stamps, as in the behavioral RAM
    realtime         write_time;
    realtime         read_time;
    realtime         collided_read_time;
    reg [13-MODE:0]  write_word_seen;
    reg [13-MODE:0]  read_word_seen;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [35:0]       port_a_word;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [35:0]       port_b_word;
    initial begin
        write_time         = -1.0;
        read_time          = -2.0;
        collided_read_time = -3.0;
    end

    // Port A writes, and reads below x36
    /* verilator lint_off BLKSEQ */
    always @(posedge CLKA)
        if (CEA) begin
            if (MODE == 5 || WEA) begin
                // The 36-bit operand is only selected in the 36-bit mode
                /* verilator lint_off SELRANGE */
                memory[word_a]  <= merge(memory[word_a], (MODE == 5) ? data_ab[WIDTH-1:0] : data_a[WIDTH-1:0], addr_a[3:0]);
                /* verilator lint_on SELRANGE */
                write_time      <= $realtime;
                write_word_seen <= word_a;
                if (write_time == read_time && write_word_seen == read_word_seen)
                    collided_read_time <= read_time;
            end else begin
                port_a_word = 36'd0;
                port_a_word[WIDTH-1:0] = memory[word_a];
                data_a_q <= port_a_word[17:0];
            end
        end

    // Port B reads
    always @(posedge CLKB)
        if (CEB && !WEB) begin
            read_time      <= $realtime;
            read_word_seen <= word_b;
            port_b_word = 36'd0;
            port_b_word[WIDTH-1:0] = memory[word_b];
            data_b_q <= port_b_word;
        end
    /* verilator lint_on BLKSEQ */

    wire        read_poisoned = (write_time == read_time && write_word_seen == read_word_seen) ||
                                collided_read_time == read_time;
    wire [35:0] read_out      = read_poisoned ? {36{1'bx}} : data_b_q;
    wire [17:0] data_a_out    = (MODE == 5) ? read_out[17:0] : data_a_q;
    wire [17:0] data_b_out    = (MODE == 5) ? read_out[35:18] : read_out[17:0];

    assign DOA0 = data_a_out[0];
    assign DOA1 = data_a_out[1];
    assign DOA2 = data_a_out[2];
    assign DOA3 = data_a_out[3];
    assign DOA4 = data_a_out[4];
    assign DOA5 = data_a_out[5];
    assign DOA6 = data_a_out[6];
    assign DOA7 = data_a_out[7];
    assign DOA8 = data_a_out[8];
    assign DOA9 = data_a_out[9];
    assign DOA10 = data_a_out[10];
    assign DOA11 = data_a_out[11];
    assign DOA12 = data_a_out[12];
    assign DOA13 = data_a_out[13];
    assign DOA14 = data_a_out[14];
    assign DOA15 = data_a_out[15];
    assign DOA16 = data_a_out[16];
    assign DOA17 = data_a_out[17];
    assign DOB0 = data_b_out[0];
    assign DOB1 = data_b_out[1];
    assign DOB2 = data_b_out[2];
    assign DOB3 = data_b_out[3];
    assign DOB4 = data_b_out[4];
    assign DOB5 = data_b_out[5];
    assign DOB6 = data_b_out[6];
    assign DOB7 = data_b_out[7];
    assign DOB8 = data_b_out[8];
    assign DOB9 = data_b_out[9];
    assign DOB10 = data_b_out[10];
    assign DOB11 = data_b_out[11];
    assign DOB12 = data_b_out[12];
    assign DOB13 = data_b_out[13];
    assign DOB14 = data_b_out[14];
    assign DOB15 = data_b_out[15];
    assign DOB16 = data_b_out[16];
    assign DOB17 = data_b_out[17];

endmodule

module TRELLIS_DPR16X4 (
    input  wire [3:0] DI,
    input  wire [3:0] WAD,
    input  wire       WRE,
    input  wire       WCK,
    input  wire [3:0] RAD,
    output wire [3:0] DO
);

    parameter        WCKMUX  = "WCK";
    parameter        WREMUX  = "WRE";
    parameter [63:0] INITVAL = 64'h0;

    // Leave the contents unknown until the wrapper loads them
    // Loading INITVAL here would race the wrapper's own initial block.

    reg [3:0] memory [0:15];

    initial
        if (WCKMUX != "WCK" || WREMUX != "WRE") begin
            $display("TRELLIS_DPR16X4 model: unsupported configuration in %m");
            $finish;
        end

    always @(posedge WCK)
        if (WRE)
            memory[WAD] <= DI;

    assign DO = memory[RAD];

endmodule

module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    parameter GSR = "ENABLED";

    reg rise_sample;
    reg fall_sample;

    always @(posedge SCLK or posedge RST)
        if (RST)
            rise_sample <= 1'b0;
        else
            rise_sample <= D;

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end

endmodule

module ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    parameter GSR = "ENABLED";

    reg rise_hold;
    reg fall_hold;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_hold <= 1'b0;
            fall_hold <= 1'b0;
        end else begin
            rise_hold <= D0;
            fall_hold <= D1;
        end

    assign Q = SCLK ? rise_hold : fall_hold;

endmodule

module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign CLKO = CLKI & CE;

endmodule

module EHXPLLL (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    parameter         CLKI_DIV        = 1;
    parameter         CLKFB_DIV       = 1;
    parameter         CLKOP_DIV       = 8;
    parameter         CLKOS_DIV       = 8;
    parameter         CLKOS2_DIV      = 8;
    parameter         CLKOS3_DIV      = 8;
    parameter         CLKOP_ENABLE    = "ENABLED";
    parameter         CLKOS_ENABLE    = "DISABLED";
    parameter         CLKOS2_ENABLE   = "DISABLED";
    parameter         CLKOS3_ENABLE   = "DISABLED";
    parameter         CLKOP_CPHASE    = 0;
    parameter         CLKOS_CPHASE    = 0;
    parameter         CLKOS2_CPHASE   = 0;
    parameter         CLKOS3_CPHASE   = 0;
    parameter         CLKOP_FPHASE    = 0;
    parameter         CLKOS_FPHASE    = 0;
    parameter         CLKOS2_FPHASE   = 0;
    parameter         CLKOS3_FPHASE   = 0;
    parameter         FEEDBK_PATH     = "CLKOP";
    parameter         CLKOP_TRIM_POL  = "RISING";
    parameter         CLKOP_TRIM_DELAY = 0;
    parameter         CLKOS_TRIM_POL  = "RISING";
    parameter         CLKOS_TRIM_DELAY = 0;
    parameter         OUTDIVIDER_MUXA = "DIVA";
    parameter         OUTDIVIDER_MUXB = "DIVB";
    parameter         OUTDIVIDER_MUXC = "DIVC";
    parameter         OUTDIVIDER_MUXD = "DIVD";
    parameter         PLL_LOCK_MODE   = 0;
    parameter         PLL_LOCK_DELAY  = 200;
    parameter         STDBY_ENABLE    = "DISABLED";
    parameter         REFIN_RESET     = "DISABLED";
    parameter         SYNC_ENABLE     = "DISABLED";
    parameter         INT_LOCK_STICKY = "ENABLED";
    parameter         DPHASE_SOURCE   = "DISABLED";
    parameter         PLLRST_ENA      = "DISABLED";
    parameter         INTFB_WAKE      = "DISABLED";

    // Reject the settings this model does not cover
    // USERCLOCK feedback is taken to come from CLKOP through a clock network
    // with no delay, so it locks CLKOP to CLKI as the CLKOP path does.
    /* verilator lint_off WIDTHEXPAND */
    localparam FEEDBACK_KNOWN = FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "USERCLOCK";
    /* verilator lint_on WIDTHEXPAND */

    initial
        if (!FEEDBACK_KNOWN ||
            (CLKFB_DIV * CLKOP_DIV) % CLKI_DIV != 0 || CLKOS3_ENABLE != "DISABLED") begin
            $display("EHXPLLL model: unsupported configuration in %m");
            $finish;
        end

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = CLKFB | PHASELOADREG | STDBY | PLLWAKESYNC | ENCLKOP | ENCLKOS | ENCLKOS2 | ENCLKOS3;
    /* verilator lint_on UNUSEDSIGNAL */

    // Step the phase of CLKOS on each falling edge of PHASESTEP
    // One step is an eighth of a VCO cycle, later when PHASEDIR is low.
    // Only CLKOS (PHASESEL 00) is modelled, and a PLL reset returns it to its
    // static phase.
    localparam integer OS_STEPS = 8 * CLKOS_DIV;

    integer os_shift;

    initial begin
        os_shift = 0;
        forever begin
            @(negedge PHASESTEP or posedge RST);
            if (RST)
                os_shift = 0;
            else if (DPHASE_SOURCE == "ENABLED") begin
                if ({PHASESEL1, PHASESEL0} != 2'b00) begin
                    $display("EHXPLLL model: dynamic phase of an output other than CLKOS in %m");
                    $finish;
                end
                if (!PHASEDIR)
                    os_shift = (os_shift + 1) % OS_STEPS;
                else
                    os_shift = (os_shift + OS_STEPS - 1) % OS_STEPS;
            end
        end
    end

    // Phases in eighths of a VCO cycle, relative to CLKOP
    localparam integer OS_PHASE  = (CLKOS_CPHASE - CLKOP_CPHASE) * 8 + CLKOS_FPHASE - CLKOP_FPHASE;
    localparam integer OS2_PHASE = (CLKOS2_CPHASE - CLKOP_CPHASE) * 8 + CLKOS2_FPHASE - CLKOP_FPHASE;

    wire clkop_raw;
    wire clkos_raw;
    wire clkos2_raw;

    lib_pll_vco #(
        .VCO_PER_REF (CLKFB_DIV * CLKOP_DIV / CLKI_DIV),
        .DIV0        (CLKOP_DIV),
        .PHASE0      (0),
        .DIV1        (CLKOS_DIV),
        .PHASE1      (OS_PHASE),
        .DIV2        (CLKOS2_DIV),
        .PHASE2      (OS2_PHASE)
    ) u_vco (
        .ref_clk (CLKI),
        .rst     (RST && PLLRST_ENA == "ENABLED"),
        .shift1  (os_shift[7:0]),
        .out0    (clkop_raw),
        .out1    (clkos_raw),
        .out2    (clkos2_raw),
        .locked  (LOCK)
    );

    assign CLKOP    = (CLKOP_ENABLE  == "ENABLED") ? clkop_raw  : 1'b0;
    assign CLKOS    = (CLKOS_ENABLE  == "ENABLED") ? clkos_raw  : 1'b0;
    assign CLKOS2   = (CLKOS2_ENABLE == "ENABLED") ? clkos2_raw : 1'b0;
    assign CLKOS3   = 1'b0;
    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

endmodule
