// Inter-row permutation T(i) of 3GPP TS 25.212, section 4.2.3.2.3.2, table 3
module agu_row_pattern (
  input  logic [1:0] pattern,
  input  logic [4:0] row,
  output logic [4:0] original_row
);

  logic [4:0] row_a;
  logic [4:0] row_b;

  // R = 20, K in 2281 to 2480 or 3161 to 3210
  always_comb begin
    case (row)
      5'd0: row_a = 5'd19;
      5'd1: row_a = 5'd9;
      5'd2: row_a = 5'd14;
      5'd3: row_a = 5'd4;
      5'd4: row_a = 5'd0;
      5'd5: row_a = 5'd2;
      5'd6: row_a = 5'd5;
      5'd7: row_a = 5'd7;
      5'd8: row_a = 5'd12;
      5'd9: row_a = 5'd18;
      5'd10: row_a = 5'd16;
      5'd11: row_a = 5'd13;
      5'd12: row_a = 5'd17;
      5'd13: row_a = 5'd15;
      5'd14: row_a = 5'd3;
      5'd15: row_a = 5'd1;
      5'd16: row_a = 5'd6;
      5'd17: row_a = 5'd11;
      5'd18: row_a = 5'd8;
      5'd19: row_a = 5'd10;
      default: row_a = 5'd0;
    endcase
  end

  // R = 20, every other K
  always_comb begin
    case (row)
      5'd0: row_b = 5'd19;
      5'd1: row_b = 5'd9;
      5'd2: row_b = 5'd14;
      5'd3: row_b = 5'd4;
      5'd4: row_b = 5'd0;
      5'd5: row_b = 5'd2;
      5'd6: row_b = 5'd5;
      5'd7: row_b = 5'd7;
      5'd8: row_b = 5'd12;
      5'd9: row_b = 5'd18;
      5'd10: row_b = 5'd10;
      5'd11: row_b = 5'd8;
      5'd12: row_b = 5'd13;
      5'd13: row_b = 5'd17;
      5'd14: row_b = 5'd3;
      5'd15: row_b = 5'd1;
      5'd16: row_b = 5'd16;
      5'd17: row_b = 5'd6;
      5'd18: row_b = 5'd15;
      5'd19: row_b = 5'd11;
      default: row_b = 5'd0;
    endcase
  end

  always_comb begin
    case (pattern)
      2'd0: original_row = 5'd4 - row;
      2'd1: original_row = 5'd9 - row;
      2'd2: original_row = row_a;
      default: original_row = row_b;
    endcase
  end

endmodule
