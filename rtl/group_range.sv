// Groups covered by a request inside its aligned block of 32
module group_range (
  input  logic [4:0]  first,
  input  logic [4:0]  count,
  input  logic        ranged,
  output logic [31:0] mask,
  output logic [4:0]  final_group,
  output logic        overrun
);

  logic [5:0] sum;

  assign sum = {1'b0, first} + {1'b0, ranged ? count : 5'd0};
  assign overrun = sum[5];
  assign final_group = overrun ? 5'd31 : sum[4:0];

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      mask[index] = (5'(index) >= first) && (5'(index) <= final_group);
    end
  end

endmodule
