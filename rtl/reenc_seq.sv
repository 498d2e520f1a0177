// Re-encryption sequencer

module reenc_seq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       slice_id,

  input  logic             overflow,
  output logic             granted,
  input  logic             start,
  input  logic [19:0]      start_page,
  input  logic [1:0]       start_key,
  input  logic [511:0]     start_block,
  output logic             done,
  output logic             busy,
  output logic             reenc_req,
  input  logic             reenc_gnt,
  input  logic             reads_pending,

  output logic             probe_active,
  output logic [26:0]      probe_addr,
  input  logic             probe_hit,

  output logic             offer_valid,
  output logic [127:0]     offer_block,
  input  logic             offer_taken,
  input  logic             pad_valid,
  input  logic [55:0]      mask_bus,

  input  logic [255:0]     update_data,
  output logic             clear_request,
  input  logic             clear_grant,
  input  logic             cipher_valid,
  input  logic             cipher_buffer,
  input  logic             cipher_half,

  output logic             hash_request,
  output logic             hash_buffer,
  input  logic             hash_queued,
  input  logic             hash_queued_buffer,
  input  logic             result_valid,
  input  logic             result_new,
  input  logic             result_buffer,

  output logic             read_valid,
  output logic [26:0]      read_addr,
  output logic             read_buffer,
  input  logic             read_taken,
  output logic             write_valid,
  output logic [26:0]      write_addr,
  output logic             write_buffer,
  output logic [55:0]      write_tag,
  input  logic             write_taken,
  input  logic             write_acked,

  output logic [1:0][511:0] buffer_data,
  output logic [1:0][5:0]  buffer_line,
  output logic [1:0][6:0]  buffer_minor,
  output logic [19:0]      page,
  output logic [63:0]      major_old,
  output logic [63:0]      major_new,
  output logic [1:0]       key,

  output logic             line_failed,
  output logic [6:0]       line_pointer
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    GRANTED,
    WAIT_READS,
    RUN,
    RELEASE
  } state_t;

  state_t       state;
  logic         grant_q;
  logic [511:0] snapshot;
  logic         snapshot_clk;
  logic [6:0]   snapshot_minor [64];

  logic [6:0]   alloc_line;
  logic [6:0]   issue_line;
  logic [3:0]   issue_phase;
  logic [6:0]   return_line;
  logic [3:0]   return_phase;
  logic [6:0]   write_line;
  logic [4:0]   outstanding;

  // Line state of each buffer
  logic [1:0]   active;
  logic [1:0]   written;
  logic [1:0]   read_sent;
  logic [1:0]   first_beat_in;
  logic [1:0]   second_beat_in;
  logic [1:0]   old_mask_in;
  logic [1:0]   pads_in;
  logic [1:0]   new_mask_in;
  logic [1:0]   old_hashed;
  logic [1:0]   new_queued;
  logic [1:0]   new_hashed;
  logic [55:0]  old_mask [2];
  logic [55:0]  new_mask [2];

  logic         alloc_buffer;
  logic [6:0]   alloc_minor;
  logic         alloc_written;
  logic         issue_buffer;
  logic [3:0]   issue_step;
  logic [2:0]   issue_block;
  logic         return_buffer;
  logic [3:0]   return_step;
  logic [2:0]   return_block;
  logic         current;
  logic         following;
  logic [1:0]   needs_read;
  logic [1:0]   needs_hash;
  logic         retire_ready;
  logic         retire_failed;
  logic         retire;
  logic         running;
  logic         probe_settled;
  logic         probed_buffer;

  assign running = (state == RUN);

  // Grant handshake with the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= reenc_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reenc_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (overflow && !grant_q) begin
            state <= REQUEST;
            reenc_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (grant_q) begin
            state <= GRANTED;
          end
        end
        GRANTED: begin
          if (start) begin
            state <= WAIT_READS;
          end
        end
        WAIT_READS: begin
          if (!reads_pending) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (write_line[6] && (outstanding == 5'd0)) begin
            state <= RELEASE;
          end
        end
        default: begin
          state <= IDLE;
          reenc_req <= 1'b0;
        end
      endcase
    end
  end

  assign granted = (state == GRANTED);
  assign done = (state == RELEASE);
  assign busy = (state != IDLE);

  // Snapshot of the old counter block
  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (scan_en) begin
      snapshot <= '0;
    end else begin
      snapshot <= start_block;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      page <= start_page;
      key <= start_key;
      major_new <= start_block[63:0] + 64'd1;
    end
  end

  assign major_old = snapshot[63:0];

  for (genvar i = 0; i < 64; i++) begin : g_minor
    assign snapshot_minor[i] = snapshot[64 + 7 * i +: 7];
  end

  // Take the next line into its buffer
  assign alloc_buffer = alloc_line[0];
  assign alloc_minor = snapshot_minor[alloc_line[5:0]];
  assign alloc_written = (major_old != 64'd0) || (alloc_minor != 7'd0);
  assign clear_request = running && !alloc_line[6] && !active[alloc_buffer];

  // Cipher blocks: old pads and mask for a written line, then new ones
  assign issue_buffer = issue_line[0];
  assign issue_step = written[issue_buffer] ? issue_phase : issue_phase + 4'd5;
  assign issue_block = (issue_step < 4'd5) ? issue_step[2:0] : 3'(issue_step - 4'd5);
  assign offer_valid = running && !issue_line[6] && (issue_line != alloc_line);

  always_comb begin
    if (issue_step < 4'd5) begin
      offer_block = {major_old, buffer_minor[issue_buffer], page, buffer_line[issue_buffer], slice_id, issue_block, 25'b0};
    end else begin
      offer_block = {major_new, 7'd0, page, buffer_line[issue_buffer], slice_id, issue_block, 25'b0};
    end
  end

  // Cipher returns come back in issue order
  assign return_buffer = return_line[0];
  assign return_step = written[return_buffer] ? return_phase : return_phase + 4'd5;
  assign return_block = (return_step < 4'd5) ? return_step[2:0] : 3'(return_step - 4'd5);

  // Reads, hashes and writes, oldest line first
  assign current = write_line[0];
  assign following = !write_line[0];

  for (genvar b = 0; b < 2; b++) begin : g_need
    assign needs_read[b] = active[b] && written[b] && !read_sent[b];
    assign needs_hash[b] = active[b] && pads_in[b] && (!written[b] || second_beat_in[b]) && !new_queued[b];
  end

  assign read_buffer = needs_read[current] ? current : following;
  assign probe_addr = {1'b0, page, buffer_line[read_buffer]};
  assign read_addr = probe_addr;
  assign probe_active = running && (|needs_read);
  assign read_valid = probe_active && probe_settled && (read_buffer == probed_buffer) && !probe_hit;

  // The tracker answers a cycle late, so a read goes out only on the answer for its own line, asked in the cycle
  // before. The read buffer can change between the two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_settled <= 1'b0;
      probed_buffer <= 1'b0;
    end else begin
      probe_settled <= probe_active;
      probed_buffer <= read_buffer;
    end
  end

  assign hash_buffer = needs_hash[current] ? current : following;
  assign hash_request = running && (|needs_hash);

  assign retire_ready = running && active[current] && new_hashed[current] && new_mask_in[current] && (!written[current] || (old_hashed[current] && old_mask_in[current]));
  assign retire_failed = written[current] && (old_mask[current] != 56'd0);
  assign write_valid = retire_ready && !retire_failed;
  assign write_addr = {1'b0, page, buffer_line[current]};
  assign write_buffer = current;
  assign write_tag = new_mask[current];
  assign retire = retire_ready && (retire_failed || write_taken);
  assign line_failed = retire_ready && retire_failed;
  assign line_pointer = write_line;

  // Line pointers
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      alloc_line <= '0;
      issue_line <= '0;
      issue_phase <= '0;
      return_line <= '0;
      return_phase <= '0;
      write_line <= '0;
    end else begin
      if (clear_grant) begin
        alloc_line <= alloc_line + 7'd1;
      end
      if (offer_taken) begin
        if (issue_step == 4'd9) begin
          issue_line <= issue_line + 7'd1;
          issue_phase <= '0;
        end else begin
          issue_phase <= issue_phase + 4'd1;
        end
      end
      if (pad_valid) begin
        if (return_step == 4'd9) begin
          return_line <= return_line + 7'd1;
          return_phase <= '0;
        end else begin
          return_phase <= return_phase + 4'd1;
        end
      end
      if (retire) begin
        write_line <= write_line + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (write_taken && !write_acked) begin
      outstanding <= outstanding + 5'd1;
    end else if (!write_taken && write_acked) begin
      outstanding <= outstanding - 5'd1;
    end
  end

  // Buffer state
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic        take;
    logic        pad_here;
    logic        result_here;
    logic        old_load;
    logic        new_load;
    logic        mask_keep;
    logic        old_clk;
    logic        new_clk;
    logic [55:0] check_mask;
    logic [55:0] tag_mask;
    logic [3:0] block_enable;
    logic [3:0] block_load;

    assign take = clear_grant && (alloc_buffer == 1'(b));
    assign pad_here = pad_valid && (return_buffer == 1'(b));
    assign result_here = result_valid && (result_buffer == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[b] <= 1'b0;
      end else if (take) begin
        active[b] <= 1'b1;
      end else if (retire && (current == 1'(b))) begin
        active[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        buffer_line[b] <= alloc_line[5:0];
        buffer_minor[b] <= alloc_minor;
        written[b] <= alloc_written;
        read_sent[b] <= 1'b0;
        first_beat_in[b] <= 1'b0;
        second_beat_in[b] <= 1'b0;
        old_mask_in[b] <= 1'b0;
        pads_in[b] <= 1'b0;
        new_mask_in[b] <= 1'b0;
        old_hashed[b] <= 1'b0;
        new_queued[b] <= 1'b0;
        new_hashed[b] <= 1'b0;
      end else begin
        if (read_taken && (read_buffer == 1'(b))) begin
          read_sent[b] <= 1'b1;
        end
        if (cipher_valid && (cipher_buffer == 1'(b))) begin
          first_beat_in[b] <= 1'b1;
          second_beat_in[b] <= first_beat_in[b];
        end
        if (pad_here && (return_step == 4'd4)) begin
          old_mask_in[b] <= 1'b1;
        end
        if (pad_here && (return_step == 4'd8)) begin
          pads_in[b] <= 1'b1;
        end
        if (pad_here && (return_step == 4'd9)) begin
          new_mask_in[b] <= 1'b1;
        end
        if (hash_queued && (hash_queued_buffer == 1'(b))) begin
          new_queued[b] <= 1'b1;
        end
        if (result_here && !result_new) begin
          old_hashed[b] <= 1'b1;
        end
        if (result_here && result_new) begin
          new_hashed[b] <= 1'b1;
        end
      end
    end

    // Old mask checks the stored tag, new mask becomes the new tag
    assign old_load = take || (pad_here && (return_step == 4'd4)) || (result_here && !result_new);
    assign new_load = take || (pad_here && (return_step == 4'd9)) || (result_here && result_new);
    assign mask_keep = !take && !scan_en;

    clock_gate u_old_gate (
      .clk       (clk),
      .enable    (old_load),
      .scan_en   (scan_en),
      .gated_clk (old_clk)
    );

    clock_gate u_new_gate (
      .clk       (clk),
      .enable    (new_load),
      .scan_en   (scan_en),
      .gated_clk (new_clk)
    );

    always_ff @(posedge old_clk) begin
      check_mask <= (check_mask & {56{mask_keep}}) ^ mask_bus;
    end

    always_ff @(posedge new_clk) begin
      tag_mask <= (tag_mask & {56{mask_keep}}) ^ mask_bus;
    end

    assign old_mask[b] = check_mask;
    assign new_mask[b] = tag_mask;

    // Line buffer updates share the slice's update bus
    always_comb begin
      block_enable = 4'b0000;
      block_load = 4'b0000;
      if (take) begin
        block_enable = 4'b1111;
        block_load = 4'b1111;
      end else if (pad_here && (return_block < 3'd4)) begin
        block_enable = 4'b0001 << return_block[1:0];
      end else if (cipher_valid && (cipher_buffer == 1'(b))) begin
        block_enable = cipher_half ? 4'b1100 : 4'b0011;
      end
    end

    line_store u_line (
      .clk          (clk),
      .scan_en      (scan_en),
      .block_enable (block_enable),
      .block_load   (block_load),
      .update_data  (update_data),
      .line_data    (buffer_data[b])
    );
  end

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !(pad_valid && !running));
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !write_acked || (outstanding != 5'd0) || write_taken);
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) && read_valid |-> $past(probe_active) && (probe_addr == $past(probe_addr)));
  cover property (@(posedge clk) disable iff (!rst_n) line_failed);

endmodule
