// Resets in scan mode

  // With scan_mode high every synchronized reset follows its pin, so the logic behind a port
  // leaves reset as the pin rises, and the bench models it as running from then on.
  always @(posedge core_rst_n) begin
    if (scan_mode === 1'b1) begin
      core_running = 1;
    end
  end

  always @(posedge cfg_rst_n) begin
    if (scan_mode === 1'b1) begin
      cfg_running = 1;
    end
  end

  always @(posedge rx_rst_n) begin
    if (scan_mode === 1'b1) begin
      rx_running = 1;
    end
  end

  // Check each ready output at the first edge after its pin falls and after it rises. A
  // registered valid output clears one edge later.
  logic scan_core_pin = 1'b1;
  logic scan_cfg_pin = 1'b1;
  logic scan_rx_pin = 1'b1;
  int scan_core_edges = 0;
  int scan_cfg_edges = 0;
  int scan_rx_edges = 0;

  always @(posedge core_clk) begin : scan_core_window
    if (scan_mode === 1'b1) begin
      if (core_rst_n === 1'b0) begin
        if (host_cpl_ready !== 1'b0) begin
          bench::fail("scan mode: host_cpl_ready high at an edge with core_rst_n low");
        end
        if (scan_core_pin === 1'b0 && host_rd_valid !== 1'b0) begin
          bench::fail("scan mode: host_rd_valid high at the second edge with core_rst_n low");
        end
      end else if (scan_core_pin === 1'b0) begin
        if (host_cpl_ready !== 1'b1) begin
          bench::fail("scan mode: host_cpl_ready not high at the first edge after core_rst_n rose");
        end
        scan_core_edges++;
      end
    end
    scan_core_pin = core_rst_n;
  end

  always @(posedge cfg_clk) begin : scan_cfg_window
    if (scan_mode === 1'b1) begin
      if (cfg_rst_n === 1'b0) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
          bench::fail("scan mode: AXI ready high at an edge with cfg_rst_n low");
        end
        if (scan_cfg_pin === 1'b0 && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
          bench::fail("scan mode: AXI response valid at the second edge with cfg_rst_n low");
        end
      end else if (scan_cfg_pin === 1'b0) begin
        if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1) begin
          bench::fail($sformatf("scan mode: AXI ready not high at the first edge after cfg_rst_n rose (aw %b w %b ar %b)",
                                axi_awready, axi_wready, axi_arready));
        end
        scan_cfg_edges++;
      end
    end
    scan_cfg_pin = cfg_rst_n;
  end

  // pause_ack is a register that the receive reset clears, so it is low from the second edge
  always @(posedge rx_clk) begin : scan_rx_window
    if (scan_mode === 1'b1) begin
      if (rx_rst_n === 1'b0) begin
        if (scan_rx_pin === 1'b0 && pause_ack !== 1'b0) begin
          bench::fail("scan mode: pause_ack high at the second edge with rx_rst_n low");
        end
      end else if (scan_rx_pin === 1'b0) begin
        scan_rx_edges++;
      end
    end
    scan_rx_pin = rx_rst_n;
  end

  // Hold pause_req high across a receive reset. The request is captured at the first receive
  // edge after the pin rises, so pause_ack must be high at the second.
  task automatic scan_rx_reset();
    wait (pause_idle());
    pause_class_en = 8'h00;
    pause_quanta = '0;
    pause_req = 1'b1;
    wait_rx(4);
    if (pause_ack !== 1'b1) begin
      bench::fail("scan mode: pause_ack not high after a request with the receive logic running");
    end
    #(RX_PERIOD_NS * bench::random_range(20, 80) / 100.0);
    rx_running = 0;
    rx_rst_n = 1'b0;
    #0.05;
    if (pause_ack !== 1'b1) begin
      bench::fail("scan mode: pause_ack fell before a receive edge sampled rx_rst_n low");
    end
    @(posedge rx_clk);
    #0.05;
    if (pause_ack !== 1'b0) begin
      bench::fail("scan mode: pause_ack still high after the first receive edge with rx_rst_n low");
    end
    hold_rx_reset();
    @(posedge rx_clk);
    @(posedge rx_clk);
    if (pause_ack !== 1'b1) begin
      bench::fail("scan mode: pause_ack not high at the second receive edge after rx_rst_n rose");
    end
    #(RX_PERIOD_NS * bench::random_range(20, 80) / 100.0);
    pause_req = 1'b0;
    wait_rx(4);
    if (pause_ack !== 1'b0) begin
      bench::fail("scan mode: pause_ack did not fall after the request");
    end
  endtask

  // scan_mode high and scan_en low, as in the tester's capture cycles
  task automatic test_scan_resets();
    scan_mode = 1'b1;
    host_latency_min = 4;
    host_latency_max = 40;
    power_up();
    if (epoch_known) begin
      bench::fail("scan mode: host read before any class was enabled");
    end
    default_classes();
    axi_write(REG_CONTROL, 32'd0);
    for (int c = 0; c < 4; c++) begin
      enable_class(c, c == 1);
      for (int i = 0; i < 4; i++) begin
        post_frame(c, bench::random_range(64, 1200), bench::random_range(0, 2));
      end
      commit(c);
    end
    pause_classes(8'b0000_0100, 300);
    drain();
    check_counters("scan mode traffic");
    if (!epoch_known || epoch_expected !== 1'b1) begin
      bench::fail($sformatf("scan mode: first epoch after power-up is %b, not 1", epoch_expected));
    end

    bench::note("scan mode: each reset alone, then all together");
    for (int c = 0; c < 4; c++) begin
      disable_class(c, c == 1);
    end
    pulse_resets(1, 0, 0, 1);
    restart_after_core_reset();
    pulse_resets(0, 1, 0, 1);
    reprogram_all();
    pulse_resets(0, 0, 1, 1);
    scan_rx_reset();
    pulse_resets(1, 1, 1, 1);
    reprogram_all();
    restart_after_core_reset();

    bench::note("scan mode: traffic after the resets");
    for (int c = 0; c < 4; c++) begin
      enable_class(c, c == 1);
      for (int i = 0; i < 3; i++) begin
        post_frame(c, bench::random_range(64, 1200), bench::random_range(0, 2));
      end
      commit(c);
    end
    drain();
    check_counters("scan mode after the resets");
    if (scan_core_edges < 3 || scan_cfg_edges < 3 || scan_rx_edges < 4) begin
      bench::fail($sformatf("scan mode: reset releases seen: core %0d, cfg %0d, rx %0d", scan_core_edges,
                            scan_cfg_edges, scan_rx_edges));
    end
  endtask
