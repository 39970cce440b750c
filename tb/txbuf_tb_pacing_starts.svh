// Pacing balance at every frame start

  localparam int PACING_STARTS_CLASSES = 4;
  localparam int PACING_STARTS_FRAMES = 60;

  // Follow the balance from PACE_GAIN at the first logged start, which an idle port guarantees,
  // and fail a start that finds it below 0. A start charges 3 x (L + 20) in its own cycle, and
  // every cycle gains the gain with the balance capped at it. Return the starts that came in
  // the cycle after the one before.
  function automatic int pacing_balance_check(input int gain, output int closest);
    longint balance;
    longint gap;
    int next_cycle;
    balance = gain;
    next_cycle = 0;
    closest = 1 << 30;
    for (int i = 0; i < egress_log.size(); i++) begin
      if (i > 0) begin
        gap = egress_log[i].start_cycle - egress_log[i - 1].start_cycle;
        balance = balance + gain - 3 * (egress_log[i - 1].length + 20);
        balance = (balance > gain) ? gain : balance;
        for (longint k = 1; k < gap && balance < gain; k++) begin
          balance = (balance + gain > gain) ? gain : balance + gain;
        end
        next_cycle += (gap == 1) ? 1 : 0;
        closest = (int'(gap) < closest) ? int'(gap) : closest;
      end
      if (balance < 0) begin
        bench::fail($sformatf("pacing_starts: frame %0d of class %0d (%0d bytes) started in cycle %0d, %0d after the one before, with the balance at %0d (PACE_GAIN %0d)",
                              i, egress_log[i].cls, egress_log[i].length, egress_log[i].start_cycle,
                              i > 0 ? egress_log[i].start_cycle - egress_log[i - 1].start_cycle : 0, balance, gain));
        return next_cycle;
      end
    end
    return next_cycle;
  endfunction

  // post frames on four deficit round robin classes from an idle port, one length a class
  task automatic pacing_starts_run(input int gain, input int lengths[$], output int next_cycle);
    int closest;
    string text;
    axi_write(REG_PACE_GAIN, 32'(gain));
    axi_write(REG_CONTROL, 32'd1);
    for (int c = 3; c < 3 + PACING_STARTS_CLASSES; c++) begin
      enable_class(c, 0);
    end
    wait_core(200);
    egress_log.delete();
    for (int i = 0; i < PACING_STARTS_FRAMES; i++) begin
      for (int c = 3; c < 3 + PACING_STARTS_CLASSES; c++) begin
        post_frame(c, lengths[(c - 3) % lengths.size()], 0);
      end
    end
    for (int c = 3; c < 3 + PACING_STARTS_CLASSES; c++) begin
      commit(c);
    end
    drain();

    if (egress_log.size() != PACING_STARTS_CLASSES * PACING_STARTS_FRAMES) begin
      bench::fail($sformatf("pacing_starts: %0d frames sent at PACE_GAIN %0d, expected %0d", egress_log.size(), gain,
                            PACING_STARTS_CLASSES * PACING_STARTS_FRAMES));
    end
    next_cycle = pacing_balance_check(gain, closest);
    text = "";
    foreach (lengths[i]) begin
      text = {text, (i > 0) ? ", " : "", $sformatf("%0d", lengths[i])};
    end
    bench::note($sformatf("pacing_starts: PACE_GAIN %0d, %0d frames of %s bytes, smallest gap between starts %0d, %0d starts in the cycle after the one before",
                          gain, egress_log.size(), text, closest, next_cycle));
    axi_write(REG_CONTROL, 32'd0);
  endtask

  // At PACE_GAIN 40 a 64-byte start leaves the balance at -172 or less, so the next start waits
  // at least five cycles. At 160 a start may follow in the next cycle, but not a third in the
  // cycle after. At 180 a 1-byte frame costs 63, so back-to-back starts of three such classes
  // keep the balance at the cap, which the 1500-byte frames of the fourth class must see.
  task automatic pacing_starts();
    int next_cycle;
    bench::note("pacing_starts: four deficit round robin classes, every start against the balance");
    pacing_starts_run(40, {64}, next_cycle);
    pacing_starts_run(160, {64}, next_cycle);
    if (next_cycle == 0) begin
      bench::fail("pacing_starts: no start in the cycle after another at PACE_GAIN 160, where the balance allows it");
    end
    pacing_starts_run(180, {1, 1, 1, 1500}, next_cycle);
  endtask
