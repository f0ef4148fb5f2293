// Access after reset probe

`timescale 1ns/1ps

module access_probe #(
    parameter DOMAIN = "core"
) (
    input wire clk,
    input wire rst_n,
    input wire access
);

    integer clocks, fewest;
    reg     waiting, access_before;

    initial begin
        waiting = 1'b0;
        access_before = 1'b0;
        fewest = -1;
    end

    // Count clocks from the end of each reset to the first access
    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            waiting = 1'b1;
            clocks = 0;
        end else if (waiting) begin
            if (access && !access_before) begin
                $display("tb: %s access %0d clocks after its reset ended", DOMAIN, clocks);
                if (fewest < 0 || clocks < fewest)
                    fewest = clocks;
                waiting = 1'b0;
            end
            clocks = clocks + 1;
        end
        access_before = access;
    end

endmodule
