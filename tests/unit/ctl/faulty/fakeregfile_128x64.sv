// Faulty 128x64 register file for MBIST unit tests. The instance whose path ends in
// +fault_path gets a stuck bit (+fault_kind=stuck) or a write mask bit that is ignored
// (+fault_kind=mask) at word +fault_word, bit +fault_bit.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];
  logic        faulty = 1'b0;
  string       target;
  string       kind = "stuck";
  string       path;
  int          fault_word = 0;
  int          fault_bit = 0;
  int          fault_value = 0;
  logic [63:0] mask_seen;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("fault_path=%s", target)) begin
      if (path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
        faulty = 1'b1;
        void'($value$plusargs("fault_kind=%s", kind));
        void'($value$plusargs("fault_word=%d", fault_word));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("fault_value=%d", fault_value));
        $display("fault %s in %s word %0d bit %0d", kind, path, fault_word, fault_bit);
      end
    end
  end

  always_comb begin
    mask_seen = wmask_in;
    if (faulty && kind == "mask" && waddr_in == 7'(fault_word)) begin
      mask_seen[fault_bit] = 1'b1;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~mask_seen) | (wdata_in & mask_seen);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (faulty && kind == "stuck" && raddr_in == 7'(fault_word)) begin
        rdata_out[fault_bit] <= fault_value[0];
      end
    end
    else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
