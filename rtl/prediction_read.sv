// Prediction read pipeline after the issue cycle. The youngest visible
// queue entry of the group is matched in the issue cycle and its data is
// taken in the alignment cycle, two cycles later. The entry cannot be
// overwritten before then, because it retires at the earliest in the cycle
// after the read (the read holds the macros it would write) and its slot
// takes a new write only a cycle later.
module prediction_read #(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   scan_en,

  input  logic                   issue,
  input  logic                   issue_left,
  input  logic                   issue_parity,
  input  logic [QUEUE_DEPTH-1:0] match,
  output logic [QUEUE_DEPTH-1:0] select,
  input  logic [185:0]           forward_record,

  input  logic [119:0]           above_high [2],
  input  logic [105:0]           above_meta [2],
  input  logic [79:0]            left_rows,
  input  logic [79:0]            left_meta,
  input  logic [25:0]            left_array,

  output logic                   space,
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [185:0]           rsp_data
);

  // macro access stage
  logic                   access_valid;
  logic                   access_left;
  logic                   access_parity;
  logic [QUEUE_DEPTH-1:0] access_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      access_left <= issue_left;
      access_parity <= issue_parity;
      access_select <= match;
    end
  end

  // alignment stage
  logic align_valid;
  logic align_left;
  logic align_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      align_left <= access_left;
      align_parity <= access_parity;
      select <= access_select;
    end
  end

  logic [185:0] stored;
  logic [185:0] response;

  always_comb begin
    if (align_left) begin
      stored = {left_array, left_meta, left_rows};
    end else begin
      stored = {above_meta[align_parity], above_high[align_parity][119:100], above_high[align_parity][79:60],
                above_high[align_parity][39:0]};
    end
    response = (select != '0) ? forward_record : stored;
  end

  response_buffer #(
    .WIDTH (186),
    .DEPTH (4)
  ) u_response (
    .clk         (clk),
    .reset       (reset),
    .valid_reset (port_reset),
    .scan_en     (scan_en),
    .reserve     (issue),
    .space       (space),
    .in_valid    (align_valid),
    .in_data     (response),
    .out_valid   (rsp_valid),
    .out_ready   (rsp_ready),
    .out_data    (rsp_data)
  );

endmodule
