// Stand-in for the table reload unit in control unit tests: reads the table and sends it out.
module table_reload
  import ilv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic                  block,
  input  logic                  invalidate,
  output logic                  done,
  output logic                  busy,
  input  logic                  lane_start,
  input  logic                  lane_block,
  output logic                  table_en,
  output logic                  table_block,
  output logic [7:0]            table_addr,
  input  logic [1:0][31:0]      table_rd_data,
  output logic [PARTITIONS-1:0] prm_valid,
  output logic [PRM_ADDR_W-1:0] prm_addr,
  output logic [PRM_DATA_W-1:0] prm_data,
  output logic [LANES*OFFSET_W-1:0] lane_share
);

  logic [7:0] count;
  logic       block_q;
  logic       read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
      block_q <= 1'b0;
      read_q <= 1'b0;
    end
    else begin
      done <= 1'b0;
      read_q <= table_en;
      if (start) begin
        busy <= 1'b1;
        count <= '0;
        block_q <= block;
      end
      else if (busy) begin
        count <= count + 8'd1;
        if (count == 8'd40) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign table_en = busy & (count < 8'd40);
  assign table_block = block_q;
  assign table_addr = count;
  assign prm_valid = {PARTITIONS{read_q}};
  assign lane_share = {LANES{9'd20}};
  assign prm_addr = {4'd0, count - 8'd1};
  assign prm_data = table_rd_data[block_q];

endmodule
