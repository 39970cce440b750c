// Frames in fetch under a lower QUOTA

  localparam int QUOTA_DROP_CYCLES = 20000;

  // wait for a class to send count frames after first, with the frame in fetch named for the failure
  task automatic quota_drop_wait(input int cls, input int first, input int count, input int frame,
                                 input string when);
    longint start;
    start = cycle;
    while (class_frames_seen[cls] - first < count) begin
      wait_core(16);
      if (cycle - start > QUOTA_DROP_CYCLES) begin
        bench::fail($sformatf("quota drop: class %0d sent %0d of %0d frames in %0d cycles %s, reads %0b of its %0d-byte frame offered",
                              cls, class_frames_seen[cls] - first, count, QUOTA_DROP_CYCLES, when,
                              offered_reads.exists(frame) ? offered_reads[frame] : 0, frame_table[frame].length));
        return;
      end
    end
  endtask

  // A 9,000-byte frame of class 4 is taken up under QUOTA 40. The request port is held after its
  // third read, so that it holds more than four pages when QUOTA falls to 4. It must complete, and
  // five short frames posted after the write must follow it.
  task automatic quota_drop_fetching();
    int first;
    int frame;
    int ready_percent;
    bench::note("quota drop: QUOTA of class 4 falls from 40 to 4 after the third read of a 9000-byte frame");
    ready_percent = host_ready_percent;
    host_latency_min = 200;
    host_latency_max = 200;
    write_class(5, QUOTA, 24);
    quota_of[5] = 24;
    write_class(4, QUOTA, 40);
    quota_of[4] = 40;
    enable_class(4, 0);
    first = class_frames_seen[4];
    frame = frame_table.size();
    post_frame(4, 9000, 0);
    commit(4);
    wait_offered(frame, 3'b100);
    host_ready_percent = 0;

    // lower the quota with the frame's pages held
    write_class(4, QUOTA, 4);
    quota_of[4] = 4;
    host_ready_percent = ready_percent;
    for (int i = 0; i < 5; i++) begin
      post_frame(4, bench::random_range(64, 1024), 0);
    end
    commit(4);
    quota_drop_wait(4, first, 6, frame, "after QUOTA fell to 4");
    drain();

    // restore the quotas
    write_class(4, QUOTA, 32);
    quota_of[4] = 32;
    write_class(5, QUOTA, 32);
    quota_of[5] = 32;
    host_latency_min = 2;
    host_latency_max = 60;
    bench::note("quota drop: the frame in fetch and the five frames behind it were sent");
  endtask

  // A 9,600-byte frame of class 2 is taken up under QUOTA 64, with classes 0 and 1 at 16 to keep
  // the sum at 256. A configuration reset after its sixth read restores QUOTA 32, and nothing
  // more is written until the frame has been sent. The classes are programmed again afterwards.
  task automatic quota_drop_reset();
    int first;
    int frame;
    bench::note("quota drop: configuration reset after six reads of a 9600-byte frame of class 2 under QUOTA 64");
    write_class(0, QUOTA, 16);
    quota_of[0] = 16;
    write_class(1, QUOTA, 16);
    quota_of[1] = 16;
    write_class(2, QUOTA, 64);
    quota_of[2] = 64;
    host_latency_min = 150;
    host_latency_max = 150;
    first = class_frames_seen[2];
    frame = frame_table.size();
    post_frame(2, 9600, 0);
    commit(2);
    wait_offered(frame, 6'b11_1111);
    pulse_resets(0, 1, 0, 0);
    for (int c = 0; c < CLASSES; c++) begin
      class_on[c] = 0;
      quota_of[c] = 32;
    end
    quota_drop_wait(2, first, 1, frame, "after the configuration reset");

    // program the classes again
    wait_no_descriptor_reads();
    host_latency_min = 20;
    host_latency_max = 300;
    reprogram_all();
    drain();
    for (int c = 0; c < CLASSES; c++) begin
      enable_class(c, 0);
    end
    bench::note("quota drop: the frame in fetch at the configuration reset was sent");
  endtask
