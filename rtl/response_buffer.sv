// Response output register with an overflow queue and read credits.
// A read takes a credit when it is issued and gives it back when its
// response leaves, so a response always finds room in the three cycles
// it spends in the read pipeline. The output register is loaded straight
// from the alignment logic whenever the overflow queue is empty.
module response_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             valid_reset,
  input  logic             scan_en,
  input  logic             reserve,
  output logic             space,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int SPARE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(SPARE);
  localparam int CREDIT_BITS = $clog2(DEPTH + 1);

  logic [CREDIT_BITS-1:0]  credits;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [CREDIT_BITS-1:0]  stored;
  logic [WIDTH-1:0]        spare_data [SPARE];
  logic                    pop;
  logic                    out_free;
  logic                    any_stored;
  logic                    to_spare;
  logic                    out_load;

  assign pop = out_valid & out_ready;
  assign out_free = !out_valid | out_ready;
  assign any_stored = stored != '0;
  assign to_spare = in_valid & !(out_free & !any_stored);
  assign out_load = out_free & (any_stored | in_valid);
  assign space = credits != '0;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(SPARE - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // The next state is worked out for both outcomes of the output handshake,
  // which then only selects, because out_ready arrives late from the port.
  logic [CREDIT_BITS-1:0]  credits_held;
  logic [CREDIT_BITS-1:0]  credits_popped;
  logic [CREDIT_BITS-1:0]  stored_held;
  logic [CREDIT_BITS-1:0]  stored_freed;
  logic [POINTER_BITS-1:0] read_freed;
  logic [POINTER_BITS-1:0] write_held;
  logic [POINTER_BITS-1:0] write_freed;

  assign credits_held = credits - CREDIT_BITS'(reserve);
  assign credits_popped = credits_held + 1'b1;
  assign stored_held = stored + CREDIT_BITS'(in_valid);
  assign stored_freed = stored - CREDIT_BITS'(any_stored && !in_valid);
  assign read_freed = any_stored ? advance(read_pointer) : read_pointer;
  assign write_held = in_valid ? advance(write_pointer) : write_pointer;
  assign write_freed = (in_valid && any_stored) ? advance(write_pointer) : write_pointer;

  // credits and pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(DEPTH);
      stored <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      credits <= pop ? credits_popped : credits_held;
      stored <= out_free ? stored_freed : stored_held;
      read_pointer <= out_free ? read_freed : read_pointer;
      write_pointer <= out_free ? write_freed : write_held;
    end
  end

  // valid_reset can clear the output valid ahead of the rest
  always_ff @(posedge clk) begin
    if (reset || valid_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_free ? any_stored || in_valid : 1'b1;
    end
  end

  // output register
  logic out_clk;

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // the pointer never reaches the unused code
  logic [WIDTH-1:0] spare_head;

  always_comb begin
    spare_head = spare_data[0];
    for (int entry = 1; entry < SPARE; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        spare_head = spare_data[entry];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    out_data <= any_stored ? spare_head : in_data;
  end

  // overflow entries
  for (genvar entry = 0; entry < SPARE; entry++) begin : spare

    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (to_spare && write_pointer == POINTER_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign spare_data[entry] = value;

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

  credit_taken: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(reserve && !space));
  no_overflow: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !(to_spare && stored == CREDIT_BITS'(SPARE)));

endmodule
