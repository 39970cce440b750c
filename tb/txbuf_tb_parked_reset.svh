// Parked flags across a core reset

  // Park a frame of four reads after its first, with the request port held, disable every class
  // and reset the core while the pause lasts. The reset clears the frame, so STATUS must read the
  // class paused but not parked, and still not parked after the pause, since no frame is in fetch.
  // Enabled again, the class must send its frames and park and resume as before.
  task automatic parked_core_reset(input int cls);
    int frame;
    int ready_percent;
    bench::note($sformatf("resets: core reset with class %0d parked in mid-fetch", cls));
    wait_stale_drained();
    ready_percent = host_ready_percent;
    enable_class(cls, 0);
    frame = frame_table.size();
    post_frame(cls, 2048, 0);
    commit(cls);
    hold_port_after_descriptor(cls);
    wait_offered(frame, 1);
    wait_core(30);
    pause_classes(8'(1 << cls), 65535);
    wait_core(40);
    expect_parked(cls, 1, 1, QUOTA_UNKNOWN, "before the core reset");

    // reset the core with every class disabled
    for (int c = 0; c < CLASSES; c++) begin
      disable_class(c, 0);
    end
    pulse_resets(1, 0, 0, 1);
    host_ready_percent = ready_percent;
    wait_core(40);
    expect_parked(cls, 1, 0, QUOTA_UNKNOWN, "after the core reset, still paused");
    pause_classes(8'(1 << cls), 0);
    wait_core(40);
    expect_parked(cls, 0, 0, QUOTA_UNKNOWN, "after the core reset and the end of the pause");

    // restart and park again
    restart_after_core_reset();
    for (int i = 0; i < 4; i++) begin
      post_frame(cls, bench::random_range(64, 1500), bench::random_range(0, 2));
    end
    commit(cls);
    drain();
    park_one_class(cls);
    host_ready_percent = ready_percent;
    bench::note($sformatf("resets: class %0d read not parked after the core reset, then sent and parked again", cls));
  endtask
