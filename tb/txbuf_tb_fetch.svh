// Frame fetch order after a common resume

  int fetch_watch[logic [63:0]];
  int fetch_log[$];

  // log the class of each watched frame read as the host takes it
  always @(posedge core_clk) begin : fetch_order_monitor
    if (host_rd_valid === 1'b1 && host_rd_ready === 1'b1 && fetch_watch.exists(host_rd_addr)) begin
      fetch_log.push_back(fetch_watch[host_rd_addr]);
      fetch_watch.delete(host_rd_addr);
    end
  end

  // Start a frame on class last alone, then hold one frame of each class in waiting by a pause,
  // with its descriptor in the slots, and resume them together. Their frame reads must follow
  // rotating priority from the class after last.
  task automatic fetch_round(input int last, input logic [7:0] waiting);
    int frame;
    int expect_class;
    int index;
    string order;
    bench::note($sformatf("fetch order: class %0d started last, classes %b resumed together", last, waiting));
    post_frame(last, 128, 0);
    commit(last);
    drain();
    pause_classes(waiting, 65535);
    wait_core(20);
    fetch_log.delete();
    for (int c = 0; c < CLASSES; c++) begin
      if (waiting[c]) begin
        frame = frame_table.size();
        post_frame(c, bench::random_range(64, 256), 0);
        fetch_watch[frame_table[frame].address] = c;
        commit(c);
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      if (waiting[c]) begin
        wait_class_descriptor_reads(c);
      end
    end
    wait_core(100);
    if (fetch_log.size() != 0) begin
      bench::fail($sformatf("fetch order: class %0d read its frame while paused", fetch_log[0]));
    end
    pause_handshake(waiting, 128'd0, 0);
    drain();

    // compare with the rotation from the class after last
    order = "";
    index = 0;
    for (int step = 1; step <= CLASSES; step++) begin
      expect_class = (last + step) % CLASSES;
      if (!waiting[expect_class]) begin
        continue;
      end
      if (index >= fetch_log.size()) begin
        bench::fail($sformatf("fetch order: no frame read of class %0d", expect_class));
      end else if (fetch_log[index] != expect_class) begin
        foreach (fetch_log[i]) begin
          order = {order, $sformatf(" %0d", fetch_log[i])};
        end
        bench::fail($sformatf("fetch order: classes read their frames in the order%s, expected class %0d in place %0d",
                              order, expect_class, index));
      end
      index++;
    end
  endtask

  task automatic fetch_order();
    axi_write(REG_CONTROL, 32'd0);
    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, 0);
    end
    fetch_round(4, 8'b0110_0101);
    fetch_round(6, 8'b1000_1011);
    bench::note("fetch order: frame reads followed rotating priority");
  endtask
