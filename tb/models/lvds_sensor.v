// LVDS sensor model

`timescale 1ns/1ps

module lvds_sensor #(
    parameter PREFIX      = "sen_l",
    parameter WIDTH       = 640,
    parameter HEIGHT      = 160,
    parameter LINE_TOTAL  = 760,
    parameter FRAME_LINES = 200,
    parameter MAX_PIXELS  = 1920 * 1080
) (
    input  wire       fsync,
    input  wire       reset_n,
    output wire       clk_p,
    output wire       clk_n,
    output wire [3:0] data_p,
    output wire [3:0] data_n,
    output reg        sof_strobe,
    output integer    frames_started,
    output integer    fsync_ignored
);

    localparam real CLOCK_PERIOD_NS = 1000.0 / 111.375;
    localparam real BIT_NS          = CLOCK_PERIOD_NS / 2.0;

    localparam [11:0] CODE_SOF = 12'h800;
    localparam [11:0] CODE_SOL = 12'h900;
    localparam [11:0] CODE_EOL = 12'hA00;
    localparam [11:0] CODE_EOF = 12'hB00;

    localparam STATE_IDLE    = 0;
    localparam STATE_LATENCY = 1;
    localparam STATE_ACTIVE  = 2;
    localparam STATE_BLANK   = 3;

    reg       clock_level;
    reg [3:0] lane_level;

    assign clk_p  = clock_level;
    assign clk_n  = ~clock_level;
    assign data_p = lane_level;
    assign data_n = ~lane_level;

    // Settings
    integer width, height, line_total, frame_lines, words_per_line;
    real    ppm_start, ppm_drift, ppm_limit, ppm_now;
    real    start_phase, latency_lines, sof_delay_lines;
    real    stop_at, stop_for;
    integer stop_frame, stop_line, stop_word;
    integer restart_resume, free_run, pattern;
    integer latency_words;
    real    lane_skew [0:3];
    real    jitter;
    integer lane_whole_bits [0:3];
    real    lane_fraction [0:3];
    string  pgm_path;

    // Frames with their own start-of-frame delay
    integer delay_count;
    integer delay_frame [0:15];
    real    delay_lines [0:15];

    // Bit errors as frame, line, word, lane, bit
    integer error_count;
    integer error_frame [0:3];
    integer error_line  [0:3];
    integer error_word  [0:3];
    integer error_lane  [0:3];
    integer error_bit   [0:3];

    // Replaced words as frame, line, word, lane (4 for every lane), value
    integer    replace_count;
    integer    replace_frame [0:7];
    integer    replace_line  [0:7];
    integer    replace_word  [0:7];
    integer    replace_lane  [0:7];
    reg [11:0] replace_value [0:7];

    reg [11:0] image [0:MAX_PIXELS-1];
    integer    image_loaded;

    // Frame state
    integer state, line, word, frame_index, countdown;
    reg     fsync_pending;
    reg [11:0] lane_word [0:3];
    reg [3:0]  lane_history [0:3];

    function string arg_name(input string suffix);
        arg_name = {PREFIX, "_", suffix};
    endfunction

    function real real_arg(input string suffix, input real fallback);
        real value;
        if ($value$plusargs({arg_name(suffix), "=%f"}, value))
            real_arg = value;
        else
            real_arg = fallback;
    endfunction

    function integer int_arg(input string suffix, input integer fallback);
        integer value;
        if ($value$plusargs({arg_name(suffix), "=%d"}, value))
            int_arg = value;
        else if ($value$plusargs({suffix, "=%d"}, value))
            int_arg = value;
        else
            int_arg = fallback;
    endfunction

    function real drift_ppm(input real now_ns);
        real value;
        value = ppm_start + ppm_drift * now_ns * 1.0e-6;
        if (value > ppm_limit)
            value = ppm_limit;
        if (value < -ppm_limit)
            value = -ppm_limit;
        drift_ppm = value;
    endfunction

    function [11:0] clip_pixel(input integer value);
        if (value < 1)
            clip_pixel = 12'd1;
        else if (value > 4094)
            clip_pixel = 12'd4094;
        else
            clip_pixel = value[11:0];
    endfunction

    function [11:0] pixel_at(input integer x, input integer y);
        if (image_loaded != 0)
            pixel_at = image[y * width + x];
        else
            pixel_at = clip_pixel(1 + ((x * 7 + y * 131 + frame_index * 977 + pattern * 53) % 4093));
    endfunction

    // Read the next header token of a PGM file
    function integer pgm_token(input integer fd);
        integer c, value;
        value = 0;
        c = $fgetc(fd);
        while (c == " " || c == "\t" || c == "\n" || c == "\r" || c == "#") begin
            if (c == "#")
                while (c != "\n" && c != -1)
                    c = $fgetc(fd);
            c = $fgetc(fd);
        end
        while (c >= "0" && c <= "9") begin
            value = value * 10 + (c - "0");
            c = $fgetc(fd);
        end
        pgm_token = value;
    endfunction

    task automatic load_pgm(input string path);
        integer fd, c0, c1, file_width, file_height, maxval, index, high, low, clipped;
        fd = $fopen(path, "rb");
        if (fd == 0) begin
            $display("%s: FATAL cannot open %s", PREFIX, path);
            $fatal(1);
        end
        c0 = $fgetc(fd);
        c1 = $fgetc(fd);
        if (c0 != "P" || c1 != "5") begin
            $display("%s: FATAL %s is not a binary PGM", PREFIX, path);
            $fatal(1);
        end
        file_width  = pgm_token(fd);
        file_height = pgm_token(fd);
        maxval      = pgm_token(fd);
        if (file_width != width || file_height != height) begin
            $display("%s: FATAL %s is %0dx%0d, the sensor is set to %0dx%0d",
                     PREFIX, path, file_width, file_height, width, height);
            $fatal(1);
        end
        clipped = 0;
        for (index = 0; index < width * height; index = index + 1) begin
            high = (maxval > 255) ? $fgetc(fd) : 0;
            low  = $fgetc(fd);
            if (low == -1 || high == -1) begin
                $display("%s: FATAL %s ends after %0d pixels", PREFIX, path, index);
                $fatal(1);
            end
            if (high * 256 + low < 1 || high * 256 + low > 4094)
                clipped = clipped + 1;
            image[index] = clip_pixel(high * 256 + low);
        end
        $fclose(fd);
        image_loaded = 1;
        $display("%s: loaded %s (%0dx%0d, maxval %0d, %0d pixels clipped)",
                 PREFIX, path, width, height, maxval, clipped);
    endtask

    task automatic read_settings;
        integer lane, count, index, start;
        string  text;
        width          = int_arg("width", WIDTH);
        height         = int_arg("height", HEIGHT);
        line_total     = int_arg("line_total", LINE_TOTAL);
        frame_lines    = int_arg("frame_lines", FRAME_LINES);
        words_per_line = line_total / 4;
        if (width % 8 != 0 || height % 4 != 0 || line_total % 4 != 0 ||
            words_per_line < width / 4 + 8 || frame_lines <= height || width * height > MAX_PIXELS) begin
            $display("%s: FATAL bad geometry %0dx%0d, line %0d, frame %0d lines",
                     PREFIX, width, height, line_total, frame_lines);
            $fatal(1);
        end

        ppm_start       = real_arg("ppm", 0.0);
        ppm_drift       = real_arg("drift", 0.0);
        ppm_limit       = real_arg("ppm_limit", 200.0);
        start_phase     = real_arg("phase", 0.0);
        latency_lines   = real_arg("latency", 2.5);
        sof_delay_lines = real_arg("sof_delay", 0.0);
        stop_at         = real_arg("stop_at", -1.0);
        stop_for        = real_arg("stop_for", 0.0);
        stop_frame      = int_arg("stop_frame", -1);
        stop_line       = int_arg("stop_line", 0);
        stop_word       = int_arg("stop_word", 0);
        restart_resume  = int_arg("resume", 0);
        free_run        = int_arg("free_run", 0);
        pattern         = int_arg("pattern", 0);
        if (latency_lines < 2.0 || latency_lines > 3.0)
            $display("%s: WARNING fsync latency %f lines is outside 2 to 3", PREFIX, latency_lines);
        latency_words = $rtoi((latency_lines + sof_delay_lines) * words_per_line + 0.5);

        // Frames with their own start-of-frame delay, as frame:lines pairs
        delay_count = 0;
        if ($value$plusargs({arg_name("sof_delay_list"), "=%s"}, text)) begin
            index = 0;
            while (index < text.len() && delay_count < 16) begin
                start = index;
                while (index < text.len() && text[index] != ",")
                    index = index + 1;
                count = $sscanf(text.substr(start, index - 1), "%d:%f", delay_frame[delay_count], delay_lines[delay_count]);
                if (count != 2) begin
                    $display("%s: FATAL cannot read start-of-frame delay '%s'", PREFIX, text);
                    $fatal(1);
                end
                delay_count = delay_count + 1;
                index = index + 1;
            end
        end

        // Split lane skew into whole bits and a fraction of a bit
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_skew[lane] = real_arg($sformatf("skew%0d", lane), 0.0) / 1000.0;
            if (lane_skew[lane] < 0.0)
                lane_skew[lane] = 0.0;
            lane_whole_bits[lane] = $rtoi(lane_skew[lane] / BIT_NS);
            if (lane_whole_bits[lane] > 3)
                lane_whole_bits[lane] = 3;
            lane_fraction[lane] = lane_skew[lane] - lane_whole_bits[lane] * BIT_NS;
            if (lane_fraction[lane] > 0.95 * BIT_NS)
                lane_fraction[lane] = 0.95 * BIT_NS;
        end

        // Peak random displacement of every lane edge, which closes the eye
        jitter = real_arg("jitter", 0.0) / 1000.0;
        if (jitter < 0.0)
            jitter = 0.0;
        if (jitter > 0.4 * BIT_NS)
            jitter = 0.4 * BIT_NS;

        error_count = 0;
        for (lane = 0; lane < 4; lane = lane + 1)
            if ($value$plusargs({arg_name($sformatf("biterr%0d", lane)), "=%s"}, text)) begin
                count = $sscanf(text, "%d,%d,%d,%d,%d", error_frame[error_count], error_line[error_count],
                                error_word[error_count], error_lane[error_count], error_bit[error_count]);
                if (count != 5) begin
                    $display("%s: FATAL bit error '%s' needs frame,line,word,lane,bit", PREFIX, text);
                    $fatal(1);
                end
                error_count = error_count + 1;
            end

        replace_count = 0;
        for (index = 0; index < 8; index = index + 1)
            if ($value$plusargs({arg_name($sformatf("replace%0d", index)), "=%s"}, text)) begin
                count = $sscanf(text, "%d,%d,%d,%d,%h", replace_frame[replace_count], replace_line[replace_count],
                                replace_word[replace_count], replace_lane[replace_count], replace_value[replace_count]);
                if (count != 5 || replace_lane[replace_count] < 0 || replace_lane[replace_count] > 4) begin
                    $display("%s: FATAL replaced word '%s' needs frame,line,word,lane,value", PREFIX, text);
                    $fatal(1);
                end
                replace_count = replace_count + 1;
            end

        image_loaded = 0;
        if ($value$plusargs({arg_name("pgm"), "=%s"}, pgm_path))
            load_pgm(pgm_path);

        $display("%s: %0dx%0d line %0d frame %0d, %f ppm drifting %f ppm/ms, latency %0d words, skew %0.3f %0.3f %0.3f %0.3f ns",
                 PREFIX, width, height, line_total, frame_lines, ppm_start, ppm_drift, latency_words,
                 lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]);
    endtask

    // Catch fsync edges of any width
    always @(posedge fsync)
        fsync_pending = 1'b1;

    function [11:0] word_content(input integer lane);
        integer pixel_word;
        pixel_word = word - 4;
        if (state != STATE_ACTIVE)
            word_content = 12'h000;
        else if (word == 0 || word == width / 4 + 4)
            word_content = 12'hFFF;
        else if (word == 1 || word == 2 || word == width / 4 + 5 || word == width / 4 + 6)
            word_content = 12'h000;
        else if (word == 3)
            word_content = (line == 0) ? CODE_SOF : CODE_SOL;
        else if (word == width / 4 + 7)
            word_content = (line == height - 1) ? CODE_EOF : CODE_EOL;
        else if (word > 3 && word < width / 4 + 4)
            word_content = pixel_at(4 * pixel_word + lane, line);
        else
            word_content = 12'h000;
    endfunction

    // Advance the frame state by one word
    task automatic next_word;
        integer lane, index;
        if (reset_n === 1'b0) begin
            state         = STATE_IDLE;
            fsync_pending = 1'b0;
        end

        case (state)
            STATE_IDLE:
                if (fsync_pending || free_run != 0) begin
                    fsync_pending = 1'b0;
                    state         = STATE_LATENCY;
                    countdown     = latency_words;
                    for (index = 0; index < delay_count; index = index + 1)
                        if (delay_frame[index] == frames_started)
                            countdown = $rtoi((latency_lines + delay_lines[index]) * words_per_line + 0.5);
                end
            STATE_LATENCY: begin
                if (fsync_pending) begin
                    fsync_pending = 1'b0;
                    fsync_ignored = fsync_ignored + 1;
                end
                countdown = countdown - 1;
                if (countdown <= 0) begin
                    state = STATE_ACTIVE;
                    line  = 0;
                    word  = 0;
                    frame_index    = frames_started;
                    frames_started = frames_started + 1;
                end
            end
            STATE_ACTIVE: begin
                if (fsync_pending) begin
                    fsync_pending = 1'b0;
                    fsync_ignored = fsync_ignored + 1;
                end
                word = word + 1;
                if (word == words_per_line) begin
                    word = 0;
                    line = line + 1;
                    if (line == height) begin
                        state     = free_run != 0 ? STATE_BLANK : STATE_IDLE;
                        countdown = (frame_lines - height) * words_per_line - latency_words;
                    end
                end
            end
            default: begin
                countdown = countdown - 1;
                if (countdown <= 0)
                    state = STATE_IDLE;
            end
        endcase

        for (lane = 0; lane < 4; lane = lane + 1)
            lane_word[lane] = word_content(lane);

        // Replace requested words
        if (state == STATE_ACTIVE)
            for (index = 0; index < replace_count; index = index + 1)
                if (replace_frame[index] == frame_index && replace_line[index] == line && replace_word[index] == word) begin
                    for (lane = 0; lane < 4; lane = lane + 1)
                        if (replace_lane[index] == 4 || replace_lane[index] == lane)
                            lane_word[lane] = replace_value[index];
                    $display("%s: word replaced at %0.1f ns, frame %0d line %0d word %0d lane %0d value %03h",
                             PREFIX, $realtime, frame_index, line, word, replace_lane[index], replace_value[index]);
                end

        // Flip requested bits
        if (state == STATE_ACTIVE)
            for (index = 0; index < error_count; index = index + 1)
                if (error_frame[index] == frame_index && error_line[index] == line && error_word[index] == word) begin
                    lane_word[error_lane[index]][error_bit[index]] = ~lane_word[error_lane[index]][error_bit[index]];
                    $display("%s: bit error at %0.1f ns, frame %0d line %0d word %0d lane %0d bit %0d",
                             PREFIX, $realtime, frame_index, line, word, error_lane[index], error_bit[index]);
                end

        sof_strobe = (state == STATE_ACTIVE && line == 0 && word == 0);

        // Stop the clock at a position in the frame
        if (state == STATE_ACTIVE && frame_index == stop_frame && line == stop_line && word == stop_word && stop_at < 0.0)
            stop_at = $realtime;
    endtask

    // Transmit
    initial begin : transmit
        integer slot, lane, order_index, pick, swap;
        integer event_lane [0:4];
        real    event_offset [0:4];
        real    event_time [0:4];
        real    slot_start, bit_ns, stop_end, offset_swap;
        reg     restarted;

        clock_level    = 1'b0;
        lane_level     = 4'b0000;
        sof_strobe     = 1'b0;
        frames_started = 0;
        fsync_ignored  = 0;
        fsync_pending  = 1'b0;
        state          = STATE_IDLE;
        line           = 0;
        word           = 0;
        frame_index    = 0;
        countdown      = 0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_history[lane] = 4'b0000;
            lane_word[lane]    = 12'h000;
        end
        read_settings();

        // Order the lane edges and the clock edge inside a bit slot
        for (lane = 0; lane < 4; lane = lane + 1) begin
            event_lane[lane]   = lane;
            event_offset[lane] = lane_fraction[lane];
        end
        event_lane[4]   = 4;
        event_offset[4] = BIT_NS / 2.0;
        for (order_index = 0; order_index < 5; order_index = order_index + 1)
            for (pick = order_index + 1; pick < 5; pick = pick + 1)
                if (event_offset[pick] < event_offset[order_index]) begin
                    swap = event_lane[pick];
                    event_lane[pick] = event_lane[order_index];
                    event_lane[order_index] = swap;
                    offset_swap = event_offset[pick];
                    event_offset[pick] = event_offset[order_index];
                    event_offset[order_index] = offset_swap;
                end

        slot_start = start_phase;
        slot       = 0;
        restarted  = 1'b0;
        forever begin
            // Stop the clock and hold every lane
            if (stop_at >= 0.0 && slot_start >= stop_at && !restarted) begin
                stop_end = stop_at + stop_for;
                $display("%s: clock stopped at %0.1f ns until %0.1f ns", PREFIX, $realtime, stop_end);
                #(stop_end - $realtime);
                $display("%s: clock restarted at %0.1f ns", PREFIX, $realtime);
                restarted  = 1'b1;
                slot_start = $realtime;
                slot       = 0;
                if (restart_resume == 0) begin
                    state         = STATE_IDLE;
                    fsync_pending = 1'b0;
                end
            end

            if (slot % 12 == 0)
                next_word();
            for (lane = 0; lane < 4; lane = lane + 1)
                lane_history[lane] = {lane_history[lane][2:0], lane_word[lane][11 - slot % 12]};

            ppm_now = drift_ppm(slot_start);
            bit_ns  = BIT_NS / (1.0 + ppm_now * 1.0e-6);
            // Displace the lane edges at random and keep the events in time order
            for (order_index = 0; order_index < 5; order_index = order_index + 1) begin
                event_time[order_index] = event_offset[order_index];
                if (jitter > 0.0 && event_lane[order_index] != 4)
                    event_time[order_index] = event_offset[order_index] +
                                              jitter * ($itor($urandom_range(2000)) - 1000.0) / 1000.0;
            end
            for (order_index = 1; order_index < 5; order_index = order_index + 1)
                for (pick = order_index; pick > 0 && event_time[pick] < event_time[pick - 1]; pick = pick - 1) begin
                    swap = event_lane[pick];
                    event_lane[pick] = event_lane[pick - 1];
                    event_lane[pick - 1] = swap;
                    offset_swap = event_time[pick];
                    event_time[pick] = event_time[pick - 1];
                    event_time[pick - 1] = offset_swap;
                    offset_swap = event_offset[pick];
                    event_offset[pick] = event_offset[pick - 1];
                    event_offset[pick - 1] = offset_swap;
                end

            // Wait only for edges that change a level
            for (order_index = 0; order_index < 5; order_index = order_index + 1) begin
                lane = event_lane[order_index];
                if (lane == 4 || lane_level[lane] != lane_history[lane][lane_whole_bits[lane]]) begin
                    if (slot_start + event_time[order_index] > $realtime)
                        #(slot_start + event_time[order_index] - $realtime);
                    if (lane == 4)
                        clock_level = (slot % 2 == 0);
                    else
                        lane_level[lane] = lane_history[lane][lane_whole_bits[lane]];
                end
            end
            slot_start = slot_start + bit_ns;
            slot       = slot + 1;
        end
    end

endmodule
