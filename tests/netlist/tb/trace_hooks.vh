// Trace ring hooks, not available on the netlist

    // Fail a case that places the ring pointers or stalls the ring writes
    // These hooks force RTL nets that the flat netlist does not have. No count of
    // raised events is reported, so a trace accounting check fails too.
    initial begin
        #(1.0);
        if ($test$plusargs("trace_ring_start") || $test$plusargs("trace_stall_at")) begin
            $display("tb: ERROR trace ring hooks are not available on the netlist");
            edge_failures = edge_failures + 1;
        end
    end
