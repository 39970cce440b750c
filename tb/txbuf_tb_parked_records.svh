// Frames parked in every frame record

  localparam int PARKED_RECORDS = 16;
  localparam int PARKED_ONE_READ_FRAMES = 2;

  // Park a 9600-byte frame of class 1 after its fourth read, once in each of its frame records.
  // The pause frame that parks it also releases class 0, whose one-read frames were prefetched
  // under its floor, so their last reads are issued while the reads of class 1 from before the
  // pause are still in flight and are the last frame reads before those complete. The record
  // must take only its own last read as the end of its reads, and stay incomplete until the
  // reads after the pause are issued and done, or the frame goes out with words that have not
  // arrived.
  task automatic parked_records();
    logic [127:0] quanta;
    int frame;
    int sent;
    longint start;
    bench::note("parked_records: class 1 parked in mid-fetch in each of its frame records");
    axi_write(REG_CONTROL, 32'd0);
    write_class(1, QUOTA, 40);
    quota_of[1] = 40;
    enable_class(0, 0);
    enable_class(1, 0);
    quanta = '0;
    quanta[16*1 +: 16] = 16'd300;
    for (int i = 0; i < PARKED_RECORDS; i++) begin
      // hold class 0 with its frames prefetched
      pause_classes(8'b0000_0001, 65535);
      for (int k = 0; k < PARKED_ONE_READ_FRAMES; k++) begin
        post_frame(0, 64, 0);
      end
      commit(0);
      start = cycle;
      while (fetch_next[0] != producer[0] || descriptor_outstanding[0] > 0) begin
        wait_core(4);
        if (cycle - start > 5000) begin
          bench::fail($sformatf("parked_records: paused class 0 did not fetch its %0d entries: %s",
                                PARKED_ONE_READ_FRAMES, bench::state_summary()));
        end
      end

      // park class 1 and release class 0 in one pause frame
      sent = class_frames_seen[1];
      frame = frame_table.size();
      post_frame(1, 9600, 0);
      commit(1);
      wait_offered(frame, 4'b1111);
      pause_handshake(8'b0000_0011, quanta, 1);
      start = cycle;
      while (class_frames_seen[1] == sent) begin
        wait_core(8);
        if (cycle - start > 20000) begin
          bench::fail($sformatf("parked_records: frame %0d of class 1 not sent: %s", i, bench::state_summary()));
        end
      end
    end
    drain();
    bench::note($sformatf("parked_records: %0d frames of class 1 parked and sent", PARKED_RECORDS));
  endtask
