// Stand-in for the spine in control unit tests: a half-iteration of fixed length.
module spine
  import ilv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    lane_start,
  input  logic [LANES*OFFSET_W-1:0] lane_share,
  input  logic [LANES-1:0]        res_valid,
  input  logic [LANES*BANK_W-1:0] res_bank,
  input  logic [LANES-1:0]        res_tag,
  output logic [LANES-1:0]        grant,
  output logic [LANES-1:0]        grant_tag,
  input  logic [LANES*REQ_W-1:0]  wr_req,
  output logic [LANES*REQ_W-1:0]  bcast,
  input  logic [PARTITIONS-1:0]   banks_idle,
  output logic                    start_taken,
  output logic                    lane_done,
  output logic                    half_running
);

  logic        start_in;
  logic [9:0]  count;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_in <= 1'b0;
      half_running <= 1'b0;
      lane_done <= 1'b0;
      count <= '0;
    end
    else begin
      start_in <= lane_start & ~half_running;
      if (start_in) begin
        half_running <= 1'b1;
        lane_done <= 1'b0;
        count <= 10'd300;
      end
      else if (half_running) begin
        count <= count - 10'd1;
        if (count == 10'd1) begin
          half_running <= 1'b0;
          lane_done <= 1'b1;
        end
      end
    end
  end

  assign start_taken = start_in;
  assign grant = '0;
  assign grant_tag = '0;
  assign bcast = '0;

endmodule
