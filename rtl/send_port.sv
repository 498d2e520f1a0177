// Send port with output register

module send_port #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,
  output logic             pin_valid,
  output logic [WIDTH-1:0] pin_data,
  input  logic             pin_ready
);

  logic             staged_valid;
  logic [WIDTH-1:0] staged_data;
  logic             pin_valid_inverse;
  logic [WIDTH-1:0] pin_data_inverse;
  logic             pin_load;
  logic             staged_clk;
  logic             pin_clk;

  assign push_ready = !staged_valid || !pin_valid;

  // The ready pin steers the output load in the same cycle
  assign pin_load = !pin_valid || pin_ready;

  clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (pin_load && staged_valid),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_data <= push_data;
  end

  // The output registers hold their values inverted, so the pins hang on the
  // library's inverting flop outputs with no cell between
  always_ff @(posedge pin_clk) begin
    pin_data_inverse <= ~staged_data;
  end

  assign pin_data = ~pin_data_inverse;
  assign pin_valid = !pin_valid_inverse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      pin_valid_inverse <= 1'b1;
    end else begin
      if (pin_load) begin
        pin_valid_inverse <= !staged_valid;
      end
      if (push) begin
        staged_valid <= 1'b1;
      end else if (pin_load) begin
        staged_valid <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !push || push_ready);

endmodule
