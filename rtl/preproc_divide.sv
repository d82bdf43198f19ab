// Serial restoring division, one quotient bit per cycle from bit first_step down to bit 0
module preproc_divide (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [12:0] dividend,
  input  logic [8:0]  divisor,
  input  logic [3:0]  first_step,
  output logic        busy,
  output logic [12:0] quotient,
  output logic [12:0] remainder
);

  logic [3:0]  step;
  logic [22:0] shifted;
  logic [22:0] difference;

  assign shifted = {14'd0, divisor} << step;
  assign difference = {10'd0, remainder} - shifted;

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

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= dividend;
      quotient <= '0;
      step <= first_step;
    end
    else if (busy) begin
      if (!difference[22]) begin
        remainder <= difference[12:0];
        quotient[step] <= 1'b1;
      end
      step <= step - 4'd1;
    end
  end

endmodule
