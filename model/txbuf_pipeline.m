-- txbuf fetch and egress pipeline

-- One rule firing is one core cycle. Class 0 is strict and class 1 is
-- deficit round robin. Each class has two frame records, two page-list
-- slots and a quota of two pages. Frames are 1, 4 or 5 words long. Each
-- page has a read of its own, where the block reads two pages at once, so
-- that a frame of two pages has two reads to end in any order.
--
-- Left out: completion errors, stale completions and resets (see the
-- message model), descriptor fetch, pacing, rotating priority among
-- several strict or several deficit round robin classes, both classes
-- pausing in one run, page allocation one page at a time, and the cycle
-- that a tag waits to be freed. A deficit is kept as its sign, and a
-- refill is taken to lift it to 0 or more, as a quantum of at least the
-- longest frame does.
const
  CLASSES: 2;
  PAGES: 4;
  TAGS: 2;
  RECORDS: 2;
  LIST_SLOTS: 2;
  QUOTA: 2;
  WQ_DEPTH: 2;
  MAX_WORDS: 5;
  LENGTHS: 3;

  -- Class whose pause level may change. Pausing both explodes the state
  -- space, so the model runs once for each class.
  PAUSE_CLASS: 1;

  -- Cycles, counted from the grant, in which a granted class is masked
  MASK_CYCLES: 2;

  -- Hold back deficit round robin picks while a strict class is masked
  DRR_WAITS_FOR_STRICT: true;

  -- Withdraw an offer without a grant when its class is paused, or when
  -- it names a deficit round robin class and a strict class is eligible.
  -- A withdrawal can cost egress cycles, so the model keeps offers.
  OFFER_WITHDRAWAL: false;

  -- Cycles after the core sees a pause in which its class may still be
  -- granted: 2 with offers kept, 0 with withdrawal
  GRANT_AFTER_PAUSE: 2;

  -- Take the deficit refill decision from the registered eligibility
  -- flags rather than from the inputs that load them.
  REFILL_FROM_FLAGS: false;

  -- Let the page manager count a read as ended in the cycle of its
  -- done_en rather than one cycle later.
  SNAPSHOT_AT_DONE: false;

  -- Cycles that a ready frame must have waited before egress may not
  -- go idle for want of it. A strict class needs 2; a deficit round robin
  -- class whose deficit is negative needs one more for the refill.
  IDLE_WINDOW: 3;

  -- Cycles that a ready strict frame must have waited before a deficit
  -- round robin grant passes over it
  STRICT_WINDOW: 3;

type
  class_t: 0..CLASSES-1;
  page_t: scalarset(PAGES);
  tag_t: scalarset(TAGS);
  bank_t: 0..3;
  words_t: 1..MAX_WORDS;
  word_t: 0..MAX_WORDS-1;
  pindex_t: 0..1;
  npages_t: 0..2;
  slot_t: 0..LIST_SLOTS-1;
  slots_t: 0..LIST_SLOTS;
  count_t: 0..RECORDS;
  queue_t: 0..WQ_DEPTH;
  mask_t: 0..MASK_CYCLES;
  wait_t: 0..3;
  held_t: 0..PAGES;
  length_t: 0..LENGTHS-1;

  -- A frame is named by where it stands in its class: finished, in the
  -- egress, or record 0 or 1 of the page manager. Names of a class move
  -- down by one at each grant of the class.
  name_t: 0..3;

  record_t: record
    len: words_t;
    pages: array [pindex_t] of page_t;
    first_slot: slot_t;
    issued: npages_t;
    pending: 0..TAGS;
    snapped: boolean;
    remaining: array [bank_t] of queue_t;
    ready: boolean;
  end;

  head_t: record
    valid: boolean;
    name: name_t;
    len: words_t;
    page: page_t;
    slot: slot_t;
  end;

  offer_t: record
    valid: boolean;
    cls: class_t;
    name: name_t;
    len: words_t;
    page: page_t;
    slot: slot_t;
  end;

  tag_context_t: record
    in_use: boolean;
    cls: class_t;
    name: name_t;
    page: page_t;
    words: 1..4;
    got: 0..4;
  end;

  beat_t: record
    valid: boolean;
    tag: tag_t;
    page: page_t;
    bank: bank_t;
    last: boolean;
  end;

var
  -- pause levels as the core sees them, and park
  paused: array [class_t] of boolean;
  parked: array [class_t] of boolean;

  -- frame records and page lists
  records: array [class_t] of count_t;
  rec: array [class_t] of array [0..RECORDS-1] of record_t;
  list: array [class_t] of array [slot_t] of page_t;
  list_head: array [class_t] of slot_t;
  list_count: array [class_t] of slots_t;
  held: array [class_t] of held_t;

  -- pages
  used: array [page_t] of boolean;
  owner_cls: array [page_t] of class_t;
  owner_name: array [page_t] of name_t;
  written: array [page_t] of array [bank_t] of boolean;

  -- tags, host bridge and aligner
  tag: array [tag_t] of tag_context_t;
  bridge_busy: boolean;
  bridge_tag: tag_t;
  beat: beat_t;

  -- bank write queues
  queue: array [bank_t] of array [0..WQ_DEPTH-1] of page_t;
  queued: array [bank_t] of queue_t;

  -- scheduler
  eligible: array [class_t] of boolean;
  deficit_ok: array [class_t] of boolean;
  mask: array [class_t] of mask_t;
  head: array [class_t] of head_t;
  offer: offer_t;

  -- egress sequencer
  egress_busy: boolean;
  egress_cls: class_t;
  egress_len: words_t;
  egress_word: word_t;
  egress_page: array [pindex_t] of page_t;
  egress_slot: slot_t;

  -- observers: cycles that each class has had a ready frame waiting, and
  -- cycles that it has been paused
  ready_wait: array [class_t] of wait_t;
  pause_age: array [class_t] of 0..GRANT_AFTER_PAUSE + 1;

-- Functions and procedures

function is_strict(c: class_t): boolean;
begin
  return c = 0;
end;

function length_of(i: length_t): words_t;
begin
  switch i
    case 0: return 1;
    case 1: return 4;
  else
    return 5;
  end;
end;

function pages_for(n: words_t): npages_t;
begin
  return (n + 3) / 4;
end;

-- Words of read i of a frame of n words
function read_words(n: words_t; i: pindex_t): words_t;
begin
  if i = 0 & n > 4 then
    return 4;
  end;
  return n - 4 * i;
end;

function frame_ready(c: class_t): boolean;
begin
  return records[c] > 0 & (records[c] > 0 ? rec[c][0].ready : false);
end;

-- A ready frame that stays ungranted after this cycle
function ready_after(c: class_t; granted: boolean): boolean;
var
  first: 0..RECORDS;
begin
  first := granted ? 1 : 0;
  for i: 0..RECORDS-1 do
    if i >= first & i < records[c] then
      if rec[c][i].ready then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Index of the record with reads left to issue, or RECORDS
function fetching(c: class_t): count_t;
begin
  if records[c] > 0 then
    if rec[c][records[c] - 1].issued < pages_for(rec[c][records[c] - 1].len) then
      return records[c] - 1;
    end;
  end;
  return RECORDS;
end;

function free_pages(): held_t;
var
  n: held_t;
begin
  n := 0;
  for p: page_t do
    if !used[p] then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_tags(): 0..TAGS;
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

function can_open(c: class_t; n: words_t): boolean;
begin
  return !paused[c] & records[c] < RECORDS & fetching(c) = RECORDS &
    held[c] + pages_for(n) <= QUOTA & pages_for(n) <= free_pages();
end;

function can_issue(c: class_t): boolean;
begin
  return !paused[c] & fetching(c) < RECORDS & free_tags() > 0;
end;

function egress_last(): boolean;
begin
  return egress_busy & (egress_busy ? egress_word + 1 = egress_len : false);
end;

-- Cycles in which the egress may take the offer
function grant_now(): boolean;
begin
  return offer.valid & (!egress_busy | egress_last());
end;

procedure clear_tag(t: tag_t);
begin
  tag[t].in_use := false;
  undefine tag[t].cls;
  undefine tag[t].name;
  undefine tag[t].page;
  undefine tag[t].words;
  undefine tag[t].got;
end;

startstate "reset"
begin
  for c: class_t do
    paused[c] := false;
    parked[c] := false;
    records[c] := 0;
    undefine rec[c];
    undefine list[c];
    list_head[c] := 0;
    list_count[c] := 0;
    held[c] := 0;
    eligible[c] := false;
    deficit_ok[c] := true;
    mask[c] := 0;
    head[c].valid := false;
    undefine head[c].name;
    undefine head[c].len;
    undefine head[c].page;
    undefine head[c].slot;
    ready_wait[c] := 0;
    pause_age[c] := 0;
  end;
  for p: page_t do
    used[p] := false;
    undefine owner_cls[p];
    undefine owner_name[p];
    undefine written[p];
  end;
  for t: tag_t do
    clear_tag(t);
  end;
  bridge_busy := false;
  undefine bridge_tag;
  beat.valid := false;
  undefine beat.tag;
  undefine beat.page;
  undefine beat.bank;
  undefine beat.last;
  for b: bank_t do
    undefine queue[b];
    queued[b] := 0;
  end;
  offer.valid := false;
  undefine offer.cls;
  undefine offer.name;
  undefine offer.len;
  undefine offer.page;
  undefine offer.slot;
  egress_busy := false;
  undefine egress_cls;
  undefine egress_len;
  undefine egress_word;
  undefine egress_page;
  undefine egress_slot;
end;

-- Tags whose next beat the bridge may send
function sendable(t: tag_t): boolean;
begin
  return tag[t].in_use & (tag[t].in_use ? tag[t].got < tag[t].words : false) &
    (bridge_busy ? bridge_tag = t : true);
end;

function sendable_count(): 0..TAGS;
var
  n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if sendable(t) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- One core cycle. The environment chooses the pause level of the next
-- cycle, whether the bridge sends a beat (0 none, or the beat of the
-- first or second tag that can send), what the frame fetch does (0
-- nothing, 1 and 2 a read of class 0 or 1, 3 and up open a frame), and
-- the sign of a deficit after a grant.

ruleset pause: boolean; deliver: 0..TAGS;
        fetch: 0..2 + CLASSES * LENGTHS; negative: boolean do
rule "cycle"
  -- choose a beat only where one can be sent
  deliver <= sendable_count() &
  -- choose a fetch step only where it can be taken
  (fetch = 1 -> can_issue(0)) &
  (fetch = 2 -> can_issue(1)) &
  (fetch >= 3 -> can_open((fetch - 3) / LENGTHS, length_of((fetch - 3) % LENGTHS))) &
  -- the deficit sign only matters at a grant of class 1
  (negative -> (grant_now() & (grant_now() ? offer.cls = 1 : false)))
==>
var
  grant: boolean;
  withdraw: boolean;
  granted: class_t;
  bank_read: array [bank_t] of boolean;
  bank_write: array [bank_t] of boolean;
  read_page: page_t;
  read_bank: bank_t;
  free_read_page: boolean;
  last_word: boolean;
  accept: boolean;
  done_cls: class_t;
  done_name: name_t;
  done_en: boolean;
  flag_ready: array [class_t] of boolean;
  next_eligible: array [class_t] of boolean;
  refill: boolean;
  masked: array [class_t] of boolean;
  strict_masked: boolean;
  pick: 0..CLASSES;
  list_page: page_t;
  list_read: boolean;
  new_page: page_t;
  n: 0..TAGS;
  t: tag_t;
  i: count_t;
  c: class_t;
  k: 0..CLASSES * LENGTHS;
  len: words_t;
  idle_after_long: boolean;
begin
  for b: bank_t do
    bank_read[b] := false;
    bank_write[b] := false;
  end;
  for x: class_t do
    flag_ready[x] := frame_ready(x);
  end;

  -- Egress: read one word and check it
  last_word := false;
  free_read_page := false;
  list_read := false;
  if egress_busy then
    read_bank := egress_word % 4;
    read_page := egress_page[egress_word / 4];
    bank_read[read_bank] := true;
    if !used[read_page] then
      error "egress read a page after it was freed";
    end;
    if owner_cls[read_page] != egress_cls | owner_name[read_page] != 1 then
      error "egress read a page of another frame";
    end;
    if !written[read_page][read_bank] then
      error "egress read a word before it reached the macro";
    end;
    last_word := egress_word + 1 = egress_len;
    free_read_page := last_word | read_bank = 3;

    -- read the next page from the page list at word 2
    if egress_word = 2 & egress_len > 4 then
      list_read := true;
      list_page := list[egress_cls][(egress_slot + 1) % LIST_SLOTS];
    end;
  end;

  -- Grant: the egress takes the offer when idle or at its last word
  withdraw := false;
  if OFFER_WITHDRAWAL & offer.valid then
    if paused[offer.cls] then
      withdraw := true;
    end;
    if !is_strict(offer.cls) then
      for x: class_t do
        if is_strict(x) & eligible[x] then
          withdraw := true;
        end;
      end;
    end;
  end;
  grant := offer.valid & !withdraw & (!egress_busy | last_word);
  if grant then
    if pause_age[offer.cls] > GRANT_AFTER_PAUSE then
      error "class granted too long after its pause";
    end;
    granted := offer.cls;
    if offer.name < 2 then
      error "frame granted twice";
    end;
    if offer.name != 2 then
      error "frame granted ahead of an older frame of its class";
    end;
    if !rec[granted][0].ready then
      error "frame granted before it was ready";
    end;
    if !is_strict(granted) & ready_wait[0] >= STRICT_WINDOW then
      error "deficit round robin grant passed over a ready strict frame";
    end;
  end;

  -- Idle egress check
  idle_after_long := egress_busy & last_word & !grant & egress_len >= 4;
  if idle_after_long then
    for x: class_t do
      if ready_wait[x] >= IDLE_WINDOW & !paused[x] & !parked[x] then
        if rec[x][0].len >= 4 then
          error "egress idle between frames of 4 words or more";
        end;
      end;
    end;
  end;

  -- Banks: reads first, then the head of each write queue
  for b: bank_t do
    if !bank_read[b] & queued[b] > 0 then
      bank_write[b] := true;
      if !used[queue[b][0]] then
        error "write queue wrote a freed page";
      end;
      if owner_name[queue[b][0]] < 2 then
        error "write queue wrote a page of a granted frame";
      end;
    end;
  end;

  -- Aligner: hand the held beat to its bank's queue
  accept := false;
  done_en := false;
  if beat.valid then
    if queued[beat.bank] < WQ_DEPTH then
      accept := true;
      if beat.last then
        done_en := true;
        done_cls := tag[beat.tag].cls;
        done_name := tag[beat.tag].name;
      end;
    end;
  end;

  -- Scheduler: eligibility flags and the deficit refill
  for x: class_t do
    next_eligible[x] := !paused[x] & !parked[x] & flag_ready[x] &
      (is_strict(x) | deficit_ok[x]);
  end;
  refill := false;
  for x: class_t do
    if !is_strict(x) & !paused[x] & !parked[x] & flag_ready[x] then
      refill := true;
    end;
  end;
  for x: class_t do
    if !is_strict(x) then
      if (REFILL_FROM_FLAGS ? eligible[x] : next_eligible[x]) then
        refill := false;
      end;
    end;
  end;

  -- Scheduler: pick from the registered flags, strict classes first
  strict_masked := false;
  for x: class_t do
    masked[x] := mask[x] > 0 | (grant & granted = x);
    if is_strict(x) & masked[x] then
      strict_masked := true;
    end;
  end;
  pick := CLASSES;
  for x: class_t do
    if pick = CLASSES & is_strict(x) & eligible[x] & !masked[x] then
      pick := x;
    end;
  end;
  if pick = CLASSES & !(DRR_WAITS_FOR_STRICT & strict_masked) then
    for x: class_t do
      if pick = CLASSES & !is_strict(x) & eligible[x] & !masked[x] then
        pick := x;
      end;
    end;
  end;

  -- Observers: how long a ready frame has waited
  for x: class_t do
    if !paused[x] & !parked[x] & ready_after(x, grant & granted = x) then
      if ready_wait[x] < 3 then
        ready_wait[x] := ready_wait[x] + 1;
      end;
    else
      ready_wait[x] := 0;
    end;
  end;

  -- Update the records: reads ended, snapshots and ready frames
  if done_en then
    i := done_name - 2;
    if SNAPSHOT_AT_DONE then
      rec[done_cls][i].pending := rec[done_cls][i].pending - 1;
    end;
  end;
  for x: class_t do
    for j: 0..RECORDS-1 do
      if j < records[x] then
        if !rec[x][j].ready & (j = 0 | (j > 0 ? rec[x][j - 1].ready : false)) then
          if !rec[x][j].snapped &
             rec[x][j].issued = pages_for(rec[x][j].len) & rec[x][j].pending = 0 then
            rec[x][j].snapped := true;
            for b: bank_t do
              rec[x][j].remaining[b] := queued[b];
            end;
          end;
          if rec[x][j].snapped then
            for b: bank_t do
              if bank_write[b] & rec[x][j].remaining[b] > 0 then
                rec[x][j].remaining[b] := rec[x][j].remaining[b] - 1;
              end;
            end;
            if forall b: bank_t do rec[x][j].remaining[b] = 0 end then
              rec[x][j].ready := true;
              undefine rec[x][j].remaining;
            end;
          end;
        end;
      end;
    end;
  end;
  if done_en & !SNAPSHOT_AT_DONE then
    i := done_name - 2;
    rec[done_cls][i].pending := rec[done_cls][i].pending - 1;
  end;

  -- Banks: write the macros and move the queues
  for b: bank_t do
    if bank_write[b] then
      written[queue[b][0]][b] := true;
      for j: 0..WQ_DEPTH-2 do
        if j + 1 < queued[b] then
          queue[b][j] := queue[b][j + 1];
        end;
      end;
      undefine queue[b][queued[b] - 1];
      queued[b] := queued[b] - 1;
    end;
  end;
  if accept then
    queue[beat.bank][queued[beat.bank]] := beat.page;
    queued[beat.bank] := queued[beat.bank] + 1;
    if beat.last then
      clear_tag(beat.tag);
    end;
    beat.valid := false;
    undefine beat.tag;
    undefine beat.page;
    undefine beat.bank;
    undefine beat.last;
  end;

  -- Bridge: one beat into the aligner register
  n := 0;
  for u: tag_t do
    if sendable(u) then
      n := n + 1;
      if n = deliver then
        t := u;
      end;
    end;
  end;
  if deliver > 0 & !beat.valid then
    beat.valid := true;
    beat.tag := t;
    beat.page := tag[t].page;
    beat.bank := tag[t].got;
    beat.last := tag[t].got + 1 = tag[t].words;
    tag[t].got := tag[t].got + 1;
    if beat.last then
      bridge_busy := false;
      undefine bridge_tag;
    else
      bridge_busy := true;
      bridge_tag := t;
    end;
  end;

  -- Frame fetch: issue a read or open a frame
  if fetch = 1 | fetch = 2 then
    c := fetch - 1;
    i := fetching(c);
    n := rec[c][i].issued;
    for u: tag_t do
      if !tag[u].in_use & n < 2 then
        tag[u].in_use := true;
        tag[u].cls := c;
        tag[u].name := i + 2;
        tag[u].page := rec[c][i].pages[n];
        tag[u].words := read_words(rec[c][i].len, n);
        tag[u].got := 0;
        n := 2;
      end;
    end;
    rec[c][i].issued := rec[c][i].issued + 1;
    rec[c][i].pending := rec[c][i].pending + 1;
  elsif fetch >= 3 then
    k := fetch - 3;
    c := k / LENGTHS;
    len := length_of(k % LENGTHS);
    i := records[c];
    rec[c][i].len := len;
    rec[c][i].first_slot := (list_head[c] + list_count[c]) % LIST_SLOTS;
    rec[c][i].issued := 0;
    rec[c][i].pending := 0;
    rec[c][i].snapped := false;
    rec[c][i].ready := false;
    n := 0;
    for p: page_t do
      if !used[p] & n < pages_for(len) then
        used[p] := true;
        owner_cls[p] := c;
        owner_name[p] := i + 2;
        for b: bank_t do
          written[p][b] := b >= len - 4 * n;
        end;
        rec[c][i].pages[n] := p;
        if list_count[c] >= LIST_SLOTS then
          error "page list slot overwritten while its page is held";
        end;
        list[c][(list_head[c] + list_count[c]) % LIST_SLOTS] := p;
        list_count[c] := list_count[c] + 1;
        n := n + 1;
      end;
    end;
    held[c] := held[c] + pages_for(len);
    records[c] := records[c] + 1;
  end;

  -- Egress: free the page and step the sequencer
  if free_read_page then
    used[read_page] := false;
    undefine owner_cls[read_page];
    undefine owner_name[read_page];
    undefine written[read_page];
    held[egress_cls] := held[egress_cls] - 1;
    undefine list[egress_cls][list_head[egress_cls]];
    list_head[egress_cls] := (list_head[egress_cls] + 1) % LIST_SLOTS;
    list_count[egress_cls] := list_count[egress_cls] - 1;
  end;
  if list_read then
    egress_page[1] := list_page;
  end;
  if grant then
    egress_busy := true;
    egress_cls := granted;
    egress_len := offer.len;
    egress_word := 0;
    egress_page[0] := offer.page;
    undefine egress_page[1];
    egress_slot := offer.slot;
  elsif last_word then
    egress_busy := false;
    undefine egress_cls;
    undefine egress_len;
    undefine egress_word;
    undefine egress_page;
    undefine egress_slot;
  elsif egress_busy then
    egress_word := egress_word + 1;
  end;

  -- Scheduler: load the winner, the head fields and the flags
  if pick < CLASSES then
    offer.valid := head[pick].valid;
    offer.cls := pick;
    offer.name := head[pick].name;
    offer.len := head[pick].len;
    offer.page := head[pick].page;
    offer.slot := head[pick].slot;
    if !head[pick].valid then
      error "pick of a class with no head frame";
    end;
  else
    offer.valid := false;
    undefine offer.cls;
    undefine offer.name;
    undefine offer.len;
    undefine offer.page;
    undefine offer.slot;
  end;
  for x: class_t do
    if records[x] > 0 then
      head[x].valid := true;
      head[x].name := 2;
      head[x].len := rec[x][0].len;
      head[x].page := rec[x][0].pages[0];
      head[x].slot := rec[x][0].first_slot;
    else
      head[x].valid := false;
      undefine head[x].name;
      undefine head[x].len;
      undefine head[x].page;
      undefine head[x].slot;
    end;
  end;
  for x: class_t do
    eligible[x] := next_eligible[x];
    if grant & granted = x then
      mask[x] := MASK_CYCLES - 1;
    elsif mask[x] > 0 then
      mask[x] := mask[x] - 1;
    end;
    if !is_strict(x) then
      if grant & granted = x then
        deficit_ok[x] := !negative | (refill & flag_ready[x]);
      elsif refill & !paused[x] & !parked[x] & flag_ready[x] then
        deficit_ok[x] := true;
      end;
    end;
    parked[x] := paused[x] & fetching(x) < RECORDS;
  end;

  -- Grant: remove the head record and rename the class's frames
  if grant then
    for j: 0..RECORDS-1 do
      if j + 1 < records[granted] then
        rec[granted][j] := rec[granted][j + 1];
      end;
    end;
    undefine rec[granted][records[granted] - 1];
    records[granted] := records[granted] - 1;
    for p: page_t do
      if used[p] then
        if owner_cls[p] = granted then
          if owner_name[p] = 1 then
            error "page of a sent frame was never freed";
          end;
          owner_name[p] := owner_name[p] - 1;
        end;
      end;
    end;
    for u: tag_t do
      if tag[u].in_use then
        if tag[u].cls = granted then
          if tag[u].name = 2 then
            error "frame granted with a read outstanding";
          end;
          tag[u].name := tag[u].name - 1;
        end;
      end;
    end;
    if head[granted].valid then
      head[granted].name := head[granted].name - 1;
    end;
    if offer.valid then
      if offer.cls = granted then
        offer.name := offer.name - 1;
      end;
    end;
  end;

  -- Pause level for the next cycle
  paused[PAUSE_CLASS] := pause;
  for x: class_t do
    if !paused[x] then
      pause_age[x] := 0;
    elsif pause_age[x] <= GRANT_AFTER_PAUSE then
      pause_age[x] := pause_age[x] + 1;
    end;
  end;
end;
end;

-- Bookkeeping

invariant "pages held match the page lists"
  forall c: class_t do
    held[c] = list_count[c] & held[c] <= QUOTA
  end;

invariant "every used page has an owner"
  forall p: page_t do
    used[p] -> !isundefined(owner_name[p])
  end;
