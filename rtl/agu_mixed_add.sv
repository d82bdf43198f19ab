// Sum of two (bank, offset) numbers modulo K, offsets below W
module agu_mixed_add (
  input  logic [12:0] a,
  input  logic [12:0] b,
  input  logic [8:0]  width,
  input  logic        eight_lanes,
  output logic [12:0] sum
);

  logic [9:0]  offset_sum;
  logic [10:0] offset_wrapped;
  logic        carry;
  logic [3:0]  bank;

  assign offset_sum = {1'b0, a[8:0]} + {1'b0, b[8:0]};
  assign offset_wrapped = {1'b0, offset_sum} - {2'b00, width};
  assign carry = ~offset_wrapped[10];
  assign bank = a[12:9] + b[12:9] + {3'd0, carry};

  assign sum[8:0] = carry ? offset_wrapped[8:0] : offset_sum[8:0];
  assign sum[12:9] = {bank[3] & ~eight_lanes, bank[2:0]};

endmodule
