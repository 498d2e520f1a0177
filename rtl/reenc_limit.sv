// Re-encryption grant limiter

module reenc_limit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] limit,
  input  logic [7:0] reenc_req,
  output logic [7:0] reenc_gnt,
  output logic [3:0] grant_count
);

  logic [7:0] request_q;
  logic [7:0] grant_q;
  logic [7:0] after_last;
  logic [3:0] effective_limit;
  logic [7:0] candidate;
  logic [7:0] ahead;
  logic [7:0] pool;
  logic [7:0] pick;
  logic       room;

  // Clamp the limit to 1 to 8
  always_comb begin : clamp
    effective_limit = limit;
    if (limit == 4'd0) begin
      effective_limit = 4'd1;
    end else if (limit > 4'd8) begin
      effective_limit = 4'd8;
    end
  end

  // Count grants held
  always_comb begin : count
    grant_count = '0;
    for (int index = 0; index < 8; index++) begin
      grant_count = grant_count + 4'(grant_q[index]);
    end
  end

  assign room = grant_count < effective_limit;

  // Pick the lowest requester above the last grant, else the lowest one.
  // after_last marks the slices above the last grant, so the pick needs no
  // rotation.
  assign candidate = request_q & ~grant_q;
  assign ahead = candidate & after_last;
  assign pool = ahead != 8'h00 ? ahead : candidate;
  assign pick = pool & (~pool + 8'd1);

  always_ff @(posedge clk) begin : clk_grant
    if (!rst_n) begin
      request_q <= '0;
      grant_q <= '0;
      after_last <= '0;
    end else begin
      request_q <= reenc_req;
      if (room && pick != 8'h00) begin
        grant_q <= (grant_q & request_q) | pick;
        after_last <= ~((pick << 1) - 8'd1);
      end else begin
        grant_q <= grant_q & request_q;
      end
    end
  end

  assign reenc_gnt = grant_q;

  // A new grant only below the limit
  grant_under_limit : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(rst_n, 2) && grant_count > $past(grant_count) |-> $past(grant_count) < $past(effective_limit)
  );

  // With the limit unchanged, grants stay within it
  grants_within_limit : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(rst_n, 2) && effective_limit == $past(effective_limit) && $past(grant_count) <= $past(effective_limit) |-> grant_count <= effective_limit
  );

  limit_reached : cover property (
    @(posedge clk) disable iff (!rst_n)
    grant_count == effective_limit && effective_limit > 4'd1
  );

  all_granted : cover property (
    @(posedge clk) disable iff (!rst_n)
    grant_q == 8'hFF
  );

  held_above_new_limit : cover property (
    @(posedge clk) disable iff (!rst_n)
    grant_count > effective_limit
  );

  requester_waits : cover property (
    @(posedge clk) disable iff (!rst_n)
    candidate != 8'h00 && grant_count == effective_limit
  );

endmodule
