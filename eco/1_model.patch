Reference model and the testbench's model of the parked flags that STATUS bits 15:8 read.
--- a/model/txbuf_ref.py
+++ b/model/txbuf_ref.py
@@ -266,6 +266,44 @@
     return intervals, pauses, ambiguous
 
 
+def status_word(paused, parked):
+    """STATUS as software reads it: paused flags in bits 7:0 and parked
+    flags in bits 15:8, bit c and bit 8 + c for class c."""
+    return ((parked & 0xFF) << 8) | (paused & 0xFF)
+
+
+def parked_flags(cycles, paused, frames, quota_full=()):
+    """Parked flag of one class in each core cycle, as STATUS bit 8 + class
+    reads it.
+
+    paused holds the cycles in which the core sees the class paused, and
+    quota_full those in which the class holds its whole page quota. Each
+    frame is a pair: the cycles in which its reads issue, and its count of
+    reads. A frame is in mid-fetch from the cycle after its first read
+    issues up to the cycle in which its last read issues. The flag sets in
+    the cycle after one in which the class is paused with a frame in
+    mid-fetch, and holds until a read of the class issues or, with the
+    class no longer paused, until it holds its whole quota."""
+    paused = set(paused)
+    quota_full = set(quota_full)
+    issues = set()
+    fetching = set()
+    for reads, count in frames:
+        reads = sorted(reads)
+        issues.update(reads)
+        if not reads:
+            continue
+        last = reads[-1] if len(reads) >= count else cycles
+        fetching.update(range(reads[0] + 1, last + 1))
+    flags = []
+    flag = False
+    for cycle in range(cycles):
+        flags.append(flag)
+        held = flag and cycle not in issues and cycle not in quota_full
+        flag = (cycle in paused and cycle in fetching) or held
+    return flags
+
+
 def build_case(case):
     """Host memory with the rings written, and the class settings."""
     memory = HostMemory()
@@ -539,6 +577,26 @@
     check("a request for a paused class reloads its timer", pauses[1] == 2 and len(intervals[1]) == 2)
     check("quanta 0 never pauses", pauses[2] == 0)
 
+    # Parked flags
+    check("STATUS holds paused flags in bits 7:0 and parked flags in bits 15:8",
+          status_word(0x21, 0x20) == 0x2021)
+    flags = parked_flags(120, range(30, 61), [([10, 20, 80, 90], 4)])
+    check("a frame paused in mid-fetch reads parked from the cycle after the pause is seen",
+          not any(flags[:31]) and all(flags[31:61]))
+    check("the parked flag stays set after the pause until the next read issues",
+          all(flags[61:81]) and not any(flags[81:]))
+    flags = parked_flags(120, range(30, 61), [([10, 20, 80, 90], 4)], quota_full=[70])
+    check("a parked class that holds its whole quota clears once the pause is over",
+          all(flags[31:71]) and not any(flags[71:]))
+    flags = parked_flags(120, range(30, 61), [([10, 20, 80, 90], 4)], quota_full=range(40, 50))
+    check("a full quota during the pause leaves the flag set", all(flags[31:81]))
+    flags = parked_flags(120, range(30, 61), [([10], 1), ([12, 14], 2)])
+    check("a paused class whose frames have issued their last reads reads 0", not any(flags))
+    flags = parked_flags(120, range(30, 61), [([], 2)])
+    check("a paused class whose frame has issued no read reads 0", not any(flags))
+    flags = parked_flags(120, range(30, 61), [([10], 3)])
+    check("a frame with reads still to issue stays parked past the window", all(flags[31:]))
+
     # Bank schedule
     check("256-byte frames never stall at depth 1",
           all(bank_schedule(256, 1, ahead, 4000, False) == 0 for ahead in range(4, 20)))
--- a/tb/txbuf_tb.sv
+++ b/tb/txbuf_tb.sv
@@ -429,6 +429,15 @@
   bit pause_monitor_on = 0;
   int pause_loads = 0;
 
+  // parked model: frame reads first offered on the request port, by frame, and the time of the
+  // last such offer of each class
+  int offered_reads[int];
+  realtime last_offer_time[CLASSES] = '{default: -1.0e6};
+  bit offer_held = 0;
+  localparam int QUOTA_UNKNOWN = 0;
+  localparam int QUOTA_ROOM = 1;
+  localparam int QUOTA_FULL = 2;
+
   typedef struct {
     bit write;
     logic [11:0] address;
@@ -1415,6 +1424,60 @@
       return pause_start[cls] >= 0.0 && pause_expiry[cls] > $realtime;
     endfunction
 
+    // a pause of the class that the core saw for a while after the given time
+    static function automatic bit paused_after(input int cls, input realtime from, input realtime margin);
+      if (pause_start[cls] >= 0.0 && (pause_start[cls] > from ? pause_start[cls] : from) + 2 * margin < pause_expiry[cls]) begin
+        return 1;
+      end
+      for (int i = 0; i < window_until[cls].size(); i++) begin
+        if ((window_from[cls][i] > from ? window_from[cls][i] : from) + 2 * margin < window_until[cls][i]) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // the frame of a class that has offered some of its reads but not all, or -1
+    static function automatic int fetching_frame(input int cls);
+      frame_t frame;
+      foreach (expected[cls][i]) begin
+        frame = frame_table[expected[cls][i]];
+        if (!frame.flushed && !frame.discard && offered_reads.exists(expected[cls][i]) &&
+            offered_reads[expected[cls][i]] != (1 << reads_of(frame.length)) - 1) begin
+          return expected[cls][i];
+        end
+      end
+      return -1;
+    endfunction
+
+    // Parked flag of a class that STATUS sampled between two times: 1 or 0, or -1 where a read offer
+    // or a pause edge lies too near to tell. A frame is parked when its class is paused after some
+    // of its reads and before the rest, and stays parked after the pause until its next read while
+    // the class holds fewer pages than its quota. The pages held are not seen at the ports, so the
+    // caller states them for the time since the pause ended: QUOTA_UNKNOWN, QUOTA_ROOM or QUOTA_FULL.
+    static function automatic int expected_parked(input int cls, input realtime read_start, input realtime read_end,
+                                                  input int quota_state);
+      realtime margin;
+      int frame;
+      margin = 12 * RX_PERIOD_NS;
+      if (!core_running || core_resetting || last_offer_time[cls] > read_start - margin - 4.0) begin
+        return -1;
+      end
+      frame = fetching_frame(cls);
+      if (frame < 0 || !paused_between(cls, last_offer_time[cls] - margin, read_end)) begin
+        return 0;
+      end
+      if (pause_start[cls] >= 0.0 && pause_start[cls] > last_offer_time[cls] && pause_start[cls] + margin < read_start - 4.0 &&
+          pause_expiry[cls] > read_end + margin) begin
+        return 1;
+      end
+      if (quota_state != QUOTA_UNKNOWN && paused_after(cls, last_offer_time[cls], margin) &&
+          (pause_start[cls] < 0.0 || pause_expiry[cls] < read_start - margin - 4.0)) begin
+        return quota_state == QUOTA_ROOM ? 1 : 0;
+      end
+      return -1;
+    endfunction
+
     // check one lane on its own clock
     static function automatic void check_lane_alone(input int lane, input logic [63:0] data, input logic [7:0] ctrl);
       int count;
@@ -5077,6 +5140,24 @@
     host_rd_ready <= bench::chance(host_ready_percent);
   end
 
+  // first offers of frame reads
+  always @(posedge core_clk) begin : offer_monitor
+    int index;
+    if (host_rd_valid === 1'b1 && core_running && !core_resetting) begin
+      if (!offer_held && bench::ring_class_of(host_rd_addr) < 0 && read_owner.exists(host_rd_addr)) begin
+        index = read_owner[host_rd_addr];
+        if (!offered_reads.exists(index)) begin
+          offered_reads[index] = 0;
+        end
+        offered_reads[index] |= 1 << int'((host_rd_addr - frame_table[index].address) / 512);
+        last_offer_time[frame_table[index].cls] = $realtime;
+      end
+      offer_held = (host_rd_ready !== 1'b1);
+    end else begin
+      offer_held = 0;
+    end
+  end
+
   // port history
   always @(posedge core_clk) begin : port_history
     valid_at[cycle % HISTORY] = (host_rd_valid === 1'b1);
