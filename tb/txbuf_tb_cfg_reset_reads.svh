// Configuration reset with descriptor reads in flight

  // wait until a class has offered a number of descriptor reads since the last core reset
  task automatic wait_reads_offered(input int cls, input int count);
    longint start;
    start = cycle;
    while (class_reads[cls] < count) begin
      wait_core(1);
      if (cycle - start > 20000) begin
        bench::fail($sformatf("class %0d offered %0d descriptor reads, expected %0d", cls, class_reads[cls], count));
      end
    end
  endtask

  // check the entries of the last descriptor read of a class
  task automatic expect_last_read(input int cls, input int first, input int entries);
    descriptor_read_t read;
    for (int i = descriptor_log.size() - 1; i >= 0; i--) begin
      if (descriptor_log[i].cls == cls) begin
        read = descriptor_log[i];
        break;
      end
    end
    if (read.address != ring_address[cls] + 64'(8 * (first % bench::ring_entries(cls))) || read.entries != entries) begin
      bench::fail($sformatf("bench: class %0d read %0d entries at %h, expected entries %0d to %0d", cls, read.entries,
                            read.address, first, first + entries - 1));
    end
  endtask

  // program a class as default_classes does
  task automatic program_class(input int cls);
    configure_class(cls, 64'h0000_0040_0000_0000 + (64'(cls) << 24), 5, 0, 2048, 32, 2);
  endtask

  // follow the software procedure after a configuration reset: read CONS, write PROD equal to it,
  // program the class and enable it
  task automatic restart_after_cfg_reset(input int cls, input int cons);
    logic [31:0] data;
    read_class(cls, CONS, data);
    if (data[15:0] !== 16'(cons) || model_cons[cls] != cons) begin
      bench::fail($sformatf("CONS of class %0d reads %0d after the configuration reset, expected %0d (model %0d)", cls,
                            data[15:0], cons, model_cons[cls]));
    end
    bench::abandon_after(cls, cons);
    producer[cls] = cons;
    commit(cls);
    program_class(cls);
    enable_class(cls, 0);
  endtask

  // Class 3 with 24 descriptors posted has the read of entries 16 to 23 in flight for 400 cycles
  // when the configuration reset comes. Software restarts the class at once and posts 8 new
  // descriptors into entries 16 to 23, which the late read would return.
  task automatic reset_with_late_read();
    int cls;
    int base;
    int reads;
    int frame;
    int drops;
    cls = 3;
    base = producer[cls];
    reads = class_reads[cls];
    bench::note("configuration reset: class 3 restarts while its read of entries 16 to 23 is in flight");
    if (base % 8 != 0 || model_cons[cls] != base) begin
      bench::fail($sformatf("bench: class %0d starts at entry %0d with CONS %0d", cls, base, model_cons[cls]));
    end
    plan_latency[cls] = {2, 2, 400};
    plan_error[cls] = {0, 0, 0};
    enable_class(cls, 0);
    for (int i = 0; i < 24; i++) begin
      post_frame(cls, bench::random_range(64, 600), bench::random_range(0, 2));
    end

    // post 16 first, so that entries 16 to 23 go out as one read once eight slots are free
    prod_limit[cls] = base + 16;
    write_class(cls, PROD, 32'(prod_limit[cls] & 16'hFFFF));
    frame = expected[cls][7];
    while (frame_table[frame].reads_seen == 0 || cycle - last_descriptor_beat < 64) begin
      wait_core(1);
    end
    commit(cls);
    wait_reads_offered(cls, reads + 3);
    expect_last_read(cls, base + 16, 8);

    drops = reset_drops;
    wait_core(bench::random_range(5, 50));
    pulse_resets(0, 1, 0, 0);
    if (reset_drops != drops + 1) begin
      bench::fail($sformatf("bench: %0d descriptor reads in flight at the configuration reset, expected 1", reset_drops - drops));
    end
    restart_after_cfg_reset(cls, base + 16);
    for (int i = 0; i < 8; i++) begin
      post_frame(cls, bench::random_range(64, 600), bench::random_range(0, 2));
    end
    commit(cls);
    drain();
    bench::note("configuration reset: the 8 new descriptors were sent once each, the late read was dropped");
  endtask

  // Class 6 with 24 descriptors posted has the read of entries 8 to 15 in flight for 300 cycles
  // and the read of entries 16 to 23 written behind it when the configuration reset comes. Both
  // are dropped, and the class restarts from entry 8.
  task automatic reset_with_written_read();
    int cls;
    int base;
    int reads;
    int frame;
    int drops;
    int discards;
    cls = 6;
    base = producer[cls];
    reads = class_reads[cls];
    bench::note("configuration reset: class 6 restarts with a read in flight and a younger one written behind it");
    if (base % 8 != 0 || model_cons[cls] != base) begin
      bench::fail($sformatf("bench: class %0d starts at entry %0d with CONS %0d", cls, base, model_cons[cls]));
    end
    plan_latency[cls] = {2, 300, 2};
    plan_error[cls] = {0, 0, 0};
    program_class(cls);
    enable_class(cls, 0);
    for (int i = 0; i < 24; i++) begin
      post_frame(cls, bench::random_range(64, 600), bench::random_range(0, 2));
    end
    prod_limit[cls] = base + 16;
    write_class(cls, PROD, 32'(prod_limit[cls] & 16'hFFFF));
    frame = expected[cls][7];
    while (frame_table[frame].reads_seen == 0) begin
      wait_core(1);
    end
    commit(cls);
    wait_reads_offered(cls, reads + 3);
    expect_last_read(cls, base + 16, 8);
    wait_core(20);

    drops = reset_drops;
    discards = reset_discards;
    pulse_resets(0, 1, 0, 0);
    if (reset_drops != drops + 1 || reset_discards != discards + 1) begin
      bench::fail($sformatf("bench: %0d descriptor reads in flight and %0d written at the configuration reset, expected 1 and 1",
                            reset_drops - drops, reset_discards - discards));
    end
    restart_after_cfg_reset(cls, base + 8);
    for (int i = 0; i < 8; i++) begin
      post_frame(cls, bench::random_range(64, 600), bench::random_range(0, 2));
    end
    commit(cls);
    drain();
    bench::note("configuration reset: class 6 sent entries 8 to 15 once, from their new descriptors");
  endtask

  // Class 5 with 16 descriptors posted has the read of entries 8 to 15 in flight for 300 cycles
  // when the configuration reset comes. PROD is then written to 8, and nothing may be fetched
  // until PROD passes the fetch index. The class then meets PROD written behind its fetch index
  // in normal running.
  task automatic prod_behind_fetch();
    int cls;
    int base;
    int reads;
    int drops;
    cls = 5;
    base = producer[cls];
    reads = class_reads[cls];
    bench::note("PROD behind: class 5 restarts with PROD 8 while its read of entries 8 to 15 is in flight");
    if (base % 8 != 0 || model_cons[cls] != base) begin
      bench::fail($sformatf("bench: class %0d starts at entry %0d with CONS %0d", cls, base, model_cons[cls]));
    end
    plan_latency[cls] = {2, 300};
    plan_error[cls] = {0, 0};
    program_class(cls);
    enable_class(cls, 0);
    for (int i = 0; i < 16; i++) begin
      post_frame(cls, bench::random_range(64, 600), bench::random_range(0, 2));
    end
    commit(cls);
    wait_reads_offered(cls, reads + 2);
    expect_last_read(cls, base + 8, 8);

    drops = reset_drops;
    pulse_resets(0, 1, 0, 0);
    if (reset_drops != drops + 1) begin
      bench::fail($sformatf("bench: %0d descriptor reads in flight at the configuration reset, expected 1", reset_drops - drops));
    end
    restart_after_cfg_reset(cls, base + 8);
    reads = class_reads[cls];
    wait_class_descriptor_reads(cls);
    wait_core(100);
    if (class_reads[cls] != reads) begin
      bench::fail($sformatf("class %0d offered %0d descriptor reads with PROD at its CONS after the configuration reset",
                            cls, class_reads[cls] - reads));
    end

    // fetch entries 8 to 15, then write PROD four entries behind the fetch index
    for (int i = 0; i < 8; i++) begin
      post_frame(cls, bench::random_range(64, 600), bench::random_range(0, 2));
    end
    commit(cls);
    drain();
    bench::note("PROD behind: PROD written 4 entries behind the fetch index of class 5");
    reads = class_reads[cls];
    prod_limit[cls] = producer[cls] - 4;
    write_class(cls, PROD, 32'(prod_limit[cls] & 16'hFFFF));
    wait_core(200);
    if (class_reads[cls] != reads) begin
      bench::fail($sformatf("class %0d offered %0d descriptor reads with PROD 4 entries behind its fetch index", cls,
                            class_reads[cls] - reads));
    end
    for (int i = 0; i < 8; i++) begin
      post_frame(cls, bench::random_range(64, 600), bench::random_range(0, 2));
    end
    commit(cls);
    drain();
    bench::note("PROD behind: nothing fetched until PROD passed the fetch index");
  endtask

  task automatic cfg_reset_reads();
    int latency_min;
    int latency_max;
    int gap_percent;
    int ready_percent;
    latency_min = host_latency_min;
    latency_max = host_latency_max;
    gap_percent = host_gap_percent;
    ready_percent = host_ready_percent;
    host_latency_min = 2;
    host_latency_max = 2;
    host_gap_percent = 0;
    host_ready_percent = 100;
    reset_with_late_read();
    reset_with_written_read();
    prod_behind_fetch();

    // rewrite PROD of classes 3 and 6, which the later resets cleared
    commit(3);
    commit(6);
    check_counters("configuration reset with reads in flight");
    host_latency_min = latency_min;
    host_latency_max = latency_max;
    host_gap_percent = gap_percent;
    host_ready_percent = ready_percent;
  endtask
