// Prediction request buffer and the checks that let its head go
module prediction_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_read,
  input  logic        req_release,
  input  logic        req_release_ctu,
  input  logic [4:0]  req_count,
  input  logic        req_left,
  input  logic        req_ctu_odd,
  input  logic [8:0]  req_group,

  output logic        key_left,
  output logic [8:0]  key_index,
  output logic [17:0] key_block,
  input  logic [31:0] pending_block,
  input  logic        space,
  output logic        read_request,
  input  logic        read_go,
  output logic        clear,
  output logic [31:0] clear_mask,
  output logic        range_error,
  output logic        empty_error
);

  logic       head_valid;
  logic       issue;
  logic       read;
  logic       release_group;
  logic       release_ctu;
  logic [4:0] count;
  logic       left;
  logic       ctu_odd;
  logic [8:0] group;

  // The pending block is decoded ahead of the head register, one-hot: the 16
  // above-row blocks, then left halves 0 and 1. This takes the fan-out of
  // the block lookup off the issue path.
  logic [17:0] request_block;

  always_comb begin
    request_block = '0;
    if (req_left) begin
      request_block[req_ctu_odd ? 16 : 17] = 1'b1;
    end else begin
      request_block[req_group[8:5]] = 1'b1;
    end
  end

  skid_buffer #(
    .WIDTH (37),
    .GATED (1'b0)
  ) u_buffer (
    .clk         (clk),
    .reset       (reset),
    .ready_reset (port_reset),
    .scan_en     (scan_en),
    .enable      (enable),
    .in_valid    (req_valid),
    .in_ready    (req_ready),
    .in_data     ({request_block, req_read, req_release, req_release_ctu, req_count, req_left, req_ctu_odd,
                   req_group}),
    .out_valid   (head_valid),
    .out_ready   (issue),
    .out_data    ({key_block, read, release_group, release_ctu, count, left, ctu_odd, group})
  );

  // left-column half
  logic       ranged;
  logic       overrun;
  logic [4:0] unused_final_group;
  logic       touch;
  logic       bits_set;
  logic       ready_apart_from_macros;

  assign key_left = left;
  assign key_index = left ? {3'b000, !ctu_odd, group[4:0]} : group;
  assign ranged = release_group && !read && release_ctu;

  group_range u_range (
    .first       (group[4:0]),
    .count       (count),
    .ranged      (ranged),
    .mask        (clear_mask),
    .final_group (unused_final_group),
    .overrun     (overrun)
  );

  assign touch = read || release_group;
  assign bits_set = &(pending_block | ~clear_mask);
  assign ready_apart_from_macros = !touch || (bits_set && (!read || space));
  assign read_request = head_valid && read && bits_set && space;
  assign issue = head_valid && ready_apart_from_macros && (!read || read_go);
  assign clear = issue && release_group;
  assign range_error = issue && ((left && group[8:5] != '0) || (ranged && overrun));
  assign empty_error = issue && !touch;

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

  block_of_key: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    !head_valid || key_block == (left ? 18'(1) << (16 + key_index[5]) : 18'(1) << key_index[8:5]));

endmodule
