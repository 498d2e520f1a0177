// Fabric port

module fab_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic         fab_req_write,
  input  logic [25:0]  fab_req_addr,
  input  logic [1:0]   fab_req_key,
  input  logic [255:0] fab_req_data,
  input  logic         fab_req_last,

  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic         fab_rsp_write,
  output logic [255:0] fab_rsp_data,
  output logic         fab_rsp_last,
  output logic         fab_rsp_error,

  input  logic         hold,
  output logic         req_valid,
  output logic         req_write,
  output logic [25:0]  req_addr,
  output logic [1:0]   req_key,
  output logic [255:0] req_data,
  output logic         req_last,
  input  logic         req_pop,

  input  logic         rsp_push,
  input  logic         rsp_write,
  input  logic [255:0] rsp_data,
  input  logic         rsp_last,
  input  logic         rsp_error,
  output logic         rsp_ready
);

  localparam int REQUEST_WIDTH = 1 + 26 + 2 + 256 + 1;
  localparam int RESPONSE_WIDTH = 1 + 256 + 1 + 1;

  logic                     arrival;
  logic [REQUEST_WIDTH-1:0] arrival_data;
  logic [REQUEST_WIDTH-1:0] head_data;
  logic                     mid_request;
  logic                     mid_request_next;
  logic                     accept;

  // Track a write whose second beat has not arrived
  assign mid_request_next = arrival ? !arrival_data[0] : mid_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_request <= 1'b0;
    end else begin
      mid_request <= mid_request_next;
    end
  end

  // A hold stops new requests but lets a started write finish
  assign accept = !hold || mid_request_next;

  skid_buffer #(
    .WIDTH (REQUEST_WIDTH)
  ) u_request (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accept       (accept),
    .pin_valid    (fab_req_valid),
    .pin_data     ({fab_req_write, fab_req_addr, fab_req_key, fab_req_data, fab_req_last}),
    .pin_ready    (fab_req_ready),
    .arrival      (arrival),
    .arrival_data (arrival_data),
    .head_valid   (req_valid),
    .head_data    (head_data),
    .pop          (req_pop)
  );

  assign {req_write, req_addr, req_key, req_data, req_last} = head_data;

  send_port #(
    .WIDTH (RESPONSE_WIDTH)
  ) u_response (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (rsp_push),
    .push_data  ({rsp_write, rsp_data, rsp_last, rsp_error}),
    .push_ready (rsp_ready),
    .pin_valid  (fab_rsp_valid),
    .pin_data   ({fab_rsp_write, fab_rsp_data, fab_rsp_last, fab_rsp_error}),
    .pin_ready  (fab_rsp_ready)
  );

endmodule
