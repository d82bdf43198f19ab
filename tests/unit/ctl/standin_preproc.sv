// Stand-in for the preprocessing unit in control unit tests: writes a few table words.
module preproc
  import ilv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic                 standard,
  input  logic                 two_blocks,
  input  logic [1:0][K_W-1:0]  k,
  input  logic [1:0][K_W-1:0]  d1,
  input  logic [1:0][K_W-1:0]  d2,
  input  logic [1:0][K_W-1:0]  e1,
  input  logic [1:0][K_W-1:0]  e2,
  input  logic [1:0][K_W-1:0]  e3,
  input  logic [1:0][K_W-1:0]  e4,
  output logic                 done,
  output logic                 busy,
  output logic                 table_en,
  output logic                 table_we,
  output logic                 table_block,
  output logic [7:0]           table_addr,
  output logic [31:0]          table_wr_data,
  input  logic [1:0][31:0]     table_rd_data
);

  logic [7:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end
    else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end
      else if (busy) begin
        count <= count + 8'd1;
        if (count == 8'd39) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign table_en = busy;
  assign table_we = busy;
  assign table_block = count[0];
  assign table_addr = count;
  assign table_wr_data = {3'd0, k[count[0]], 3'd0, d1[count[0]]};

endmodule
