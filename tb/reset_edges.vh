// Accesses at the end of a domain reset

    integer edge_offset;
    string  edge_domain;

    // A non-zero +edge_offset moves the access that many clocks later, onto
    // an open port, to see the check fail
    initial begin
        if (!$value$plusargs("edge_offset=%d", edge_offset))
            edge_offset = 0;
        if (!$value$plusargs("edge_domain=%s", edge_domain))
            edge_domain = "";
        else
            $display("tb: every %s reset after start-up is followed by forced port accesses", edge_domain);
    end

    // Force one port access into the first clock after each release of RST.
    // A module input is released just before that edge, because Verilator
    // keeps the forced value until the driver is evaluated again at the edge
    // and would otherwise repeat the access in the next clock. A flop output
    // (AFTER set) returns to its own value at once on release, so it is
    // released just after the edge. The check below confirms that the access
    // landed in that clock.
    // TAKEN is the port's own accept term (push, pop or served request),
    // which must stay low because the port opens only after the handshake.
`define EDGE_ACCESS(LABEL, DOMAIN, CLK, RST, PORT, TAKEN, AFTER) \
    initial begin : edge_``LABEL \
        real    previous_edge, last_edge, period; \
        integer releases, edges, released_at, clock; \
        reg     landed, taken, again; \
        releases = 0; \
        edges = 0; \
        #(0.1); \
        if (edge_domain == DOMAIN) begin \
            $display("tb: edge port %s %s armed", DOMAIN, `"LABEL`"); \
            fork \
                forever begin \
                    @(posedge CLK); \
                    previous_edge = last_edge; \
                    last_edge = $realtime; \
                    edges = edges + 1; \
                end \
                forever begin \
                    @(posedge RST); \
                    releases = releases + 1; \
                    if (releases > 1) begin \
                        released_at = edges; \
                        if (edge_offset > 0) begin \
                            repeat (edge_offset) @(posedge CLK); \
                            #(0.001); \
                        end \
                        period = last_edge - previous_edge; \
                        force PORT = 1'b1; \
                        #(last_edge + period - 0.002 - $realtime); \
                        if (!AFTER) \
                            release PORT; \
                        @(posedge CLK); \
                        landed = PORT; \
                        taken = TAKEN; \
                        #(0.001); \
                        if (AFTER) \
                            release PORT; \
                        clock = (RST === 1'b1) ? edges - released_at : 0; \
                        @(posedge CLK); \
                        again = PORT; \
                        if (landed !== 1'b1 || clock != 1 || taken !== 1'b0) begin \
                            edge_failures = edge_failures + 1; \
                            $display("tb: ERROR edge access %s %s at %0.1f ns: landed %b, clock %0d, taken %b", \
                                     DOMAIN, `"LABEL`", $realtime, landed, clock, taken); \
                        end else \
                            $display("tb: edge access %s %s landed in clock 1 after the reset ended, at %0.1f ns, not taken%s", \
                                     DOMAIN, `"LABEL`", last_edge, again === 1'b1 ? ", driven again by the design" : ""); \
                    end \
                end \
            join \
        end \
    end

    // Core domain
    `EDGE_ACCESS(replay_left_read, "core", dut.clk_core, dut.rst_core_n,
                 dut.u_bridge.replay_left.rd_en, dut.u_bridge.replay_left.rd_pop, 0)
    `EDGE_ACCESS(record_write, "core", dut.clk_core, dut.rst_core_n,
                 dut.u_record_fifo.wr_en, dut.u_record_fifo.wr_push, 0)
    `EDGE_ACCESS(core_target_request, "core", dut.clk_core, dut.rst_core_n,
                 dut.u_reg_bus.core_target.request_s,
                 dut.u_reg_bus.core_target.open && !dut.u_reg_bus.core_target.clear, 1)

    // SDRAM domain
    `EDGE_ACCESS(sensor_left_read, "sdram", dut.clk_sdram, dut.rst_sdram_n,
                 dut.u_sensor_left.sensor_fifo.rd_en, dut.u_sensor_left.sensor_fifo.rd_pop, 0)
    `EDGE_ACCESS(replay_right_write, "sdram", dut.clk_sdram, dut.rst_sdram_n,
                 dut.u_bridge.replay_right.wr_en, dut.u_bridge.replay_right.wr_push, 0)
    `EDGE_ACCESS(sdram_target_request, "sdram", dut.clk_sdram, dut.rst_sdram_n,
                 dut.u_reg_bus.sdram_target.request_s,
                 dut.u_reg_bus.sdram_target.open && !dut.u_reg_bus.sdram_target.clear, 1)

    // USB domain
    `EDGE_ACCESS(record_read, "usb", dut.clk_usb, dut.rst_usb_n,
                 dut.u_record_fifo.rd_en, dut.u_record_fifo.rd_pop, 0)
    `EDGE_ACCESS(trace_read, "usb", dut.clk_usb, dut.rst_usb_n,
                 dut.u_bridge.trace.usb_entries.rd_en, dut.u_bridge.trace.usb_entries.rd_pop, 0)

    // Sensor domains
    `EDGE_ACCESS(capture_left_read, "sensor_left", dut.clk_sen_l, dut.rst_sen_l_n,
                 dut.u_sensor_left.capture_fifo.rd_en, dut.u_sensor_left.capture_fifo.rd_pop, 0)
    `EDGE_ACCESS(sensor_left_write, "sensor_left", dut.clk_sen_l, dut.rst_sen_l_n,
                 dut.u_sensor_left.sensor_fifo.wr_en, dut.u_sensor_left.sensor_fifo.wr_push, 0)
    `EDGE_ACCESS(sensor_left_target_request, "sensor_left", dut.clk_sen_l, dut.rst_sen_l_n,
                 dut.u_reg_bus.sensor_left_target.request_s,
                 dut.u_reg_bus.sensor_left_target.open && !dut.u_reg_bus.sensor_left_target.clear, 1)
    `EDGE_ACCESS(capture_right_read, "sensor_right", dut.clk_sen_r, dut.rst_sen_r_n,
                 dut.u_sensor_right.capture_fifo.rd_en, dut.u_sensor_right.capture_fifo.rd_pop, 0)
    `EDGE_ACCESS(sensor_right_write, "sensor_right", dut.clk_sen_r, dut.rst_sen_r_n,
                 dut.u_sensor_right.sensor_fifo.wr_en, dut.u_sensor_right.sensor_fifo.wr_push, 0)
    `EDGE_ACCESS(sensor_right_target_request, "sensor_right", dut.clk_sen_r, dut.rst_sen_r_n,
                 dut.u_reg_bus.sensor_right_target.request_s,
                 dut.u_reg_bus.sensor_right_target.open && !dut.u_reg_bus.sensor_right_target.clear, 1)

    // Capture domains
    `EDGE_ACCESS(capture_left_write, "capture_left", dut.clk_cap_l, dut.rst_cap_l_n,
                 dut.u_sensor_left.capture_fifo.wr_en, dut.u_sensor_left.capture_fifo.wr_push, 0)
    `EDGE_ACCESS(capture_right_write, "capture_right", dut.clk_cap_r, dut.rst_cap_r_n,
                 dut.u_sensor_right.capture_fifo.wr_en, dut.u_sensor_right.capture_fifo.wr_push, 0)

    // Reset one capture domain alone
    // No register or pin does this, because the PLL lock and the loss hold
    // also reset the sensor domain. Both flops of the domain's reset
    // synchronizer are forced low instead, and the release then passes
    // through them as a real one does.
`define CAPTURE_RESET(SIDE, SYNC) \
    initial begin : capture_reset_``SIDE \
        real at_ns, for_ns; \
        if ($value$plusargs({`"cap_``SIDE`", "_reset_at=%f"}, at_ns)) begin \
            if (!$value$plusargs({`"cap_``SIDE`", "_reset_for=%f"}, for_ns)) \
                for_ns = 5000.0; \
            #(at_ns); \
            $display("tb: capture %s reset forced at %0.1f ns for %0.1f ns", `"SIDE`", $realtime, for_ns); \
            force SYNC.stage1 = 1'b0; \
            force SYNC.stage2 = 1'b0; \
            #(for_ns); \
            release SYNC.stage1; \
            release SYNC.stage2; \
        end \
    end

    `CAPTURE_RESET(l, dut.u_rst_cap_l)
    `CAPTURE_RESET(r, dut.u_rst_cap_r)
