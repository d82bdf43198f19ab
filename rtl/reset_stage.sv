// One registered stage of the synchronous reset
module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic rst
);

  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

  assign rst = ~rst_n_out;

endmodule
