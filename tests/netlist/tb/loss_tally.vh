// Item tallies, not available on the netlist

    // Report no tally, so that an account check fails on the netlist
    // The tallies read RTL instances that the flat netlist does not have.
    initial $display("tb: item tallies off on the netlist");
