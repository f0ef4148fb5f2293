// SDRAM-domain reset probe, not available on the netlist

    // Fail a case that arms the probe
    // The probe forces RTL nets that the flat netlist does not have.
    integer sdram_hit_refused;
    initial begin
        sdram_hit_refused = $test$plusargs("sdram_hit");
        if (sdram_hit_refused != 0)
            $display("tb: ERROR sdram reset probe is not available on the netlist");
    end

    task sdram_reset_report;
        if (sdram_hit_refused != 0)
            probe_failures = probe_failures + 1;
    endtask
