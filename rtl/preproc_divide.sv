// Serial restoring division, one quotient bit per cycle, with the quotient's product by a
// multiplicand that the caller holds during the division
module preproc_divide (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [12:0] dividend,
  input  logic [8:0]  divisor,
  input  logic [10:0] multiplicand,
  output logic        busy,
  output logic [12:0] quotient,
  output logic [12:0] remainder,
  output logic [10:0] product
);

  logic [3:0]  step;
  logic [3:0]  first_step;
  logic [3:0]  dividend_top;
  logic [3:0]  divisor_top;
  logic [8:0]  divisor_held;
  logic [22:0] shifted;
  logic [22:0] difference;
  logic        take;

  // leading ones, so that the division starts at the quotient's top bit
  always_comb begin
    dividend_top = 4'd0;
    for (int b = 0; b < 13; b++) begin
      if (dividend[b]) begin
        dividend_top = 4'(b);
      end
    end
  end

  always_comb begin
    divisor_top = 4'd0;
    for (int b = 0; b < 9; b++) begin
      if (divisor[b]) begin
        divisor_top = 4'(b);
      end
    end
  end

  assign first_step = (dividend_top > divisor_top) ? dividend_top - divisor_top : 4'd0;

  assign shifted = {14'd0, divisor_held} << step;
  assign difference = {10'd0, remainder} - shifted;
  assign take = ~difference[22];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end
    else if (start) begin
      busy <= 1'b1;
    end
    else if (busy && step == 4'd0) begin
      busy <= 1'b0;
    end
  end

  // The product is kept modulo 2^11, which is exact for the signed values it serves.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= dividend;
      quotient <= '0;
      product <= '0;
      step <= first_step;
      divisor_held <= divisor;
    end
    else if (busy) begin
      if (take) begin
        remainder <= difference[12:0];
        quotient[step] <= 1'b1;
      end
      product <= {product[9:0], 1'b0} + (take ? multiplicand : 11'd0);
      step <= step - 4'd1;
    end
  end

endmodule
