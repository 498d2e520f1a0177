// Key slot broadcast

module key_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [2:0]  slot,
  output logic        busy,

  output logic        request,
  output logic [4:0]  word_addr,
  input  logic [31:0] table_word,
  output logic [31:0] key_word,
  input  logic        ack
);

  logic       busy_q;
  logic       request_q;
  logic [2:0] slot_q;
  logic [2:0] word;
  logic       fetch;
  logic       last_word;

  assign fetch = busy_q && !request_q;
  assign last_word = word == 3'd5;

  // Step through the six words of the slot
  always_ff @(posedge clk) begin : clk_sequence
    if (!rst_n) begin
      busy_q <= 1'b0;
      request_q <= 1'b0;
      slot_q <= 3'd0;
      word <= 3'd0;
    end else if (!busy_q) begin
      if (start) begin
        busy_q <= 1'b1;
        slot_q <= slot;
        word <= 3'd0;
      end
    end else if (fetch) begin
      request_q <= 1'b1;
    end else if (ack) begin
      request_q <= 1'b0;
      word <= word + 3'd1;
      if (last_word) begin
        busy_q <= 1'b0;
      end
    end
  end

  // Stage the word for the bus
  always_ff @(posedge clk) begin : clk_key_word
    if (!rst_n || scan_en) begin
      key_word <= '0;
    end else if (fetch) begin
      key_word <= table_word;
    end
  end

  assign word_addr = 5'(slot_q * 3'd6) + 5'(word);
  assign busy = busy_q;
  assign request = request_q;

  load_runs : cover property (
    @(posedge clk) disable iff (!rst_n)
    busy_q && ack && last_word
  );

endmodule
