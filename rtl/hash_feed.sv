// Hash input FIFO and job sequence

module hash_feed (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [3:0]   push_owner,
  input  logic [255:0] push_data,
  input  logic [55:0]  push_tag,
  output logic         push_room,

  output logic         step_valid,
  input  logic         step_ready,
  output logic         step_first,
  output logic         step_last,
  output logic [63:0]  step_word,
  output logic [5:0]   step_id,
  input  logic         done_valid,
  input  logic [63:0]  done_hash,

  output logic [3:0]   job_owner,
  input  logic [63:0]  job_word,
  input  logic [63:0]  job_major,
  output logic         result_valid,
  output logic [3:0]   result_owner,
  output logic [55:0]  result_value,
  output logic         idle
);

  typedef enum logic {
    IDLE,
    STEP
  } state_t;

  state_t       state;
  logic [1:0]   count;
  logic         write_pointer;
  logic         read_pointer;
  logic [255:0] hash_input_data [2];
  logic [55:0]  hash_input_tag [2];
  logic [3:0]   entry_owner [2];
  logic [3:0]   step;
  logic [55:0]  stored_tag;
  logic         finish_pending;
  logic [3:0]   finish_owner;
  logic [55:0]  finish_tag;
  logic         step_taken;
  logic         pop;
  logic [255:0] head_data;
  logic [63:0]  head_word [4];

  assign push_room = (count != 2'd2);

  // Two half lines, filled in line order
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         load;
    logic         gated_clk;
    logic [255:0] hash_input_line_inverse;
    logic [55:0]  hash_input_tag_inverse;
    logic [3:0]   owner;

    assign load = push && (write_pointer == 1'(e));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // Scan opens the gate, and the pushed data is zero while scan_en is high.
    // The data is held inverted, so the inverting flop outputs feed the word select directly.
    always_ff @(posedge gated_clk) begin
      hash_input_line_inverse <= ~push_data;
      hash_input_tag_inverse <= ~push_tag;
      owner <= push_owner;
    end

    assign hash_input_data[e] = ~hash_input_line_inverse;
    assign hash_input_tag[e] = ~hash_input_tag_inverse;
    assign entry_owner[e] = owner;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  assign head_data = hash_input_data[read_pointer];

  for (genvar j = 0; j < 4; j++) begin : g_word
    assign head_word[j] = head_data[64 * j +: 64];
  end

  // Ten steps: eight ciphertext words, then address and counter words
  assign step_valid = (state == STEP) && (step[3] || (count != 2'd0));
  assign step_first = (step == 4'd0);
  assign step_last = (step == 4'd9);
  assign step_id = {2'b00, job_owner};
  assign step_taken = step_valid && step_ready;
  assign pop = step_taken && !step[3] && (step[1:0] == 2'd3);

  always_comb begin
    case (step)
      4'd8: step_word = job_word;
      4'd9: step_word = job_major;
      default: step_word = head_word[step[1:0]];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (count != 2'd0) begin
            state <= STEP;
          end
        end
        default: begin
          if (step_taken) begin
            step <= step + 4'd1;
            if (step == 4'd9) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && (count != 2'd0)) begin
      job_owner <= entry_owner[read_pointer];
    end
    if (pop && (step == 4'd7)) begin
      stored_tag <= hash_input_tag[read_pointer];
    end
  end

  // The next job may start while the last one is still in the hash
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_pending <= 1'b0;
    end else if (step_taken && step_last) begin
      finish_pending <= 1'b1;
    end else if (done_valid) begin
      finish_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_taken && step_last) begin
      finish_owner <= job_owner;
      finish_tag <= stored_tag;
    end
  end

  // Fold the stored tag in, so a read checks for zero
  assign result_valid = done_valid;
  assign result_owner = finish_owner;
  assign result_value = done_hash[55:0] ^ finish_tag;
  assign idle = (state == IDLE) && (count == 2'd0) && !finish_pending;

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !push || push_room);
  assert property (@(posedge clk) !scan_en || ((push_data == '0) && (push_tag == '0)));
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !done_valid || finish_pending);

endmodule
