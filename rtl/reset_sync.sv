// Low-active reset synchronizer; assertion and release both follow the stages
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  synchronizer #(
    .STAGES (STAGES)
  ) u_stages (
    .clk (clk),
    .d   (async_rst_n),
    .q   (rst_n)
  );

endmodule
