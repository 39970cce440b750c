// Descriptor read number properties
module txb_desc_fetch_props
  import txb_pkg::*;
(
  input logic                                   clk,
  input logic                                   rst_n,
  input logic                                   scan_en,
  input logic                                   dreq_valid,
  input logic                                   dreq_ready,
  input logic [2:0]                             dreq_class,
  input logic                                   dcpl_valid,
  input logic                                   dcpl_ready,
  input logic [2:0]                             dcpl_class,
  input logic [DESC_READ_BITS-1:0]              dcpl_read,
  input logic                                   pick_valid,
  input logic [2:0]                             pick_class,
  input logic [CLASSES-1:0]                     fetch_grant,
  input logic [CLASSES-1:0][DESC_READ_BITS-1:0] next_number,
  input logic [CLASSES-1:0][DESC_READ_BITS-1:0] oldest_number,
  input logic [CLASSES-1:0][DESC_READS-1:0]     read_busy,
  input logic [CLASSES-1:0][DESC_READS-1:0]     read_written,
  input logic [CLASSES-1:0][DESC_READS-1:0]     read_dropped,
  input logic                                   beat_held,
  input logic [2:0]                             write_class,
  input logic [DESC_READ_BITS-1:0]              write_number,
  input logic                                   write_visible
);

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Hold the scan enable low. In shift mode it opens every clock gate and the registers form
  // chains, which the RTL does not describe.
  always_comb begin
    assume (!scan_en);
  end

  // number the host reads as the frame fetch does
  logic [CLASSES-1:0][DESC_READ_BITS-1:0] host_number;
  logic [CLASSES-1:0][DESC_READS-1:0]     host_open;
  logic                                   issue;
  logic                                   answer;

  assign issue = dreq_valid & dreq_ready;
  assign answer = dcpl_valid & dcpl_ready;

  // The aligner drops every beat of a read issued before a core reset, so a reset also
  // closes the host's open reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_number <= '0;
      host_open <= '0;
    end else begin
      if (issue) begin
        host_number[dreq_class] <= host_number[dreq_class] + DESC_READ_BITS'(1);
        host_open[dreq_class][host_number[dreq_class]] <= 1'b1;
      end
      if (answer) begin
        host_open[dcpl_class][dcpl_read] <= 1'b0;
      end
    end
  end

  // answer only open reads, with one beat each
  always_comb begin
    if (rst_n && dcpl_valid) begin
      assume (host_open[dcpl_class][dcpl_read]);
    end
  end

  // place each read
  logic [CLASSES-1:0][DESC_READS-1:0] waiting;
  logic [CLASSES-1:0][DESC_READS-1:0] held;
  logic [CLASSES-1:0][DESC_READ_BITS-1:0] pick_number;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      pick_number[c] = host_number[c] + DESC_READ_BITS'(dreq_valid && dreq_class == 3'(c));
      for (int r = 0; r < DESC_READS; r++) begin
        waiting[c][r] = (dreq_valid && dreq_class == 3'(c) && host_number[c] == DESC_READ_BITS'(r))
          || (pick_valid && pick_class == 3'(c) && pick_number[c] == DESC_READ_BITS'(r));
        held[c][r] = beat_held && write_class == 3'(c) && write_number == DESC_READ_BITS'(r);
      end
    end
  end

  // A read is written only while busy, and a held beat belongs to a busy read. A grant takes a
  // free number, so the host never sees one number of a class twice.
  logic [CLASSES-1:0] written_busy;
  logic [CLASSES-1:0] grant_free;
  logic               held_busy;
  logic               issue_closed;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      written_busy[c] = ((read_written[c] & ~read_busy[c]) == '0);
      grant_free[c] = ~fetch_grant[c] | ~read_busy[c][next_number[c]];
    end
    held_busy = ~beat_held | read_busy[write_class][write_number];
    issue_closed = ~issue | ~host_open[dreq_class][host_number[dreq_class]];
  end

  // These facts make the invariant inductive. Each busy read is in exactly one place (waiting,
  // open at the host, held or written), and a dropped read has not been answered yet. The next
  // number runs ahead of the host's count by the reads waiting, and a visible beat belongs to
  // the oldest read.
  logic [CLASSES-1:0] numbers_follow;
  logic [CLASSES-1:0] busy_placed;
  logic [CLASSES-1:0] places_apart;
  logic [CLASSES-1:0] dropped_open;
  logic               visible_oldest;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      numbers_follow[c] = next_number[c] == pick_number[c] + DESC_READ_BITS'(pick_valid && pick_class == 3'(c));
      busy_placed[c] = (read_busy[c] == (waiting[c] | host_open[c] | held[c] | read_written[c]));
      places_apart[c] = ((waiting[c] & (host_open[c] | held[c] | read_written[c])) == '0)
        && ((host_open[c] & (held[c] | read_written[c])) == '0)
        && ((held[c] & read_written[c]) == '0);
      dropped_open[c] = ((read_dropped[c] & ~(waiting[c] | host_open[c])) == '0);
    end
    visible_oldest = ~beat_held | ~write_visible | (write_number == oldest_number[write_class]);
  end

  // check both in every cycle after the first
  always_comb begin
    if (started) begin
      assert (&{written_busy, grant_free, held_busy, issue_closed});
      assert (&{numbers_follow, busy_placed, places_apart, dropped_open, visible_oldest});
    end
  end

endmodule

bind txb_desc_fetch txb_desc_fetch_props u_props (.*);
