// Host FIFO port

module host_port #(
    parameter BURST_LIMIT     = 16,
    parameter COMMAND_TIMEOUT = 1048576
) (
    input  wire        clk,
    input  wire        rst_n,

    // FT245-style synchronous FIFO, the top holds the tristate buffer
    input  wire [7:0]  usb_data_in,
    output wire [7:0]  usb_data_out,
    output reg         usb_data_oe,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output reg         usb_rd_n,
    output reg         usb_wr_n,
    output reg         usb_oe_n,
    output wire        usb_siwu_n,

    // register bus master
    output wire        cmd_valid,
    output wire        cmd_write,
    output wire [15:0] cmd_address,
    output wire [31:0] cmd_data,
    input  wire        cmd_ready,
    input  wire        rsp_valid,
    input  wire [1:0]  rsp_status,
    input  wire [31:0] rsp_data,

    // record and trace FIFOs, read side
    input  wire [63:0] record_data,
    input  wire        record_valid,
    output wire        record_pop,
    input  wire [63:0] trace_data,
    input  wire        trace_valid,
    output wire        trace_pop,
    input  wire        trace_read_enable,

    output reg         record_sent,
    output reg         trace_sent,
    output reg         record_delivered,
    output reg         trace_delivered,
    output reg         command_error,
    output reg         command_timeout
);

    localparam [7:0] COMMAND_WRITE   = 8'h57;
    localparam [7:0] COMMAND_READ    = 8'h52;
    localparam [7:0] HEADER_RESPONSE = 8'hA5;
    localparam [7:0] HEADER_RECORD   = 8'hD1;
    localparam [7:0] HEADER_TRACE    = 8'h7E;

    assign usb_siwu_n = 1'b1;

    // Register the pins
    // Received bytes are taken one clock late from plain input registers,
    // so that nothing but a flop sits behind the data and RXF# pins.
    reg  [7:0] data_q;
    reg        rxf_n_q;
    reg        read_strobe_q;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            data_q        <= 8'd0;
            rxf_n_q       <= 1'b1;
            read_strobe_q <= 1'b0;
        end else begin
            data_q        <= usb_data_in;
            rxf_n_q       <= usb_rxf_n;
            read_strobe_q <= !usb_rd_n;
        end

    wire byte_taken = read_strobe_q && !rxf_n_q;

    // Command byte FIFO
    // RD# is decided three bytes ahead of the FIFO count: the byte being
    // pushed, the byte on the pins and the byte of the next clock.
    reg  [63:0] fifo_bytes;
    reg  [2:0]  fifo_write;
    reg  [2:0]  fifo_read;
    reg  [3:0]  fifo_count;
    wire        fifo_pop;
    wire [7:0]  fifo_head = fifo_bytes[8*fifo_read +: 8];
    wire        fifo_empty = fifo_count == 4'd0;
    wire        room = fifo_count <= 4'd5;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fifo_bytes <= 64'd0;
            fifo_write <= 3'd0;
            fifo_read  <= 3'd0;
            fifo_count <= 4'd0;
        end else begin
            if (byte_taken) begin
                fifo_bytes[8*fifo_write +: 8] <= data_q;
                fifo_write <= fifo_write + 1'b1;
            end
            if (fifo_pop)
                fifo_read <= fifo_read + 1'b1;
            fifo_count <= fifo_count + {3'd0, byte_taken} - {3'd0, fifo_pop};
        end

    // Command parser
    localparam [1:0] PARSE_HEADER = 2'd0;
    localparam [1:0] PARSE_BODY   = 2'd1;
    localparam [1:0] PARSE_ISSUE  = 2'd2;
    localparam [1:0] PARSE_WAIT   = 2'd3;

    reg  [1:0]  parse_state;
    reg  [2:0]  parse_left;
    reg         parse_write;
    reg  [47:0] command;
    reg         response_pending;
    reg  [1:0]  response_status;
    reg  [31:0] response_data;

    assign fifo_pop    = !fifo_empty && (parse_state == PARSE_HEADER || parse_state == PARSE_BODY);
    assign cmd_valid   = parse_state == PARSE_ISSUE && !response_pending;
    assign cmd_write   = parse_write;
    assign cmd_address = parse_write ? command[47:32] : command[15:0];
    assign cmd_data    = parse_write ? command[31:0] : 32'd0;

    wire response_load;

    // Time a partly received command
    // The timer runs only while the host bridge has no byte for the port
    // (RXF# high), so a port that is busy sending does not time out the host.
    localparam integer TIMER_WIDTH = $clog2(COMMAND_TIMEOUT + 1);
    localparam [TIMER_WIDTH-1:0] TIMER_LAST = COMMAND_TIMEOUT - 1;

    reg  [TIMER_WIDTH-1:0] command_timer;
    wire                   command_waiting = parse_state == PARSE_BODY && fifo_empty && rxf_n_q && !byte_taken;
    wire                   command_expired = command_waiting && command_timer == TIMER_LAST;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            command_timer <= {TIMER_WIDTH{1'b0}};
        else if (!command_waiting || command_expired)
            command_timer <= {TIMER_WIDTH{1'b0}};
        else
            command_timer <= command_timer + 1'b1;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            parse_state      <= PARSE_HEADER;
            parse_left       <= 3'd0;
            parse_write      <= 1'b0;
            command          <= 48'd0;
            response_pending <= 1'b0;
            response_status  <= 2'd0;
            response_data    <= 32'd0;
            command_error    <= 1'b0;
            command_timeout  <= 1'b0;
        end else begin
            command_error   <= 1'b0;
            command_timeout <= command_expired;
            if (response_load)
                response_pending <= 1'b0;

            case (parse_state)
                PARSE_HEADER:
                    if (fifo_pop) begin
                        if (fifo_head == COMMAND_WRITE) begin
                            parse_write <= 1'b1;
                            parse_left  <= 3'd6;
                            parse_state <= PARSE_BODY;
                        end else if (fifo_head == COMMAND_READ) begin
                            parse_write <= 1'b0;
                            parse_left  <= 3'd2;
                            parse_state <= PARSE_BODY;
                        end else
                            command_error <= 1'b1;
                    end

                // Drop a command whose bytes stopped arriving
                PARSE_BODY:
                    if (fifo_pop) begin
                        command    <= {command[39:0], fifo_head};
                        parse_left <= parse_left - 1'b1;
                        if (parse_left == 3'd1)
                            parse_state <= PARSE_ISSUE;
                    end else if (command_expired)
                        parse_state <= PARSE_HEADER;

                PARSE_ISSUE:
                    if (cmd_valid && cmd_ready)
                        parse_state <= PARSE_WAIT;

                default:
                    if (rsp_valid) begin
                        response_pending <= 1'b1;
                        response_status  <= rsp_status;
                        response_data    <= rsp_data;
                        parse_state      <= PARSE_HEADER;
                    end
            endcase
        end

    // Packet to send, loaded by priority
    reg  [71:0] packet;
    reg  [3:0]  packet_left;
    reg         packet_record;
    reg         packet_trace;
    wire        packet_free = packet_left == 4'd0;
    wire        last_byte   = packet_left == 4'd1;
    wire        packet_taken;

    assign response_load = packet_free && response_pending;
    assign record_pop    = packet_free && !response_pending && record_valid;
    assign trace_pop     = packet_free && !response_pending && !record_valid && trace_read_enable && trace_valid;

    assign usb_data_out = packet[71:64];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            packet           <= 72'd0;
            packet_left      <= 4'd0;
            packet_record    <= 1'b0;
            packet_trace     <= 1'b0;
            record_sent      <= 1'b0;
            trace_sent       <= 1'b0;
            record_delivered <= 1'b0;
            trace_delivered  <= 1'b0;
        end else begin
            record_sent      <= record_pop;
            trace_sent       <= trace_pop;
            record_delivered <= packet_taken && last_byte && packet_record;
            trace_delivered  <= packet_taken && last_byte && packet_trace;
            if (response_load) begin
                packet        <= {HEADER_RESPONSE, 6'd0, response_status, response_data, 24'd0};
                packet_left   <= 4'd6;
                packet_record <= 1'b0;
                packet_trace  <= 1'b0;
            end else if (record_pop) begin
                packet        <= {HEADER_RECORD, record_data};
                packet_left   <= 4'd9;
                packet_record <= 1'b1;
                packet_trace  <= 1'b0;
            end else if (trace_pop) begin
                packet        <= {HEADER_TRACE, trace_data};
                packet_left   <= 4'd9;
                packet_record <= 1'b0;
                packet_trace  <= 1'b1;
            end else if (packet_taken) begin
                packet      <= {packet[63:0], 8'd0};
                packet_left <= packet_left - 1'b1;
            end
        end

    // Bus direction
    // A byte is taken by the host on an edge with WR# and TXE# low, so the
    // next byte is chosen from the TXE# pin itself. Reading uses the
    // registered pins and is never more than one byte late.
    localparam [1:0] BUS_IDLE    = 2'd0;
    localparam [1:0] BUS_READ_OE = 2'd1;
    localparam [1:0] BUS_READ    = 2'd2;
    localparam [1:0] BUS_WRITE   = 2'd3;

    reg  [1:0] bus_state;
    reg        prefer_write;
    reg  [4:0] burst;

    wire want_read  = !rxf_n_q && room;
    wire want_write = !packet_free;
    wire stop_read  = !room || rxf_n_q || (want_write && burst >= BURST_LIMIT[4:0]);

    assign packet_taken = bus_state == BUS_WRITE && !usb_wr_n && !usb_txe_n;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            bus_state    <= BUS_IDLE;
            usb_oe_n     <= 1'b1;
            usb_rd_n     <= 1'b1;
            usb_wr_n     <= 1'b1;
            usb_data_oe  <= 1'b0;
            prefer_write <= 1'b0;
            burst        <= 5'd0;
        end else
            case (bus_state)
                BUS_IDLE:
                    if (want_write && (prefer_write || !want_read)) begin
                        usb_data_oe <= 1'b1;
                        usb_wr_n    <= 1'b0;
                        bus_state   <= BUS_WRITE;
                    end else if (want_read) begin
                        usb_oe_n  <= 1'b0;
                        bus_state <= BUS_READ_OE;
                    end

                BUS_READ_OE: begin
                    usb_rd_n  <= !room;
                    burst     <= 5'd0;
                    bus_state <= BUS_READ;
                end

                BUS_READ:
                    if (stop_read) begin
                        usb_rd_n     <= 1'b1;
                        usb_oe_n     <= 1'b1;
                        prefer_write <= 1'b1;
                        bus_state    <= BUS_IDLE;
                    end else begin
                        usb_rd_n <= 1'b0;
                        if (byte_taken && burst != 5'd31)
                            burst <= burst + 1'b1;
                    end

                default:
                    if (packet_taken && last_byte) begin
                        usb_wr_n     <= 1'b1;
                        usb_data_oe  <= 1'b0;
                        prefer_write <= 1'b0;
                        bus_state    <= BUS_IDLE;
                    end
            endcase

endmodule
