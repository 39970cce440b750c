// Frames parked in every frame record

  localparam int PARKED_RECORDS = 16;

  // Park a 9600-byte frame of class 1 after its fourth read, once in each of its frame records,
  // while class 0 keeps issuing one-read frames. The reads issued before the pause complete
  // during it, so the record must stay incomplete until the reads after the pause are issued
  // and done, or the frame goes out with words that have not arrived.
  task automatic parked_records();
    int frame;
    int sent;
    longint start;
    bench::note("parked_records: class 1 parked in mid-fetch in each of its frame records");
    axi_write(REG_CONTROL, 32'd0);
    write_class(1, QUOTA, 40);
    quota_of[1] = 40;
    enable_class(0, 0);
    enable_class(1, 0);
    for (int i = 0; i < PARKED_RECORDS; i++) begin
      for (int k = 0; k < 12; k++) begin
        post_frame(0, 64, 0);
      end
      commit(0);
      sent = class_frames_seen[1];
      frame = frame_table.size();
      post_frame(1, 9600, 0);
      commit(1);
      wait_offered(frame, 4'b1111);
      pause_classes(8'b0000_0010, 300);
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
