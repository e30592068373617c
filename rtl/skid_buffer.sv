// Two-entry buffer with a registered ready and a fixed head register
module skid_buffer #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             ready_reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             head_free;
  logic             head_load;
  logic             skid_load;
  logic             skid_valid_next;

  assign accept = in_valid & in_ready;
  assign head_free = !out_valid | out_ready;
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = !head_free & accept;

  always_comb begin
    skid_valid_next = skid_valid | skid_load;
    if (head_free) begin
      skid_valid_next = 1'b0;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // ready_reset can clear the ready ahead of the rest
  always_ff @(posedge clk) begin
    if (reset || ready_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable & !skid_valid_next;
    end
  end

  // data
  if (GATED) begin : gated

    logic head_clk;
    logic skid_clk;

    clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge head_clk) begin
      out_data <= skid_valid ? skid_data : in_data;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end

  end else begin : plain

    logic unused_scan_en;

    assign unused_scan_en = scan_en;

    always_ff @(posedge clk) begin
      if (head_load) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
      if (skid_load) begin
        skid_data <= in_data;
      end
    end

  end

  // Checks start once reset has been high for four cycles in a row. The
  // reset comes through four registers from rst_n, so start-up values can
  // fake a shorter reset pulse before the real one arrives.
  logic [3:0] reset_history = '0;
  logic       checks_on = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset === 1'b1};
    if (&reset_history) begin
      checks_on <= 1'b1;
    end
  end

  no_overrun: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(skid_load && skid_valid));

endmodule
