// Above-row macros, split by group parity, with their read registers
module above_banks (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         pred_go,
  input  logic         pred_parity,
  input  logic [7:0]   pred_address,
  input  logic         filter_go,
  input  logic         filter_parity,
  input  logic [7:0]   filter_address,
  input  logic         write_go,
  input  logic         write_parity,
  input  logic [7:0]   write_address,
  input  logic [345:0] write_data,
  input  logic         buffer_go,
  input  logic         buffer_parity,
  input  logic [7:0]   buffer_address,
  input  logic [119:0] buffer_data,

  output logic [119:0] read_low [2],
  output logic [119:0] read_high [2],
  output logic [105:0] read_meta [2],
  output logic [119:0] read_filter [2]
);

  logic         enable [2][4];
  logic         write [2][4];
  logic [7:0]   address [2][4];
  logic [127:0] bank_data [4];
  logic [127:0] read_data [2][4];
  logic         was_read [2][4];

  // one word layout for both parities
  assign bank_data[0] = {8'b0, write_data[119:0]};
  assign bank_data[1] = {8'b0, write_data[239:120]};
  assign bank_data[2] = {22'b0, write_data[345:240]};
  assign bank_data[3] = {8'b0, buffer_data};

  logic pred_hit [2][4];
  logic filter_hit [2][4];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int bank = 0; bank < 4; bank++) begin
        pred_hit[parity][bank] = pred_go && pred_parity == 1'(parity) && (bank == 1 || bank == 2);
        filter_hit[parity][bank] = filter_go && filter_parity == 1'(parity);
        if (bank == 3) begin
          write[parity][bank] = buffer_go && buffer_parity == 1'(parity);
        end else begin
          write[parity][bank] = write_go && write_parity == 1'(parity);
        end
        enable[parity][bank] = !reset && (pred_hit[parity][bank] || filter_hit[parity][bank] || write[parity][bank]);
        if (pred_hit[parity][bank]) begin
          address[parity][bank] = pred_address;
        end else if (filter_hit[parity][bank]) begin
          address[parity][bank] = filter_address;
        end else if (bank == 3) begin
          address[parity][bank] = buffer_address;
        end else begin
          address[parity][bank] = write_address;
        end
      end
    end
  end

  // macros
  sram_256x128 u_above_even0 (
    .clk        (clk),
    .enable     (enable[0][0]),
    .write      (write[0][0]),
    .address    (address[0][0]),
    .write_data (bank_data[0]),
    .read_data  (read_data[0][0])
  );

  sram_256x128 u_above_even1 (
    .clk        (clk),
    .enable     (enable[0][1]),
    .write      (write[0][1]),
    .address    (address[0][1]),
    .write_data (bank_data[1]),
    .read_data  (read_data[0][1])
  );

  sram_256x128 u_above_even2 (
    .clk        (clk),
    .enable     (enable[0][2]),
    .write      (write[0][2]),
    .address    (address[0][2]),
    .write_data (bank_data[2]),
    .read_data  (read_data[0][2])
  );

  sram_256x128 u_above_even3 (
    .clk        (clk),
    .enable     (enable[0][3]),
    .write      (write[0][3]),
    .address    (address[0][3]),
    .write_data (bank_data[3]),
    .read_data  (read_data[0][3])
  );

  sram_256x128 u_above_odd0 (
    .clk        (clk),
    .enable     (enable[1][0]),
    .write      (write[1][0]),
    .address    (address[1][0]),
    .write_data (bank_data[0]),
    .read_data  (read_data[1][0])
  );

  sram_256x128 u_above_odd1 (
    .clk        (clk),
    .enable     (enable[1][1]),
    .write      (write[1][1]),
    .address    (address[1][1]),
    .write_data (bank_data[1]),
    .read_data  (read_data[1][1])
  );

  sram_256x128 u_above_odd2 (
    .clk        (clk),
    .enable     (enable[1][2]),
    .write      (write[1][2]),
    .address    (address[1][2]),
    .write_data (bank_data[2]),
    .read_data  (read_data[1][2])
  );

  sram_256x128 u_above_odd3 (
    .clk        (clk),
    .enable     (enable[1][3]),
    .write      (write[1][3]),
    .address    (address[1][3]),
    .write_data (bank_data[3]),
    .read_data  (read_data[1][3])
  );

  // read registers, loaded only in the cycle after a read
  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (reset) begin
          was_read[parity][bank] <= 1'b0;
        end else begin
          was_read[parity][bank] <= enable[parity][bank] && !write[parity][bank];
        end
      end
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : read_register

    logic [3:0] bank_clk;

    for (genvar bank = 0; bank < 4; bank++) begin : gate
      clock_gate u_gate (
        .clk       (clk),
        .enable    (was_read[parity][bank]),
        .scan_en   (scan_en),
        .gated_clk (bank_clk[bank])
      );
    end

    logic [119:0] low;
    logic [119:0] high;
    logic [105:0] meta;
    logic [119:0] filter;

    always_ff @(posedge bank_clk[0]) begin
      low <= read_data[parity][0][119:0];
    end

    always_ff @(posedge bank_clk[1]) begin
      high <= read_data[parity][1][119:0];
    end

    always_ff @(posedge bank_clk[2]) begin
      meta <= read_data[parity][2][105:0];
    end

    always_ff @(posedge bank_clk[3]) begin
      filter <= read_data[parity][3][119:0];
    end

    assign read_low[parity] = low;
    assign read_high[parity] = high;
    assign read_meta[parity] = meta;
    assign read_filter[parity] = filter;

  end

endmodule
