// Fabric driver and response checker of one slice

`timescale 1ns/1ps

module fabric_agent
  import mee_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           slice,
  input  int unsigned  seed,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [25:0]  req_addr,
  output logic [1:0]   req_key,
  output logic [255:0] req_data,
  output logic         req_last,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic         rsp_write,
  input  logic [255:0] rsp_data,
  input  logic         rsp_last,
  input  logic         rsp_error
);

  request_t    current;
  logic        second_beat;
  logic        rsp_second_beat;
  logic        rsp_beat_error;
  logic        rsp_held;
  logic [259:0] rsp_held_payload;
  int unsigned random_state;
  int          reset_edges;
  bit          seeded;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  initial begin
    req_valid = 0;
    req_write = 0;
    req_addr = '0;
    req_key = '0;
    req_data = '0;
    req_last = 0;
    rsp_ready = 0;
    second_beat = 0;
    rsp_second_beat = 0;
    rsp_beat_error = 0;
    rsp_held = 0;
    rsp_held_payload = '0;
    current = '0;
    reset_edges = 0;
    seeded = 0;
    random_state = 32'h9e3779b9;
  end

  // Drop the transfer in flight, as the partner shares rst_n
  always @(negedge rst_n) begin
    second_beat_held[slice] = 0;
    req_valid <= 0;
    req_last <= 0;
    rsp_ready <= 0;
    second_beat <= 0;
    rsp_second_beat <= 0;
    rsp_held <= 0;
  end

  // Show a waiting request from the first cycle after the release
  always @(posedge rst_n) begin
    if (requests[slice].size() != 0) begin
      current = requests[slice][0];
      req_valid <= 1;
      second_beat <= 0;
      req_write <= current.write;
      req_addr <= current.addr;
      req_key <= current.slot;
      req_data <= current.data[255:0];
      req_last <= !current.write;
    end
  end

  always @(posedge clk) begin
    if (!seeded) begin
      random_state = (seed * 32'h2545f491) ^ (32'h9e3779b9 + 32'(slice) * 32'h85ebca6b) | 32'h1;
      seeded = 1;
    end
    if (scan_mode) begin
      // Ignore the ports while the scan chains shift
      second_beat_held[slice] = 0;
      req_valid <= 0;
      rsp_ready <= 0;
      second_beat <= 0;
      rsp_second_beat <= 0;
      rsp_held <= 0;
      reset_edges = 0;
    end else if (!rst_n) begin
      // Check the ports from the fourth edge of a reset
      reset_edges++;
      if (reset_edges >= 4 && req_ready) fail($sformatf("slice %0d: fab_req_ready is 1 in reset", slice));
      if (reset_edges >= 4 && rsp_valid) fail($sformatf("slice %0d: fab_rsp_valid is 1 in reset", slice));
      requests[slice].delete();
      second_beat_held[slice] = 0;
      req_valid <= 0;
      rsp_ready <= 0;
      second_beat <= 0;
      rsp_second_beat <= 0;
      rsp_held <= 0;
    end else begin
      automatic logic next_valid = req_valid;
      automatic logic next_second = second_beat;
      reset_edges = 0;

      // Take the request beat
      if (req_valid && req_ready) begin
        if (init_hold[slice] && !second_beat)
          fail($sformatf("slice %0d: fabric request at %h taken during the initialization command", slice, current.addr));
        if (!current.write) begin
          responses[slice].push_back(accept_read(slice, current.addr, current.slot));
          void'(requests[slice].pop_front());
          next_valid = 0;
        end else if (!second_beat) begin
          next_second = 1;
          if (hold_second_beat[slice]) begin
            next_valid = 0;
            second_beat_held[slice] = 1;
          end
        end else begin
          responses[slice].push_back(accept_write(slice, current.addr, current.slot, current.data));
          void'(requests[slice].pop_front());
          next_valid = 0;
          next_second = 0;
        end
      end

      // Show a held second beat once the test lets it go
      if (second_beat_held[slice] && !hold_second_beat[slice]) begin
        next_valid = 1;
        second_beat_held[slice] = 0;
      end

      // Show the next beat
      if (!next_valid && !second_beat_held[slice] && requests[slice].size() != 0 && !chance(req_gap_percent[slice])) begin
        current = requests[slice][0];
        next_valid = 1;
        next_second = 0;
      end
      req_valid <= next_valid;
      second_beat <= next_second;
      if (next_valid) begin
        req_write <= current.write;
        req_addr <= current.addr;
        req_key <= current.slot;
        req_data <= next_second ? current.data[511:256] : current.data[255:0];
        req_last <= !current.write || next_second;
      end else begin
        req_last <= 0;
      end

      // Hold a response beat until it is taken
      if (rsp_held && !rsp_valid)
        fail($sformatf("slice %0d: fab_rsp_valid fell before its beat was taken", slice));
      else if (rsp_held && rsp_held_payload != {rsp_write, rsp_last, rsp_error, 1'b0, rsp_data})
        fail($sformatf("slice %0d: fabric response beat changed while it waited", slice));
      rsp_held <= rsp_valid && !rsp_ready;
      rsp_held_payload <= {rsp_write, rsp_last, rsp_error, 1'b0, rsp_data};

      // Check the response beat
      if (rsp_valid && rsp_ready) begin
        if (responses[slice].size() == 0) begin
          fail($sformatf("slice %0d: fabric response with no request outstanding", slice));
        end else begin
          automatic response_t expected = responses[slice][0];
          if (expected.write) begin
            if (!rsp_write || !rsp_last || rsp_error != expected.refused || rsp_data != '0)
              fail($sformatf("slice %0d: write completion of line %h is write=%b last=%b error=%b data=%h, expected error=%b",
                             slice, expected.addr, rsp_write, rsp_last, rsp_error, rsp_data, expected.refused));
            response_done(slice, expected, expected.refused);
            void'(responses[slice].pop_front());
          end else begin
            automatic logic error_now = rsp_second_beat ? rsp_beat_error : rsp_error;
            automatic logic [255:0] plain = rsp_second_beat ? expected.data[511:256] : expected.data[255:0];
            if (rsp_write || rsp_last != rsp_second_beat)
              fail($sformatf("slice %0d: read of line %h answered with write=%b last=%b on beat %0d",
                             slice, expected.addr, rsp_write, rsp_last, rsp_second_beat));
            else if (rsp_error != error_now)
              fail($sformatf("slice %0d: read of line %h changes its error between beats", slice, expected.addr));
            else if (rsp_error && !expected.may_fail)
              fail($sformatf("slice %0d: read of line %h (slot %0d) fails, the model expects its data", slice, expected.addr, expected.slot));
            else if (!rsp_error && !expected.may_pass)
              fail($sformatf("slice %0d: read of line %h (slot %0d) passes, the model expects an integrity failure", slice, expected.addr, expected.slot));
            else if (rsp_error && rsp_data != '0)
              fail($sformatf("slice %0d: failed read of line %h returns data %h", slice, expected.addr, rsp_data));
            else if (!rsp_error && rsp_data != plain)
              fail($sformatf("slice %0d: read of line %h beat %0d returns %h, expected %h", slice, expected.addr,
                             rsp_second_beat, rsp_data, plain));
            if (!rsp_second_beat) begin
              rsp_second_beat <= 1;
              rsp_beat_error <= rsp_error;
            end else begin
              rsp_second_beat <= 0;
              response_done(slice, expected, rsp_error);
              void'(responses[slice].pop_front());
            end
          end
        end
      end

      rsp_ready <= chance(rsp_ready_percent[slice]);
    end
  end

endmodule
