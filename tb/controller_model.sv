// Channel controller model of one slice

`timescale 1ns/1ps

module controller_model
  import mee_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           slice,
  input  int unsigned  seed,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [26:0]  req_addr,
  input  logic [255:0] req_data,
  input  logic [55:0]  req_tag,
  input  logic         req_last,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_write,
  output logic [255:0] rsp_data,
  output logic [55:0]  rsp_tag,
  output logic         rsp_last
);

  typedef struct packed {
    longint       due;
    logic         write;
    logic         init_block;
    logic [26:0]  addr;
    logic [511:0] data;
    logic [55:0]  tag;
  } reply_t;

  reply_t       replies [$];
  logic         first_beat_taken;
  logic [26:0]  first_addr;
  logic [255:0] first_data;
  logic         sending;
  logic         sending_second;
  int           beat_pause;
  logic         req_held;
  logic [340:0] req_held_payload;
  int unsigned  random_state;
  int           reset_edges;
  bit           seeded;

  int           writes_in_flight;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // A read of a line or counter block must wait until every write of it is acknowledged. The sequencer's
  // own reads of the page it re-encrypts are exempt, since only the controller's order protects them.
  function automatic void check_read_order(input logic [26:0] addr);
    bit [31:0] page;
    bit        sequencer;
    page = page_index(slice, addr[25:6]);
    sequencer = 0;
    if (!addr[26] && reenc_reads.exists(page)) begin
      sequencer = 1;
      reenc_reads[page]--;
      if (reenc_reads[page] == 0) reenc_reads.delete(page);
    end
    foreach (replies[i]) begin
      if (replies[i].write && replies[i].addr == addr && !sequencer) begin
        fail($sformatf("slice %0d: controller read of %h while a write of it waits for its acknowledgement", slice, addr));
        break;
      end
    end
  endfunction

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_write = 0;
    rsp_data = '0;
    rsp_tag = '0;
    rsp_last = 0;
    first_beat_taken = 0;
    first_addr = '0;
    first_data = '0;
    sending = 0;
    sending_second = 0;
    beat_pause = 0;
    req_held = 0;
    req_held_payload = '0;
    reset_edges = 0;
    writes_in_flight = 0;
    random_state = 32'h7f4a7c15;
    seeded = 0;
  end

  // Drop every transfer in flight on rst_n
  always @(negedge rst_n) begin
    replies.delete();
    beat_pause = 0;
    req_ready <= 0;
    rsp_valid <= 0;
    first_beat_taken <= 0;
    sending <= 0;
    sending_second <= 0;
    req_held <= 0;
    writes_in_flight = 0;
  end

  always @(posedge clk) begin
    if (!seeded) begin
      random_state = (seed * 32'h9e3779b1) ^ (32'h7f4a7c15 + 32'(slice) * 32'hc2b2ae35) | 32'h1;
      seeded = 1;
    end
    if (scan_mode) begin
      replies.delete();
      req_ready <= 0;
      rsp_valid <= 0;
      first_beat_taken <= 0;
      sending <= 0;
      sending_second <= 0;
      req_held <= 0;
      reset_edges = 0;
    end else if (!rst_n) begin
      // Check the ports from the fourth edge of a reset
      reset_edges++;
      if (reset_edges >= 4 && req_valid) fail($sformatf("slice %0d: ctl_req_valid is 1 in reset", slice));
      if (reset_edges >= 4 && rsp_ready) fail($sformatf("slice %0d: ctl_rsp_ready is 1 in reset", slice));
      replies.delete();
      req_ready <= 0;
      rsp_valid <= 0;
      first_beat_taken <= 0;
      sending <= 0;
      sending_second <= 0;
      req_held <= 0;
    end else begin
      automatic logic next_sending = sending;
      automatic logic next_second = sending_second;
      reset_edges = 0;

      // Hold a request beat until it is taken
      if (req_held && !req_valid)
        fail($sformatf("slice %0d: ctl_req_valid fell before its beat was taken", slice));
      else if (req_held && req_held_payload != {req_write, req_last, req_addr, req_data, req_tag})
        fail($sformatf("slice %0d: controller request beat changed while it waited", slice));
      req_held <= req_valid && !req_ready;
      req_held_payload <= {req_write, req_last, req_addr, req_data, req_tag};

      // Take a request beat
      if (req_valid && req_ready) begin
        automatic reply_t reply = '0;
        reply.due = cycle + ctl_latency[slice] + (ctl_jitter[slice] != 0 ? next_random() % ctl_jitter[slice] : 0);
        if (replies.size() != 0 && replies[$].due > reply.due) reply.due = replies[$].due;
        reply.addr = req_addr;
        if (!req_write) begin
          if (!req_last) fail($sformatf("slice %0d: controller read at %h with last = 0", slice, req_addr));
          if (first_beat_taken) fail($sformatf("slice %0d: controller read inside a write", slice));
          check_read_order(req_addr);
          controller_request(slice, 0, req_addr, '0, '0);
          {reply.data, reply.tag} = stored_at(slice, req_addr);
          replies.push_back(reply);
        end else if (!first_beat_taken) begin
          if (req_last) fail($sformatf("slice %0d: controller write at %h with one beat", slice, req_addr));
          first_beat_taken <= 1;
          first_addr <= req_addr;
          first_data <= req_data;
        end else begin
          if (!req_last) fail($sformatf("slice %0d: controller write at %h with three beats", slice, req_addr));
          if (req_addr != first_addr) fail($sformatf("slice %0d: controller write beats at %h and %h", slice, first_addr, req_addr));
          first_beat_taken <= 0;
          controller_request(slice, 1, req_addr, {req_data, first_data}, req_tag);
          reply.write = 1;
          reply.init_block = req_addr[26] && init_running[slice] && {req_data, first_data} == '0;
          replies.push_back(reply);

          // Every write but the initialization's zero blocks holds one of the sixteen tracker entries
          if (!reply.init_block) begin
            writes_in_flight++;
            if (writes_in_flight > most_writes_in_flight[slice]) most_writes_in_flight[slice] = writes_in_flight;
            if (writes_in_flight > 16)
              fail($sformatf("slice %0d: %0d writes wait for acknowledgement, more than the write tracker holds", slice,
                             writes_in_flight));
          end
        end
      end

      // Send replies in request order
      if (rsp_valid && rsp_ready) begin
        if (replies[0].write || sending_second) begin
          if (replies[0].write && !replies[0].init_block && writes_in_flight > 0) writes_in_flight--;
          if (replies[0].init_block) begin
            init_acks[slice]++;
            if (init_acks[slice] >= zeroed_pages[slice]) init_hold[slice] = 0;
          end
          void'(replies.pop_front());
          next_sending = 0;
          next_second = 0;
        end else begin
          next_second = 1;
          if (ctl_beat_gap_percent[slice] != 0 && (next_random() % 100) < ctl_beat_gap_percent[slice])
            beat_pause = 1 + next_random() % 8;
        end
      end
      if (!next_sending && replies.size() != 0 && replies[0].due <= cycle + 1) begin
        next_sending = 1;
        next_second = 0;
      end
      sending <= next_sending;
      sending_second <= next_second;

      // Leave a gap before the second data beat now and then
      rsp_valid <= next_sending && beat_pause == 0;
      if (beat_pause != 0) beat_pause--;
      if (next_sending) begin
        rsp_write <= replies[0].write;
        rsp_last <= replies[0].write || next_second;
        rsp_data <= replies[0].write ? '0 : (next_second ? replies[0].data[511:256] : replies[0].data[255:0]);
        rsp_tag <= (!replies[0].write && next_second) ? replies[0].tag : '0;
      end else begin
        rsp_last <= 0;
      end

      req_ready <= (next_random() % 100) < ctl_ready_percent[slice];
    end
  end

endmodule
