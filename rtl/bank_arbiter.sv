// Macro arbitration for one cycle of accesses. An edge-fetch write goes
// first, then any write that has waited eight cycles, then the prediction
// read, the filter read and the remaining writes. The writers use disjoint
// macros except for the fetch, so only reads and the fetch can stop a write.
module bank_arbiter (
  input  logic clk,
  input  logic reset,

  input  logic fetch_valid,

  input  logic pred_request,
  input  logic pred_left,
  input  logic pred_parity,
  output logic pred_go,

  input  logic filter_request,
  input  logic filter_left,
  input  logic filter_parity,
  output logic filter_go,

  input  logic above_valid,
  input  logic above_parity,
  output logic above_go,

  input  logic left_valid,
  output logic left_go,

  input  logic buffer_valid,
  input  logic buffer_left,
  input  logic buffer_parity,
  output logic buffer_go
);

  logic [3:0] above_wait;
  logic [3:0] left_wait;
  logic [3:0] buffer_wait;
  logic       above_urgent;
  logic       left_urgent;
  logic       buffer_urgent;

  assign above_urgent = above_wait[3];
  assign left_urgent = left_wait[3];
  assign buffer_urgent = buffer_wait[3];

  // shared macros
  logic pred_above;
  logic filter_above;
  logic filter_buffer;
  logic pred_filter;

  assign pred_above = above_valid && !pred_left && pred_parity == above_parity;
  assign filter_above = above_valid && !filter_left && filter_parity == above_parity;
  assign filter_buffer = buffer_valid && (buffer_left ? filter_left : !filter_left && filter_parity == buffer_parity);
  assign pred_filter = pred_left ? filter_left : !filter_left && pred_parity == filter_parity;

  // reads
  always_comb begin
    pred_go = pred_request;
    if (pred_left && (fetch_valid || left_urgent)) begin
      pred_go = 1'b0;
    end
    if (pred_above && above_urgent) begin
      pred_go = 1'b0;
    end

    filter_go = filter_request;
    if (filter_left && (fetch_valid || left_urgent)) begin
      filter_go = 1'b0;
    end
    if (filter_above && above_urgent) begin
      filter_go = 1'b0;
    end
    if (filter_buffer && buffer_urgent) begin
      filter_go = 1'b0;
    end
    if (pred_go && pred_filter) begin
      filter_go = 1'b0;
    end
  end

  // writes
  assign above_go = above_valid && (above_urgent || !((pred_go && pred_above) || (filter_go && filter_above)));
  assign left_go = left_valid && !fetch_valid
                && (left_urgent || !((pred_go && pred_left) || (filter_go && filter_left)));
  assign buffer_go = buffer_valid && !(fetch_valid && buffer_left) && (buffer_urgent || !(filter_go && filter_buffer));

  // wait counters
  function automatic logic [3:0] waited(input logic [3:0] count, input logic valid, input logic go);
    if (!valid || go) begin
      return 4'd0;
    end
    if (count[3]) begin
      return count;
    end
    return count + 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      above_wait <= '0;
      left_wait <= '0;
      buffer_wait <= '0;
    end else begin
      above_wait <= waited(above_wait, above_valid, above_go);
      left_wait <= waited(left_wait, left_valid, left_go);
      buffer_wait <= waited(buffer_wait, buffer_valid, buffer_go);
    end
  end

endmodule
