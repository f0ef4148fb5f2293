// Pair starts in the core

    // Log every pair start with its attributes
    always @(posedge dut.clk_core)
        if (dut.u_core.u_input.pair_start === 1'b1)
            $display("tb: %0.1f ns pair start sequence %0d empty %0d lost %0d", $realtime,
                     dut.u_core.u_input.pair_sequence, dut.u_core.u_input.pair_empty,
                     dut.u_core.u_input.pair_stereo_lost);
