// Main-domain side of the snapshot handshake. While the synchronized request
// is high and the acknowledge still low, every column's counters and error
// bits are taken into holding registers and the acknowledge rises. The holding
// registers then stay still until the next request, so the pclk side can copy
// them under its synchronized acknowledge.
module status_snapshot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         snapshot_request,
  output logic         snapshot_acknowledge,

  input  logic [127:0] recon_count,
  input  logic [127:0] pred_count,
  input  logic [127:0] filter_count,
  input  logic [7:0]   errors,

  output logic [127:0] held_recon_count,
  output logic [127:0] held_pred_count,
  output logic [127:0] held_filter_count,
  output logic [7:0]   held_errors
);

  logic request_sync;
  logic acknowledge_q;
  logic capture;
  logic hold_clk;

  synchronizer u_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request_sync)
  );

  assign capture = request_sync && !acknowledge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  // holding registers
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_recon_count <= recon_count;
    held_pred_count <= pred_count;
    held_filter_count <= filter_count;
    held_errors <= errors;
  end

  assign snapshot_acknowledge = acknowledge_q;

endmodule
