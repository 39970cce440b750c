Testbench: STATUS parked flags in every STATUS check, and directed cases in the pause run.
--- a/tb/txbuf_tb.sv
+++ b/tb/txbuf_tb.sv
@@ -2798,15 +2798,30 @@
     end
   endtask
 
-  // STATUS against the pause model, skipping classes near a change
+  // parked flags compared with the model, by value
+  int parked_checked[2];
+
+  // STATUS against the pause and parked models, skipping classes near a change
   task automatic check_status();
     logic [31:0] data;
+    realtime read_start;
     realtime now;
     realtime margin;
+    int parked;
     margin = 12 * RX_PERIOD_NS;
+    read_start = $realtime;
     axi_read(REG_STATUS, data);
     now = $realtime;
     for (int c = 0; c < CLASSES; c++) begin
+      parked = bench::expected_parked(c, read_start, now, QUOTA_UNKNOWN);
+      if (parked >= 0 && data[8 + c] !== 1'(parked)) begin
+        bench::fail($sformatf("STATUS %b: class %0d should read parked %0d", data[15:8], c, parked));
+      end
+      if (parked >= 0) begin
+        parked_checked[parked]++;
+      end
+    end
+    for (int c = 0; c < CLASSES; c++) begin
       if (pause_start[c] >= 0.0 && pause_expiry[c] > now + margin && pause_start[c] + margin < now - 4.0) begin
         if (data[c] !== 1'b1) begin
           bench::fail($sformatf("STATUS %b: class %0d should be paused", data[7:0], c));
@@ -4191,6 +4206,9 @@
 
     floor_reads_failing();
     check_counters("pause, failed reads cut at the floor");
+
+    parked_status();
+    check_counters("pause, parked flags");
   endtask
 
   // descriptor reads of a class that a failure dropped and whose beat is still to come
@@ -4533,6 +4551,234 @@
     check_status();
   endtask
 
+  // wait until the given reads of a frame have been offered to the host
+  task automatic wait_offered(input int frame, input int reads);
+    longint start;
+    start = cycle;
+    while (!offered_reads.exists(frame) || (offered_reads[frame] & reads) != reads) begin
+      wait_core(1);
+      if (cycle - start > 5000) begin
+        bench::fail($sformatf("reads %b of frame %0d never offered", reads, frame));
+      end
+    end
+  endtask
+
+  // hold the request port from the cycle after a descriptor read of the class is taken
+  task automatic hold_port_after_descriptor(input int cls);
+    longint start;
+    start = cycle;
+    while (descriptor_outstanding[cls] == 0) begin
+      wait_core(1);
+      if (cycle - start > 5000) begin
+        bench::fail($sformatf("no descriptor read of class %0d", cls));
+      end
+    end
+    host_ready_percent = 0;
+  endtask
+
+  // Read STATUS and compare every class's parked flag with the model, which must decide the given
+  // class and agree with the case
+  task automatic expect_parked(input int cls, input bit paused, input bit parked, input int quota_state,
+                               input string when);
+    logic [31:0] data;
+    realtime read_start;
+    realtime now;
+    int model;
+    read_start = $realtime;
+    axi_read(REG_STATUS, data);
+    now = $realtime;
+    for (int c = 0; c < CLASSES; c++) begin
+      model = bench::expected_parked(c, read_start, now, c == cls ? quota_state : QUOTA_UNKNOWN);
+      if (c == cls && model != int'(parked)) begin
+        bench::fail($sformatf("bench: parked model gives %0d for class %0d %s, the case expects %0d", model, c, when,
+                              parked));
+      end
+      if (model >= 0 && data[8 + c] !== 1'(model)) begin
+        bench::fail($sformatf("STATUS %h %s: class %0d reads parked %b, model %0d", data, when, c, data[8 + c], model));
+      end
+      if (model >= 0) begin
+        parked_checked[model]++;
+      end
+    end
+    if (data[cls] !== paused) begin
+      bench::fail($sformatf("STATUS %h %s: class %0d reads paused %b, expected %0d", data, when, cls, data[cls], paused));
+    end
+    bench::note($sformatf("pause: class %0d, STATUS %h %s", cls, data, when));
+  endtask
+
+  // A frame of four reads is parked after its first read, with the request port held from that read
+  // on, so that no read can issue until the port opens. STATUS must read it parked during the pause
+  // and after it, and clear once the next read is offered.
+  task automatic park_one_class(input int cls);
+    int frame;
+    enable_class(cls, 0);
+    frame = frame_table.size();
+    post_frame(cls, 2048, 0);
+    commit(cls);
+    hold_port_after_descriptor(cls);
+    wait_offered(frame, 1);
+    wait_core(30);
+    expect_parked(cls, 0, 0, QUOTA_UNKNOWN, "with its frame in mid-fetch and the class running");
+    pause_classes(8'(1 << cls), 800);
+    wait_core(40);
+    expect_parked(cls, 1, 1, QUOTA_UNKNOWN, "while paused in mid-fetch");
+    wait_rx(800);
+    wait_core(40);
+    expect_parked(cls, 0, 1, QUOTA_ROOM, "after the pause, before the next read");
+    host_ready_percent = 100;
+    wait_offered(frame, 2);
+    wait_core(30);
+    expect_parked(cls, 0, 0, QUOTA_UNKNOWN, "after the next read");
+    drain();
+  endtask
+
+  // With pacing holding egress behind a primer frame, a class with QUOTA 4 holds a ready frame of
+  // two pages and the first two pages of a frame of four. Paused after that frame's first read, it
+  // reads parked. Once the pause is over it holds its whole quota, so the flag clears although the
+  // frame's next read has not been offered.
+  task automatic park_at_quota(input int cls, input int primer);
+    int ready_frame;
+    int frame;
+    int sent;
+    longint start;
+    bench::note($sformatf("pause: STATUS parked flag of class %0d, which holds its whole quota after the pause", cls));
+    write_class(cls, QUOTA, 4);
+    quota_of[cls] = 4;
+    axi_write(REG_PACE_GAIN, 32'd1);
+    axi_write(REG_CONTROL, 32'd1);
+    enable_class(primer, 0);
+    enable_class(cls, 0);
+    sent = class_frames_seen[primer];
+    post_frame(primer, 1500, 0);
+    commit(primer);
+    start = cycle;
+    while (class_frames_seen[primer] == sent) begin
+      wait_core(8);
+      if (cycle - start > 5000) begin
+        bench::fail($sformatf("primer frame not sent: %s", bench::state_summary()));
+      end
+    end
+
+    // load a ready frame and start the next
+    sent = class_frames_seen[cls];
+    ready_frame = frame_table.size();
+    post_frame(cls, 512, 0);
+    frame = frame_table.size();
+    post_frame(cls, 1024, 0);
+    commit(cls);
+    wait_offered(frame, 1);
+    start = cycle;
+    while (frame_table[ready_frame].reads_done == 0) begin
+      wait_core(8);
+      if (cycle - start > 5000) begin
+        bench::fail($sformatf("frame %0d never completed", ready_frame));
+      end
+    end
+    wait_core(40);
+    expect_parked(cls, 0, 0, QUOTA_UNKNOWN, "with a ready frame and the next in mid-fetch");
+
+    // pause in mid-fetch, then let the pause run out
+    pause_classes(8'(1 << cls), 800);
+    wait_core(40);
+    expect_parked(cls, 1, 1, QUOTA_UNKNOWN, "while paused in mid-fetch at its quota");
+    wait_rx(800);
+    wait_core(40);
+    expect_parked(cls, 0, 0, QUOTA_FULL, "after the pause, at its quota");
+    if (offered_reads[frame] != 1 || class_frames_seen[cls] != sent) begin
+      bench::fail($sformatf("class %0d moved while pacing held egress: reads %b offered, %0d frames sent", cls,
+                            offered_reads[frame], class_frames_seen[cls] - sent));
+    end
+
+    // release egress and restore the quota
+    axi_write(REG_CONTROL, 32'd0);
+    axi_write(REG_PACE_GAIN, 32'd160);
+    drain();
+    write_class(cls, QUOTA, 32);
+    quota_of[cls] = 32;
+  endtask
+
+  // A class whose frame is loaded but has offered no read does not park. The request port is held
+  // with a read of another class in it, the class loads its frame once a first pause ends, and is
+  // paused again before it can issue. FLOOR 2 lets the paused class fetch the descriptor.
+  task automatic park_unstarted(input int cls, input int other);
+    int frame;
+    int held_frame;
+    write_class(cls, FLOOR, 2);
+    enable_class(cls, 0);
+    enable_class(other, 0);
+    pause_classes(8'(1 << cls), 65535);
+    frame = frame_table.size();
+    post_frame(cls, 2048, 0);
+    commit(cls);
+    wait_class_descriptor_reads(cls);
+    held_frame = frame_table.size();
+    post_frame(other, 1024, 0);
+    commit(other);
+    hold_port_after_descriptor(other);
+    wait_offered(held_frame, 1);
+
+    // resume, load the frame and pause again
+    pause_classes(8'(1 << cls), 0);
+    wait_core(100);
+    pause_classes(8'(1 << cls), 65535);
+    wait_core(40);
+    expect_parked(cls, 1, 0, QUOTA_UNKNOWN, "while paused with its frame loaded and no read offered");
+    if (offered_reads.exists(frame)) begin
+      bench::fail($sformatf("class %0d offered a read while the port held another", cls));
+    end
+    pause_classes(8'(1 << cls), 0);
+    host_ready_percent = 100;
+    drain();
+  endtask
+
+  // Park a frame on each class in turn. Then a frame of one read, whose last read has issued, and
+  // its ready frame, must read 0 while the class is paused.
+  task automatic parked_status();
+    int cls;
+    int frame;
+    int sent;
+    longint start;
+    bench::note("pause: STATUS parked flags of a frame parked in mid-fetch, on each class");
+    resume_all();
+    drain();
+    for (int c = 0; c < CLASSES; c++) begin
+      park_one_class(c);
+    end
+    park_at_quota(2, 3);
+    bench::note("pause: STATUS parked flags of a class paused before its frame's first read, on each class");
+    for (int c = 0; c < CLASSES; c++) begin
+      park_unstarted(c, (c + 1) % CLASSES);
+    end
+
+    cls = 4;
+    bench::note("pause: STATUS parked flags of a paused class whose frame has issued its last read");
+    frame = frame_table.size();
+    post_frame(cls, 512, 0);
+    commit(cls);
+    hold_port_after_descriptor(cls);
+    wait_offered(frame, 1);
+    wait_core(30);
+    pause_classes(8'(1 << cls), 3000);
+    wait_core(40);
+    expect_parked(cls, 1, 0, QUOTA_UNKNOWN, "while paused after the last read of its frame");
+    sent = class_frames_seen[cls];
+    host_ready_percent = 100;
+    start = cycle;
+    while (frame_table[frame].reads_done == 0) begin
+      wait_core(8);
+      if (cycle - start > 5000) begin
+        bench::fail($sformatf("frame %0d never completed", frame));
+      end
+    end
+    wait_core(100);
+    expect_parked(cls, 1, 0, QUOTA_UNKNOWN, "while paused with its frame ready");
+    if (class_frames_seen[cls] != sent) begin
+      bench::fail($sformatf("class %0d sent a frame while paused", cls));
+    end
+    pause_classes(8'(1 << cls), 0);
+    drain();
+  endtask
+
   task automatic check_floor(input int cls, input int floor_value);
     logic [31:0] data;
     axi_read(bench::class_register(cls, CONS), data);
@@ -5370,6 +5616,7 @@
     case (test_name)
       "resets": timeout_us = 120;
       "errors": timeout_us = 160;
+      "pause": timeout_us = 100;
       default: timeout_us = 80;
     endcase
     void'($value$plusargs("timeout_us=%d", timeout_us));
@@ -5513,6 +5760,8 @@
                    test_name, short_reads, paused_short_reads, floor_short_reads, most_tags_at_short_read, 64 - SPARE_TAGS));
     bench::note($sformatf("%s: %0d of %0d descriptor reads picked in a known cycle, the widest window %0d cycles", test_name,
                    exact_picks, descriptor_serial, widest_pick));
+    bench::note($sformatf("%s: STATUS parked flags checked %0d times set and %0d times clear", test_name,
+                   parked_checked[1], parked_checked[0]));
     $display("FIGURE short_read_most_tags %0d", most_tags_at_short_read);
     grant_check.report(test_name);
     fetch_report();
