// Faulty 256x32 SRAM for MBIST unit tests. The instance whose path ends in +fault_path
// reads bit +fault_bit of word +fault_word as +fault_value.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [0:255];
  logic        faulty = 1'b0;
  string       target;
  string       path;
  int          fault_word = 0;
  int          fault_bit = 0;
  int          fault_value = 0;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("fault_path=%s", target)) begin
      if (path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
        faulty = 1'b1;
        void'($value$plusargs("fault_word=%d", fault_word));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("fault_value=%d", fault_value));
        $display("fault stuck in %s word %0d bit %0d", path, fault_word, fault_bit);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= {32{1'bx}};
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (faulty && addr_in == 8'(fault_word)) begin
        rd_out[fault_bit] <= fault_value[0];
      end
    end
    else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
