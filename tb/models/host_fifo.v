// FT245-style synchronous FIFO host

`timescale 1ns/1ps

module host_fifo #(
    parameter PREFIX = "host"
) (
    output reg        usb_clkout,
    inout  wire [7:0] usb_data,
    output reg        usb_rxf_n,
    output reg        usb_txe_n,
    input  wire       usb_rd_n,
    input  wire       usb_wr_n,
    input  wire       usb_oe_n,
    output reg        usb_reset_n,
    output reg [63:0] record_data,
    output integer    records_received,
    output integer    traces_received,
    output integer    errors,
    output reg        script_done
);

    localparam real PERIOD_NS = 1000.0 / 60.0;

    localparam KIND_WRITE = 0;
    localparam KIND_READ  = 1;

    // Settings
    real    ppm, clock_to_out, oe_to_data, response_timeout;
    integer stall_rate, stall_max, gap_rate, gap_max, report_limit, startup_cycles;
    integer random_state;
    string  script_path, records_path, trace_path;
    integer records_fd, records_time_fd, trace_fd, log_fd;
    string  log_path;

    // Bytes to the device and responses still to come
    reg [7:0] tx_queue [$];
    integer   expect_kind   [$];
    reg [31:0] expect_data  [$];
    reg [31:0] expect_mask  [$];
    integer   expect_status [$];
    integer   expect_line   [$];
    real      expect_time   [$];
    integer   expect_end    [$];
    integer   bytes_queued, bytes_taken;

    // Packet parser
    integer   packet_length, packet_count;
    reg [7:0] packet [0:8];
    integer   responses_received, write_while_full, partial_packets, timeouts;

    reg [7:0]  last_status;
    reg [31:0] last_data;
    reg [7:0]  host_byte;
    reg       host_drive;
    integer   stall_left, gap_left;
    integer   line_number;
    integer   split_after, split_gap, rxf_high_run, hold_expect;

    assign usb_data = host_drive ? host_byte : 8'bz;

    function automatic void error(input string text);
        errors = errors + 1;
        if (errors <= report_limit)
            $display("%s: ERROR at %0.1f ns: %s", PREFIX, $realtime, text);
    endfunction

    function automatic integer next_random(input integer range);
        random_state = random_state * 1103515245 + 12345;
        next_random = ((random_state >>> 8) & 32'h00FF_FFFF) % range;
    endfunction

    // Parse a number: 0x for hex, otherwise decimal
    function automatic reg [31:0] number(input string text);
        reg [31:0] value;
        integer    count;
        if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
            count = $sscanf(text.substr(2, text.len() - 1), "%h", value);
        else
            count = $sscanf(text, "%d", value);
        if (count != 1)
            error($sformatf("line %0d: bad number '%s'", line_number, text));
        number = value;
    endfunction

    // Split a script line into words
    string words [0:7];

    function automatic integer split(input string text);
        integer index, count, start;
        count = 0;
        start = -1;
        for (index = 0; index <= text.len(); index = index + 1) begin
            if (index == text.len() || text[index] == " " || text[index] == "\t" ||
                text[index] == "\n" || text[index] == "\r") begin
                if (start >= 0 && count < 8) begin
                    words[count] = text.substr(start, index - 1);
                    count = count + 1;
                end
                start = -1;
            end else if (start < 0)
                start = index;
        end
        split = count;
    endfunction

    // Clock with a frequency offset
    initial begin : clock
        real edge_time;
        usb_clkout = 1'b0;
        if (!$value$plusargs({PREFIX, "_ppm=%f"}, ppm))
            ppm = 0.0;
        edge_time = 3.0;
        forever begin
            #(edge_time - $realtime);
            usb_clkout = ~usb_clkout;
            edge_time = edge_time + PERIOD_NS / 2.0 / (1.0 + ppm * 1.0e-6);
        end
    end

    // Drive the data bus while OE# is low
    initial begin
        host_drive = 1'b0;
        forever begin
            @(usb_oe_n);
            #(oe_to_data);
            host_drive = (usb_oe_n == 1'b0);
        end
    end

    // Accept one byte from the device
    task automatic take_byte(input reg [7:0] value);
        integer index;
        if (packet_length == 0) begin
            case (value)
                8'hA5:   packet_count = 6;
                8'hD1:   packet_count = 9;
                8'h7E:   packet_count = 9;
                default: begin
                    error($sformatf("unknown packet header %02h", value));
                    packet_count = 0;
                end
            endcase
            if (packet_count == 0)
                return;
        end
        packet[packet_length] = value;
        packet_length = packet_length + 1;
        if (packet_length < packet_count)
            return;
        packet_length = 0;

        if (packet[0] == 8'hA5) begin
            check_response(packet[1], {packet[2], packet[3], packet[4], packet[5]});
        end else begin
            record_data = 64'h0;
            for (index = 1; index < 9; index = index + 1)
                record_data = {record_data[55:0], packet[index]};
            if (packet[0] == 8'hD1) begin
                records_received = records_received + 1;
                if (records_fd != 0) begin
                    $fdisplay(records_fd, "%016h", record_data);
                    $fdisplay(records_time_fd, "%0.1f %016h", $realtime, record_data);
                    $fflush(records_fd);
                    $fflush(records_time_fd);
                end
            end else begin
                traces_received = traces_received + 1;
                if (trace_fd != 0)
                    $fdisplay(trace_fd, "%0.1f %016h", $realtime, record_data);
            end
        end
    endtask

    task automatic check_response(input reg [7:0] status, input reg [31:0] data);
        integer    kind, wanted_status, line;
        reg [31:0] wanted, mask;
        responses_received = responses_received + 1;
        if (expect_kind.size() == 0) begin
            error($sformatf("response status %0d data %08h with no access outstanding", status, data));
            return;
        end
        kind          = expect_kind.pop_front();
        wanted        = expect_data.pop_front();
        mask          = expect_mask.pop_front();
        wanted_status = expect_status.pop_front();
        line          = expect_line.pop_front();
        void'(expect_time.pop_front());
        void'(expect_end.pop_front());
        if (wanted_status >= 0 && status != wanted_status)
            error($sformatf("script line %0d: status %0d, expected %0d", line, status, wanted_status));
        else if (status > 3)
            error($sformatf("script line %0d: undefined status %0d", line, status));
        else if (status == 3 && kind == KIND_READ)
            error($sformatf("script line %0d: read refused with status 3", line));
        else if (kind == KIND_WRITE && data != 32'h0)
            error($sformatf("script line %0d: write response carries data %08h", line, data));
        else if (kind == KIND_READ && status == 0 && (data & mask) != (wanted & mask))
            error($sformatf("script line %0d: read %08h, expected %08h under mask %08h", line, data, wanted, mask));
        last_status = status;
        last_data   = data;
        if (log_fd != 0)
            $fdisplay(log_fd, "%0.1f %0d %s %0d %08h", $realtime, line, kind == KIND_WRITE ? "w" : "r", status, data);
    endtask

    // Bus cycle on every rising clock edge
    initial begin : bus
        integer   cycles;
        reg       oe_before, took, next_txe, next_rxf;
        reg [7:0] next_byte;
        integer stalled;
        oe_before = 1'b1;
        cycles = 0;
        forever begin
            @(posedge usb_clkout);

            // Sample what the device drove in the cycle that just ended, after the start-up cycles
            // in which the flags stay high and the device leaves its power-up state
            cycles = cycles + 1;
            if (usb_rd_n == 1'b0 && usb_oe_n == 1'b0 && oe_before == 1'b1 && usb_rxf_n == 1'b0)
                error("RD# asserted without OE# one cycle ahead");
            if (usb_wr_n == 1'b0 && usb_oe_n == 1'b0 && cycles > startup_cycles)
                error("WR# and OE# both asserted, both sides drive the data bus");
            took = (usb_rd_n == 1'b0 && usb_oe_n == 1'b0 && usb_rxf_n == 1'b0);
            if (usb_wr_n == 1'b0 && usb_txe_n == 1'b0)
                take_byte(usb_data);
            else if (usb_wr_n == 1'b0)
                write_while_full = write_while_full + 1;
            oe_before = usb_oe_n;

            // Measure the RXF# gap that a hold asked for
            if (usb_rxf_n === 1'b1)
                rxf_high_run = rxf_high_run + 1;
            else begin
                if (hold_expect > 0 && rxf_high_run != hold_expect)
                    error($sformatf("RXF# high for %0d clocks, the hold asked for %0d", rxf_high_run, hold_expect));
                else if (hold_expect > 0)
                    $display("%s: %0.1f ns: RXF# was high for %0d clocks", PREFIX, $realtime, rxf_high_run);
                hold_expect = 0;
                rxf_high_run = 0;
            end

            // Decide the flags for the next cycle
            if (took) begin
                void'(tx_queue.pop_front());
                bytes_taken = bytes_taken + 1;
                mark_sent();
            end
            if (stall_left > 0)
                stall_left = stall_left - 1;
            else if (stall_rate > 0 && next_random(1000) < stall_rate)
                stall_left = 1 + next_random(stall_max);
            if (gap_left > 0)
                gap_left = gap_left - 1;
            else if (gap_rate > 0 && next_random(1000) < gap_rate)
                gap_left = 1 + next_random(gap_max);
            stalled = (stall_left > 0);

            // Change the outputs tCO after the edge, and skip the wait when nothing changes
            next_txe  = (stalled || cycles < startup_cycles) ? 1'b1 : 1'b0;
            next_rxf  = (tx_queue.size() == 0 || gap_left > 0 || cycles < startup_cycles) ? 1'b1 : 1'b0;
            next_byte = tx_queue.size() != 0 ? tx_queue[0] : 8'h00;
            if (next_txe !== usb_txe_n || next_rxf !== usb_rxf_n || next_byte !== host_byte) begin
                #(clock_to_out);
                usb_txe_n = next_txe;
                usb_rxf_n = next_rxf;
                host_byte = next_byte;
            end
        end
    end

    // Queue one register access
    task automatic queue_access(input integer kind, input reg [15:0] address, input reg [31:0] data,
                                input reg [31:0] mask, input integer status);
        tx_queue.push_back(kind == KIND_WRITE ? 8'h57 : 8'h52);
        tx_queue.push_back(address[15:8]);
        tx_queue.push_back(address[7:0]);
        if (kind == KIND_WRITE) begin
            tx_queue.push_back(data[31:24]);
            tx_queue.push_back(data[23:16]);
            tx_queue.push_back(data[15:8]);
            tx_queue.push_back(data[7:0]);
        end
        expect_kind.push_back(kind);
        expect_data.push_back(kind == KIND_WRITE ? 32'h0 : data);
        expect_mask.push_back(mask);
        expect_status.push_back(status);
        expect_line.push_back(line_number);
        bytes_queued = bytes_queued + (kind == KIND_WRITE ? 7 : 3);
        expect_end.push_back(bytes_queued);
        expect_time.push_back(-1.0);
    endtask

    // Start an access's response time-out when the device has read its last byte
    task automatic mark_sent;
        integer index;
        for (index = 0; index < expect_end.size() && expect_end[index] <= bytes_taken; index = index + 1)
            if (expect_time[index] < 0.0)
                expect_time[index] = $realtime;
    endtask

    // Keep RXF# high for a number of clocks once every queued byte is taken
    // Bytes queued after the return are offered at the clock that follows
    // the last of these clocks, which the bus loop then checks.
    task automatic hold_bus(input integer clocks);
        forever begin
            @(posedge usb_clkout);
            #(clock_to_out + 0.5);
            if (tx_queue.size() == 0 && usb_rxf_n === 1'b1)
                break;
        end
        $display("%s: %0.1f ns: holding RXF# high for %0d clocks", PREFIX, $realtime, clocks);
        repeat (clocks - 1)
            @(posedge usb_clkout);
        #(0.5);
        hold_expect = clocks;
    endtask

    // Send the first bytes of the access just queued, and the rest after a hold
    // Keep the held-back bytes in a module queue, because Icarus crashes on a
    // queue declared inside an automatic task
    reg [7:0] split_rest [$];

    task automatic send_split(input integer length);
        if (split_after <= 0)
            return;
        while (split_rest.size() < length - split_after)
            split_rest.push_front(tx_queue.pop_back());
        split_after = 0;
        hold_bus(split_gap);
        while (split_rest.size() != 0)
            tx_queue.push_back(split_rest.pop_front());
    endtask

    task automatic wait_responses;
        while (expect_kind.size() != 0)
            @(responses_received or timeouts);
    endtask

    // Watch for accesses that never get an answer
    initial begin
        forever begin
            #(1000.0);
            if (expect_time.size() != 0 && expect_time[0] >= 0.0 && $realtime - expect_time[0] > response_timeout) begin
                error($sformatf("script line %0d: no response within %0.0f ns", expect_line[0], response_timeout));
                timeouts = timeouts + 1;
                void'(expect_kind.pop_front());
                void'(expect_data.pop_front());
                void'(expect_mask.pop_front());
                void'(expect_status.pop_front());
                void'(expect_line.pop_front());
                void'(expect_time.pop_front());
                void'(expect_end.pop_front());
            end
        end
    end

    // Run the script
    initial begin : script
        integer    fd, count, status;
        integer    index;
        string     text, word, arg1, arg2, arg3, arg4;
        reg [31:0] value1, value2, value3;
        real       deadline;

        errors             = 0;
        records_received   = 0;
        traces_received    = 0;
        responses_received = 0;
        timeouts           = 0;
        bytes_queued       = 0;
        bytes_taken        = 0;
        write_while_full   = 0;
        partial_packets    = 0;
        packet_length      = 0;
        packet_count       = 0;
        record_data        = 64'h0;
        script_done        = 1'b0;
        usb_reset_n        = 1'b1;
        usb_rxf_n          = 1'b1;
        usb_txe_n          = 1'b1;
        host_byte          = 8'h00;
        stall_left         = 0;
        gap_left           = 0;
        line_number        = 0;
        split_after        = 0;
        split_gap          = 0;
        rxf_high_run       = 0;
        hold_expect        = 0;
        last_status        = 8'h0;
        last_data          = 32'h0;
        if (!$value$plusargs({PREFIX, "_tco=%f"}, clock_to_out)) clock_to_out = 7.15;
        if (!$value$plusargs({PREFIX, "_toe=%f"}, oe_to_data)) oe_to_data = 7.15;
        if (!$value$plusargs({PREFIX, "_response_timeout=%f"}, response_timeout)) response_timeout = 200000.0;
        if (!$value$plusargs({PREFIX, "_stall=%d"}, stall_rate)) stall_rate = 0;
        if (!$value$plusargs({PREFIX, "_stall_max=%d"}, stall_max)) stall_max = 64;
        if (!$value$plusargs({PREFIX, "_gap=%d"}, gap_rate)) gap_rate = 0;
        if (!$value$plusargs({PREFIX, "_gap_max=%d"}, gap_max)) gap_max = 16;
        if (!$value$plusargs({PREFIX, "_seed=%d"}, random_state)) random_state = 1;
        if (!$value$plusargs({PREFIX, "_report_limit=%d"}, report_limit)) report_limit = 20;
        if (!$value$plusargs({PREFIX, "_startup=%d"}, startup_cycles)) startup_cycles = 8;

        records_fd = 0;
        trace_fd = 0;
        if ($value$plusargs({PREFIX, "_records=%s"}, records_path)) begin
            records_fd = $fopen(records_path, "w");
            records_time_fd = $fopen({records_path, ".time"}, "w");
        end
        if ($value$plusargs({PREFIX, "_trace=%s"}, trace_path))
            trace_fd = $fopen(trace_path, "w");
        log_fd = 0;
        if ($value$plusargs({PREFIX, "_log=%s"}, log_path))
            log_fd = $fopen(log_path, "w");

        if (!$value$plusargs({PREFIX, "_script=%s"}, script_path)) begin
            $display("%s: no script, the host only collects packets", PREFIX);
            script_done = 1'b1;
        end else begin
            fd = $fopen(script_path, "r");
            if (fd == 0) begin
                error({"cannot open script ", script_path});
                script_done = 1'b1;
            end else begin
                $display("%s: running %s", PREFIX, script_path);
                while ($fgets(text, fd) != 0) begin
                    line_number = line_number + 1;
                    count = split(text);
                    word = "#";
                    if (count > 0)
                        word = words[0];
                    if (word.substr(0, 0) == "#")
                        continue;
                    arg1 = words[1];
                    arg2 = words[2];
                    arg3 = words[3];
                    arg4 = words[4];

                    if (word == "w" && count == 3) begin
                        queue_access(KIND_WRITE, number(arg1), number(arg2), 32'h0, 0);
                        send_split(7);
                    end else if (word == "w" && count == 4) begin
                        // Take an expected status, 3 for a write to a locked setting
                        status = (arg3 == "*") ? -1 : number(arg3);
                        queue_access(KIND_WRITE, number(arg1), number(arg2), 32'h0, status);
                        send_split(7);
                    end else if (word == "r" && (count == 4 || count == 5)) begin
                        status = 0;
                        if (count == 5)
                            status = (arg4 == "*") ? -1 : number(arg4);
                        queue_access(KIND_READ, number(arg1), number(arg2), number(arg3), status);
                        send_split(3);
                    end else if (word == "send" && count >= 2) begin
                        // Queue raw bytes that expect no response
                        for (index = 1; index < count; index = index + 1)
                            tx_queue.push_back(number(words[index]));
                        bytes_queued = bytes_queued + count - 1;
                    end else if (word == "hold" && count == 2) begin
                        hold_bus(number(arg1));
                    end else if (word == "split" && count == 3) begin
                        split_after = number(arg1);
                        split_gap   = number(arg2);
                    end else if (word == "wait" && count == 2) begin
                        #(number(arg1));
                    end else if (word == "at" && count == 2) begin
                        if (number(arg1) > $realtime)
                            #(number(arg1) - $realtime);
                    end else if (word == "wait_records" && count == 2) begin
                        while (records_received < number(arg1))
                            @(records_received);
                    end else if (word == "sync" && count == 1) begin
                        wait_responses();
                    end else if (word == "poll" && count == 5) begin
                        // Read until the masked value matches or the time is up
                        value1 = number(arg1);
                        value2 = number(arg2);
                        value3 = number(arg3);
                        deadline = $realtime + number(arg4);
                        forever begin
                            wait_responses();
                            queue_access(KIND_READ, value1, value2, 32'h0, -1);
                            wait_responses();
                            if (last_status == 0 && (last_data & value3) == (value2 & value3))
                                break;
                            #(1000.0);
                            if ($realtime > deadline) begin
                                error($sformatf("script line %0d: %04h never read %08h under mask %08h, last %08h status %0d",
                                                line_number, value1, value2, value3, last_data, last_status));
                                break;
                            end
                        end
                    end else if (word == "usb_reset" && count == 2) begin
                        wait_responses();
                        usb_reset_n = 1'b0;
                        #(number(arg1));
                        if (packet_length != 0)
                            partial_packets = partial_packets + 1;
                        packet_length = 0;
                        usb_reset_n = 1'b1;
                    end else if (word == "usb_reset_in" && count == 4) begin
                        // Reset when a packet with this header has this many bytes
                        wait_responses();
                        value1 = number(arg1);
                        value2 = number(arg2);
                        forever begin
                            @(posedge usb_clkout);
                            #(0.5);
                            if (packet_length == value2 && packet[0] == value1[7:0])
                                break;
                        end
                        $display("%s: %0.1f ns: USB reset after %0d bytes of a packet %02h",
                                 PREFIX, $realtime, packet_length, value1[7:0]);
                        usb_reset_n = 1'b0;
                        #(number(arg3));
                        if (packet_length != 0)
                            partial_packets = partial_packets + 1;
                        packet_length = 0;
                        usb_reset_n = 1'b1;
                    end else if (word == "say") begin
                        $display("%s: %0.1f ns: %s", PREFIX, $realtime, text.substr(4, text.len() - 2));
                    end else begin
                        error($sformatf("script line %0d: cannot parse '%s'", line_number, text));
                    end
                end
                $fclose(fd);
                wait_responses();
                if (log_fd != 0)
                    $fflush(log_fd);
                $display("%s: script finished at %0.1f ns, %0d responses, %0d records, %0d errors",
                         PREFIX, $realtime, responses_received, records_received, errors);
                script_done = 1'b1;
            end
        end
    end

    // Summary
    task report;
        $display("%s: %0d responses, %0d records, %0d trace entries, %0d errors, %0d writes while full, %0d packets cut by a reset",
                 PREFIX, responses_received, records_received, traces_received, errors, write_while_full, partial_packets);
        if (packet_length != 0)
            $display("%s: %0d bytes of an unfinished packet", PREFIX, packet_length);
    endtask

endmodule
