// txbuf sizes
package txb_pkg;

  // sizing parameter: write-queue entries per bank
  localparam int WQ_DEPTH = 2;

  localparam int CLASSES = 8;
  localparam int BANKS = 4;
  localparam int PAGES = 256;
  localparam int TAGS = 64;
  localparam int DESC_SLOTS = 16;
  // descriptor reads in flight per class, and the fewest free slots for a read that does not
  // reach the end of its line
  localparam int DESC_READS = 8;
  localparam int DESC_READ_BITS = 3;
  localparam int DESC_MIN_READ = 2;
  // free tags below which a descriptor read must reach the end of its line
  localparam int DESC_SPARE_TAGS = 16;
  localparam int FRAME_SLOTS = 16;
  localparam int WORD_BITS = 512;
  localparam int MAX_FRAME = 9600;

  // tag context fields
  localparam int CTX_KIND = 0;
  localparam int CTX_CLASS_LSB = 1;
  localparam int CTX_PAGE_A_LSB = 4;
  localparam int CTX_PAGE_B_LSB = 12;
  localparam int CTX_WORDS_LSB = 20;
  localparam int CTX_ROT_LSB = 24;
  localparam int CTX_REC_LSB = 30;

endpackage
