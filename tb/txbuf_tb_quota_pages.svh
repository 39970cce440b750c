// Pages held against QUOTA

  // A read is judged this many cycles after the host takes it, once every QUOTA write around it
  // has ended and been logged.
  localparam int QUOTA_CHECK_DELAY = 256;

  // A configuration reset restores QUOTA well within this many core cycles of its pin falling.
  localparam int QUOTA_RESET_CYCLES = 64;

  localparam longint QUOTA_FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int QUOTA_FILL_LATENCY = 2000;
  localparam int QUOTA_FILL_SETTLE = 300;

  // QUOTA values of each class, each with the cycles in which the block may use it
  int quota_values[CLASSES][$];
  longint quota_from[CLASSES][$];
  longint quota_until[CLASSES][$];

  typedef struct {
    int cls;
    int frame;
    int part;
    int pages;
    longint posted;
    longint accepted;
  } page_check_t;

  page_check_t page_checks[$];
  int page_reads_checked = 0;
  int page_reads_at_quota = 0;

  // log a QUOTA that the block may use from the start of its write, in place of the older ones
  // from the end of the write on
  function automatic void quota_written(input int cls, input int value, input longint from, input longint ended);
    if (quota_values[cls].size() == 0) begin
      quota_values[cls].push_back(32);
      quota_from[cls].push_back(0);
      quota_until[cls].push_back(QUOTA_FOREVER);
    end
    for (int i = 0; i < quota_until[cls].size(); i++) begin
      if (quota_until[cls][i] > ended) begin
        quota_until[cls][i] = ended;
      end
    end
    quota_values[cls].push_back(value > 128 ? 128 : value);
    quota_from[cls].push_back(from);
    quota_until[cls].push_back(QUOTA_FOREVER);
  endfunction

  // the largest QUOTA of a class that the block may have used between two cycles
  function automatic int quota_bound(input int cls, input longint first, input longint last);
    int bound;
    if (quota_values[cls].size() == 0) begin
      return 32;
    end
    bound = 0;
    for (int i = 0; i < quota_values[cls].size(); i++) begin
      if (quota_from[cls][i] <= last && quota_until[cls][i] >= first && quota_values[cls][i] > bound) begin
        bound = quota_values[cls][i];
      end
    end
    return bound;
  endfunction

  // pages of the reads in a mask of a frame's reads
  function automatic int read_pages(input int length, input int reads);
    int pages;
    int left;
    pages = 0;
    for (int r = 0; r < bench::reads_of(length); r++) begin
      left = bench::pages_of(length) - 2 * r;
      if (reads[r]) begin
        pages += (left > 2) ? 2 : left;
      end
    end
    return pages;
  endfunction

  function automatic void quota_pages_report();
    bench::note($sformatf("%s: %0d frame reads checked against the QUOTA that admitted their frames, %0d with the class at that QUOTA",
                          test_name, page_reads_checked, page_reads_at_quota));
  endfunction

  // restore every QUOTA with the configuration reset
  always @(negedge cfg_rst_n) begin
    for (int c = 0; c < CLASSES; c++) begin
      quota_written(c, 32, cycle, cycle + QUOTA_RESET_CYCLES);
    end
  end

  // Each page is allocated before the read that fills it is offered, and is held until egress
  // sends its frame, which cannot be granted before all its reads have ended. So when the host
  // takes a frame read, its class holds at least the pages of its own reads and of the reads of
  // its frames that still have one outstanding. That count may not exceed the QUOTA that admitted
  // the frame, or that of a later frame, which the block took up after this frame was posted.
  always @(posedge core_clk) begin : quota_page_monitor
    page_check_t check;
    frame_t frame;
    int index;
    int reads;
    int bound;
    if (host_rd_valid === 1'b1 && host_rd_ready === 1'b1 && core_running && !core_resetting &&
        bench::ring_class_of(host_rd_addr) < 0 && read_owner.exists(host_rd_addr)) begin
      check.frame = read_owner[host_rd_addr];
      check.cls = frame_table[check.frame].cls;
      check.part = int'((host_rd_addr - frame_table[check.frame].address) / 512);
      check.posted = frame_table[check.frame].posted;
      check.accepted = cycle;
      check.pages = 0;
      foreach (expected[check.cls][i]) begin
        index = expected[check.cls][i];
        frame = frame_table[index];
        reads = frame.reads_seen;
        if (index == check.frame) begin
          reads |= 1 << check.part;
        end else if (frame.discard || bench::reads_complete(index)) begin
          continue;
        end
        check.pages += read_pages(frame.length, reads);
      end
      page_checks.push_back(check);
    end

    // judge the reads that are old enough
    while (page_checks.size() > 0 && page_checks[0].accepted + QUOTA_CHECK_DELAY <= cycle) begin
      check = page_checks.pop_front();
      bound = quota_bound(check.cls, check.posted, check.accepted);
      page_reads_checked++;
      if (check.pages == bound) begin
        page_reads_at_quota++;
      end
      if (check.pages > bound) begin
        bench::fail($sformatf("class %0d held at least %0d pages when the host took read %0d of frame %0d in cycle %0d, but the QUOTA that admitted its frames was at most %0d",
                              check.cls, check.pages, check.part, check.frame, check.accepted, bound));
      end
    end
  end

  // frames of a stretch of the table whose first read has been offered
  function automatic int frames_offered(input int first, input int count);
    int offered;
    offered = 0;
    for (int f = first; f < first + count; f++) begin
      if (offered_reads.exists(f)) begin
        offered++;
      end
    end
    return offered;
  endfunction

  // Post frames of one read each to a class while every read waits long at the host, so that no
  // frame can be sent and free a page. The class must offer exactly the reads whose pages fit in
  // its QUOTA, and the frame that waits for a page stays under the QUOTA it was taken up under
  // when a larger one is written.
  task automatic quota_fill_round(input int cls, input int quota, input int length, input int count,
                                  input int raised);
    int first;
    int allowed;
    int offered;
    int latency_min;
    int latency_max;
    longint start;
    allowed = quota / bench::pages_of(length);
    bench::note($sformatf("quota fill: class %0d with QUOTA %0d and %0d frames of %0d bytes, every read held at the host",
                          cls, quota, count, length));
    if (producer[cls] - retired[cls] + count > bench::ring_entries(cls) || count > DESC_SLOTS) begin
      bench::fail($sformatf("bench: quota fill needs %0d free entries in the ring and slots of class %0d", count, cls));
    end
    write_class(cls, QUOTA, quota);
    quota_of[cls] = quota;

    // fetch the descriptors while the class is paused, then hold its frame reads at the host
    pause_classes(8'(1 << cls), 65535);
    write_class(cls, FLOOR, DESC_SLOTS);
    enable_class(cls, 0);
    first = frame_table.size();
    for (int i = 0; i < count; i++) begin
      post_frame(cls, length, 0);
    end
    commit(cls);
    start = cycle;
    while (fetch_next[cls] != producer[cls] || descriptor_outstanding[cls] > 0) begin
      wait_core(4);
      if (cycle - start > 5000) begin
        bench::fail($sformatf("quota fill: paused class %0d did not fetch its %0d descriptors: %s", cls, count,
                              bench::state_summary()));
      end
    end
    latency_min = host_latency_min;
    latency_max = host_latency_max;
    host_latency_min = QUOTA_FILL_LATENCY;
    host_latency_max = QUOTA_FILL_LATENCY;
    pause_classes(8'(1 << cls), 0);

    // wait for the reads that fit, then for any beyond them
    start = cycle;
    while (frames_offered(first, count) < allowed) begin
      wait_core(4);
      if (cycle - start > QUOTA_FILL_LATENCY / 2) begin
        bench::fail($sformatf("quota fill: class %0d offered %0d of the %0d reads that its QUOTA of %0d allows",
                              cls, frames_offered(first, count), allowed, quota));
      end
    end
    wait_core(QUOTA_FILL_SETTLE);
    offered = frames_offered(first, count);
    if (offered != allowed) begin
      bench::fail($sformatf("quota fill: class %0d offered %0d reads of %0d-byte frames with none sent, its QUOTA of %0d allows %0d",
                            cls, offered, length, quota, allowed));
    end

    // raise QUOTA while a frame waits for its page
    if (raised > 0) begin
      write_class(cls, QUOTA, raised);
      quota_of[cls] = raised;
      wait_core(QUOTA_FILL_SETTLE);
      offered = frames_offered(first, count);
      if (offered != allowed) begin
        bench::fail($sformatf("quota fill: class %0d offered %0d reads after QUOTA rose from %0d to %0d, but its frame in fetch stays under %0d, which allows %0d",
                              cls, offered, quota, raised, quota, allowed));
      end
    end
    host_latency_min = latency_min;
    host_latency_max = latency_max;
    if (cycle - start >= QUOTA_FILL_LATENCY) begin
      bench::fail("bench: quota fill checks ran past the read latency");
    end
    drain();
    write_class(cls, QUOTA, 32);
    quota_of[cls] = 32;
    write_class(cls, FLOOR, 2);
    bench::note($sformatf("quota fill: class %0d offered %0d reads, then sent all %0d frames", cls, allowed, count));
  endtask

  task automatic quota_fill();
    quota_fill_round(7, 6, 256, 10, 0);
    quota_fill_round(1, 5, 512, 6, 9);
  endtask
