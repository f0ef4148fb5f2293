// Pair starts in the core, from the nets of the flat netlist

    // Log every pair start with its attributes
    // Synthesis keeps these nets under their RTL names, as escaped identifiers.
    always @(posedge dut.u_netlist.clk_core)
        if (dut.u_netlist.\u_core.u_input.pair_start  === 1'b1)
            $display("tb: %0.1f ns pair start sequence %0d empty %0d lost %0d", $realtime,
                     dut.u_netlist.\u_core.u_input.pair_sequence , dut.u_netlist.\u_core.u_input.pair_empty ,
                     dut.u_netlist.\u_core.u_input.pair_stereo_lost );
