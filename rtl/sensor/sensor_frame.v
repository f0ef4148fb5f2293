// Sensor frame accounting

module sensor_frame (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [10:0] cfg_width,
    input  wire [10:0] cfg_height,

    input  wire [25:0] capture_entry,
    input  wire        capture_valid,
    output wire        capture_pop,

    output reg  [13:0] push_data,
    output reg         push_en,
    input  wire        push_ready,
    input  wire [11:0] push_level,

    output reg         sof,
    output reg  [15:0] frame_count,
    output reg  [10:0] frame_lines,
    output reg  [10:0] frame_pixels,
    output reg  [15:0] geometry_errors,
    output reg  [15:0] alignment_losses
);

    localparam [1:0] KIND_PAIR    = 2'd0;
    localparam [1:0] KIND_CODE    = 2'd1;
    localparam [1:0] KIND_LOST    = 2'd2;

    localparam [1:0] CODE_SOF = 2'd0;
    localparam [1:0] CODE_SOL = 2'd1;
    localparam [1:0] CODE_EOL = 2'd2;

    localparam [1:0] ENTRY_PIXEL = 2'b00;
    localparam [1:0] ENTRY_LINE  = 2'b01;
    localparam [1:0] ENTRY_EOF   = 2'b10;
    localparam [1:0] ENTRY_ERROR = 2'b11;

    localparam [1:0] ERROR_ALIGNMENT = 2'd1;
    localparam [1:0] ERROR_OVERFLOW  = 2'd2;
    localparam [1:0] ERROR_OVERRUN   = 2'd3;

    reg        held_valid;
    reg [11:0] held_pixel;
    reg        frame_active;
    reg        in_line;
    reg [10:0] line;
    reg [10:0] pixel_count;
    reg [10:0] last_pixels;
    reg        frame_bad;
    reg        error_pending;
    reg [1:0]  error_code;
    reg        push_error;

    wire [1:0] kind = capture_entry[25:24];
    wire [1:0] code = capture_entry[1:0];

    wire capture_restart = capture_entry[0];

    // End the frame on a refused push
    // The port refuses while full or while it is closed by a reset. Only the
    // full case leaves an error entry, because a closed port discards the
    // frame on the far side anyway.
    wire push_failed  = push_en && !push_ready;
    wire port_full    = push_level != 12'd0;
    wire active       = frame_active && !(push_failed && !push_error);
    wire error_flight = push_en && push_error;
    wire can_start    = push_ready && !push_failed && !error_pending;

    assign capture_pop = capture_valid && !held_valid;

    wire [10:0] pixels_next = (pixel_count >= 11'd2045) ? 11'd2047 : pixel_count + 11'd2;
    wire [10:0] line_next   = (line == 11'd2047) ? line : line + 1'b1;
    wire        line_short  = in_line && pixel_count != cfg_width;
    wire [10:0] end_pixels  = in_line ? pixel_count : last_pixels;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            push_en          <= 1'b0;
            push_data        <= 14'd0;
            push_error       <= 1'b0;
            sof              <= 1'b0;
            held_valid       <= 1'b0;
            held_pixel       <= 12'd0;
            frame_active     <= 1'b0;
            in_line          <= 1'b0;
            line             <= 11'd0;
            pixel_count      <= 11'd0;
            last_pixels      <= 11'd0;
            frame_bad        <= 1'b0;
            error_pending    <= 1'b0;
            error_code       <= ERROR_ALIGNMENT;
            frame_count      <= 16'd0;
            frame_lines      <= 11'd0;
            frame_pixels     <= 11'd0;
            geometry_errors  <= 16'd0;
            alignment_losses <= 16'd0;
        end else begin
            push_en    <= 1'b0;
            push_error <= 1'b0;
            sof        <= 1'b0;

            // Handle a refused push
            if (push_failed) begin
                held_valid <= 1'b0;
                if (push_error) begin
                    error_pending <= port_full;
                end else begin
                    frame_active <= 1'b0;
                    in_line      <= 1'b0;
                    if (port_full) begin
                        error_pending <= 1'b1;
                        error_code    <= ERROR_OVERFLOW;
                    end
                end
            end

            if (held_valid) begin
                // Push the second pixel of a pair
                held_valid <= 1'b0;
                if (active) begin
                    push_en   <= 1'b1;
                    push_data <= {ENTRY_PIXEL, held_pixel};
                end
            end else if (capture_valid) begin
                case (kind)
                    KIND_PAIR:
                        if (active && in_line) begin
                            push_en     <= 1'b1;
                            push_data   <= {ENTRY_PIXEL, capture_entry[23:12]};
                            held_valid  <= 1'b1;
                            held_pixel  <= capture_entry[11:0];
                            pixel_count <= pixels_next;
                        end

                    KIND_CODE:
                        if (capture_entry[2]) begin
                            // Drop the frame on a corrupt code group
                            if (active) begin
                                frame_active  <= 1'b0;
                                in_line       <= 1'b0;
                                error_pending <= 1'b1;
                                error_code    <= ERROR_ALIGNMENT;
                            end
                        end else if (code == CODE_SOF) begin
                            // Start a frame only when no error entry waits
                            frame_active <= can_start;
                            in_line      <= can_start;
                            line         <= 11'd0;
                            pixel_count  <= 11'd0;
                            frame_bad    <= 1'b0;
                            if (can_start) begin
                                push_en   <= 1'b1;
                                push_data <= {ENTRY_LINE, 12'd0};
                                sof       <= 1'b1;
                            end
                        end else if (active) begin
                            if (in_line) begin
                                last_pixels <= pixel_count;
                                if (line_short)
                                    frame_bad <= 1'b1;
                            end

                            if (code == CODE_SOL) begin
                                line        <= line_next;
                                in_line     <= 1'b1;
                                pixel_count <= 11'd0;
                                push_en     <= 1'b1;
                                push_data   <= {ENTRY_LINE, 1'b0, line_next};
                            end else if (code == CODE_EOL) begin
                                in_line <= 1'b0;
                            end else begin
                                // Close the frame and check its geometry
                                in_line      <= 1'b0;
                                frame_active <= 1'b0;
                                push_en      <= 1'b1;
                                push_data    <= {ENTRY_EOF, 12'd0};
                                frame_lines  <= line + 1'b1;
                                frame_pixels <= end_pixels;
                                if (frame_count != 16'hFFFF)
                                    frame_count <= frame_count + 1'b1;
                                if ((frame_bad || line_short || line + 1'b1 != cfg_height) &&
                                    geometry_errors != 16'hFFFF)
                                    geometry_errors <= geometry_errors + 1'b1;
                            end
                        end

                    default: begin
                        // Drop the frame on a lost lane, a capture reset or a capture overrun
                        if (kind == KIND_LOST && !capture_restart && alignment_losses != 16'hFFFF)
                            alignment_losses <= alignment_losses + 1'b1;
                        if (active) begin
                            frame_active  <= 1'b0;
                            in_line       <= 1'b0;
                            error_pending <= 1'b1;
                            error_code    <= (kind == KIND_LOST) ? ERROR_ALIGNMENT : ERROR_OVERRUN;
                        end
                    end
                endcase
            end

            // Push the error entry when the slot is free
            if (error_pending && !error_flight && !push_failed &&
                !held_valid && !(capture_valid && (kind == KIND_PAIR || kind == KIND_CODE))) begin
                error_pending <= 1'b0;
                push_en       <= 1'b1;
                push_error    <= 1'b1;
                push_data     <= {ENTRY_ERROR, 10'd0, error_code};
            end
        end

endmodule
