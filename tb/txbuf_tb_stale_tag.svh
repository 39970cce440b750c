// Stale beat for a reissued tag

  // Step one core cycle and return just after the edge, when the block's outputs and the host
  // model have settled.
  task automatic stale_tag_step();
    wait_core(1);
    #(DRIVE_DELAY_NS);
  endtask

  // Hold the aligner with two descriptor beats of eight entries, each of which keeps the prefetch
  // busy for eight cycles. Behind them a beat of an older epoch waits in the beat register, and a
  // beat with last for the free tag that the block takes next waits in the skid register. The
  // request port then lets a waiting frame read go, so that the next read of the frame is loaded
  // with that tag before the aligner takes the beat. The beat must be counted in STALE, and the
  // frame must arrive with its own data.
  task automatic stale_tag();
    int holder;
    int reader;
    int reads_before;
    int stale_before;
    int frame;
    int saved_gap;
    int saved_latency_min;
    int saved_latency_max;
    bit saved_in_order;
    int held_tags[$];
    int free_tag;
    longint ready_by;
    longint start;
    longint accepted_cycle;
    longint offered_cycle;
    bit ready_low;
    logic [63:0] second_read;

    holder = 7;
    reader = 4;
    bench::note("errors: a stale beat for the next free tag waits in the aligner while that tag is issued");
    saved_gap = host_gap_percent;
    saved_latency_min = host_latency_min;
    saved_latency_max = host_latency_max;
    saved_in_order = host_in_order;
    host_gap_percent = 0;
    host_latency_min = 20;
    host_latency_max = 20;
    host_in_order = 1;
    drain();

    // start the holding class at a line
    if (producer[holder] % 8 != 0) begin
      while (producer[holder] % 8 != 0) begin
        post_frame(holder, 0, 0);
      end
      commit(holder);
      drain();
    end

    // issue two descriptor reads of a whole line each
    for (int i = 0; i < 16; i++) begin
      post_frame(holder, 0, 0);
    end
    plan_latency[holder] = {200, 200};
    plan_error[holder] = {1'b0, 1'b0};
    reads_before = class_reads[holder];
    commit(holder);
    start = cycle;
    while (class_reads[holder] < reads_before + 2) begin
      stale_tag_step();
      if (cycle - start > 400) begin
        bench::fail($sformatf("bench: class %0d issued %0d of its two descriptor reads", holder,
                              class_reads[holder] - reads_before));
      end
    end
    foreach (pending_reads[i]) begin
      if (pending_reads[i].cls == holder && pending_reads[i].frame < 0) begin
        held_tags.push_back(int'(pending_reads[i].tag[5:0]));
        if (pending_reads[i].entries != 8) begin
          bench::fail($sformatf("bench: descriptor read of class %0d covers %0d entries, planned 8", holder,
                                pending_reads[i].entries));
        end
      end
    end
    if (held_tags.size() != 2) begin
      bench::fail($sformatf("bench: %0d descriptor reads of class %0d outstanding, planned 2", held_tags.size(), holder));
    end

    // stop the request port with the first read of a two-read frame in the request register
    frame = frame_table.size();
    post_frame(reader, 1024, 0);
    second_read = frame_table[frame].address + 64'd512;
    plan_latency[reader] = {20};
    plan_error[reader] = {1'b0};
    reads_before = class_reads[reader];
    commit(reader);
    start = cycle;
    while (class_reads[reader] == reads_before) begin
      stale_tag_step();
      if (cycle - start > 400) begin
        bench::fail($sformatf("bench: class %0d issued no descriptor read", reader));
      end
    end
    host_ready_percent = 0;
    while (!(host_rd_valid === 1'b1 && host_rd_addr === frame_table[frame].address)) begin
      stale_tag_step();
      if (cycle - start > 400) begin
        bench::fail($sformatf("bench: the first read of frame %0d was not offered", frame));
      end
    end

    // hold completions until both descriptor beats are ready, and give the second read its pages
    host_gap_percent = 100;
    ready_by = cycle + 40;
    foreach (pending_reads[i]) begin
      if (pending_reads[i].ready_cycle > ready_by) begin
        ready_by = pending_reads[i].ready_cycle;
      end
    end
    while (cycle < ready_by + 2) begin
      stale_tag_step();
    end
    if (!active_valid || active_read.tag[5:0] != 6'(held_tags[0]) || pending_reads.size() != 1 ||
        host_rd_valid !== 1'b1) begin
      bench::fail($sformatf("bench: the stale-tag case did not set up: %s", bench::state_summary()));
    end

    // release the descriptor beats, and send the stale beat of another epoch behind them
    host_gap_percent = 0;
    start = cycle;
    while (!(active_valid && active_read.tag[5:0] == 6'(held_tags[1]))) begin
      stale_tag_step();
      if (cycle - start > 20) begin
        bench::fail("bench: the second descriptor beat was not sent");
      end
    end
    stale_before = model_stale;
    inject_beat_now();
    start = cycle;
    while (model_stale == stale_before) begin
      stale_tag_step();
      if (cycle - start > 20) begin
        bench::fail("bench: the beat of another epoch was not accepted");
      end
    end

    // send a beat of the current epoch for the next free tag, once the first descriptor beat's tag is free
    stale_tag_step();
    free_tag = -1;
    for (int t = 0; t < 64 && free_tag < 0; t++) begin
      if (!tag_busy[{epoch_expected, 6'(t)}] && t != held_tags[1] && 6'(t) != host_rd_tag[5:0]) begin
        free_tag = t;
      end
    end
    inject_tag = {epoch_expected, 6'(free_tag)};
    inject_request = 1;
    start = cycle;
    while (model_stale == stale_before + 1) begin
      stale_tag_step();
      if (cycle - start > 20) begin
        bench::fail($sformatf("bench: the stale beat for tag %0d was not accepted", free_tag));
      end
    end
    accepted_cycle = cycle - 1;
    bench::note($sformatf("errors: stale beat for tag %0d accepted in cycle %0d", free_tag, accepted_cycle));

    // open the request port and follow the second read to its first offer
    host_ready_percent = 100;
    ready_low = 1;
    offered_cycle = -1;
    while (offered_cycle < 0) begin
      ready_low = ready_low && (host_cpl_ready === 1'b0);
      if (host_rd_valid === 1'b1 && host_rd_addr === second_read) begin
        offered_cycle = cycle;
      end else begin
        stale_tag_step();
      end
      if (cycle - accepted_cycle > 20) begin
        bench::fail($sformatf("bench: the second read of frame %0d was not offered", frame));
      end
    end
    if (host_rd_tag !== {epoch_expected, 6'(free_tag)}) begin
      bench::fail($sformatf("bench: the second read of frame %0d took tag %h, not the stale beat's tag %0d", frame,
                            host_rd_tag, free_tag));
    end
    if (!ready_low) begin
      bench::fail($sformatf("bench: the aligner took the stale beat for tag %0d before its tag was issued", free_tag));
    end
    bench::note($sformatf("errors: tag %0d loaded in cycle %0d and offered from cycle %0d, with the stale beat still waiting",
                          free_tag, offered_cycle - 1, offered_cycle));

    // the frame must come out whole, and STALE must count both beats
    host_gap_percent = saved_gap;
    host_latency_min = saved_latency_min;
    host_latency_max = saved_latency_max;
    host_in_order = saved_in_order;
    drain();
    check_counters("errors, stale beat for a reissued tag");
  endtask
