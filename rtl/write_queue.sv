// Reconstruction write queue. An entry waits while a pending bit of its
// group is set or an older write to the group still waits, and each cycle
// the oldest entry that may go becomes visible and sets both bits. Every
// entry keeps a copy of its group's two bits, read at push and kept up to
// date by each set and release, so no entry looks up the full bit arrays.
// Visible entries retire oldest first, one above-row and one left-column
// entry a cycle, from candidates chosen a cycle ahead so that the macro
// write data comes from a register select. A write that finds both bits
// clear and no queued write to its group is made a candidate as it is
// pushed. In the next cycle it goes ahead of every other entry and may
// retire at once, so such writes stream through two entries at one a cycle.
module write_queue #(
  parameter int DEPTH = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  output logic                  room,
  input  logic                  push,
  input  logic                  push_left,
  input  logic [8:0]            push_index,
  input  logic [345:0]          push_data,

  input  logic                  push_pred_pending,
  input  logic                  push_filter_pending,
  input  logic                  pred_clear,
  input  logic [31:0]           pred_clear_mask,
  input  logic                  filter_clear,
  input  logic [31:0]           filter_clear_mask,
  output logic                  set_valid,
  output logic                  set_left,
  output logic [8:0]            set_index,

  input  logic                  pred_left,
  input  logic [8:0]            pred_index,
  output logic [DEPTH-1:0]      pred_match,
  input  logic                  filter_left,
  input  logic [8:0]            filter_index,
  output logic [DEPTH-1:0]      filter_match,
  input  logic [5:0]            fetch_word,
  output logic                  fetch_match,

  input  logic [DEPTH-1:0]      pred_select,
  output logic [185:0]          pred_data,
  input  logic [DEPTH-1:0]      filter_select,
  output logic [309:0]          filter_data,

  output logic                  above_valid,
  output logic [8:0]            above_index,
  output logic [345:0]          above_data,
  input  logic                  above_go,
  output logic                  left_valid,
  output logic [5:0]            left_word,
  output logic [345:0]          left_data,
  input  logic                  left_go
);

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0]            visible;
  logic [DEPTH-1:0]            entry_left;
  logic [DEPTH-1:0][8:0]       entry_index;
  logic [DEPTH-1:0]            pred_pending;
  logic [DEPTH-1:0]            filter_pending;
  logic [345:0]                data [DEPTH];
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [DEPTH-1:0][DEPTH-1:0] same;
  logic [DEPTH-1:0][DEPTH-1:0] younger;
  logic [DEPTH-1:0]            slot;
  logic [DEPTH-1:0]            above_candidate;
  logic [DEPTH-1:0]            left_candidate;

  // younger[i][j] set when j was accepted before i
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        younger[i][j] = older[j][i];
      end
    end
  end

  // request i wins when no request j with ahead[i][j] set
  function automatic logic [DEPTH-1:0] winner(input logic [DEPTH-1:0] request,
                                             input logic [DEPTH-1:0][DEPTH-1:0] ahead);
    logic [DEPTH-1:0] result;
    for (int i = 0; i < DEPTH; i++) begin
      result[i] = request[i] & ~|(request & ahead[i]);
    end
    return result;
  endfunction

  // free slot
  assign slot = ~valid & (valid + 1'b1);
  assign room = ~&valid;

  // stop waiting
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] fresh;
  logic [DEPTH-1:0] go;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      blocked[i] = |(same[i] & younger[i] & valid & ~visible);
    end
  end

  assign eligible = valid & ~visible & ~pred_pending & ~filter_pending & ~blocked;
  assign fresh = (above_candidate | left_candidate) & ~visible;
  assign go = (fresh != '0) ? fresh : winner(eligible, younger);
  assign set_valid = |go;

  always_comb begin
    set_left = 1'b0;
    set_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      set_left = set_left | (go[i] & entry_left[i]);
      set_index = set_index | ({9{go[i]}} & entry_index[i]);
    end
  end

  // pending copies
  function automatic logic cleared(input logic clear, input logic clear_left, input logic [3:0] clear_block,
                                   input logic [31:0] mask, input logic left, input logic [8:0] index);
    return clear && clear_left == left && clear_block == index[8:5] && mask[index[4:0]];
  endfunction

  logic [DEPTH-1:0] pred_cleared;
  logic [DEPTH-1:0] filter_cleared;
  logic [DEPTH-1:0] set_hit;
  logic             push_pred_next;
  logic             push_filter_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pred_cleared[i] = cleared(pred_clear, pred_left, pred_index[8:5], pred_clear_mask, entry_left[i], entry_index[i]);
      filter_cleared[i] = cleared(filter_clear, filter_left, filter_index[8:5], filter_clear_mask, entry_left[i],
                                  entry_index[i]);
      set_hit[i] = set_valid && set_left == entry_left[i] && set_index == entry_index[i];
    end
    push_pred_next = (push_pred_pending && !cleared(pred_clear, pred_left, pred_index[8:5], pred_clear_mask, push_left,
                                                    push_index))
                  || (set_valid && set_left == push_left && set_index == push_index);
    push_filter_next = (push_filter_pending && !cleared(filter_clear, filter_left, filter_index[8:5], filter_clear_mask,
                                                        push_left, push_index))
                    || (set_valid && set_left == push_left && set_index == push_index);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && slot[i]) begin
        pred_pending[i] <= push_pred_next;
        filter_pending[i] <= push_filter_next;
      end else begin
        pred_pending[i] <= (pred_pending[i] && !pred_cleared[i]) || set_hit[i];
        filter_pending[i] <= (filter_pending[i] && !filter_cleared[i]) || set_hit[i];
      end
    end
  end

  // forwarding match, youngest visible entry of the group
  logic [DEPTH-1:0] pred_hit;
  logic [DEPTH-1:0] filter_hit;
  logic [DEPTH-1:0] fetch_hit;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pred_hit[i] = valid[i] && visible[i] && entry_left[i] == pred_left && entry_index[i] == pred_index;
      filter_hit[i] = valid[i] && visible[i] && entry_left[i] == filter_left && entry_index[i] == filter_index;
      fetch_hit[i] = valid[i] && visible[i] && entry_left[i] && entry_index[i] == {3'b000, fetch_word};
    end
  end

  assign pred_match = winner(pred_hit, older);
  assign filter_match = winner(filter_hit, older);
  assign fetch_match = |fetch_hit;

  // retire candidates
  logic [DEPTH-1:0] push_same;
  logic             push_clear;
  logic [DEPTH-1:0] push_candidate;
  logic [DEPTH-1:0] above_queued;
  logic [DEPTH-1:0] left_queued;
  logic [DEPTH-1:0] above_pick;
  logic [DEPTH-1:0] left_pick;
  logic [DEPTH-1:0] above_next;
  logic [DEPTH-1:0] left_next;
  logic [8:0]       above_pick_index;
  logic [5:0]       left_pick_word;
  logic [DEPTH-1:0] retire;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      push_same[i] = valid[i] && entry_left[i] == push_left && entry_index[i] == push_index;
    end
  end

  // Queued entries that are or become visible come first, being older. A
  // write pushed onto clear bits retires no earlier than it sets them, so a
  // read can never find the group's bits set and the macro still old.
  assign push_clear = push && !push_pred_pending && !push_filter_pending && push_same == '0;
  assign push_candidate = push_clear ? slot : '0;
  assign above_queued = winner(valid & (visible | go) & ~entry_left & ~above_candidate, younger);
  assign left_queued = winner(valid & (visible | go) & entry_left & ~left_candidate, younger);
  assign above_pick = (above_queued != '0) ? above_queued : (push_left ? '0 : push_candidate);
  assign left_pick = (left_queued != '0) ? left_queued : (push_left ? push_candidate : '0);
  assign above_next = (above_valid && !above_go) ? above_candidate : above_pick;
  assign left_next = (left_valid && !left_go) ? left_candidate : left_pick;
  assign retire = (above_go ? above_candidate : '0) | (left_go ? left_candidate : '0);

  always_comb begin
    above_pick_index = (above_queued == '0) ? push_index : '0;
    left_pick_word = (left_queued == '0) ? push_index[5:0] : '0;
    for (int i = 0; i < DEPTH; i++) begin
      above_pick_index = above_pick_index | ({9{above_queued[i]}} & entry_index[i]);
      left_pick_word = left_pick_word | ({6{left_queued[i]}} & entry_index[i][5:0]);
    end
  end

  assign above_valid = |above_candidate;
  assign left_valid = |left_candidate;

  always_ff @(posedge clk) begin
    if (reset) begin
      above_candidate <= '0;
      left_candidate <= '0;
    end else begin
      above_candidate <= above_next;
      left_candidate <= left_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!(above_valid && !above_go)) begin
      above_index <= above_pick_index;
    end
    if (!(left_valid && !left_go)) begin
      left_word <= left_pick_word;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      visible <= '0;
    end else begin
      valid <= (valid & ~retire) | (push ? slot : '0);
      visible <= (visible | go) & ~retire;
    end
  end

  // keys, age and same-group relations are written at push
  always_ff @(posedge clk) begin
    if (push) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (slot[i]) begin
          entry_left[i] <= push_left;
          entry_index[i] <= push_index;
          for (int j = 0; j < DEPTH; j++) begin
            older[i][j] <= 1'b0;
            older[j][i] <= j != i;
            same[i][j] <= j != i && entry_left[j] == push_left && entry_index[j] == push_index;
            same[j][i] <= j != i && entry_left[j] == push_left && entry_index[j] == push_index;
          end
        end
      end
    end
  end

  // entry data
  for (genvar entry = 0; entry < DEPTH; entry++) begin : slot_data

    logic         entry_clk;
    logic [345:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && slot[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign data[entry] = value;

  end

  // data selects
  always_comb begin
    pred_data = '0;
    filter_data = '0;
    above_data = '0;
    left_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pred_data = pred_data | ({186{pred_select[i]}} & {data[i][345:240], data[i][239:220], data[i][199:180],
                                                        data[i][159:120]});
      filter_data = filter_data | ({310{filter_select[i]}} & data[i][309:0]);
      above_data = above_data | ({346{above_candidate[i]}} & data[i]);
      left_data = left_data | ({346{left_candidate[i]}} & data[i]);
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

  no_overflow: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(push && !room));
  one_stops: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) (go & (go - 1'b1)) == '0);
  one_pred_match: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) (pred_match & (pred_match - 1'b1)) == '0);
  one_filter_match: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) (filter_match & (filter_match - 1'b1)) == '0);
  retire_visible: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) (retire & ~(valid & (visible | go))) == '0);
  fresh_goes: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) (fresh & ~eligible) == '0);
  one_fresh: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) (fresh & (fresh - 1'b1)) == '0);

endmodule
