// Write tracker

module wr_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        alloc,
  input  logic [26:0] alloc_addr,
  input  logic        alloc_slot_owned,
  input  logic [2:0]  alloc_slot,
  output logic [3:0]  alloc_index,
  output logic        full,

  input  logic        release_entry,
  input  logic [3:0]  release_index,

  input  logic [26:0] query_addr,
  input  logic        query_read,
  input  logic [2:0]  read_slot,
  input  logic [2:0]  head_slot,
  output logic        query_hit,
  output logic        query_was_read,
  output logic        empty
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_slot_owned;
  logic [2:0]         entry_slot [ENTRIES];
  logic [26:0]        entry_addr [ENTRIES];
  logic [ENTRIES-1:0] query_match;
  logic [ENTRIES-1:0] query_counts;
  logic [2:0]         read_age;

  // Pick the lowest free entry
  always_comb begin
    alloc_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        alloc_index = 4'(e);
      end
    end
  end

  assign full = &entry_valid;
  assign empty = !(|entry_valid);
  assign read_age = read_slot - head_slot;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        load;
    logic        gated_clk;
    logic        page_match;
    logic        line_match;
    logic [2:0]  owner_age;
    logic [26:0] stored_addr;
    logic        stored_slot_owned;
    logic [2:0]  stored_slot;

    assign load = alloc && (alloc_index == 4'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (load) begin
        entry_valid[e] <= 1'b1;
      end else if (release_entry && (release_index == 4'(e))) begin
        entry_valid[e] <= 1'b0;
      end
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_addr <= alloc_addr;
      stored_slot_owned <= alloc_slot_owned;
      stored_slot <= alloc_slot;
    end

    assign entry_addr[e] = stored_addr;
    assign entry_slot_owned[e] = stored_slot_owned;
    assign entry_slot[e] = stored_slot;

    // Compare the page and the line offset apart
    assign page_match = (entry_addr[e][26:6] == query_addr[26:6]);
    assign line_match = (entry_addr[e][5:0] == query_addr[5:0]);
    assign query_match[e] = entry_valid[e] && page_match && line_match;

    // A slot's read waits only for writes that are older than itself
    assign owner_age = entry_slot[e] - head_slot;
    assign query_counts[e] = !query_read || !entry_slot_owned[e] || (owner_age < read_age);
  end

  // Register the answers to keep the compares off the request paths. An answer is one cycle old, so the
  // users check that their question has not changed, and no entry that could match is taken meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_hit <= 1'b1;
      query_was_read <= 1'b0;
    end else begin
      query_hit <= |(query_match & query_counts);
      query_was_read <= query_read;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && $past(rst_n, 2) |-> !alloc || !full);

endmodule
