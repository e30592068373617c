// East edge write FIFO shared by tile-edge reconstruction and filter writes
module edge_write_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         recon_want,
  input  logic         recon_push,
  input  logic         recon_last,
  input  logic [4:0]   recon_group,
  input  logic [345:0] recon_data,
  input  logic         filter_want,
  input  logic         filter_push,
  input  logic         filter_last,
  input  logic [4:0]   filter_group,
  input  logic [119:0] filter_data,
  output logic         room,
  output logic         select_filter,

  output logic         edge_wr_valid,
  input  logic         edge_wr_ready,
  output logic         edge_wr_filter,
  output logic         edge_wr_last,
  output logic [4:0]   edge_wr_group,
  output logic [345:0] edge_wr_data
);

  logic filter_turn;

  // alternate when both sides want the FIFO
  assign select_filter = filter_want && (filter_turn || !recon_want);

  always_ff @(posedge clk) begin
    if (reset) begin
      filter_turn <= 1'b0;
    end else if (recon_push) begin
      filter_turn <= 1'b1;
    end else if (filter_push) begin
      filter_turn <= 1'b0;
    end
  end

  skid_buffer #(
    .WIDTH (353),
    .GATED (1'b1)
  ) u_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (recon_push || filter_push),
    .in_ready  (room),
    .in_data   (select_filter ? {1'b1, filter_last, filter_group, 226'b0, filter_data}
                              : {1'b0, recon_last, recon_group, recon_data}),
    .out_valid (edge_wr_valid),
    .out_ready (edge_wr_ready),
    .out_data  ({edge_wr_filter, edge_wr_last, edge_wr_group, edge_wr_data})
  );

  one_writer: assert property (@(posedge clk) disable iff (reset) !(recon_push && filter_push));

endmodule
