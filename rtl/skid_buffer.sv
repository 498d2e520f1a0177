// Receive skid buffer

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept,
  input  logic             pin_valid,
  input  logic [WIDTH-1:0] pin_data,
  output logic             pin_ready,
  output logic             arrival,
  output logic [WIDTH-1:0] arrival_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             pin_valid_q;
  logic [WIDTH-1:0] pin_data_q;
  logic             ready_seen;
  logic             pin_ready_inverse;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] first_entry_inverse;
  logic [WIDTH-1:0] second_entry_inverse;
  logic             load_first;
  logic             load_second;
  logic             first_clk;
  logic             second_clk;

  // Capture the pins with no logic in front
  always_ff @(posedge clk) begin
    pin_valid_q <= pin_valid;
    pin_data_q <= pin_data;
  end

  // A beat in the pin register was taken if ready was high a cycle before
  assign arrival = pin_valid_q && ready_seen;
  assign arrival_data = pin_data_q;
  assign count_next = count + {1'b0, arrival} - {1'b0, pop};

  // Ready falls a cycle late, so it promises room for the beat in the pin register too.
  // It is held inverted, so the pin hangs on the inverting flop output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      pin_ready_inverse <= 1'b1;
      ready_seen <= 1'b0;
    end else begin
      count <= count_next;
      pin_ready_inverse <= !(accept && ((count_next + {1'b0, pin_ready}) <= 2'd1));
      ready_seen <= pin_ready;
    end
  end

  assign pin_ready = !pin_ready_inverse;

  // Keep the oldest beat in the first entry
  assign load_first = pop ? ((count == 2'd2) || arrival) : ((count == 2'd0) && arrival);
  assign load_second = arrival && (pop ? (count == 2'd2) : (count == 2'd1));

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (load_first),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (load_second),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  // Hold the entries inverted, so the library's inverting flop outputs need no inverters
  always_ff @(posedge first_clk) begin
    first_entry_inverse <= (count == 2'd2) ? second_entry_inverse : ~pin_data_q;
  end

  always_ff @(posedge second_clk) begin
    second_entry_inverse <= ~pin_data_q;
  end

  assign head_valid = (count != 2'd0);
  assign head_data = ~first_entry_inverse;

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !(arrival && !pop && (count == 2'd2)));
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !(pop && (count == 2'd0)));

endmodule
