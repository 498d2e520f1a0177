// Engine reference model and scoreboard

`timescale 1ns/1ps

package mee_model_pkg;

  import mee_ref_pkg::*;

  localparam int SLICES = 8;
  localparam int KEY_SLOTS = 5;
  localparam int COUNTER_SLOT = 4;

  typedef struct packed {
    logic [127:0] aes;
    logic [63:0]  hash;
  } key_value_t;

  typedef struct packed {
    logic         write;
    logic [25:0]  addr;
    logic [1:0]   slot;
    logic [511:0] data;
  } request_t;

  // A refused request found its page's counter block failing, so it makes no data access
  typedef struct packed {
    logic         write;
    logic         may_pass;
    logic         may_fail;
    logic         fetched;
    logic         refused;
    logic [25:0]  addr;
    logic [1:0]   slot;
    logic [511:0] data;
    longint       accepted;
  } response_t;

  // A line written while its slot was being reloaded has two candidate keys
  typedef struct packed {
    logic [511:0] plaintext;
    key_value_t   key;
    key_value_t   key_other;
    logic         key_open;
    logic         broken;
    int           order;
  } line_state_t;

  typedef struct packed {
    logic [2:0]   slice;
    logic [25:0]  addr;
    logic [1:0]   slot;
    logic [511:0] plaintext;
    logic         reenc;
    logic         two;
    int           order;
    logic [63:0]  major;
    logic [6:0]   minor;
    logic [511:0] data;
    logic [55:0]  tag;
    key_value_t   key;
    logic [511:0] data_other;
    logic [55:0]  tag_other;
    key_value_t   key_other;
  } expected_write_t;

  typedef struct packed {
    logic [511:0] data;
    logic [55:0]  tag;
  } stored_t;

  // Run state
  longint cycle;
  bit     scan_mode;
  int     errors;
  string  test_name;
  int     write_sequence;

  // Bench traffic
  request_t  requests [SLICES][$];
  response_t responses [SLICES][$];
  longint    completions [SLICES][$];
  bit        completion_write [SLICES][$];
  longint    latencies [SLICES][$];

  // Agent settings
  int rsp_ready_percent [SLICES];
  int req_gap_percent [SLICES];
  int ctl_ready_percent [SLICES];
  int ctl_latency [SLICES];
  int ctl_jitter [SLICES];
  int ctl_beat_gap_percent [SLICES];

  // The second beat of the next write waits while the test holds it
  bit hold_second_beat [SLICES];
  bit second_beat_held [SLICES];

  // Engine state as the interface defines it
  line_state_t lines [bit [31:0]];
  logic [511:0] pages [bit [31:0]];
  key_value_t slot_key [SLICES][KEY_SLOTS];
  key_value_t slot_key_before [SLICES][KEY_SLOTS];
  bit         slot_changing [SLICES][KEY_SLOTS];
  key_value_t top_key [KEY_SLOTS];
  bit         counter_key_armed;
  logic [5:0] ctr_base [SLICES];
  int         init_pages [SLICES];
  int         zeroed_pages [SLICES];
  bit         init_running [SLICES];
  // Page of the running command's next zero counter block
  int         init_next_page [SLICES];
  int         reenc_limit;

  // Fabric intake closed by the initialization command, until its last zero block is acknowledged
  bit         init_hold [SLICES];
  int         init_acks [SLICES];

  // Controller memories and expected traffic
  stored_t         memory [bit [31:0]];
  expected_write_t expected_writes [$];
  int              expected_reads [bit [31:0]];
  int              reenc_reads [bit [31:0]];
  bit              nonces [string];

  // Observed counts
  int fail_count [SLICES];
  int read_lines [SLICES];
  int write_lines [SLICES];
  int reenc_pages [SLICES];
  int reenc_pending [SLICES];
  bit reenc_active [SLICES];
  int reenc_most_active;
  int most_writes_in_flight [SLICES];
  int counter_fetches [SLICES];
  int counter_writes [SLICES];

  // A re-encryption that must wait for an older read of another page to be sent
  bit          older_read_armed [SLICES];
  logic [25:0] older_read_addr [SLICES];
  logic [19:0] older_read_page [SLICES];

  // Data writes seen at the controllers, kept for the known-answer replay
  typedef struct packed {
    logic [25:0]  addr;
    logic [511:0] data;
    logic [55:0]  tag;
  } observed_write_t;

  typedef struct packed {
    logic [26:0]  addr;
    logic [511:0] data;
    logic [55:0]  tag;
  } observed_counter_write_t;

  bit                      keep_writes;
  observed_write_t         observed_writes [SLICES][$];
  observed_counter_write_t observed_counter_writes [SLICES][$];
  int                      reenc_writes_seen [SLICES];

  function automatic void fail(input string message);
    errors++;
    $display("[tb] FAIL at cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic bit [31:0] line_index(input int slice, input logic [25:0] addr);
    return {3'(slice), 3'b0, addr};
  endfunction

  function automatic bit [31:0] page_index(input int slice, input logic [19:0] page);
    return {3'(slice), 9'b0, page};
  endfunction

  function automatic bit [31:0] memory_index(input int slice, input logic [26:0] addr);
    return {3'(slice), 2'b0, addr};
  endfunction

  function automatic logic [26:0] counter_address(input int slice, input logic [19:0] page);
    return {1'b1, ctr_base[slice], page};
  endfunction

  function automatic int effective_limit();
    if (reenc_limit == 0) return 1;
    if (reenc_limit > 8) return 8;
    return reenc_limit;
  endfunction

  // Clear every state at time zero
  function automatic void initialize();
    cycle = 0;
    errors = 0;
    scan_mode = 0;
    write_sequence = 0;
    keep_writes = 0;
    nonces.delete();
    memory.delete();
    for (int s = 0; s < SLICES; s++) begin
      rsp_ready_percent[s] = 100;
      req_gap_percent[s] = 0;
      ctl_ready_percent[s] = 100;
      ctl_latency[s] = 150;
      ctl_jitter[s] = 0;
      ctl_beat_gap_percent[s] = 0;
      hold_second_beat[s] = 0;
      second_beat_held[s] = 0;
      requests[s].delete();
      most_writes_in_flight[s] = 0;
      counter_fetches[s] = 0;
      counter_writes[s] = 0;
    end
    core_reset();
  endfunction

  // Drop what the core reset drops
  // Counters revert to the blocks in memory and every stored line loses its key.
  function automatic void core_reset();
    for (int s = 0; s < SLICES; s++) begin
      responses[s].delete();
      for (int k = 0; k < KEY_SLOTS; k++) begin
        slot_key[s][k] = '0;
        slot_key_before[s][k] = '0;
        slot_changing[s][k] = 0;
      end
      ctr_base[s] = '0;
      init_pages[s] = 0;
      zeroed_pages[s] = 0;
      init_running[s] = 0;
      init_next_page[s] = 0;
      init_hold[s] = 0;
      init_acks[s] = 0;
      fail_count[s] = 0;
      read_lines[s] = 0;
      write_lines[s] = 0;
      reenc_pages[s] = 0;
      reenc_pending[s] = 0;
      reenc_active[s] = 0;
      reenc_writes_seen[s] = 0;
      older_read_armed[s] = 0;
    end
    for (int k = 0; k < KEY_SLOTS; k++) top_key[k] = '0;
    counter_key_armed = 0;
    reenc_limit = 1;
    reenc_most_active = 0;
    expected_writes.delete();
    expected_reads.delete();
    reenc_reads.delete();
    pages.delete();
    foreach (lines[index]) lines[index].broken = 1;
  endfunction

  // Start of the initialization command in one slice, which keeps the counter key
  function automatic void init_begin(input int slice);
    bit [31:0] doomed [$];
    for (int k = 0; k < COUNTER_SLOT; k++) slot_key[slice][k] = '0;

    // Collect first, since deleting inside foreach skips entries
    foreach (pages[index]) if (index[31:29] == 3'(slice)) doomed.push_back(index);
    foreach (doomed[i]) pages.delete(doomed[i]);
    foreach (lines[index]) if (index[31:29] == 3'(slice)) lines[index].broken = 1;
    zeroed_pages[slice] = init_pages[slice];
    init_running[slice] = 1;
    init_next_page[slice] = 0;
    init_acks[slice] = 0;
  endfunction

  // Check the zero blocks once INIT_BUSY has fallen: the command wrote pages 0 up to its next page, in order
  function automatic void init_end(input int slice);
    for (int page = 0; page < init_next_page[slice] && page < zeroed_pages[slice]; page++) begin
      bit [31:0] index;
      index = memory_index(slice, counter_address(slice, 20'(page)));
      if (memory.exists(index) && memory[index].data != '0) begin
        fail($sformatf("slice %0d: counter block of page %0d is not zero after initialization", slice, page));
        return;
      end
    end
    if (init_next_page[slice] < zeroed_pages[slice])
      fail($sformatf("slice %0d: initialization left %0d of %0d counter blocks unwritten", slice,
                     zeroed_pages[slice] - init_next_page[slice], zeroed_pages[slice]));
    init_running[slice] = 0;
    init_hold[slice] = 0;
  endfunction

  // Tag of a counter block under the slice's counter key, or under the key that a running load replaces
  function automatic logic [55:0] counter_tag(input int slice, input logic [5:0] base, input logic [19:0] page,
                                              input logic [511:0] block, input bit replaced = 0);
    key_value_t key;
    key = replaced ? slot_key_before[slice][COUNTER_SLOT] : slot_key[slice][COUNTER_SLOT];
    return counter_block_tag(key.aes, key.hash, block, base, page, 3'(slice));
  endfunction

  function automatic bit counter_tag_matches(input int slice, input logic [5:0] base, input logic [19:0] page,
                                             input logic [511:0] block, input logic [55:0] tag);
    if (tag == counter_tag(slice, base, page, block)) return 1;
    return slot_changing[slice][COUNTER_SLOT] && tag == counter_tag(slice, base, page, block, 1);
  endfunction

  // Controller memory as the slice reads it. A counter block that was never written holds a zero block under
  // the current counter key, as if the initialization command had covered every page.
  function automatic stored_t stored_at(input int slice, input logic [26:0] addr);
    stored_t stored;
    if (memory.exists(memory_index(slice, addr))) return memory[memory_index(slice, addr)];
    stored = '0;
    if (addr[26]) stored.tag = counter_tag(slice, addr[25:20], addr[19:0], '0);
    return stored;
  endfunction

  // Counters of a page, fetched and checked as the slice would fetch them when the page is not cached.
  // A block that fails is not kept, so every later request to the page fetches it again.
  function automatic bit fetch_counters(input int slice, input logic [19:0] page, output logic [511:0] block);
    bit [31:0] index;
    stored_t   stored;
    index = page_index(slice, page);
    block = '0;
    if (!pages.exists(index)) begin
      stored = stored_at(slice, counter_address(slice, page));
      if (!counter_tag_matches(slice, ctr_base[slice], page, stored.data, stored.tag)) return 0;
      pages[index] = stored.data;
    end
    block = pages[index];
    return 1;
  endfunction

  function automatic line_state_t line_state(input int slice, input logic [25:0] addr);
    line_state_t state;
    if (lines.exists(line_index(slice, addr))) return lines[line_index(slice, addr)];
    state = '0;
    state.broken = 1;
    return state;
  endfunction

  function automatic string nonce_name(input key_value_t key, input logic [63:0] major, input logic [6:0] minor,
                                       input int slice, input logic [25:0] addr);
    return $sformatf("%h:%h:%h:%0d:%h", key, major, minor, slice, addr);
  endfunction

  function automatic void push_write(input int slice, input logic [25:0] addr, input logic reenc,
                                     input logic [63:0] major, input logic [6:0] minor, input logic [511:0] plaintext,
                                     input key_value_t key, input bit two, input key_value_t key_other,
                                     input int order);
    expected_write_t entry;
    sealed_line_t sealed;
    entry = '0;
    entry.slice = 3'(slice);
    entry.addr = addr;
    entry.reenc = reenc;
    entry.two = two;
    entry.order = order;
    entry.major = major;
    entry.minor = minor;
    sealed = seal_line(key.aes, key.hash, major, minor, addr, 3'(slice), plaintext);
    entry.data = sealed.data;
    entry.tag = sealed.tag;
    entry.key = key;
    if (two) begin
      sealed = seal_line(key_other.aes, key_other.hash, major, minor, addr, 3'(slice), plaintext);
      entry.data_other = sealed.data;
      entry.tag_other = sealed.tag;
      entry.key_other = key_other;
    end
    expected_writes.push_back(entry);
    if (reenc) reenc_pending[slice]++;
  endfunction

  // Re-encrypt a page under one key, as the sequencer does at a minor overflow
  function automatic void reencrypt(input int slice, input logic [19:0] page, input key_value_t key);
    logic [511:0] block;
    logic [63:0]  major;
    block = pages[page_index(slice, page)];
    major = block[63:0];
    for (int offset = 0; offset < 64; offset++) begin
      logic [25:0] addr;
      logic [6:0]  minor;
      line_state_t state;
      addr = {page, 6'(offset)};
      minor = block[64 + 7 * offset +: 7];
      state = line_state(slice, addr);
      if (major == 0 && minor == 0) begin
        write_sequence++;
        state = '0;
        state.key = key;
        state.order = write_sequence;
        lines[line_index(slice, addr)] = state;
        push_write(slice, addr, 1, major + 1, 7'd0, '0, key, 0, '0, write_sequence);
      end else begin
        expected_reads[line_index(slice, addr)]++;
        reenc_reads[page_index(slice, page)]++;
        if (state.key_open) fail($sformatf("bench: slice %0d line %h is re-encrypted before its key is known", slice, addr));
        if (!state.broken && state.key == key) begin
          write_sequence++;
          state.order = write_sequence;
          lines[line_index(slice, addr)] = state;
          push_write(slice, addr, 1, major + 1, 7'd0, state.plaintext, key, 0, '0, write_sequence);
        end else begin
          state.broken = 1;
          lines[line_index(slice, addr)] = state;
          fail_count[slice]++;
        end
      end
    end
    block = '0;
    block[63:0] = major + 1;
    pages[page_index(slice, page)] = block;
    reenc_pages[slice]++;
  endfunction

  // Fabric write taken by the slice
  function automatic response_t accept_write(input int slice, input logic [25:0] addr, input logic [1:0] slot,
                                             input logic [511:0] data);
    response_t   response;
    logic [19:0] page;
    logic [5:0]  offset;
    logic [511:0] block;
    logic [6:0]  minor;
    line_state_t state;
    page = addr[25:6];
    offset = addr[5:0];
    response = '0;
    response.write = 1;
    response.addr = addr;
    response.slot = slot;
    response.accepted = cycle;
    if (!fetch_counters(slice, page, block)) begin
      response.refused = 1;
      return response;
    end
    minor = block[64 + 7 * offset +: 7];
    if (minor == 7'd127) begin
      if (slot_changing[slice][slot]) fail("bench: a minor overflows while its key slot is being loaded");
      reencrypt(slice, page, slot_key[slice][slot]);
      block = pages[page_index(slice, page)];
      minor = 0;
    end
    minor++;
    block[64 + 7 * offset +: 7] = minor;
    pages[page_index(slice, page)] = block;

    write_sequence++;
    state = '0;
    state.plaintext = data;
    state.key = slot_key[slice][slot];
    state.key_other = slot_key_before[slice][slot];
    state.key_open = slot_changing[slice][slot];
    state.order = write_sequence;
    lines[line_index(slice, addr)] = state;
    push_write(slice, addr, 0, block[63:0], minor, data, state.key, state.key_open, state.key_other, write_sequence);
    expected_writes[$].slot = slot;
    expected_writes[$].plaintext = data;
    response.may_pass = 1;
    return response;
  endfunction

  // Fabric read taken by the slice
  function automatic response_t accept_read(input int slice, input logic [25:0] addr, input logic [1:0] slot);
    response_t    response;
    logic [511:0] block;
    logic [6:0]   minor;
    line_state_t  state;
    key_value_t   slot_values [2];
    key_value_t   line_values [2];
    int           slot_count;
    int           line_count;
    response = '0;
    response.addr = addr;
    response.slot = slot;
    response.accepted = cycle;
    if (!fetch_counters(slice, addr[25:6], block)) begin
      response.may_fail = 1;
      response.refused = 1;
      return response;
    end
    minor = block[64 + 7 * addr[5:0] +: 7];
    if (block[63:0] == 0 && minor == 0) begin
      response.may_pass = 1;
      return response;
    end
    expected_reads[line_index(slice, addr)]++;
    response.fetched = 1;
    state = line_state(slice, addr);
    response.data = state.plaintext;
    slot_values[0] = slot_key[slice][slot];
    slot_values[1] = slot_key_before[slice][slot];
    slot_count = slot_changing[slice][slot] ? 2 : 1;
    line_values[0] = state.key;
    line_values[1] = state.key_other;
    line_count = state.key_open ? 2 : 1;
    for (int i = 0; i < slot_count; i++) begin
      for (int j = 0; j < line_count; j++) begin
        if (!state.broken && slot_values[i] == line_values[j]) response.may_pass = 1;
        else response.may_fail = 1;
      end
    end
    return response;
  endfunction

  // Start of a key load in every slice
  // A line taken before the load can still wait ahead of the lookup when the slot changes, so every line of
  // the slot that has not reached the controller may use either key, and a pending read may fail.
  function automatic void key_load_begin(input int slot, input key_value_t key);
    // The bench predicts each fetch's check when the request is taken, which a counter key load behind
    // waiting lookups would overtake
    if (slot == COUNTER_SLOT) begin
      for (int s = 0; s < SLICES; s++) begin
        if (responses[s].size() != 0) fail($sformatf("bench: the counter key is loaded while slice %0d has requests in flight", s));
        slot_key_before[s][slot] = slot_key[s][slot];
        slot_key[s][slot] = key;
        slot_changing[s][slot] = 1;
      end
      if (key.hash != '0) counter_key_armed = 1;
      return;
    end
    for (int s = 0; s < SLICES; s++) begin
      slot_key_before[s][slot] = slot_key[s][slot];
      slot_key[s][slot] = key;
      slot_changing[s][slot] = 1;
      foreach (responses[s][i]) begin
        if (!responses[s][i].write && responses[s][i].fetched && responses[s][i].slot == 2'(slot))
          responses[s][i].may_fail = 1;
      end
    end
    foreach (expected_writes[i]) begin
      expected_write_t entry;
      sealed_line_t sealed;
      bit [31:0] index;
      entry = expected_writes[i];
      if (entry.reenc || entry.two || entry.slot != 2'(slot)) continue;
      sealed = seal_line(key.aes, key.hash, entry.major, entry.minor, entry.addr, entry.slice, entry.plaintext);
      entry.two = 1;
      entry.data_other = sealed.data;
      entry.tag_other = sealed.tag;
      entry.key_other = key;
      expected_writes[i] = entry;
      index = line_index(int'(entry.slice), entry.addr);
      if (lines.exists(index) && lines[index].order == entry.order) begin
        lines[index].key_other = key;
        lines[index].key_open = 1;
      end
    end
  endfunction

  // Reads completed and failures counted
  function automatic void response_done(input int slice, input response_t response, input logic error);
    completions[slice].push_back(cycle);
    completion_write[slice].push_back(response.write);
    latencies[slice].push_back(cycle - response.accepted);
    if (response.write) write_lines[slice]++;
    else read_lines[slice]++;
    if (error) fail_count[slice]++;
  endfunction

  function automatic void reenc_observed(input int slice);
    int active;
    reenc_active[slice] = reenc_pending[slice] != 0;
    active = 0;
    for (int s = 0; s < SLICES; s++) active += reenc_active[s];
    if (active > reenc_most_active) reenc_most_active = active;
    if (active > effective_limit())
      fail($sformatf("%0d slices re-encrypt at once with REENC_LIMIT %0d", active, reenc_limit));
  endfunction

  // Controller request, last beat taken
  function automatic void controller_request(input int slice, input logic write, input logic [26:0] addr,
                                             input logic [511:0] data, input logic [55:0] tag);
    bit [31:0] location;
    location = memory_index(slice, addr);
    if (write) memory[location] = {data, tag};
    if (addr[26] && !write) counter_fetches[slice]++;

    // Until the older read is sent, no line of the page under re-encryption may reach the controller
    if (older_read_armed[slice] && !addr[26]) begin
      if (!write && addr[25:0] == older_read_addr[slice]) older_read_armed[slice] = 0;
      else if (addr[25:6] == older_read_page[slice]) begin
        fail($sformatf("slice %0d: re-encryption of page %h reached the controller before the older read of %h",
                       slice, older_read_page[slice], older_read_addr[slice]));
        older_read_armed[slice] = 0;
      end
    end

    if (addr[26]) begin
      if (addr[25:20] != ctr_base[slice])
        fail($sformatf("slice %0d: counter access at %h outside CTR_BASE %h", slice, addr, ctr_base[slice]));
      if (write) begin
        counter_writes[slice]++;
        if (keep_writes) observed_counter_writes[slice].push_back({addr, data, tag});
        if (!counter_tag_matches(slice, addr[25:20], addr[19:0], data, tag))
          fail($sformatf("slice %0d: counter block write of page %h with tag %h, expected %h", slice, addr[19:0], tag,
                         counter_tag(slice, addr[25:20], addr[19:0], data)));
        // The command writes the blocks of pages 0 to INIT_PAGES - 1, each once and in ascending order, and no other
        if (init_running[slice] && data == '0) begin
          if (init_next_page[slice] >= zeroed_pages[slice])
            fail($sformatf("slice %0d: initialization wrote the counter block of page %h after its %0d pages", slice,
                           addr[19:0], zeroed_pages[slice]));
          else if (addr[19:0] != 20'(init_next_page[slice]))
            fail($sformatf("slice %0d: initialization wrote the counter block of page %h, expected page %h", slice,
                           addr[19:0], 20'(init_next_page[slice])));
          init_next_page[slice]++;
        end
      end
      return;
    end

    if (!write) begin
      bit [31:0] index;
      index = line_index(slice, addr[25:0]);
      if (!expected_reads.exists(index) || expected_reads[index] == 0)
        fail($sformatf("slice %0d: controller read of line %h that no request needs", slice, addr[25:0]));
      else begin
        expected_reads[index]--;
        if (expected_reads[index] == 0) expected_reads.delete(index);
      end
      return;
    end

    if (keep_writes) observed_writes[slice].push_back({addr[25:0], data, tag});
    for (int i = 0; i < expected_writes.size(); i++) begin
      expected_write_t entry;
      bit matched;
      bit other;
      entry = expected_writes[i];
      if (entry.slice != 3'(slice) || entry.addr != addr[25:0]) continue;
      matched = data == entry.data && tag == entry.tag;
      other = entry.two && data == entry.data_other && tag == entry.tag_other;
      if (!matched && !other) begin
        fail($sformatf("slice %0d: controller %s of line %h differs from the model (counter %h/%0d)", slice,
                       entry.reenc ? "re-encryption write" : "write", addr[25:0], entry.major, entry.minor));
        $display("[tb]   data %h\n[tb]   want %h\n[tb]   tag %h want %h", data, entry.data, tag, entry.tag);
        if (entry.two) $display("[tb]   or   %h\n[tb]   tag want %h", entry.data_other, entry.tag_other);
        expected_writes.delete(i);
        return;
      end
      if (other) entry.key = entry.key_other;
      begin
        string name;
        name = nonce_name(entry.key, entry.major, entry.minor, slice, entry.addr);
        if (nonces.exists(name))
          fail($sformatf("slice %0d: line %h written twice with one key and counter %h/%0d", slice, entry.addr, entry.major, entry.minor));
        nonces[name] = 1;
      end
      if (lines.exists(line_index(slice, entry.addr))) begin
        line_state_t state;
        state = lines[line_index(slice, entry.addr)];
        if (state.key_open && state.order == entry.order) begin
          state.key = entry.key;
          state.key_open = 0;
          lines[line_index(slice, entry.addr)] = state;
        end
      end
      expected_writes.delete(i);
      if (entry.reenc) begin
        reenc_writes_seen[slice]++;
        reenc_pending[slice]--;
        reenc_observed(slice);
      end
      return;
    end
    fail($sformatf("slice %0d: controller write of line %h that no request explains", slice, addr[25:0]));
  endfunction

  // Writes and reads still owed to the controllers
  function automatic int owed_writes(input int slice);
    int count;
    count = 0;
    foreach (expected_writes[i]) if (expected_writes[i].slice == 3'(slice)) count++;
    return count;
  endfunction

  function automatic int owed_reads(input int slice);
    int count;
    count = 0;
    foreach (expected_reads[index]) if (index[31:29] == 3'(slice)) count += expected_reads[index];
    return count;
  endfunction

  // Place a sealed line and its counters in memory, for a page that the slice has not cached
  function automatic void seed_line(input int slice, input logic [25:0] addr, input logic [1:0] slot,
                                    input logic [511:0] plaintext, input logic [63:0] major, input logic [6:0] minor);
    bit [31:0]    location;
    logic [511:0] block;
    sealed_line_t sealed;
    line_state_t  state;
    key_value_t   key;
    if (pages.exists(page_index(slice, addr[25:6])))
      fail($sformatf("bench: page %h of slice %0d is seeded after its first use", addr[25:6], slice));
    location = memory_index(slice, counter_address(slice, addr[25:6]));
    // Test for the entry before the read. In a ?: Verilator reads the entry ahead of the test, and that
    // read adds a missing entry with the array's default value, which is random from a random start.
    block = '0;
    if (memory.exists(location)) block = memory[location].data;
    block[63:0] = major;
    block[64 + 7 * addr[5:0] +: 7] = minor;
    memory[location] = {block, counter_tag(slice, ctr_base[slice], addr[25:6], block)};
    key = slot_key[slice][slot];
    sealed = seal_line(key.aes, key.hash, major, minor, addr, 3'(slice), plaintext);
    memory[memory_index(slice, {1'b0, addr})] = {sealed.data, sealed.tag};
    nonces[nonce_name(key, major, minor, slice, addr)] = 1;
    write_sequence++;
    state = '0;
    state.plaintext = plaintext;
    state.key = key;
    state.order = write_sequence;
    lines[line_index(slice, addr)] = state;
  endfunction

  // Flip one stored bit of a line, in its ciphertext or in its tag
  function automatic void corrupt_line(input int slice, input logic [25:0] addr, input bit in_tag, input int position);
    bit [31:0] location;
    location = memory_index(slice, {1'b0, addr});
    if (!memory.exists(location)) begin
      fail($sformatf("bench: slice %0d line %h is corrupted before it is stored", slice, addr));
      return;
    end
    if (in_tag) memory[location].tag[position % 56] ^= 1'b1;
    else memory[location].data[position % 512] ^= 1'b1;
    if (lines.exists(line_index(slice, addr))) lines[line_index(slice, addr)].broken = 1;
  endfunction

  // Change a page's counter block in memory after the test has evicted the page: a tag bit (kind 0), a major
  // bit (1), a minor bit (2), or the whole block and tag zeroed (3). The written-back block must hold the
  // model's counters, which also shows that the page left the cache.
  function automatic void corrupt_counter_block(input int slice, input logic [19:0] page, input int kind,
                                                input int position);
    bit [31:0] location;
    bit [31:0] index;
    location = memory_index(slice, counter_address(slice, page));
    index = page_index(slice, page);
    if (!memory.exists(location) || !pages.exists(index)) begin
      fail($sformatf("bench: slice %0d counter block of page %h is corrupted before it is stored", slice, page));
      return;
    end
    if (memory[location].data != pages[index])
      fail($sformatf("slice %0d: written-back counter block of page %h is %h, the model holds %h", slice, page,
                     memory[location].data, pages[index]));
    case (kind)
      0: memory[location].tag[position % 56] ^= 1'b1;
      1: memory[location].data[position % 64] ^= 1'b1;
      2: memory[location].data[64 + position % 448] ^= 1'b1;
      default: memory[location] = '0;
    endcase
    pages.delete(index);
  endfunction

  // Put a saved counter block back while its page is not cached
  function automatic void restore_counter_block(input int slice, input logic [19:0] page, input stored_t block);
    if (pages.exists(page_index(slice, page)))
      fail($sformatf("bench: slice %0d page %h is cached when its counter block is restored", slice, page));
    memory[memory_index(slice, counter_address(slice, page))] = block;
  endfunction

endpackage
