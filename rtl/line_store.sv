// Line buffer with XOR update

module line_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [3:0]   block_enable,
  input  logic [3:0]   block_load,
  input  logic [255:0] update_data,
  output logic [511:0] line_data
);

  for (genvar b = 0; b < 4; b++) begin : g_block
    logic         gated_clk;
    logic         keep;
    logic [127:0] line_buffer_inverse;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (block_enable[b]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // Clear under scan: the gate opens and both keep and update_data are zero
    assign keep = !block_load[b] && !scan_en;

    // Store the line inverted, so the library's inverting flop output gives it without an inverter
    always_ff @(posedge gated_clk) begin
      line_buffer_inverse <= ~((~line_buffer_inverse & {128{keep}}) ^ update_data[128 * (b % 2) +: 128]);
    end

    assign line_data[128 * b +: 128] = ~line_buffer_inverse;
  end

  assert property (@(posedge clk) !scan_en || (update_data == '0));

endmodule
