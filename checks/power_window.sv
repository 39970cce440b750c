// Power window monitor

module power_window_monitor (
  input logic core_clk,
  input bit feeders_stop,
  input int frames_checked,
  input int workload_cycles
);
  localparam int FIRST_FRAMES = 200;
  localparam int POLL_CYCLES = 50;

  realtime edges[$];
  realtime filled_at = -1.0;
  realtime stopped_at = -1.0;
  bit reported = 0;

  // The monitor never waits on a delay of its own. One that did changed the order in which the
  // simulator ran the bench's processes, and the workload then ended at cycle 21,912, not 21,844.

  // record each rising core edge
  always @(posedge core_clk) begin
    edges.push_back($realtime);
  end

  // find the edge by which the egress log holds its first 200 frames
  always @(negedge core_clk) begin
    if (filled_at < 0.0 && edges.size() > 0 && frames_checked >= FIRST_FRAMES) begin
      filled_at = edges[edges.size() - 1];
      $display("power_window: %0d frames in the egress log at the core edge of %0.3f ns", frames_checked, filled_at);
    end
  end

  // The workload stops its feeders in the same instant as the edge that ends the window, so the
  // window starts exactly workload_cycles edges earlier.
  always @(posedge feeders_stop) begin
    if (stopped_at < 0.0) begin
      stopped_at = $realtime;
    end
  end

  // report at the falling edge after the stop
  always @(negedge core_clk) begin
    int last;
    realtime from;
    realtime period;
    if (stopped_at >= 0.0 && !reported) begin
      reported = 1;
      last = -1;
      foreach (edges[i]) begin
        if (edges[i] == stopped_at) begin
          last = i;
        end
      end
      if (last < workload_cycles) begin
        $display("power_window: FAIL, the feeders stopped at %0.3f ns, not %0d core edges after the run began",
                 stopped_at, workload_cycles);
      end else begin
        from = edges[last - workload_cycles];
        period = edges[last] - edges[last - 1];
        if (filled_at < 0.0 || from < filled_at || from > filled_at + POLL_CYCLES * period) begin
          $display("power_window: FAIL, window start %0.3f ns is not within %0d cycles after the 200th frame (%0.3f ns)",
                   from, POLL_CYCLES, filled_at);
        end else begin
          $display("power_window: window of %0d core cycles of %0.3f ns, edges %0d to %0d", workload_cycles, period,
                   last - workload_cycles, last);
          $display("POWER_WINDOW %0.3f %0.3f", from, stopped_at);
        end
      end
    end
  end
endmodule

bind txbuf_tb power_window_monitor power_window (
  .core_clk(core_clk),
  .feeders_stop(feeders_stop),
  .frames_checked(frames_checked),
  .workload_cycles(workload_cycles)
);
