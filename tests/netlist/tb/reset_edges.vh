// Reset-edge accesses, not available on the netlist

    // Fail a case that asks for forced accesses or a capture reset
    // These hooks force RTL nets that the flat netlist does not have.
    initial begin
        #(1.0);
        if ($test$plusargs("edge_domain") || $test$plusargs("cap_l_reset_at") || $test$plusargs("cap_r_reset_at")) begin
            $display("tb: ERROR reset-edge hooks are not available on the netlist");
            edge_failures = edge_failures + 1;
        end
    end
