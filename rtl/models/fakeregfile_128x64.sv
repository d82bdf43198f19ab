// Simulation model of the kit's 128x64 masked two-port register file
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

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port
  // A read of the word being written returns X in the written bits, because the
  // macro gives no guarantee for a same-address collision. An idle cycle gives X.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && (raddr_in == waddr_in)) begin
      rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
    end
    else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
    else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
