// Two-entry buffer of filter writes, retired in order and forwarded to reads
module filter_write_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  output logic         room,
  input  logic         push,
  input  logic         push_left,
  input  logic [8:0]   push_index,
  input  logic [119:0] push_data,

  output logic         head_valid,
  output logic         head_left,
  output logic [8:0]   head_index,
  output logic [119:0] head_data,
  input  logic         head_go,

  input  logic         read_left,
  input  logic [8:0]   read_index,
  output logic [1:0]   read_match,
  input  logic [1:0]   read_select,
  output logic [119:0] read_data,
  input  logic [5:0]   fetch_word,
  output logic         fetch_match
);

  logic [1:0]      valid;
  logic [1:0]      entry_left;
  logic [1:0][8:0] entry_index;
  logic [119:0]    data [2];
  logic            head;
  logic            tail;

  assign room = ~&valid;
  assign head_valid = valid[head];
  assign head_left = entry_left[head];
  assign head_index = entry_index[head];
  assign head_data = data[head];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (head_go) begin
        valid[head] <= 1'b0;
        head <= !head;
      end
      if (push) begin
        valid[tail] <= 1'b1;
        tail <= !tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_left[tail] <= push_left;
      entry_index[tail] <= push_index;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : slot_data

    logic         entry_clk;
    logic [119:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && tail == 1'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign data[entry] = value;

  end

  // youngest matching entry
  logic [1:0] hit;
  logic [1:0] fetch_hit;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      hit[i] = valid[i] && entry_left[i] == read_left && entry_index[i] == read_index;
      fetch_hit[i] = valid[i] && entry_left[i] && entry_index[i] == {3'b000, fetch_word};
    end
  end

  assign read_match[0] = hit[0] & !(hit[1] & !head);
  assign read_match[1] = hit[1] & !(hit[0] & head);
  assign fetch_match = |fetch_hit;
  assign read_data = ({120{read_select[0]}} & data[0]) | ({120{read_select[1]}} & data[1]);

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
  retire_valid: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(head_go && !head_valid));

endmodule
