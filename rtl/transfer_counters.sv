// Accepted-request counters and sticky protocol error bits
module transfer_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        recon_accept,
  input  logic        pred_accept,
  input  logic        filter_accept,
  input  logic        range_error,
  input  logic        empty_error,
  input  logic        clear_errors,
  output logic [31:0] recon_count,
  output logic [31:0] pred_count,
  output logic [31:0] filter_count,
  output logic [1:0]  errors
);

  logic recon_accepted;
  logic pred_accepted;
  logic filter_accepted;

  // the handshakes are registered at the pins and counted a cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      recon_accepted <= 1'b0;
      pred_accepted <= 1'b0;
      filter_accepted <= 1'b0;
      recon_count <= '0;
      pred_count <= '0;
      filter_count <= '0;
    end else begin
      recon_accepted <= recon_accept;
      pred_accepted <= pred_accept;
      filter_accepted <= filter_accept;
      recon_count <= recon_count + 32'(recon_accepted);
      pred_count <= pred_count + 32'(pred_accepted);
      filter_count <= filter_count + 32'(filter_accepted);
    end
  end

  // The errors are registered like the clear, which arrives a cycle late
  // through its pin register, so an error recorded in the cycle of the clear
  // meets it here and stays set.
  logic range_recorded;
  logic empty_recorded;

  always_ff @(posedge clk) begin
    if (reset) begin
      range_recorded <= 1'b0;
      empty_recorded <= 1'b0;
      errors <= '0;
    end else begin
      range_recorded <= range_error;
      empty_recorded <= empty_error;
      errors[0] <= range_recorded || (errors[0] && !clear_errors);
      errors[1] <= empty_recorded || (errors[1] && !clear_errors);
    end
  end

endmodule
