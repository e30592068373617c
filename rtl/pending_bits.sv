// Pending bits of every group, one for each reader, and the fetch-busy
// bits of the left column. Bits are kept in blocks of 32 groups: the 16
// blocks of the above row and the two halves of the left column. A port
// looks up its whole block, named one-hot (above-row blocks 0 to 15, then
// halves 0 and 1), so that a range release is checked and cleared in one
// cycle. The write queue looks up the group of each write it takes.
module pending_bits (
  input  logic                    clk,
  input  logic                    reset,

  input  logic [17:0]             pred_select,
  output logic [31:0]             pred_block,

  input  logic [17:0]             filter_select,
  output logic [31:0]             filter_block,
  output logic [31:0]             busy_block,
  input  logic [5:0]              write_word,
  output logic                    write_busy,

  input  logic                    push_left,
  input  logic [8:0]              push_index,
  output logic                    push_pred,
  output logic                    push_filter,

  input  logic                    set_valid,
  input  logic                    set_left,
  input  logic [8:0]              set_index,
  input  logic                    pred_clear,
  input  logic [31:0]             pred_clear_mask,
  input  logic                    filter_clear,
  input  logic [31:0]             filter_clear_mask,
  input  logic                    busy_set,
  input  logic [31:0]             busy_set_mask,
  input  logic                    busy_clear,
  input  logic [5:0]              busy_clear_word
);

  logic [15:0][31:0] pred_above;
  logic [15:0][31:0] filter_above;
  logic [1:0][31:0]  pred_side;
  logic [1:0][31:0]  filter_side;
  logic [1:0][31:0]  busy;

  // block lookups
  always_comb begin
    pred_block = '0;
    filter_block = '0;
    for (int block = 0; block < 16; block++) begin
      pred_block = pred_block | ({32{pred_select[block]}} & pred_above[block]);
      filter_block = filter_block | ({32{filter_select[block]}} & filter_above[block]);
    end
    for (int half = 0; half < 2; half++) begin
      pred_block = pred_block | ({32{pred_select[16 + half]}} & pred_side[half]);
      filter_block = filter_block | ({32{filter_select[16 + half]}} & filter_side[half]);
    end
  end

  assign busy_block = filter_select[17] ? busy[1] : busy[0];
  assign write_busy = busy[write_word[5]][write_word[4:0]];

  // queue lookup
  always_comb begin
    if (push_left) begin
      push_pred = pred_side[push_index[5]][push_index[4:0]];
      push_filter = filter_side[push_index[5]][push_index[4:0]];
    end else begin
      push_pred = pred_above[push_index[8:5]][push_index[4:0]];
      push_filter = filter_above[push_index[8:5]][push_index[4:0]];
    end
  end

  // decoded updates
  logic [31:0] set_bit;
  logic [31:0] busy_clear_bit;
  logic [15:0] set_above;
  logic [15:0] pred_clear_above;
  logic [15:0] filter_clear_above;
  logic [1:0]  set_side;
  logic [1:0]  pred_clear_side;
  logic [1:0]  filter_clear_side;
  logic [1:0]  busy_set_side;
  logic [1:0]  busy_clear_side;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      set_bit[index] = set_index[4:0] == 5'(index);
      busy_clear_bit[index] = busy_clear_word[4:0] == 5'(index);
    end
    for (int block = 0; block < 16; block++) begin
      set_above[block] = set_valid && !set_left && set_index[8:5] == 4'(block);
      pred_clear_above[block] = pred_clear && pred_select[block];
      filter_clear_above[block] = filter_clear && filter_select[block];
    end
    for (int half = 0; half < 2; half++) begin
      set_side[half] = set_valid && set_left && set_index[5] == 1'(half);
      pred_clear_side[half] = pred_clear && pred_select[16 + half];
      filter_clear_side[half] = filter_clear && filter_select[16 + half];
      busy_set_side[half] = busy_set && filter_select[16 + half];
      busy_clear_side[half] = busy_clear && busy_clear_word[5] == 1'(half);
    end
  end

  // above row
  always_ff @(posedge clk) begin
    if (reset) begin
      pred_above <= '1;
      filter_above <= '1;
    end else begin
      for (int block = 0; block < 16; block++) begin
        for (int index = 0; index < 32; index++) begin
          if (set_above[block] && set_bit[index]) begin
            pred_above[block][index] <= 1'b1;
            filter_above[block][index] <= 1'b1;
          end else begin
            if (pred_clear_above[block] && pred_clear_mask[index]) begin
              pred_above[block][index] <= 1'b0;
            end
            if (filter_clear_above[block] && filter_clear_mask[index]) begin
              filter_above[block][index] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // left column, half 1 set at reset
  always_ff @(posedge clk) begin
    if (reset) begin
      pred_side <= {32'hffff_ffff, 32'h0};
      filter_side <= {32'hffff_ffff, 32'h0};
      busy <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        for (int index = 0; index < 32; index++) begin
          if (set_side[half] && set_bit[index]) begin
            pred_side[half][index] <= 1'b1;
            filter_side[half][index] <= 1'b1;
          end else begin
            if (pred_clear_side[half] && pred_clear_mask[index]) begin
              pred_side[half][index] <= 1'b0;
            end
            if (filter_clear_side[half] && filter_clear_mask[index]) begin
              filter_side[half][index] <= 1'b0;
            end
          end
          if (busy_set_side[half] && busy_set_mask[index]) begin
            busy[half][index] <= 1'b1;
          end else if (busy_clear_side[half] && busy_clear_bit[index]) begin
            busy[half][index] <= 1'b0;
          end
        end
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

  set_meets_clear: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    !(set_valid && (set_left ? pred_side[set_index[5]][set_index[4:0]] || filter_side[set_index[5]][set_index[4:0]]
                             : pred_above[set_index[8:5]][set_index[4:0]]
                               || filter_above[set_index[8:5]][set_index[4:0]])));
  busy_set_once: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    !(busy_set && (busy_block & busy_set_mask) != '0));

endmodule
