// Main-domain side of the apply handshake. While the synchronized request is
// high and the acknowledge still low, the held CONTROL value is taken into the
// applied configuration, a clear-errors pulse is sent when bit 8 asks for it,
// and the acknowledge rises. The acknowledge follows the request back down.
module control_crossing (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       apply_request,
  input  logic [4:0] apply_control,
  output logic       apply_acknowledge,

  output logic [3:0] column_enable,
  output logic       clear_errors
);

  logic       request_sync;
  logic       acknowledge_q;
  logic       capture;
  logic [3:0] column_enable_q;
  logic       clear_errors_q;

  synchronizer u_request_sync (
    .clk (clk),
    .d   (apply_request),
    .q   (request_sync)
  );

  assign capture = request_sync && !acknowledge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
      column_enable_q <= 4'hF;
      clear_errors_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
      clear_errors_q <= capture && apply_control[4];
      if (capture) begin
        column_enable_q <= apply_control[3:0];
      end
    end
  end

  assign apply_acknowledge = acknowledge_q;
  assign column_enable = column_enable_q;
  assign clear_errors = clear_errors_q;

endmodule
