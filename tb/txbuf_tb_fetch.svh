// Frame fetch order and waits

  // A class that waits for its next frame read, with its descriptor in the slots, room under
  // its quota and in its records, and a free tag, sees at most this many frame reads of other
  // classes go out first. Descriptor reads go first and are not counted.
  localparam int FETCH_WAIT_READS = 34;

  // A class stays parked after its pause until its next read issues.
  localparam int FETCH_PARK_CYCLES = 4096;
  localparam int FETCH_RECORDS = 16;

  int fetch_waited[CLASSES];
  int fetch_most_waited = 0;
  int fetch_waits = 0;

  // Tell whether the block must be fetching the next read of a class: its oldest frame with a
  // read still to issue has its descriptor past CONS, no discard waits ahead of it, and the
  // class is neither paused nor parked and has room for the frame's pages and record.
  function automatic bit fetch_waiting(input int cls);
    int held_pages;
    int open_frames;
    int quota_sum;
    frame_t frame;
    if (!core_running || core_resetting || outstanding_tags > 62) begin
      return 0;
    end
    quota_sum = 0;
    for (int c = 0; c < CLASSES; c++) begin
      quota_sum += bench::effective_quota(c);
    end
    if (quota_sum > 256 || bench::paused_lately(cls, FETCH_PARK_CYCLES * core_period_ns)) begin
      return 0;
    end
    held_pages = 0;
    open_frames = 0;
    foreach (expected[cls][i]) begin
      frame = frame_table[expected[cls][i]];
      if (frame.discard) begin
        return 0;
      end
      if (frame.reads_seen != (1 << bench::reads_of(frame.length)) - 1) begin
        return model_cons[cls] > frame.ring_index && open_frames < FETCH_RECORDS - 2 &&
               held_pages + bench::pages_of(frame.length) <= bench::effective_quota(cls);
      end
      held_pages += bench::pages_of(frame.length);
      open_frames++;
    end
    return 0;
  endfunction

  function automatic void fetch_report();
    bench::note($sformatf("%s: %0d frame reads counted against waiting classes, at most %0d in one wait (limit %0d)",
                          test_name, fetch_waits, fetch_most_waited, FETCH_WAIT_READS));
  endfunction

  // count the frame reads of other classes during each wait
  always @(posedge core_clk) begin : fetch_wait_monitor
    int owner;
    int cls;
    if (!core_running) begin
      for (int c = 0; c < CLASSES; c++) begin
        fetch_waited[c] = 0;
      end
    end
    if (host_rd_valid === 1'b1 && host_rd_ready === 1'b1 && core_running && bench::ring_class_of(host_rd_addr) < 0 &&
        read_owner.exists(host_rd_addr)) begin
      owner = read_owner[host_rd_addr];
      cls = frame_table[owner].cls;
      fetch_waited[cls] = 0;
      for (int c = 0; c < CLASSES; c++) begin
        if (c == cls) begin
          continue;
        end
        if (!fetch_waiting(c)) begin
          fetch_waited[c] = 0;
          continue;
        end
        fetch_waited[c]++;
        fetch_waits++;
        if (fetch_waited[c] > fetch_most_waited) begin
          fetch_most_waited = fetch_waited[c];
        end
        if (fetch_waited[c] > FETCH_WAIT_READS) begin
          bench::fail($sformatf("class %0d waited through %0d frame reads of other classes, more than %0d",
                                c, fetch_waited[c], FETCH_WAIT_READS));
        end
      end
    end
  end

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
