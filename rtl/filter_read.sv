// Filter read pipeline after the issue cycle. Reconstruction fields are
// forwarded from the write queue and filter fields from the filter write
// buffer, each from its own youngest match, so one response can mix
// forwarded and stored fields. Matches are made in the issue cycle and the
// entries are read in the alignment cycle, before either buffer can reuse
// them.
module filter_read #(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   scan_en,

  input  logic                   issue,
  input  logic                   issue_left,
  input  logic                   issue_parity,
  input  logic [QUEUE_DEPTH-1:0] queue_match,
  output logic [QUEUE_DEPTH-1:0] queue_select,
  input  logic [309:0]           queue_record,
  input  logic [1:0]             buffer_match,
  output logic [1:0]             buffer_select,
  input  logic [119:0]           buffer_record,

  input  logic [119:0]           above_low [2],
  input  logic [119:0]           above_high [2],
  input  logic [105:0]           above_meta [2],
  input  logic [119:0]           above_filter [2],
  input  logic [255:0]           left_recon,
  input  logic [119:0]           left_filter,
  input  logic [53:0]            left_meta,

  output logic                   space,
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [429:0]           rsp_data
);

  // macro access stage
  logic                   access_valid;
  logic                   access_left;
  logic                   access_parity;
  logic [QUEUE_DEPTH-1:0] access_queue_select;
  logic [1:0]             access_buffer_select;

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
      access_queue_select <= queue_match;
      access_buffer_select <= buffer_match;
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
      queue_select <= access_queue_select;
      buffer_select <= access_buffer_select;
    end
  end

  // field alignment
  logic [239:0] pend;
  logic [69:0]  meta;
  logic [119:0] filter_fields;
  logic [429:0] response;

  always_comb begin
    if (align_left) begin
      pend = left_recon[239:0];
      meta = {left_meta, left_recon[255:240]};
      filter_fields = left_filter;
    end else begin
      pend = {above_high[align_parity], above_low[align_parity]};
      meta = above_meta[align_parity][69:0];
      filter_fields = above_filter[align_parity];
    end
    if (queue_select != '0) begin
      pend = queue_record[239:0];
      meta = queue_record[309:240];
    end
    if (buffer_select != '0) begin
      filter_fields = buffer_record;
    end
    response = {meta, filter_fields, pend};
  end

  response_buffer #(
    .WIDTH (430),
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
