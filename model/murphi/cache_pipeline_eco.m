-- Counter cache lookup pipeline, ECO revision

const
  PAGES: 3;
  WAYS: 2;
  LINES: 2;
  MINOR_MAX: 2;
  TRIGGER: 1;
  LOOKUPS: 5;
  MAJOR_MAX: 2 * LOOKUPS;
  TRACKER: 2;
  SLOTS: 2;
  CTL_DEPTH: 2;

type
  page_t: 0..PAGES-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  major_t: 0..MAJOR_MAX;
  minor_t: 0..MINOR_MAX;
  bit_t: 0..1;
  slot_t: 0..SLOTS-1;
  lookup_count_t: 0..LOOKUPS;
  entry_count_t: 0..TRACKER;
  depth_t: 0..CTL_DEPTH;
  position_t: 0..LINES;
  reread_t: 0..2;

  counter_t: record
    major: major_t;
    minor: minor_t;
  end;

  block_t: record
    major: major_t;
    minor: array [line_t] of minor_t;
  end;

  -- Data macro 0 holds the major, minor 0 and bit 0 of minor 1, which
  -- straddles into data macro 1
  low_word_t: record
    major: major_t;
    minor0: minor_t;
    minor1_low: bit_t;
  end;

  high_word_t: record
    minor1_high: bit_t;
  end;

  request_t: record
    write: boolean;
    page: page_t;
    line: line_t;
    slot: slot_t;
    started: boolean;
  end;

  context_t: record
    valid: boolean;
    write: boolean;
    page: page_t;
    line: line_t;
    slot: slot_t;
    way: way_t;
    major: major_t;
    minor: minor_t;
    low: low_word_t;
    high: high_word_t;
  end;

  miss_state_t: enum { NO_MISS, VICTIM, WB_READ, WB_SEND, FETCH_WAIT, FETCH_SEND, FILL_LOW, FILL_HIGH, TAG_WRITE };
  overflow_state_t: enum { NO_OVERFLOW, OVERFLOW };
  ctl_kind_t: enum { WRITE_BACK, FETCH };

  ctl_t: record
    kind: ctl_kind_t;
    page: page_t;
  end;

var
  -- request control, lookups waiting in slot order
  issued: lookup_count_t;
  next_slot: slot_t;
  requests: array [slot_t] of request_t;
  request_count: 0..SLOTS;

  -- macros of the one set, with their read registers
  tag_mem: array [way_t] of page_t;
  tag_out: array [way_t] of page_t;
  data_low: array [way_t] of low_word_t;
  data_high: array [way_t] of high_word_t;
  low_out: low_word_t;
  high_out: high_word_t;

  -- flops
  valid: array [way_t] of boolean;
  dirty: array [way_t] of boolean;
  lru: way_t;
  slot_counter: array [slot_t] of counter_t;

  -- hit pipeline, one register for each cycle after the first
  at_tag: context_t;
  at_data: context_t;
  at_select: context_t;
  at_cipher: context_t;
  at_write: context_t;

  -- miss sequence, and the stop from a trigger or the top minor to the renewal
  miss_state: miss_state_t;
  miss_way: way_t;
  miss_page: page_t;
  victim_page: page_t;
  overflow_state: overflow_state_t;
  overflow_early: boolean;
  overflow_way: way_t;
  reread: reread_t;

  -- run of the sequencer, its position and the registered stall test
  run_page: page_t;
  run_active: boolean;
  position: position_t;
  stall_clear: boolean;
  runs: 0..2;

  -- write tracker and controller
  data_entries: entry_count_t;
  writeback_entries: array [page_t] of entry_count_t;
  ctl_queue: array [0..CTL_DEPTH-1] of ctl_t;
  ctl_count: depth_t;
  fill_beat: bit_t;
  counter_memory: array [page_t] of block_t;

  -- sequential counters and expected results
  shadow: array [page_t] of block_t;
  slot_expected: array [slot_t] of counter_t;
  snapshot_expected: block_t;

-- Word helpers

function minor_of(low: low_word_t; high: high_word_t; line: line_t): minor_t;
begin
  if line = 0 then
    return low.minor0;
  end;
  return high.minor1_high * 2 + low.minor1_low;
end;

function block_of(low: low_word_t; high: high_word_t): block_t;
var
  block: block_t;
begin
  block.major := low.major;
  block.minor[0] := low.minor0;
  block.minor[1] := high.minor1_high * 2 + low.minor1_low;
  return block;
end;

function same_block(a: block_t; b: block_t): boolean;
begin
  return a.major = b.major & a.minor[0] = b.minor[0] & a.minor[1] = b.minor[1];
end;

function tracker_full(): boolean;
var
  count: 0..TRACKER * (PAGES + 1);
begin
  count := data_entries;
  for p: page_t do
    count := count + writeback_entries[p];
  end;
  return count >= TRACKER;
end;

function pipeline_empty(): boolean;
begin
  return !at_tag.valid & !at_data.valid & !at_select.valid & !at_cipher.valid & !at_write.valid;
end;

function next_request(): 0..SLOTS;
begin
  for s: slot_t do
    if s < request_count then
      if !requests[s].started then
        return s;
      end;
    end;
  end;
  return SLOTS;
end;

function cache_idle(): boolean;
begin
  return pipeline_empty() & miss_state = NO_MISS & overflow_state = NO_OVERFLOW;
end;

-- A lookup starts only after the previous one's macro write, and during a run
-- only on the stall test registered in the cycle before
function may_start(): boolean;
begin
  return next_request() < SLOTS & cache_idle()
    & !(requests[next_request()].write & tracker_full())
    & (!run_active | stall_clear);
end;

-- The stall test, as registered at the end of this cycle
function stall_test(): boolean;
var
  index: 0..SLOTS;
begin
  index := next_request();
  if !cache_idle() | index = SLOTS | isundefined(run_page) then
    return false;
  end;
  return requests[index].page = run_page & requests[index].line < position;
end;

function page_in_cache(page: page_t): boolean;
begin
  for w: way_t do
    if valid[w] then
      if tag_mem[w] = page then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure retry_request(slot: slot_t);
begin
  for s: slot_t do
    if s < request_count then
      if requests[s].slot = slot then
        requests[s].started := false;
      end;
    end;
  end;
end;

procedure remove_request();
begin
  for s: slot_t do
    if s < SLOTS - 1 then
      requests[s] := requests[s + 1];
    end;
  end;
  undefine requests[SLOTS - 1];
  request_count := request_count - 1;
end;

procedure clear_context(var context: context_t);
begin
  undefine context;
  context.valid := false;
end;

procedure push_request(kind: ctl_kind_t; page: page_t);
begin
  assert ctl_count < CTL_DEPTH "controller queue overflow";
  ctl_queue[ctl_count].kind := kind;
  ctl_queue[ctl_count].page := page;
  ctl_count := ctl_count + 1;
end;

procedure pop_request();
begin
  for q: 0..CTL_DEPTH-1 do
    if q < CTL_DEPTH - 1 then
      ctl_queue[q] := ctl_queue[q + 1];
    end;
  end;
  undefine ctl_queue[CTL_DEPTH - 1];
  ctl_count := ctl_count - 1;
end;

-- Leave the macro words unknown, so that any use of a stale word is an error
procedure initialize();
begin
  undefine tag_mem;
  undefine tag_out;
  undefine data_low;
  undefine data_high;
  undefine low_out;
  undefine high_out;
  issued := 0;
  next_slot := 0;
  undefine requests;
  request_count := 0;
  for w: way_t do
    valid[w] := false;
    dirty[w] := false;
  end;
  lru := 0;
  undefine slot_counter;
  clear_context(at_tag);
  clear_context(at_data);
  clear_context(at_select);
  clear_context(at_cipher);
  clear_context(at_write);
  miss_state := NO_MISS;
  undefine miss_way;
  undefine miss_page;
  undefine victim_page;
  overflow_state := NO_OVERFLOW;
  undefine overflow_early;
  undefine overflow_way;
  reread := 0;
  undefine run_page;
  run_active := false;
  position := 0;
  stall_clear := false;
  runs := 0;
  data_entries := 0;
  for p: page_t do
    writeback_entries[p] := 0;
    counter_memory[p].major := 0;
    shadow[p].major := 0;
    for l: line_t do
      counter_memory[p].minor[l] := 0;
      shadow[p].minor[l] := 0;
    end;
  end;
  undefine ctl_queue;
  ctl_count := 0;
  fill_beat := 0;
  undefine slot_expected;
  undefine snapshot_expected;
end;

startstate "reset"
  initialize();
end;

-- Request control presents the next slot's lookup

ruleset write: boolean; page: page_t; line: line_t do
  rule "present lookup"
    request_count < SLOTS & issued < LOOKUPS
  ==>
  var
    slot: slot_t;
  begin
    issued := issued + 1;
    slot := next_slot;
    requests[request_count].write := write;
    requests[request_count].page := page;
    requests[request_count].line := line;
    requests[request_count].slot := slot;
    requests[request_count].started := false;
    request_count := request_count + 1;
    next_slot := (next_slot + 1) % SLOTS;
    undefine slot_counter[slot];
    undefine slot_expected[slot];
  end;
end;

-- Sequential counters, worked out in lookup order, which is request order

procedure renew_shadow(page: page_t);
begin
  snapshot_expected := shadow[page];
  shadow[page].major := shadow[page].major + 1;
  for l: line_t do
    shadow[page].minor[l] := 0;
  end;
end;

-- One clock cycle, with the inputs of that cycle

-- The tracker's page answer is free when it holds a data write, since the
-- model keeps no addresses of data entries. The grant comes only after the
-- re-read, as in the design, where the request and the grant cross four
-- registers on their way.
ruleset answer: boolean; taken: boolean; release: boolean; grant: boolean; finish: boolean;
        page_hit: boolean; pass: boolean do
  rule "clock"
    (answer -> ctl_count > 0)
    & (taken -> (miss_state = WB_SEND | miss_state = FETCH_SEND))
    & (release -> data_entries > 0)
    & (grant -> (overflow_state = OVERFLOW & reread = 0 & !run_active))
    & (finish -> (run_active & position = LINES))
    & (page_hit -> (data_entries > 0 & at_cipher.valid & at_cipher.write & !run_active))
    & (pass -> (run_active & position < LINES))
  ==>
  var
    start: boolean;
    index: 0..SLOTS;
    hit: boolean;
    hit_way: way_t;
    victim_way: way_t;
    next_tag_out: array [way_t] of page_t;
    next_low_out: low_word_t;
    next_high_out: high_word_t;
    data_way: way_t;
    next_tag: context_t;
    next_data: context_t;
    next_select: context_t;
    next_cipher: context_t;
    next_write: context_t;
    new_minor: minor_t;
    fresh_low: low_word_t;
    fresh_high: high_word_t;
    block: block_t;
    next_stall_clear: boolean;
  begin
    start := may_start();
    next_stall_clear := stall_test();

    -- Sample the macro reads of this edge before any write lands
    next_tag_out := tag_out;
    next_low_out := low_out;
    next_high_out := high_out;
    if start then
      next_tag_out := tag_mem;
    end;
    undefine data_way;
    if at_data.valid then
      data_way := at_data.way;
    elsif miss_state = WB_READ then
      data_way := miss_way;
    elsif reread = 1 then
      data_way := overflow_way;
    end;
    if !isundefined(data_way) then
      next_low_out := data_low[data_way];
      next_high_out := data_high[data_way];
    end;
    clear_context(next_tag);
    clear_context(next_data);
    clear_context(next_select);
    clear_context(next_cipher);
    clear_context(next_write);

    -- The block is re-read at the edge after the write of the new minor
    if reread > 0 then
      reread := reread - 1;
    end;

    -- Cycle 1: register the set into the tag macros
    if start then
      index := next_request();
      assert overflow_state = NO_OVERFLOW "a lookup starts between the stop and the renewal";
      if run_active then
        assert requests[index].page = run_page & requests[index].line < position
          "a lookup starts on a line that the sequencer has not passed";
      end;
      requests[index].started := true;
      next_tag.valid := true;
      next_tag.write := requests[index].write;
      next_tag.page := requests[index].page;
      next_tag.line := requests[index].line;
      next_tag.slot := requests[index].slot;
    end;

    -- Cycle 2: compare the ways and register the hit way
    if at_tag.valid then
      hit := false;
      for w: way_t do
        if valid[w] then
          if tag_out[w] = at_tag.page then
            hit := true;
            hit_way := w;
          end;
        end;
      end;
      if hit then
        next_data := at_tag;
        next_data.way := hit_way;
      else
        victim_way := lru;
        for w: way_t do
          if !valid[WAYS - 1 - w] then
            victim_way := WAYS - 1 - w;
          end;
        end;
        assert requests[0].slot = at_tag.slot "a younger lookup misses";
        assert !run_active "a lookup misses during a run";
        retry_request(at_tag.slot);
        miss_state := VICTIM;
        miss_way := victim_way;
        miss_page := at_tag.page;
        if valid[victim_way] then
          victim_page := tag_out[victim_way];
        end;
      end;
    end;

    -- Cycle 3: register the set and way into the data macros
    if at_data.valid then
      lru := (at_data.way + 1) % WAYS;
      next_select := at_data;
    end;

    -- Cycle 4: select the major and the minor, keep the words
    if at_select.valid then
      next_cipher := at_select;
      next_cipher.major := low_out.major;
      next_cipher.minor := minor_of(low_out, high_out, at_select.line);
      next_cipher.low := low_out;
      next_cipher.high := high_out;
    end;

    -- Cycle 5: register the counter at the cipher, or stop at the top minor
    if at_cipher.valid then
      if at_cipher.write & at_cipher.minor = MINOR_MAX then
        assert requests[0].slot = at_cipher.slot "a younger lookup overflows";
        assert shadow[at_cipher.page].minor[at_cipher.line] = MINOR_MAX "the top minor differs from the sequential counters";
        if run_active then
          assert at_cipher.page = run_page "the top minor of another page during a run";
        end;
        renew_shadow(at_cipher.page);
        retry_request(at_cipher.slot);
        overflow_state := OVERFLOW;
        overflow_early := false;
        overflow_way := at_cipher.way;
        run_page := at_cipher.page;
        reread := 2;
      else
        new_minor := at_cipher.minor;
        if at_cipher.write then
          shadow[at_cipher.page].minor[at_cipher.line] := shadow[at_cipher.page].minor[at_cipher.line] + 1;
        end;
        slot_expected[at_cipher.slot].major := shadow[at_cipher.page].major;
        slot_expected[at_cipher.slot].minor := shadow[at_cipher.page].minor[at_cipher.line];
        if at_cipher.write then
          new_minor := at_cipher.minor + 1;
          assert data_entries < TRACKER "write takes a tracker entry while full";
          data_entries := data_entries + 1;
          next_write := at_cipher;
          next_write.minor := new_minor;
        end;
        slot_counter[at_cipher.slot].major := at_cipher.major;
        slot_counter[at_cipher.slot].minor := new_minor;
        assert requests[0].slot = at_cipher.slot "lookups deliver out of slot order";
        remove_request();

        -- Trigger: the write completes, then the cache stops until the renewal
        if at_cipher.write & new_minor >= TRIGGER & page_hit & !run_active then
          renew_shadow(at_cipher.page);
          overflow_state := OVERFLOW;
          overflow_early := true;
          overflow_way := at_cipher.way;
          run_page := at_cipher.page;
          reread := 2;
        end;
      end;
    end;

    -- Miss sequence
    switch miss_state
    case VICTIM:
      if !valid[miss_way] | !dirty[miss_way] then
        miss_state := FETCH_WAIT;
      elsif !tracker_full() then
        writeback_entries[victim_page] := writeback_entries[victim_page] + 1;
        miss_state := WB_READ;
      end;
    case WB_READ:
      miss_state := WB_SEND;
    case WB_SEND:
      if taken then
        counter_memory[victim_page] := block_of(low_out, high_out);
        push_request(WRITE_BACK, victim_page);
        valid[miss_way] := false;
        dirty[miss_way] := false;
        miss_state := FETCH_WAIT;
      end;
    case FETCH_WAIT:
      if writeback_entries[miss_page] = 0 then
        miss_state := FETCH_SEND;
      end;
    case FETCH_SEND:
      if taken then
        push_request(FETCH, miss_page);
        miss_state := FILL_LOW;
      end;
    case TAG_WRITE:
      tag_mem := tag_out;
      tag_mem[miss_way] := miss_page;
      valid[miss_way] := true;
      dirty[miss_way] := false;
      undefine miss_way;
      undefine miss_page;
      undefine victim_page;
      miss_state := NO_MISS;
    else
    end;

    -- Renewal: the snapshot is taken from the data macros' read register
    if grant then
      assert same_block(block_of(low_out, high_out), snapshot_expected)
        "snapshot at the renewal differs from the sequential counters";
      fresh_low.major := low_out.major + 1;
      fresh_low.minor0 := 0;
      fresh_low.minor1_low := 0;
      fresh_high.minor1_high := 0;
      data_low[overflow_way] := fresh_low;
      data_high[overflow_way] := fresh_high;
      dirty[overflow_way] := true;
      overflow_state := NO_OVERFLOW;
      undefine overflow_early;
      undefine overflow_way;
      run_active := true;
      position := 0;
      if runs < 2 then
        runs := runs + 1;
      end;
    end;

    -- The sequencer passes a line, and ends its run once all are passed
    if pass then
      position := position + 1;
    end;
    if finish then
      run_active := false;
    end;

    -- Cycle 6: write back the word or words that hold the new minor
    if at_write.valid then
      if at_write.line = 0 then
        data_low[at_write.way] := at_write.low;
        data_low[at_write.way].minor0 := at_write.minor;
      else
        data_low[at_write.way] := at_write.low;
        data_low[at_write.way].minor1_low := at_write.minor % 2;
        data_high[at_write.way].minor1_high := at_write.minor / 2;
      end;
      dirty[at_write.way] := true;
    end;

    -- Controller answers in request order, a fetch in two beats
    if answer then
      switch ctl_queue[0].kind
      case WRITE_BACK:
        if writeback_entries[ctl_queue[0].page] = 0 then
          error "write-back acknowledgement without a tracker entry";
        end;
        writeback_entries[ctl_queue[0].page] := writeback_entries[ctl_queue[0].page] - 1;
        pop_request();
      case FETCH:
        block := counter_memory[ctl_queue[0].page];
        if fill_beat = 0 then
          if miss_state != FILL_LOW then
            error "fill beat with no fetch";
          end;
          fresh_low.major := block.major;
          fresh_low.minor0 := block.minor[0];
          fresh_low.minor1_low := block.minor[1] % 2;
          data_low[miss_way] := fresh_low;
          fill_beat := 1;
          miss_state := FILL_HIGH;
        else
          if miss_state != FILL_HIGH then
            error "fill beat with no fetch";
          end;
          fresh_high.minor1_high := block.minor[1] / 2;
          data_high[miss_way] := fresh_high;
          fill_beat := 0;
          miss_state := TAG_WRITE;
          pop_request();
        end;
      end;
    end;

    if release then
      data_entries := data_entries - 1;
    end;

    tag_out := next_tag_out;
    low_out := next_low_out;
    high_out := next_high_out;

    at_tag := next_tag;
    at_data := next_data;
    at_select := next_select;
    at_cipher := next_cipher;
    at_write := next_write;
    stall_clear := next_stall_clear;
  end;
end;

-- Initialization command after the last lookup, with a new key

rule "initialization command"
  issued = LOOKUPS & request_count = 0 & cache_idle() & !run_active
  & ctl_count = 0 & data_entries = 0
==>
begin
  initialize();
end;

-- Properties

invariant "every lookup delivers the sequential counter"
  forall s: slot_t do
    !isundefined(slot_counter[s].major)
    -> (slot_counter[s].major = slot_expected[s].major & slot_counter[s].minor = slot_expected[s].minor)
  end;

invariant "the page under re-encryption stays in the cache"
  run_active -> page_in_cache(run_page);

cover "a dirty victim is written back"
  miss_state = WB_SEND;

cover "a clean victim is replaced"
  miss_state = FETCH_WAIT & valid[miss_way];

cover "the second write to a line after a fill"
  at_write.valid & at_write.minor = 2;

cover "a straddling minor is written"
  at_write.valid & at_write.line = 1 & at_write.minor = 2;

cover "a write at the top minor waits for its grant"
  overflow_state = OVERFLOW & !overflow_early & !run_active;

cover "a trigger waits for its grant"
  overflow_state = OVERFLOW & overflow_early & reread = 0;

cover "a write at the top minor waits for the end of a run"
  overflow_state = OVERFLOW & run_active;

cover "a passed line is looked up during a run"
  at_tag.valid & run_active;

cover "a request waits for a line that the sequencer has not passed"
  run_active & cache_idle() & next_request() < SLOTS
  & requests[next_request()].page = run_page & requests[next_request()].line >= position;

cover "a request to another page waits for the run"
  run_active & cache_idle() & next_request() < SLOTS
  & requests[next_request()].page != run_page;

cover "a second run renews a page"
  runs = 2 & run_active;

cover "a write takes minor 1 after re-encryption"
  at_write.valid & at_write.major = 1 & at_write.minor = 1;

cover "a full tracker holds a write"
  next_request() < SLOTS & pipeline_empty() & miss_state = NO_MISS
  & overflow_state = NO_OVERFLOW & requests[next_request()].write & tracker_full();
