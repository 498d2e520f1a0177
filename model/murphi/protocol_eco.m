-- Slice message model, ECO revision

const
  SLOTS: 3;
  PAGES: 2;
  LINES: 2;
  MINOR_MAX: 3;
  TRIGGER: 2;
  REQUESTS: 4;
  TRACKER: 2;
  COMPETITOR_TURNS: 1;

  ADDRESSES: PAGES * LINES;
  MAJOR_MAX: REQUESTS;
  CTL_DEPTH: SLOTS + TRACKER + LINES + 1;

type
  address_t: 0..ADDRESSES-1;
  page_t: 0..PAGES-1;
  offset_t: 0..LINES-1;
  passed_t: 0..LINES;
  major_t: 0..MAJOR_MAX;
  minor_t: 0..MINOR_MAX;
  request_t: 0..REQUESTS;
  value_t: 0..REQUESTS;
  slot_count_t: 0..SLOTS;
  slot_index_t: 0..SLOTS-1;
  entry_count_t: 0..TRACKER;
  entry_index_t: 0..TRACKER-1;
  depth_t: 0..CTL_DEPTH;
  queue_index_t: 0..CTL_DEPTH-1;
  ack_count_t: 0..LINES;
  wait_count_t: 0..SLOTS;

  counter_t: record
    major: major_t;
    minor: minor_t;
  end;

  block_t: record
    major: major_t;
    minor: array [offset_t] of minor_t;
  end;

  slot_state_t: enum { WAIT_LOOKUP, READ_HELD, READ_SENT, WRITE_HELD, WRITE_SENT, DONE };

  slot_t: record
    number: request_t;
    write: boolean;
    address: address_t;
    state: slot_state_t;
    counter: counter_t;
    padded: boolean;
    value: value_t;
    result: value_t;
    data_counter: counter_t;
  end;

  entry_t: record
    block: boolean;
    line: address_t;
    page: page_t;
    owner: request_t;
  end;

  ctl_kind_t: enum { DATA_READ, DATA_WRITE, BLOCK_READ, BLOCK_WRITE, SEQ_READ, SEQ_WRITE };

  ctl_t: record
    kind: ctl_kind_t;
    owner: request_t;
    line: address_t;
    page: page_t;
    counter: counter_t;
    value: value_t;
    block: block_t;
  end;

  memory_line_t: record
    counter: counter_t;
    value: value_t;
  end;

  lookup_state_t: enum { LOOKUP, FETCH_WAIT, FETCH_SENT, REENC_WAIT };
  trigger_result_t: enum { TRIGGER_NO_WRITE, TRIGGER_BUSY, TRIGGER_DRAIN, TRIGGER_TAKEN };
  seq_state_t: enum { SEQ_IDLE, SEQ_WAIT_READS, SEQ_READ_WAIT, SEQ_READ_SENT, SEQ_WRITE_WAIT, SEQ_DRAIN };
  competitor_t: enum { COMPETITOR_IDLE, COMPETITOR_REQ, COMPETITOR_HELD };
  grantee_t: enum { TO_SLICE, TO_COMPETITOR };

var
  -- fabric and line slots
  issued: request_t;
  responded: request_t;
  shadow: array [address_t] of value_t;
  slots: array [slot_index_t] of slot_t;
  slot_count: slot_count_t;

  -- counter cache, one set of one way
  lookup_state: lookup_state_t;
  cache_valid: boolean;
  cache_dirty: boolean;
  cache_page: page_t;
  cache_block: block_t;

  -- write tracker, oldest entry first
  entries: array [entry_index_t] of entry_t;
  entry_count: entry_count_t;

  -- re-encryption held from the trigger, or the top minor, to the end of its run
  trigger_result: trigger_result_t;
  reenc_early: boolean;
  run_active: boolean;

  -- re-encryption sequencer
  seq_state: seq_state_t;
  seq_page: page_t;
  seq_offset: offset_t;
  seq_passed: passed_t;
  seq_snapshot: block_t;
  seq_value: value_t;
  seq_acks: ack_count_t;
  rewritten: array [offset_t] of boolean;

  -- cipher turns between the slots and the sequencer
  seq_padded: boolean;
  seq_turn: boolean;
  seq_waits: wait_count_t;

  -- initialization command or key load waiting for the slice to drain, and the one core reset
  init_pending: boolean;
  load_pending: boolean;
  load_ready: boolean;
  reset_ready: boolean;

  -- re-encryption limiter with a limit of 1 and one competing slice
  slice_req: boolean;
  slice_gnt: boolean;
  competitor: competitor_t;
  competitor_turns: 0..COMPETITOR_TURNS;
  last_grant: grantee_t;

  -- controller, in request order
  ctl_queue: array [queue_index_t] of ctl_t;
  ctl_count: depth_t;
  memory: array [address_t] of memory_line_t;
  counter_memory: array [page_t] of block_t;

  -- last pad used on each line under the one key
  last_pad: array [address_t] of counter_t;

-- Address helpers

function page_of(address: address_t): page_t;
begin
  return address / LINES;
end;

function offset_of(address: address_t): offset_t;
begin
  return address % LINES;
end;

function line_of(page: page_t; offset: offset_t): address_t;
begin
  return page * LINES + offset;
end;

function is_zero(counter: counter_t): boolean;
begin
  return counter.major = 0 & counter.minor = 0;
end;

function same_counter(a: counter_t; b: counter_t): boolean;
begin
  return a.major = b.major & a.minor = b.minor;
end;

function later_counter(a: counter_t; b: counter_t): boolean;
begin
  return a.major > b.major | (a.major = b.major & a.minor > b.minor);
end;

-- Lookup order

function next_lookup(): slot_count_t;
begin
  for i: slot_index_t do
    if i < slot_count then
      if slots[i].state = WAIT_LOOKUP then
        return i;
      end;
    end;
  end;
  return SLOTS;
end;

function slot_of(number: request_t): slot_count_t;
begin
  for i: slot_index_t do
    if i < slot_count then
      if slots[i].number = number then
        return i;
      end;
    end;
  end;
  return SLOTS;
end;

-- Re-encryption held from its trigger to the end of its run
function reenc_held(): boolean;
begin
  return lookup_state = REENC_WAIT | run_active;
end;

-- Look up only passed lines of the page during a run
function may_look_up(address: address_t): boolean;
begin
  return lookup_state = LOOKUP
    & (!run_active | (page_of(address) = seq_page & offset_of(address) < seq_passed));
end;

-- Tracker queries

function older_write_on(line: address_t; number: request_t): boolean;
begin
  for e: entry_index_t do
    if e < entry_count then
      if !entries[e].block & entries[e].line = line & entries[e].owner < number then
        return true;
      end;
    end;
  end;
  return false;
end;

function any_write_on(line: address_t): boolean;
begin
  for e: entry_index_t do
    if e < entry_count then
      if !entries[e].block & entries[e].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Page-only answer for the trigger test
function write_on_page(page: page_t): boolean;
begin
  for e: entry_index_t do
    if e < entry_count then
      if !entries[e].block & page_of(entries[e].line) = page then
        return true;
      end;
    end;
  end;
  return false;
end;

function block_entry_on(page: page_t): boolean;
begin
  for e: entry_index_t do
    if e < entry_count then
      if entries[e].block & entries[e].page = page then
        return true;
      end;
    end;
  end;
  return false;
end;

function older_unsent_read(line: address_t; limit: slot_count_t): boolean;
begin
  for i: slot_index_t do
    if i < limit then
      if !slots[i].write & slots[i].address = line & slots[i].state = READ_HELD then
        return true;
      end;
    end;
  end;
  return false;
end;

function any_unsent_read(): boolean;
begin
  for i: slot_index_t do
    if i < slot_count then
      if slots[i].state = READ_HELD then
        return true;
      end;
    end;
  end;
  return false;
end;

function older_unsent_write(line: address_t; limit: slot_count_t): boolean;
begin
  for i: slot_index_t do
    if i < limit then
      if slots[i].write & slots[i].address = line & slots[i].state = WRITE_HELD then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Cipher demand

function slot_wants_pads(i: slot_index_t): boolean;
begin
  return i < slot_count & slots[i].state != WAIT_LOOKUP & !slots[i].padded;
end;

function next_pad_slot(): slot_count_t;
begin
  for i: slot_index_t do
    if slot_wants_pads(i) then
      return i;
    end;
  end;
  return SLOTS;
end;

function seq_wants_pads(): boolean;
begin
  return seq_state = SEQ_WRITE_WAIT & !seq_padded;
end;

procedure add_entry(block: boolean; line: address_t; page: page_t; owner: request_t);
begin
  assert entry_count < TRACKER "tracker entry taken while full";
  entries[entry_count].block := block;
  if block then
    undefine entries[entry_count].line;
    entries[entry_count].page := page;
    undefine entries[entry_count].owner;
  else
    entries[entry_count].line := line;
    undefine entries[entry_count].page;
    entries[entry_count].owner := owner;
  end;
  entry_count := entry_count + 1;
end;

procedure remove_entry(index: entry_index_t);
begin
  for e: entry_index_t do
    if e >= index & e < TRACKER - 1 then
      entries[e] := entries[e + 1];
    end;
  end;
  undefine entries[TRACKER - 1];
  entry_count := entry_count - 1;
end;

-- Controller requests

procedure push_request(kind: ctl_kind_t; owner: request_t; line: address_t; page: page_t);
begin
  assert ctl_count < CTL_DEPTH "controller queue overflow";
  undefine ctl_queue[ctl_count];
  ctl_queue[ctl_count].kind := kind;
  switch kind
  case DATA_READ, DATA_WRITE:
    ctl_queue[ctl_count].owner := owner;
    ctl_queue[ctl_count].line := line;
  case SEQ_READ, SEQ_WRITE:
    ctl_queue[ctl_count].line := line;
  case BLOCK_READ, BLOCK_WRITE:
    ctl_queue[ctl_count].page := page;
  end;

  -- Take read data now, since the controller keeps the order of one address
  switch kind
  case DATA_READ, SEQ_READ:
    ctl_queue[ctl_count].counter := memory[line].counter;
    ctl_queue[ctl_count].value := memory[line].value;
  case BLOCK_READ:
    ctl_queue[ctl_count].block := counter_memory[page];
  else
  end;
  ctl_count := ctl_count + 1;
end;

procedure pop_request();
begin
  for q: queue_index_t do
    if q < CTL_DEPTH - 1 then
      ctl_queue[q] := ctl_queue[q + 1];
    end;
  end;
  undefine ctl_queue[CTL_DEPTH - 1];
  ctl_count := ctl_count - 1;
end;

-- Memory writes reach the controller in counter order
procedure store_line(line: address_t; counter: counter_t; value: value_t);
begin
  assert later_counter(counter, memory[line].counter) "a write reaches the controller behind a later counter of its line";
  memory[line].counter := counter;
  memory[line].value := value;
end;

-- Pads are used in counter order on each line, so none is used twice
procedure use_pad(line: address_t; counter: counter_t);
begin
  assert later_counter(counter, last_pad[line]) "a pad encrypts two writes, or a counter goes back";
  last_pad[line] := counter;
end;

-- Sequencer line step

procedure seq_want_cipher();
begin
  seq_padded := false;
  seq_turn := false;
  seq_waits := 0;
  seq_state := SEQ_WRITE_WAIT;
end;

procedure seq_begin_line();
var
  old: counter_t;
begin
  old.major := seq_snapshot.major;
  old.minor := seq_snapshot.minor[seq_offset];
  if is_zero(old) then
    seq_value := 0;
    seq_want_cipher();
  else
    undefine seq_value;
    seq_state := SEQ_READ_WAIT;
  end;
end;

-- Stop the lookups and ask for the grant
procedure hold_page(page: page_t; early: boolean);
begin
  lookup_state := REENC_WAIT;
  reenc_early := early;
  if !run_active then
    assert !slice_req & !slice_gnt "re-encryption request while one is held";
    seq_page := page;
    slice_req := true;
  else
    assert page = seq_page "top minor of another page during a run";
  end;
end;

procedure initialize();
begin
  issued := 0;
  responded := 0;
  for a: address_t do
    shadow[a] := 0;
    memory[a].counter.major := 0;
    memory[a].counter.minor := 0;
    memory[a].value := 0;
    last_pad[a].major := 0;
    last_pad[a].minor := 0;
  end;
  for p: page_t do
    counter_memory[p].major := 0;
    for o: offset_t do
      counter_memory[p].minor[o] := 0;
    end;
  end;
  undefine slots;
  slot_count := 0;
  lookup_state := LOOKUP;
  cache_valid := false;
  cache_dirty := false;
  undefine cache_page;
  undefine cache_block;
  undefine entries;
  entry_count := 0;
  undefine trigger_result;
  undefine reenc_early;
  run_active := false;
  seq_state := SEQ_IDLE;
  undefine seq_page;
  undefine seq_offset;
  undefine seq_passed;
  undefine seq_snapshot;
  undefine seq_value;
  seq_acks := 0;
  for o: offset_t do
    rewritten[o] := false;
  end;
  undefine seq_padded;
  undefine seq_turn;
  undefine seq_waits;
  init_pending := false;
  load_pending := false;
  load_ready := true;
  slice_req := false;
  slice_gnt := false;
  competitor := COMPETITOR_IDLE;
  competitor_turns := COMPETITOR_TURNS;
  last_grant := TO_COMPETITOR;
  undefine ctl_queue;
  ctl_count := 0;
end;

startstate "initialized"
  initialize();
  reset_ready := true;
end;

-- Fabric requests and responses

ruleset address: address_t; write: boolean do
  rule "fabric request"
    slot_count < SLOTS & issued < REQUESTS & !init_pending & !load_pending
  ==>
  begin
    issued := issued + 1;
    undefine slots[slot_count];
    slots[slot_count].number := issued;
    slots[slot_count].write := write;
    slots[slot_count].address := address;
    slots[slot_count].state := WAIT_LOOKUP;
    if write then
      slots[slot_count].value := issued;
      shadow[address] := issued;
    else
      slots[slot_count].value := shadow[address];
    end;
    slot_count := slot_count + 1;
  end;
end;

rule "fabric response"
  slot_count > 0 & slots[0].state = DONE & slots[0].padded
==>
begin
  assert slots[0].number = responded + 1 "response out of request order";
  if !slots[0].write then
    assert slots[0].result = slots[0].value "read returns data other than the last older write";
  end;
  responded := slots[0].number;
  for i: slot_index_t do
    if i < SLOTS - 1 then
      slots[i] := slots[i + 1];
    end;
  end;
  undefine slots[SLOTS - 1];
  slot_count := slot_count - 1;
end;

-- Counter-cache lookups, one at a time in slot order

ruleset index: slot_index_t do
  alias slot: slots[index] do

    rule "lookup read hit"
      next_lookup() = index & may_look_up(slot.address) & !slot.write
      & cache_valid & cache_page = page_of(slot.address)
    ==>
    begin
      assert !(reenc_held() & page_of(slot.address) = seq_page & !rewritten[offset_of(slot.address)])
        "a read takes a counter on a line that the sequencer has not passed";
      undefine trigger_result;
      slot.counter.major := cache_block.major;
      slot.counter.minor := cache_block.minor[offset_of(slot.address)];
      if is_zero(slot.counter) then
        slot.result := 0;
        slot.padded := true;
        slot.state := DONE;
      else
        slot.padded := !run_active;
        slot.state := READ_HELD;
      end;
    end;

    rule "lookup write hit"
      next_lookup() = index & may_look_up(slot.address) & slot.write
      & cache_valid & cache_page = page_of(slot.address)
      & cache_block.minor[offset_of(slot.address)] < MINOR_MAX
      & entry_count < TRACKER
    ==>
    var
      tracked: boolean;
    begin
      assert !(reenc_held() & page_of(slot.address) = seq_page & !rewritten[offset_of(slot.address)])
        "a write takes a counter on a line that the sequencer has not passed";
      assert cache_block.minor[offset_of(slot.address)] < MINOR_MAX "a write takes a minor beyond the top";

      -- Ask the tracker before the write's own entry is taken
      tracked := write_on_page(page_of(slot.address));

      cache_block.minor[offset_of(slot.address)] := cache_block.minor[offset_of(slot.address)] + 1;
      cache_dirty := true;
      slot.counter.major := cache_block.major;
      slot.counter.minor := cache_block.minor[offset_of(slot.address)];

      -- Only a lookup during a run competes for the cipher. Earlier pads would
      -- only delay a request, which the free order of the rules already covers.
      slot.padded := !run_active;
      use_pad(slot.address, slot.counter);
      add_entry(false, slot.address, 0, slot.number);
      slot.state := WRITE_HELD;

      -- Early start of the page's re-encryption
      undefine trigger_result;
      if slot.counter.minor >= TRIGGER then
        if !tracked then
          trigger_result := TRIGGER_NO_WRITE;
        elsif run_active then
          trigger_result := TRIGGER_BUSY;
        elsif init_pending | load_pending then
          trigger_result := TRIGGER_DRAIN;
        else
          trigger_result := TRIGGER_TAKEN;
          hold_page(page_of(slot.address), true);
        end;
      end;
    end;

    rule "lookup write at the top minor"
      next_lookup() = index & may_look_up(slot.address) & slot.write
      & cache_valid & cache_page = page_of(slot.address)
      & cache_block.minor[offset_of(slot.address)] = MINOR_MAX
    ==>
    begin
      undefine trigger_result;
      hold_page(page_of(slot.address), false);
    end;

    rule "lookup miss"
      next_lookup() = index & may_look_up(slot.address)
      & !(cache_valid & cache_page = page_of(slot.address))
      & !(cache_valid & cache_dirty & entry_count = TRACKER)
    ==>
    begin
      undefine trigger_result;

      -- Write back a dirty victim, which takes a tracker entry
      if cache_valid & cache_dirty then
        add_entry(true, 0, cache_page, 0);
        counter_memory[cache_page] := cache_block;
        push_request(BLOCK_WRITE, 0, 0, cache_page);
      end;
      cache_valid := false;
      cache_dirty := false;
      undefine cache_page;
      undefine cache_block;
      lookup_state := FETCH_WAIT;
    end;

    rule "fetch counter block"
      lookup_state = FETCH_WAIT & next_lookup() = index
      & !block_entry_on(page_of(slot.address))
    ==>
    begin
      push_request(BLOCK_READ, 0, 0, page_of(slot.address));
      lookup_state := FETCH_SENT;
    end;

    -- Data requests to the controller

    rule "send read"
      index < slot_count & slot.state = READ_HELD
      & !older_write_on(slot.address, slot.number)
    ==>
    begin
      push_request(DATA_READ, slot.number, slot.address, 0);
      slot.state := READ_SENT;
    end;

    rule "send write"
      index < slot_count & slot.state = WRITE_HELD & slot.padded
      & !older_unsent_read(slot.address, index)
      & !older_unsent_write(slot.address, index)
    ==>
    begin
      if run_active & page_of(slot.address) = seq_page & slot.counter.major = seq_snapshot.major + 1 then
        assert rewritten[offset_of(slot.address)] "a write to a passed line reaches the controller before the sequencer's write";
      end;
      store_line(slot.address, slot.counter, slot.value);
      push_request(DATA_WRITE, slot.number, slot.address, 0);
      slot.state := WRITE_SENT;
    end;

  end;
end;

-- Cipher turns between the slots, in slot order, and the sequencer

rule "cipher serves a slot"
  next_pad_slot() < SLOTS & !(seq_wants_pads() & seq_turn)
==>
begin
  slots[next_pad_slot()].padded := true;
  if seq_wants_pads() then
    seq_waits := seq_waits + 1;
    seq_turn := true;
  end;
end;

rule "cipher serves the sequencer"
  seq_wants_pads() & !(next_pad_slot() < SLOTS & !seq_turn)
==>
begin
  seq_padded := true;
  undefine seq_turn;
  undefine seq_waits;
end;

-- Re-encryption limiter

rule "grant slice"
  slice_req & !slice_gnt & competitor != COMPETITOR_HELD
  & (competitor != COMPETITOR_REQ | last_grant = TO_COMPETITOR)
==>
begin
  slice_gnt := true;
  last_grant := TO_SLICE;
end;

rule "grant competitor"
  competitor = COMPETITOR_REQ & !slice_gnt
  & (!slice_req | last_grant = TO_SLICE)
==>
begin
  competitor := COMPETITOR_HELD;
  last_grant := TO_COMPETITOR;
end;

rule "competitor requests"
  competitor = COMPETITOR_IDLE & competitor_turns > 0
==>
begin
  competitor := COMPETITOR_REQ;
  competitor_turns := competitor_turns - 1;
end;

rule "competitor releases"
  competitor = COMPETITOR_HELD
==>
begin
  competitor := COMPETITOR_IDLE;
end;

-- Re-encryption sequencer

rule "start re-encryption"
  lookup_state = REENC_WAIT & slice_gnt & seq_state = SEQ_IDLE & !run_active
==>
begin
  assert cache_valid & cache_page = seq_page "re-encryption without its page in the cache";
  seq_snapshot := cache_block;
  cache_block.major := cache_block.major + 1;
  for o: offset_t do
    cache_block.minor[o] := 0;
    rewritten[o] := false;
  end;
  cache_dirty := true;
  seq_passed := 0;
  seq_acks := 0;
  seq_state := SEQ_WAIT_READS;
  run_active := true;
  lookup_state := LOOKUP;
end;

-- Reads looked up before the renewal leave before the first line
rule "re-encryption first line"
  seq_state = SEQ_WAIT_READS & !any_unsent_read()
==>
begin
  seq_offset := 0;
  seq_begin_line();
end;

rule "re-encryption read"
  seq_state = SEQ_READ_WAIT & !any_write_on(line_of(seq_page, seq_offset))
==>
begin
  push_request(SEQ_READ, 0, line_of(seq_page, seq_offset), 0);
  seq_state := SEQ_READ_SENT;
end;

rule "re-encryption write"
  seq_state = SEQ_WRITE_WAIT & seq_padded
==>
var
  line: address_t;
  counter: counter_t;
begin
  line := line_of(seq_page, seq_offset);
  counter.major := seq_snapshot.major + 1;
  counter.minor := 0;
  use_pad(line, counter);
  store_line(line, counter, seq_value);
  push_request(SEQ_WRITE, 0, line, 0);
  seq_acks := seq_acks + 1;
  rewritten[seq_offset] := true;
  seq_passed := seq_offset + 1;
  undefine seq_padded;
  if seq_offset = LINES - 1 then
    undefine seq_offset;
    undefine seq_value;
    seq_state := SEQ_DRAIN;
  else
    seq_offset := seq_offset + 1;
    seq_begin_line();
  end;
end;

-- Ask again at the end for a write that met the top minor during the run
rule "end re-encryption"
  seq_state = SEQ_DRAIN & seq_acks = 0
==>
begin
  seq_state := SEQ_IDLE;
  undefine seq_passed;
  undefine seq_snapshot;
  for o: offset_t do
    rewritten[o] := false;
  end;
  run_active := false;
  slice_gnt := false;
  if lookup_state = REENC_WAIT then
    slice_req := true;
  else
    slice_req := false;
    undefine seq_page;
    undefine reenc_early;
  end;
end;

-- Controller responses in request order

rule "controller response"
  ctl_count > 0
==>
var
  index: slot_count_t;
  found: boolean;
begin
  alias head: ctl_queue[0] do
    switch head.kind
    case DATA_READ:
      index := slot_of(head.owner);
      if index = SLOTS then
        error "read data for no slot";
      end;
      if slots[index].state != READ_SENT then
        error "read data for a slot that sent no read";
      end;
      slots[index].result := head.value;
      slots[index].data_counter := head.counter;
      slots[index].state := DONE;

    case DATA_WRITE:
      index := slot_of(head.owner);
      if index = SLOTS then
        error "write acknowledgement for no slot";
      end;
      if slots[index].state != WRITE_SENT then
        error "write acknowledgement for a slot that sent no write";
      end;
      found := false;
      for e: entry_index_t do
        if !found & e < entry_count then
          if !entries[e].block then
            if entries[e].owner = head.owner then
              remove_entry(e);
              found := true;
            end;
          end;
        end;
      end;
      assert found "write acknowledgement without a tracker entry";
      slots[index].state := DONE;

    case BLOCK_WRITE:
      found := false;
      for e: entry_index_t do
        if !found & e < entry_count then
          if entries[e].block then
            if entries[e].page = head.page then
              remove_entry(e);
              found := true;
            end;
          end;
        end;
      end;
      assert found "write-back acknowledgement without a tracker entry";

    case BLOCK_READ:
      if lookup_state != FETCH_SENT then
        error "counter block with no fetch";
      end;
      assert head.page = page_of(slots[next_lookup()].address) "counter block of another page";
      cache_valid := true;
      cache_dirty := false;
      cache_page := head.page;
      cache_block := head.block;
      lookup_state := LOOKUP;

    case SEQ_READ:
      if seq_state != SEQ_READ_SENT then
        error "re-encryption data with no read";
      end;
      assert head.counter.major = seq_snapshot.major
        & head.counter.minor = seq_snapshot.minor[seq_offset]
        "re-encryption reads a line written with another counter than its snapshot";
      seq_value := head.value;
      seq_want_cipher();

    case SEQ_WRITE:
      if seq_acks = 0 then
        error "re-encryption acknowledgement with no write";
      end;
      seq_acks := seq_acks - 1;
    end;
  end;
  pop_request();
end;

-- Initialization command during a stall

rule "initialization command arrives"
  !init_pending & !load_pending & reenc_held()
==>
begin
  init_pending := true;
end;

rule "initialization command"
  (issued = REQUESTS | init_pending) & !load_pending & slot_count = 0 & ctl_count = 0
  & seq_state = SEQ_IDLE & lookup_state = LOOKUP & competitor = COMPETITOR_IDLE
==>
begin
  initialize();
end;

-- Key load of another slot, once between initializations. Requests already in
-- their slots drain, those that wait for their lines included, and the fabric
-- waits. The model's own key is not changed, since only the drain matters here.
rule "key load arrives"
  !load_pending & load_ready & !init_pending
==>
begin
  load_pending := true;
  load_ready := false;
end;

rule "key load takes effect"
  load_pending & slot_count = 0 & ctl_count = 0 & seq_state = SEQ_IDLE
  & lookup_state = LOOKUP
==>
begin
  load_pending := false;
end;

-- Core reset during a stall. The controller and the other slices share the
-- reset, so the whole model starts again. Only one reset is allowed, because
-- a reset that is always enabled would hide a deadlock. Every state before the
-- reset is reached again after it, where the deadlock and liveness checks see
-- it without the reset.
rule "core reset"
  reenc_held() & reset_ready
==>
begin
  initialize();
  reset_ready := false;
end;

-- Properties

invariant "every read is decrypted with the counter of its data"
  forall i: slot_index_t do
    (i < slot_count & !slots[i].write & slots[i].state = DONE)
    -> ((is_zero(slots[i].counter) & slots[i].result = 0 & slots[i].value = 0)
        | (same_counter(slots[i].counter, slots[i].data_counter) & slots[i].result = slots[i].value))
  end;

invariant "slots hold consecutive requests"
  forall i: slot_index_t do
    i < slot_count -> slots[i].number = responded + 1 + i
  end;

invariant "a grant is held only by a waiting slice"
  slice_gnt -> (slice_req & reenc_held() & competitor != COMPETITOR_HELD);

invariant "the page under re-encryption stays in the cache"
  run_active -> (cache_valid & cache_page = seq_page);

invariant "the sequencer waits at most one slot line for the cipher"
  seq_wants_pads() -> seq_waits <= 1;

-- The write-back is answered before the fetch that follows it, so the fetch's
-- tracker check never holds it. Keep the check in the design anyway.
invariant "a fetch never finds a write-back of its block"
  lookup_state = FETCH_WAIT -> !block_entry_on(page_of(slots[next_lookup()].address));

liveness "every re-encryption can end"
  !reenc_held();

-- Cases that must be reached

cover "a read waits for an older write"
  exists i: slot_index_t do
    i < slot_count & slots[i].state = READ_HELD & older_write_on(slots[i].address, slots[i].number)
  end;

cover "a write waits for an older unsent read"
  exists i: slot_index_t do
    i < slot_count & slots[i].state = WRITE_HELD & older_unsent_read(slots[i].address, i)
  end;

cover "a never-written read returns zeros"
  exists i: slot_index_t do
    i < slot_count & !slots[i].write & slots[i].state = DONE & is_zero(slots[i].counter)
  end;

cover "a dirty victim is written back"
  exists e: entry_index_t do
    e < entry_count & entries[e].block
  end;

cover "a full tracker stalls a write"
  lookup_state = LOOKUP & entry_count = TRACKER & next_lookup() < SLOTS
  & slots[next_lookup()].write;

cover "an early trigger waits for the grant while the competitor holds it"
  competitor = COMPETITOR_HELD & lookup_state = REENC_WAIT & reenc_early;

cover "a write takes the trigger minor with no other write of its page tracked"
  !isundefined(trigger_result) & trigger_result = TRIGGER_NO_WRITE;

cover "a write takes the trigger minor during a run of its page"
  !isundefined(trigger_result) & trigger_result = TRIGGER_BUSY;

cover "a write takes the trigger minor while the initialization command waits"
  !isundefined(trigger_result) & trigger_result = TRIGGER_DRAIN;

cover "a request waits for a line that the sequencer has not passed"
  run_active & next_lookup() < SLOTS
  & page_of(slots[next_lookup()].address) = seq_page
  & offset_of(slots[next_lookup()].address) >= seq_passed;

cover "a request to the other page waits for the run"
  run_active & next_lookup() < SLOTS
  & page_of(slots[next_lookup()].address) != seq_page;

cover "a write to a passed line is sent during the run"
  run_active & exists i: slot_index_t do
    i < slot_count & slots[i].write & slots[i].state = WRITE_SENT
    & page_of(slots[i].address) = seq_page & slots[i].counter.major = seq_snapshot.major + 1
  end;

cover "a read of a passed line returns during the run"
  run_active & exists i: slot_index_t do
    i < slot_count & !slots[i].write & slots[i].state = DONE
    & page_of(slots[i].address) = seq_page & slots[i].counter.major = seq_snapshot.major + 1
  end;

cover "the sequencer waits for a write taken before the trigger"
  seq_state = SEQ_READ_WAIT & any_write_on(line_of(seq_page, seq_offset));

cover "the sequencer waits for a read looked up before the renewal"
  seq_state = SEQ_WAIT_READS & any_unsent_read();

cover "the sequencer waits a turn for the cipher"
  seq_wants_pads() & seq_waits = 1;

cover "a never-written line is re-encrypted as zeros"
  seq_state = SEQ_WRITE_WAIT & seq_snapshot.minor[seq_offset] = 0 & seq_snapshot.major = 0;

cover "a write meets the top minor with no run held"
  lookup_state = REENC_WAIT & !reenc_early & !run_active;

cover "the initialization command waits for a run"
  init_pending & run_active;

cover "a key load waits for a request that waits for its line"
  load_pending & run_active & next_lookup() < SLOTS
  & page_of(slots[next_lookup()].address) = seq_page
  & offset_of(slots[next_lookup()].address) >= seq_passed;

cover "a key load waits for a request to the other page behind a run"
  load_pending & run_active & next_lookup() < SLOTS
  & page_of(slots[next_lookup()].address) != seq_page;

cover "requests are taken again after a key load"
  !load_ready & !load_pending & slot_count > 0;
