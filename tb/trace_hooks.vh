// Trace ring hooks

    // Count every trace event raised, bridge and core
    integer trace_raised_bridge, trace_raised_core;

    initial begin
        trace_raised_bridge = 0;
        trace_raised_core = 0;
    end

    always @(posedge dut.clk_sdram)
        if (dut.rst_sdram_n === 1'b1)
            trace_raised_bridge = trace_raised_bridge + $countones(dut.u_bridge.bridge.event_new);

    always @(posedge dut.clk_core)
        if (dut.rst_core_n === 1'b1 && dut.core_trace_valid === 1'b1)
            trace_raised_core = trace_raised_core + 1;

    final
        $display("tb: trace events raised %0d bridge %0d core", trace_raised_bridge, trace_raised_core);

    // Move both ring pointers near the last block, so that the ring wraps early.
    // Filling the 34,816 blocks of the ring takes far longer than a short run,
    // so the pointers are placed after the SDRAM domain leaves reset and are
    // then left to the design. Both registers change only when a block is
    // accepted, so they keep the placed value after the release.
    initial begin : ring_start
        integer block;
        if ($value$plusargs("trace_ring_start=%d", block)) begin
            @(posedge dut.rst_sdram_n);
            #(100.0);
            $display("tb: trace ring pointers placed at block %0d at %0.1f ns", block, $realtime);
            force dut.u_bridge.trace.write_block = block[15:0];
            force dut.u_bridge.trace.read_block = block[15:0];
            #(100.0);
            release dut.u_bridge.trace.write_block;
            release dut.u_bridge.trace.read_block;
        end
    end

    // Hold back every ring write for a while, as a full ring does
    initial begin : ring_stall
        real at_ns, for_ns;
        if ($value$plusargs("trace_stall_at=%f", at_ns)) begin
            if (!$value$plusargs("trace_stall_for=%f", for_ns))
                for_ns = 1.0e6;
            #(at_ns);
            $display("tb: trace ring writes held from %0.1f ns for %0.1f ns", $realtime, for_ns);
            force dut.u_bridge.trace.sdram_wr_req = 1'b0;
            #(for_ns);
            release dut.u_bridge.trace.sdram_wr_req;
        end
    end
