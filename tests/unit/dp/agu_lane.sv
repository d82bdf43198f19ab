// Stand-in for the lane AGU in the datapath bench: plays address streams from tests/cases/dp.
// Lane slot 1 on the parameter bus selects the case. It keeps the AGU's queue behaviour:
// after its share it goes on with the opposite direction, and a start in the other direction,
// a table reload or a loss of the tables flushes the queue.
module agu_lane
  import ilv_pkg::*;
  import agu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [1:0]             lane_index,
  input  logic [1:0]             partition_number,
  input  logic [OFFSET_W-1:0]    share,
  input  logic                   tables_valid,
  input  block_t                 block,
  input  logic                   start,
  input  logic                   dir,
  input  logic                   prm_valid,
  input  logic [PRM_ADDR_W-1:0]  prm_addr,
  input  logic [PRM_DATA_W-1:0]  prm_data,
  output logic                   addr_valid,
  output logic [BANK_W-1:0]      addr_bank,
  output logic [OFFSET_W-1:0]    addr_offset,
  input  logic                   addr_ready,
  output logic                   addr_flush,
  input  logic [MBIST_CMD_W-1:0] mbist_cmd,
  input  logic                   mbist_chain_shift,
  input  logic                   mbist_chain_in,
  output logic                   mbist_chain_out,
  input  logic                   test_mode
);

  localparam int STEPS = 512;
  localparam int CASES = 8;

  logic [15:0]         stream [LANES][CASES*2*STEPS];
  logic [15:0]         lane_words [CASES*2*STEPS];
  logic                tables_last;
  logic                stream_dir;
  logic [OFFSET_W-1:0] pushed;
  logic [3:0]          case_select;
  logic [15:0]         word;
  logic                reload;
  logic                restart;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      $readmemh($sformatf("tests/cases/dp/lane%02d.hex", lane), lane_words);
      for (int index = 0; index < CASES*2*STEPS; index++) begin
        stream[lane][index] = lane_words[index];
      end
    end
  end

  assign reload = tables_valid != tables_last;
  assign restart = start && (dir != stream_dir);
  assign addr_flush = reload | restart;
  assign word = stream[{partition_number, lane_index}][(32'(case_select) * 2 + 32'(stream_dir)) * STEPS + 32'(pushed)];

  always_ff @(posedge clk) begin
    if (prm_valid && prm_addr[11:7] == 5'b00001 && prm_addr[6:3] == {partition_number, lane_index} && prm_addr[2:0] == 3'd1) begin
      case_select <= prm_data[21:18];
    end
  end
  assign addr_valid = tables_valid & ~addr_flush & (pushed < share);
  assign addr_bank = word[12:9];
  assign addr_offset = word[8:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tables_last <= 1'b0;
      stream_dir <= 1'b0;
      pushed <= '0;
    end
    else begin
      tables_last <= tables_valid;
      if (reload) begin
        stream_dir <= start ? dir : 1'b0;
        pushed <= '0;
      end
      else if (restart) begin
        stream_dir <= dir;
        pushed <= '0;
      end
      else if (addr_valid && addr_ready) begin
        if (pushed + 1'b1 == share) begin
          stream_dir <= ~stream_dir;
          pushed <= '0;
        end
        else begin
          pushed <= pushed + 1'b1;
        end
      end
    end
  end

  assign mbist_chain_out = mbist_chain_in;

endmodule
