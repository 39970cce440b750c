-- txbuf host, pause and egress messages

-- Model size. The two quotas sum to PAGES, so class 0 can send frames of
-- three pages in two reads and class 1 discards every frame of more than
-- one page. Each class has two ring entries, two descriptor slots and two
-- frame records, and a host line holds two entries. A frame beat fills
-- one page. The block's eight read numbers, 16 slots, lines of eight
-- entries and shortest read of two become two numbers, two slots, lines
-- of two and a shortest read of one. The frame runs keep one read of one
-- entry per class in flight; the descriptor read runs give class 0 three
-- entries and class 1 one, with frames of one page (see the Makefile).
--
-- Left out: the four-phase pause handshake, the cycle timing of the units
-- (see the pipeline model), the frame fetch holding one descriptor ahead
-- of its frame, the one-cycle lag of the spare-tag flag, pacing, counters,
-- the configuration reset and the byte rotation of unaligned buffers.
const
  CLASSES: 2;
  PAGES: 4;
  TAGS: 2;
  ENTRIES: 2;
  SLOTS: 2;
  RECORDS: 2;
  READ_PAGES: 2;
  MAX_PAGES: 3;
  FLOOR: 1;
  QUOTA0: 3;
  QUOTA1: 1;

  -- Descriptor reads. A read covers the entries up to the end of its line
  -- or to PROD, or fewer, down to MIN_READ, while the free slots cannot
  -- hold them all and at least SPARE_TAGS tags are free. Two read numbers
  -- are enough for a class to run out of them with two tags.
  LINE: 2;
  READS: 2;
  MIN_READ: 1;
  SPARE_TAGS: 2;

  -- Longest descriptor of class 1, in pages; one over its quota is enough
  LONGEST1: 2;

  -- Ring entries that class 1 may have posted, at most ENTRIES
  ENTRIES1: 2;

  -- Core resets make every state reach the empty one, so the deadlock
  -- check runs on a copy with resets off. Classes held paused for good
  -- only serve the deadlock check.
  CORE_RESETS: true;

  -- Allow a core reset only when no completion of the older epoch is
  -- outstanding. Set to false to see what a second reset too soon does.
  RESET_SPACING: true;

  -- A parked class whose ready frames hold the pages that its next read
  -- needs stops being parked when its pause ends.
  PARK_ENDS_AT_QUOTA: true;

  -- The transmit MAC discards a frame left open by a core reset when the
  -- next start of frame arrives. Set to false for a MAC that rejects it.
  MAC_DROPS_CUT_FRAME: true;

  -- Keep the number of a read dropped after a failure busy until its beat
  -- arrives. Set to false to free it with the failure.
  DROPPED_NUMBER_WAITS: true;

  -- Show the entries of a read only once every earlier read of its class
  -- is written. Set to false to show them as soon as they are written.
  WRITE_IN_ORDER: true;

type
  class_t: 0..CLASSES-1;
  page_t: scalarset(PAGES);
  tag_t: scalarset(TAGS);
  age_t: 0..1;
  seq_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  slot_count_t: 0..SLOTS;
  record_index_t: 0..RECORDS-1;
  record_count_t: 0..RECORDS;
  line_t: 0..LINE-1;
  span_t: 1..LINE;
  number_t: 0..READS-1;
  npages_t: 1..MAX_PAGES;
  pindex_t: 0..MAX_PAGES-1;
  alloc_t: 0..MAX_PAGES;
  held_t: 0..PAGES;
  beats_t: 0..READ_PAGES;
  pending_t: 0..TAGS;
  kind_t: enum { DESC_READ, FRAME_READ };

  -- A frame is named by its class and its ring entry counted from DONE,
  -- and every name moves down by one when the class finishes a frame.
  frame_id_t: record
    cls: class_t;
    seq: seq_t;
  end;

  record_t: record
    npages: npages_t;
    alloc: alloc_t;
    pages: array [pindex_t] of page_t;
    pending: pending_t;
    bad: boolean;
  end;

  -- A descriptor read reserves the slots of entries start to
  -- start + span - 1, counted from DONE.
  desc_read_t: record
    busy: boolean;
    written: boolean;
    dropped: boolean;
    start: seq_t;
    span: span_t;
  end;

  tag_context_t: record
    in_use: boolean;
    kind: kind_t;
    id: frame_id_t;
    number: number_t;
    first: pindex_t;
    beats: beats_t;
    got: beats_t;
  end;

  -- For a descriptor read the bridge keeps the entries that it reads
  -- (id.seq and span) and the read number, to check where they land.
  bridge_read_t: record
    valid: boolean;
    kind: kind_t;
    id: frame_id_t;
    number: number_t;
    span: span_t;
    beats: beats_t;
    got: beats_t;
  end;

var
  -- host rings, written by software
  posted: array [class_t] of count_t;
  ring_pages: array [class_t] of array [seq_t] of npages_t;

  -- Descriptor prefetch. Entries below records are frame records, the
  -- next slots are shown to the frame fetch, and those up to fetch are
  -- reserved by reads. line_start is the place of entry 0 in its line.
  fetch: array [class_t] of count_t;
  line_start: array [class_t] of line_t;
  reads: array [class_t] of array [number_t] of desc_read_t;
  next_number: array [class_t] of number_t;
  oldest_number: array [class_t] of number_t;

  -- frame records
  records: array [class_t] of record_count_t;
  slots: array [class_t] of slot_count_t;
  rec: array [class_t] of array [record_index_t] of record_t;

  -- tags
  tag: array [tag_t] of tag_context_t;

  -- pages
  used: array [page_t] of boolean;
  owner: array [page_t] of frame_id_t;
  stamp: array [page_t] of frame_id_t;
  held: array [class_t] of held_t;

  -- egress
  egress_busy: boolean;
  egress_cls: class_t;
  egress_page: pindex_t;

  -- Host bridge, which no core reset clears. Age 0 holds the reads of
  -- the current epoch and age 1 those of the epoch before it. The epoch
  -- is one bit, so a core reset swaps the two.
  bridge: array [age_t] of array [tag_t] of bridge_read_t;
  bridge_busy: boolean;
  bridge_age: age_t;
  bridge_tag: tag_t;

  -- transmit MAC
  mac_open: boolean;
  mac_cut: boolean;

  -- pause levels as the core sees them, and park
  paused: array [class_t] of boolean;
  parked: array [class_t] of boolean;
  held_paused: array [class_t] of boolean;

-- Functions and procedures

function quota(c: class_t): held_t;
begin
  if c = 0 then
    return QUOTA0;
  end;
  return QUOTA1;
end;

function longest(c: class_t): npages_t;
begin
  if c = 0 then
    return MAX_PAGES;
  end;
  return LONGEST1;
end;

function minimum(a: alloc_t; b: alloc_t): alloc_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function ring_entries(c: class_t): count_t;
begin
  if c = 0 then
    return ENTRIES;
  end;
  return ENTRIES1;
end;

function is_frame(id: frame_id_t; c: class_t; s: seq_t): boolean;
begin
  return id.cls = c & id.seq = s;
end;

function smaller(a: count_t; b: count_t): count_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

-- Slots filled or reserved
function reserved(c: class_t): count_t;
begin
  return fetch[c] - records[c];
end;

function tags_free(): 0..TAGS;
var
  n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if !tag[t].in_use then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Entries posted from the fetch index to the end of its line
function stretch(c: class_t): count_t;
begin
  return smaller(posted[c] - fetch[c], LINE - (line_start[c] + fetch[c]) % LINE);
end;

-- Entries of the next descriptor read, or 0 when the class may not read
function read_span(c: class_t): count_t;
var
  open: count_t;
  free: count_t;
  span: count_t;
begin
  if posted[c] <= fetch[c] | reads[c][next_number[c]].busy then
    return 0;
  end;
  if paused[c] & reserved(c) >= FLOOR then
    return 0;
  end;
  open := stretch(c);
  free := SLOTS - reserved(c);
  if free < open & !(tags_free() >= SPARE_TAGS & free >= MIN_READ) then
    return 0;
  end;
  span := smaller(open, free);
  if paused[c] then
    span := smaller(span, FLOOR - reserved(c));
  end;
  return span;
end;

-- Record still fetching, or RECORDS when there is none
function fetching(c: class_t): record_count_t;
begin
  if records[c] > 0 then
    if rec[c][records[c] - 1].alloc < rec[c][records[c] - 1].npages then
      return records[c] - 1;
    end;
  end;
  return RECORDS;
end;

-- Pages of the next read of the frame being fetched
function read_pages(c: class_t): beats_t;
var
  i: record_count_t;
begin
  i := fetching(c);
  if i = RECORDS then
    return 0;
  end;
  return minimum(READ_PAGES, rec[c][i].npages - rec[c][i].alloc);
end;

function pages_of(c: class_t): held_t;
var
  n: held_t;
begin
  n := 0;
  for p: page_t do
    if used[p] then
      if owner[p].cls = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure clear_tag(t: tag_t);
begin
  tag[t].in_use := false;
  undefine tag[t].kind;
  undefine tag[t].id;
  undefine tag[t].number;
  undefine tag[t].first;
  undefine tag[t].beats;
  undefine tag[t].got;
end;

procedure clear_bridge_read(a: age_t; t: tag_t);
begin
  bridge[a][t].valid := false;
  undefine bridge[a][t].kind;
  undefine bridge[a][t].id;
  undefine bridge[a][t].number;
  undefine bridge[a][t].span;
  undefine bridge[a][t].beats;
  undefine bridge[a][t].got;
end;

procedure free_read(c: class_t; n: number_t);
begin
  reads[c][n].busy := false;
  reads[c][n].written := false;
  reads[c][n].dropped := false;
  undefine reads[c][n].start;
  undefine reads[c][n].span;
end;

procedure clear_block();
begin
  for c: class_t do
    posted[c] := 0;
    records[c] := 0;
    slots[c] := 0;
    fetch[c] := 0;
    line_start[c] := 0;
    next_number[c] := 0;
    oldest_number[c] := 0;
    for n: number_t do
      free_read(c, n);
    end;
    held[c] := 0;
    parked[c] := false;
    undefine ring_pages[c];
    undefine rec[c];
  end;
  for t: tag_t do
    clear_tag(t);
  end;
  for p: page_t do
    used[p] := false;
    undefine owner[p];
    undefine stamp[p];
  end;
  egress_busy := false;
  undefine egress_cls;
  undefine egress_page;
end;

procedure power_on();
begin
  clear_block();
  for a: age_t do
    for t: tag_t do
      clear_bridge_read(a, t);
    end;
  end;
  bridge_busy := false;
  undefine bridge_age;
  undefine bridge_tag;
  mac_open := false;
  mac_cut := false;
  for c: class_t do
    paused[c] := false;
    held_paused[c] := false;
    parked[c] := false;
  end;
end;

procedure send_read(t: tag_t; k: kind_t; c: class_t; s: seq_t; n: beats_t);
begin
  assert !bridge[0][t].valid "tag issued while the bridge still holds it";
  bridge[0][t].valid := true;
  bridge[0][t].kind := k;
  bridge[0][t].id.cls := c;
  bridge[0][t].id.seq := s;
  bridge[0][t].beats := n;
  bridge[0][t].got := 0;
end;

procedure open_tag(t: tag_t; c: class_t; s: seq_t; first: pindex_t; n: beats_t);
begin
  tag[t].in_use := true;
  tag[t].kind := FRAME_READ;
  tag[t].id.cls := c;
  tag[t].id.seq := s;
  tag[t].first := first;
  tag[t].beats := n;
  tag[t].got := 0;
  send_read(t, FRAME_READ, c, s, n);
end;

-- The tag context of a descriptor read holds its class and number only.
procedure open_desc_tag(t: tag_t; c: class_t; n: number_t);
begin
  tag[t].in_use := true;
  tag[t].kind := DESC_READ;
  tag[t].id.cls := c;
  undefine tag[t].id.seq;
  tag[t].number := n;
  tag[t].first := 0;
  tag[t].beats := 1;
  tag[t].got := 0;
  send_read(t, DESC_READ, c, reads[c][n].start, 1);
  bridge[0][t].number := n;
  bridge[0][t].span := reads[c][n].span;
end;

-- Retire the oldest read of a class. The next busy read that is not
-- dropped, in issue order, becomes the oldest, or the next number when
-- there is none.
procedure retire(c: class_t);
var
  n: number_t;
  found: boolean;
begin
  free_read(c, oldest_number[c]);
  n := oldest_number[c];
  found := false;
  for k: 0..READS-1 do
    if k > 0 & !found then
      n := (oldest_number[c] + k) % READS;
      if reads[c][n].busy & !reads[c][n].dropped then
        found := true;
      end;
    end;
  end;
  if found then
    oldest_number[c] := n;
  else
    oldest_number[c] := next_number[c];
  end;
end;

-- Show the entries of the oldest read to the frame fetch
procedure show(c: class_t);
var
  n: number_t;
begin
  n := oldest_number[c];
  if reads[c][n].start != records[c] + slots[c] then
    error "descriptor entries shown out of ring order";
  end;
  slots[c] := slots[c] + reads[c][n].span;
  retire(c);
end;

-- A failed read rewinds its class to its first entry. Every later read
-- is dropped: a written one at once, one in flight when its beat arrives.
procedure fail_read(c: class_t; n: number_t);
var
  later: boolean;
  r: number_t;
begin
  fetch[c] := reads[c][n].start;
  later := true;
  for k: 0..READS-1 do
    r := (n + k) % READS;
    if k > 0 & r = next_number[c] then
      later := false;
    end;
    if k > 0 & later & reads[c][r].busy then
      if reads[c][r].written | !DROPPED_NUMBER_WAITS then
        free_read(c, r);
      else
        reads[c][r].dropped := true;
        undefine reads[c][r].start;
        undefine reads[c][r].span;
      end;
    end;
  end;
  free_read(c, n);
  if n = oldest_number[c] then
    oldest_number[c] := next_number[c];
  end;
end;

-- Finish the oldest entry of a class (sent or discarded) and move every
-- name of the class down by one.
procedure finish(c: class_t);
begin
  for i: seq_t do
    if i + 1 < posted[c] then
      ring_pages[c][i] := ring_pages[c][i + 1];
    end;
  end;
  undefine ring_pages[c][posted[c] - 1];
  posted[c] := posted[c] - 1;

  assert fetch[c] > 0 "finished entry was never fetched";
  fetch[c] := fetch[c] - 1;
  line_start[c] := (line_start[c] + 1) % LINE;
  for n: number_t do
    if reads[c][n].busy & !reads[c][n].dropped then
      assert reads[c][n].start > 0 "finished entry still has a descriptor read";
      reads[c][n].start := reads[c][n].start - 1;
    end;
  end;

  -- A dropped descriptor read may still be in the bridge with entries
  -- that are now sent. Its beat must never be written, so it loses them.
  for t: tag_t do
    if tag[t].in_use & tag[t].kind = FRAME_READ then
      if tag[t].id.cls = c then
        assert tag[t].id.seq > 0 "finished frame still has a read outstanding";
        tag[t].id.seq := tag[t].id.seq - 1;
      end;
    end;
    if bridge[0][t].valid then
      if bridge[0][t].id.cls = c & !isundefined(bridge[0][t].id.seq) then
        if bridge[0][t].kind = DESC_READ & bridge[0][t].id.seq = 0 then
          undefine bridge[0][t].id.seq;
        else
          assert bridge[0][t].id.seq > 0 "finished frame still has a read in the bridge";
          bridge[0][t].id.seq := bridge[0][t].id.seq - 1;
        end;
      end;
    end;
  end;

  for p: page_t do
    if used[p] then
      if owner[p].cls = c then
        assert owner[p].seq > 0 "finished frame still holds a page";
        owner[p].seq := owner[p].seq - 1;
        if !isundefined(stamp[p].seq) then
          if stamp[p].cls = c then
            stamp[p].seq := stamp[p].seq - 1;
          end;
        end;
      end;
    end;
  end;
end;

-- Take one completion beat into the block
procedure complete(a: age_t; t: tag_t; last: boolean; err: boolean);
var
  c: class_t;
  i: seq_t;
  p: page_t;
  n: number_t;
begin
  -- drop stale beats
  if a != 0 | !tag[t].in_use then
    return;
  end;

  if isundefined(bridge[a][t].kind) then
    error "beat of an older epoch taken as current";
  end;
  if tag[t].kind != bridge[a][t].kind | tag[t].id.cls != bridge[a][t].id.cls then
    error "beat does not belong to the tag's request";
  end;
  if tag[t].got >= tag[t].beats then
    error "beat beyond the end of its read";
  end;
  if last & !err & tag[t].got + 1 != tag[t].beats then
    error "last beat before the end of its read";
  end;
  if !last & tag[t].got + 1 = tag[t].beats then
    error "read ran past its last beat";
  end;
  c := tag[t].id.cls;

  -- descriptor beat
  if tag[t].kind = DESC_READ then
    n := tag[t].number;
    if n != bridge[a][t].number then
      error "descriptor beat under another read number";
    end;
    clear_tag(t);
    if !reads[c][n].busy then
      error "descriptor beat for a read number not in use";
    end;
    if reads[c][n].written then
      error "second beat for a written descriptor read";
    end;
    if reads[c][n].dropped then
      free_read(c, n);
      return;
    end;
    if err then
      fail_read(c, n);
      return;
    end;
    if isundefined(bridge[a][t].id.seq) then
      error "beat of a dropped descriptor read written to the slots";
    end;
    if bridge[a][t].id.seq != reads[c][n].start | bridge[a][t].span != reads[c][n].span then
      error "descriptor beat written to the slots of another read";
    end;
    reads[c][n].written := true;
    if n = oldest_number[c] | !WRITE_IN_ORDER then
      oldest_number[c] := n;
      show(c);
    end;
    return;
  end;

  -- frame beat
  i := tag[t].id.seq;
  if i >= records[c] then
    error "frame beat for a frame with no record";
  end;
  p := rec[c][i].pages[tag[t].first + tag[t].got];
  if !used[p] then
    error "frame beat written to a free page";
  end;
  if !is_frame(owner[p], c, i) then
    error "frame beat written to a page of another frame";
  end;
  if err then
    rec[c][i].bad := true;
  else
    stamp[p] := bridge[a][t].id;
  end;
  if last then
    rec[c][i].pending := rec[c][i].pending - 1;
    clear_tag(t);
  else
    tag[t].got := tag[t].got + 1;
  end;
end;

-- Choose up front which classes, once paused, stay paused for good.
ruleset hold0: boolean; hold1: boolean do
  startstate "power on"
  begin
    power_on();
    held_paused[0] := hold0 & !CORE_RESETS;
    held_paused[1] := hold1 & !CORE_RESETS;
  end;
end;

-- Software

ruleset c: class_t; n: npages_t do
  rule "software posts a descriptor"
    posted[c] < ring_entries(c) & n <= longest(c)
  ==>
  begin
    ring_pages[c][posted[c]] := n;
    posted[c] := posted[c] + 1;
  end;
end;

-- Descriptor prefetch

ruleset c: class_t; t: tag_t do
  rule "descriptor read"
    !tag[t].in_use & read_span(c) > 0
  ==>
  var
    n: number_t;
    span: span_t;
  begin
    n := next_number[c];
    span := read_span(c);
    cover "read cut to the free slots" LINE = 1 | (!paused[c] & span < stretch(c));
    reads[c][n].busy := true;
    reads[c][n].start := fetch[c];
    reads[c][n].span := span;
    fetch[c] := fetch[c] + span;
    next_number[c] := (n + 1) % READS;
    open_desc_tag(t, c, n);
  end;
end;

-- A read written out of order is shown once every earlier one is.
ruleset c: class_t do
  rule "written descriptor read is shown"
    reads[c][oldest_number[c]].busy & reads[c][oldest_number[c]].written
  ==>
  begin
    show(c);
  end;
end;

-- Frame fetch

ruleset c: class_t do
  rule "frame opens a record"
    !paused[c] & slots[c] > 0 & records[c] < RECORDS & fetching(c) = RECORDS &
    ring_pages[c][records[c]] <= quota(c)
  ==>
  var
    i: record_index_t;
  begin
    i := records[c];
    rec[c][i].npages := ring_pages[c][i];
    rec[c][i].alloc := 0;
    rec[c][i].pending := 0;
    rec[c][i].bad := false;
    records[c] := records[c] + 1;
    slots[c] := slots[c] - 1;
  end;

  -- A discard waits for every earlier frame so that DONE stays in order.
  rule "descriptor over quota is discarded"
    slots[c] > 0 & records[c] = 0 & ring_pages[c][0] > quota(c)
  ==>
  begin
    slots[c] := slots[c] - 1;
    finish(c);
  end;
end;

-- A paused class issues no frame read, so a frame that it was fetching
-- stays parked with its pages and outstanding reads.
ruleset c: class_t; t: tag_t do
  rule "frame read"
    !paused[c] & !tag[t].in_use & fetching(c) < RECORDS &
    held[c] + read_pages(c) <= quota(c) &
    read_pages(c) <= PAGES - held[0] - held[1]
  ==>
  var
    i: record_index_t;
    k: beats_t;
    first: alloc_t;
    n: alloc_t;
  begin
    i := fetching(c);
    first := rec[c][i].alloc;
    k := read_pages(c);

    -- Allocate free pages. Taking the first ones loses nothing, because
    -- free pages are interchangeable under the page symmetry.
    n := first;
    for p: page_t do
      if !used[p] & n < first + k then
        rec[c][i].pages[n] := p;
        used[p] := true;
        owner[p].cls := c;
        owner[p].seq := i;
        n := n + 1;
      end;
    end;
    held[c] := held[c] + k;
    rec[c][i].alloc := first + k;
    rec[c][i].pending := rec[c][i].pending + 1;
    parked[c] := false;

    open_tag(t, c, i, first, k);
  end;
end;

-- Host bridge: beats of one tag are contiguous and in order, tags in any
-- order, and an error beat ends its tag.

ruleset a: age_t; t: tag_t; err: boolean do
  rule "bridge returns a beat"
    bridge[a][t].valid &
    (bridge_busy ? bridge_age = a & bridge_tag = t : true)
  ==>
  var
    last: boolean;
  begin
    last := err | bridge[a][t].got + 1 = bridge[a][t].beats;
    complete(a, t, last, err);
    if last then
      clear_bridge_read(a, t);
      bridge_busy := false;
      undefine bridge_age;
      undefine bridge_tag;
    else
      bridge[a][t].got := bridge[a][t].got + 1;
      bridge_busy := true;
      bridge_age := a;
      bridge_tag := t;
    end;
  end;
end;

-- Scheduler and egress: any unpaused class with a ready head frame may be
-- granted, and a granted frame is sent to its end even if its class pauses.

ruleset c: class_t do
  rule "egress starts a frame"
    !egress_busy & !paused[c] & !parked[c] & records[c] > 0 &
    rec[c][0].alloc = rec[c][0].npages & rec[c][0].pending = 0
  ==>
  begin
    if mac_open then
      error "start of frame while the MAC has a frame open";
    end;
    mac_open := true;
    mac_cut := false;
    egress_busy := true;
    egress_cls := c;
    egress_page := 0;
  end;
end;

rule "egress reads a page"
  egress_busy
==>
var
  c: class_t;
  p: page_t;
begin
  c := egress_cls;
  p := rec[c][0].pages[egress_page];

  -- check ownership and data
  if !used[p] then
    error "egress read a free page";
  end;
  if !is_frame(owner[p], c, 0) then
    error "egress read a page of another frame";
  end;
  if !rec[c][0].bad then
    if isundefined(stamp[p].seq) then
      error "good frame sent with a page that was never written";
    end;
    if !is_frame(stamp[p], c, 0) then
      error "good frame carries data of another read";
    end;
  end;

  -- free the page
  used[p] := false;
  undefine owner[p];
  undefine stamp[p];
  held[c] := held[c] - 1;

  if egress_page + 1 < rec[c][0].npages then
    egress_page := egress_page + 1;
  else
    -- end of frame, in ring order because the head record is sent
    assert mac_open & !mac_cut "end of frame that the MAC did not open";
    mac_open := false;
    for i: record_index_t do
      if i + 1 < records[c] then
        rec[c][i] := rec[c][i + 1];
      end;
    end;
    undefine rec[c][records[c] - 1];
    records[c] := records[c] - 1;
    finish(c);
    egress_busy := false;
    undefine egress_cls;
    undefine egress_page;
  end;
end;

-- Receive MAC: a request pauses a class (quanta above 0) or resumes it
-- (quanta 0) at any time, and a timer may run out at any time, except in
-- a class that the MAC holds paused for good. The four-phase handshake is
-- left out, because it only delays a request.

ruleset c: class_t do
  rule "receive MAC pauses the class"
    !paused[c]
  ==>
  begin
    paused[c] := true;
    if fetching(c) < RECORDS then
      parked[c] := true;
    end;
  end;

  rule "park ends with the pause"
    PARK_ENDS_AT_QUOTA & parked[c] & !paused[c] &
    held[c] + read_pages(c) > quota(c)
  ==>
  begin
    parked[c] := false;
  end;

  rule "class resumes"
    paused[c] & !held_paused[c]
  ==>
  begin
    paused[c] := false;
  end;
end;

-- Resets. A power-on reset returns to the start state. A core reset
-- forgets every outstanding read and toggles the epoch, and software
-- posts the rings again from entry 0. The bridge and the MACs are not
-- reset. Reads of the older epoch are never matched to a frame, so only
-- their count of beats left is kept.

rule "core reset"
  CORE_RESETS &
  (RESET_SPACING -> forall t: tag_t do !bridge[1][t].valid end)
==>
var
  swap: bridge_read_t;
begin
  clear_block();
  for t: tag_t do
    swap := bridge[1][t];
    bridge[1][t] := bridge[0][t];
    bridge[0][t] := swap;
    for a: age_t do
      if bridge[a][t].valid then
        undefine bridge[a][t].id;
        undefine bridge[a][t].kind;
        undefine bridge[a][t].number;
        undefine bridge[a][t].span;
        bridge[a][t].beats := bridge[a][t].beats - bridge[a][t].got;
        bridge[a][t].got := 0;
      end;
    end;
  end;
  if bridge_busy then
    bridge_age := 1 - bridge_age;
  end;
  -- The MAC discards the cut frame at the next start of frame, so it
  -- counts as closed.
  if mac_open then
    if MAC_DROPS_CUT_FRAME then
      mac_open := false;
    else
      mac_cut := true;
    end;
  end;
end;

-- Ownership

invariant "record pages are owned by their frame"
  forall c: class_t do forall i: record_index_t do forall j: pindex_t do
    (i < records[c] & j < rec[c][i].alloc &
     !(egress_busy & i = 0 & (egress_busy ? egress_cls = c & j < egress_page : false)))
      -> (used[rec[c][i].pages[j]] & is_frame(owner[rec[c][i].pages[j]], c, i))
  end end end;

invariant "pages held match the quota count"
  forall c: class_t do
    held[c] <= quota(c) & held[c] = pages_of(c)
  end;

invariant "descriptor reads stay in their reserved slots"
  forall c: class_t do
    records[c] + slots[c] <= fetch[c] & reserved(c) <= SLOTS & fetch[c] <= posted[c] &
    forall n: number_t do
      (reads[c][n].busy & !reads[c][n].dropped) ->
        (reads[c][n].start >= records[c] + slots[c] & reads[c][n].start + reads[c][n].span <= fetch[c])
    end
  end;

-- Reach the cases of several descriptor reads of a class. Each cover
-- that no state reaches is reported as an error. Runs with one read of
-- one entry hold them all trivially.

cover "two descriptor reads of a class outstanding"
  READS = 1 | exists c: class_t do exists n: number_t do exists m: number_t do
    n != m & reads[c][n].busy & reads[c][m].busy
  end end end;

cover "a written read waits for an older one"
  READS = 1 | exists c: class_t do exists n: number_t do
    reads[c][n].written & n != oldest_number[c]
  end end;

cover "a dropped read is in flight"
  READS = 1 | exists c: class_t do exists n: number_t do
    reads[c][n].dropped
  end end;

cover "entries wait for a busy read number"
  READS = 1 | exists c: class_t do
    posted[c] > fetch[c] & reads[c][next_number[c]].busy
  end;

-- Deadlock: every class that the receive MAC does not hold paused for
-- good can always send or discard everything posted.

ruleset c: class_t do
  liveness "posted descriptors finish"
    CORE_RESETS | held_paused[c] | posted[c] = 0;
end;
