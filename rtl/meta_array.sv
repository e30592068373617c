// Flip-flop store of meta[105:80] for the 64 left-column words. It behaves
// like the macros beside it, with the read row registered in the access
// cycle and the data in the next one. Rows are clock-gated in groups of 16,
// with a load select per row inside each group.
module meta_array (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_row,
  input  logic [25:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_row,
  output logic [25:0] read_data
);

  logic [25:0] rows [64];
  logic        was_read;
  logic [5:0]  row_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      was_read <= 1'b0;
    end else begin
      was_read <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      row_address <= read_row;
    end
  end

  always_ff @(posedge clk) begin
    if (was_read) begin
      read_data <= rows[row_address];
    end
  end

  for (genvar group = 0; group < 4; group++) begin : row_group

    logic        group_clk;
    logic [25:0] value [16];

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_row[5:4] == 2'(group)),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int row = 0; row < 16; row++) begin
        if (write_row[3:0] == 4'(row)) begin
          value[row] <= write_data;
        end
      end
    end

    for (genvar row = 0; row < 16; row++) begin : row_read
      assign rows[group * 16 + row] = value[row];
    end

  end

endmodule
