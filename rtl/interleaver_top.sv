// Interleaver and extrinsic memory, top level.
// The top strip holds the packet decoder, the status builder, the MBIST sequencer, the
// preprocessing unit with its two code-block tables, the table reload unit and the write
// broadcast spine. The four partitions take the lanes, the bank memories and the LLR bus.
module interleaver_top
  import ilv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // test
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS_TOTAL-1:0]  scan_in,
  output logic [SCAN_CHAINS_TOTAL-1:0]  scan_out,

  // configuration and status streams
  input  logic                          cfg_in_valid,
  output logic                          cfg_in_ready,
  input  logic [31:0]                   cfg_in_data,
  input  logic                          cfg_in_last,
  output logic                          cfg_out_valid,
  input  logic                          cfg_out_ready,
  output logic [31:0]                   cfg_out_data,
  output logic                          cfg_out_last,

  // SISO lanes
  input  logic [LANES-1:0]              lane_wr_valid,
  input  logic [LANES*VALUE_W-1:0]      lane_wr_value,
  output logic [LANES-1:0]              lane_wr_ready,
  input  logic [LANES-1:0]              lane_rd_en,
  input  logic [LANES*OFFSET_W-1:0]     lane_rd_offset,
  output logic [LANES*VALUE_W-1:0]      lane_rd_data,
  output logic [LANES-1:0]              lane_rd_valid,
  input  logic                          lane_start,
  input  logic                          lane_dir,
  input  logic                          lane_block,
  output logic                          lane_done,

  // LLR pass-through
  input  logic [PARTITIONS*LLR_W-1:0]   llr_in,
  output logic [PARTITIONS*LLR_W-1:0]   llr_out
);

  localparam int TOP_CHAIN_FIRST = PARTITIONS * SCAN_CHAINS_PART;

  // reset
  // rst_n is registered here at the west edge and again at each partition's north edge.
  // The top's own registers take a second stage as well, so that every register in the
  // block leaves reset on the same edge.
  logic rst_n_west;
  logic rst;

  reset_stage u_reset_west (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(rst_n_west),
    .rst()
  );

  reset_stage u_reset_top (
    .clk(clk),
    .rst_n_in(rst_n_west),
    .rst_n_out(),
    .rst(rst)
  );

  // The configuration ports close on the first edge that samples rst_n low, two edges
  // before the logic behind them is reset, so that no word is taken and then lost.
  logic port_hold;

  assign port_hold = ~rst_n | ~rst_n_west;

  // packet decoder
  // The decoder's start_enable comes from a register and goes to the spine and to every
  // partition, which each register it once more and take a lane_start only under it. The
  // start pin itself goes to every level without any qualification from the strip.
  logic                 half_running;
  logic                 half_running_next;
  logic                 start_enable;
  logic                 preproc_start;
  logic                 preproc_standard;
  logic                 preproc_two_blocks;
  logic [1:0][K_W-1:0]  preproc_k;
  logic [1:0][K_W-1:0]  preproc_d1;
  logic [1:0][K_W-1:0]  preproc_d2;
  logic [1:0][K_W-1:0]  preproc_e1;
  logic [1:0][K_W-1:0]  preproc_e2;
  logic [1:0][K_W-1:0]  preproc_e3;
  logic [1:0][K_W-1:0]  preproc_e4;
  logic                 preproc_done;
  logic                 preproc_busy;
  logic                 reload_start;
  logic                 reload_block;
  logic                 tables_invalidate;
  logic                 reload_done;
  logic                 reload_busy;
  logic                 mbist_start;
  logic                 mbist_done;
  logic                 mbist_busy;
  logic                 mbist_fail;
  logic                 status_request;
  logic [7:0]           status_opcode;
  logic [3:0]           status_error;
  logic                 status_pending;
  logic                 configured;
  logic                 busy_flag;

  cfg_decoder u_cfg_decoder (
    .clk(clk),
    .rst(rst),
    .port_hold(port_hold),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_last(cfg_in_last),
    .lane_start(lane_start),
    .half_running(half_running),
    .half_running_next(half_running_next),
    .preproc_start(preproc_start),
    .preproc_standard(preproc_standard),
    .preproc_two_blocks(preproc_two_blocks),
    .preproc_k(preproc_k),
    .preproc_d1(preproc_d1),
    .preproc_d2(preproc_d2),
    .preproc_e1(preproc_e1),
    .preproc_e2(preproc_e2),
    .preproc_e3(preproc_e3),
    .preproc_e4(preproc_e4),
    .preproc_done(preproc_done),
    .preproc_busy(preproc_busy),
    .reload_start(reload_start),
    .reload_block(reload_block),
    .tables_invalidate(tables_invalidate),
    .reload_done(reload_done),
    .reload_busy(reload_busy),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_busy(mbist_busy),
    .status_request(status_request),
    .status_opcode(status_opcode),
    .status_error(status_error),
    .status_pending(status_pending),
    .configured(configured),
    .start_enable(start_enable),
    .busy_flag(busy_flag)
  );

  // The reload unit follows only the starts that the spine accepts. A lane_start ignored
  // during a half-iteration must not queue a reload of its block behind the running one.
  logic start_taken;
  logic block_in;

  always_ff @(posedge clk) begin
    block_in <= lane_block;
  end

  // status packets
  logic [5:0]                     result_index;
  logic [mbist_pkg::RESULT_W-1:0] result_word;

  status_builder u_status_builder (
    .clk(clk),
    .rst(rst),
    .port_hold(port_hold),
    .request(status_request),
    .request_opcode(status_opcode),
    .request_error(status_error),
    .pending(status_pending),
    .configured(configured),
    .busy(busy_flag),
    .mbist_fail(mbist_fail),
    .result_index(result_index),
    .result_word(result_word),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_last(cfg_out_last)
  );

  // MBIST sequencer
  logic [MBIST_CMD_W-1:0] mbist_cmd_source;
  logic                   mbist_shift_source;
  logic [PARTITIONS:0]    mbist_chain_return;

  mbist_seq u_mbist_seq (
    .clk(clk),
    .rst(rst),
    .start(mbist_start),
    .busy(mbist_busy),
    .done(mbist_done),
    .any_fail(mbist_fail),
    .mbist_cmd(mbist_cmd_source),
    .mbist_chain_shift(mbist_shift_source),
    .chain_in(mbist_chain_return),
    .result_index(result_index),
    .result_word(result_word)
  );

  // MBIST broadcast stage
  logic [MBIST_CMD_W-1:0] mbist_cmd_stage;
  logic                   mbist_shift_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_cmd_stage <= '0;
      mbist_shift_stage <= 1'b0;
    end
    else begin
      mbist_cmd_stage <= mbist_cmd_source;
      mbist_shift_stage <= mbist_shift_source;
    end
  end

  // preprocessing unit
  logic                 preproc_table_en;
  logic                 preproc_table_we;
  logic                 preproc_table_block;
  logic [7:0]           preproc_table_addr;
  logic [31:0]          preproc_table_wr_data;
  logic [1:0][31:0]     table_rd_data;

  preproc u_preproc (
    .clk(clk),
    .rst(rst),
    .start(preproc_start),
    .standard(preproc_standard),
    .two_blocks(preproc_two_blocks),
    .k(preproc_k),
    .d1(preproc_d1),
    .d2(preproc_d2),
    .e1(preproc_e1),
    .e2(preproc_e2),
    .e3(preproc_e3),
    .e4(preproc_e4),
    .done(preproc_done),
    .busy(preproc_busy),
    .table_en(preproc_table_en),
    .table_we(preproc_table_we),
    .table_block(preproc_table_block),
    .table_addr(preproc_table_addr),
    .table_wr_data(preproc_table_wr_data),
    .table_rd_data(table_rd_data)
  );

  // table reload
  logic                  reload_table_en;
  logic                  reload_table_block;
  logic [7:0]            reload_table_addr;
  logic [PARTITIONS-1:0] prm_valid;
  logic [LANES*OFFSET_W-1:0] lane_share;
  logic [PRM_ADDR_W-1:0] prm_addr;
  logic [PRM_DATA_W-1:0] prm_data;

  table_reload u_table_reload (
    .clk(clk),
    .rst(rst),
    .start(reload_start),
    .block(reload_block),
    .invalidate(tables_invalidate),
    .done(reload_done),
    .busy(reload_busy),
    .lane_start(start_taken),
    .lane_block(block_in),
    .table_en(reload_table_en),
    .table_block(reload_table_block),
    .table_addr(reload_table_addr),
    .table_rd_data(table_rd_data),
    .prm_valid(prm_valid),
    .prm_addr(prm_addr),
    .prm_data(prm_data),
    .lane_share(lane_share)
  );

  // code-block tables
  // The preprocessing unit and the reload unit never run together, so their ports are
  // merged without arbitration.
  logic [1:0]       table_en;
  logic [1:0]       table_we;
  logic [7:0]       table_addr;
  logic [1:0]       table_chain;
  logic [MBIST_CMD_W-1:0] table_mbist_cmd;
  logic             table_mbist_shift;
  logic             table_chain_out;

  assign table_addr = preproc_table_en ? preproc_table_addr : reload_table_addr;

  // The tables' command and chain take the same stages as a partition's north edge, so
  // every collar follows the sequencer with the same delay.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_mbist_cmd <= '0;
      table_mbist_shift <= 1'b0;
      table_chain_out <= 1'b0;
    end
    else begin
      table_mbist_cmd <= mbist_cmd_stage;
      table_mbist_shift <= mbist_shift_stage;
      table_chain_out <= table_chain[0];
    end
  end

  for (genvar block = 0; block < 2; block++) begin : g_table
    localparam logic BLOCK_ID = (block == 1);

    assign table_en[block] = (preproc_table_en & (preproc_table_block == BLOCK_ID))
                           | (reload_table_en & (reload_table_block == BLOCK_ID));
    assign table_we[block] = preproc_table_en & preproc_table_we & (preproc_table_block == BLOCK_ID);

    sram_256x32_1p u_table (
      .clk(clk),
      .rst(rst),
      .en(table_en[block]),
      .we(table_we[block]),
      .addr(table_addr),
      .wr_data(preproc_table_wr_data),
      .rd_data(table_rd_data[block]),
      .mbist_cmd(table_mbist_cmd),
      .mbist_chain_shift(table_mbist_shift),
      .mbist_chain_in(BLOCK_ID ? 1'b0 : table_chain[1]),
      .mbist_chain_out(table_chain[block]),
      .test_mode(test_mode)
    );
  end

  // write broadcast spine
  logic [LANES*REQ_W-1:0]  wr_req;
  logic [LANES-1:0]        res_valid;
  logic [LANES*BANK_W-1:0] res_bank;
  logic [LANES-1:0]        res_tag;
  logic [LANES-1:0]        grant;
  logic [LANES-1:0]        grant_tag;
  logic [LANES*REQ_W-1:0]  bcast;
  logic [PARTITIONS-1:0]   banks_idle;

  spine u_spine (
    .clk(clk),
    .rst(rst),
    .lane_start(lane_start),
    .start_enable(start_enable),
    .lane_share(lane_share),
    .res_valid(res_valid),
    .res_bank(res_bank),
    .res_tag(res_tag),
    .grant(grant),
    .grant_tag(grant_tag),
    .wr_req(wr_req),
    .bcast(bcast),
    .banks_idle(banks_idle),
    .start_taken(start_taken),
    .lane_done(lane_done),
    .half_running(half_running),
    .half_running_next(half_running_next)
  );

  // partitions
  logic [PARTITIONS-1:0] partition_chain;

  interleaver_partition u_partition0 (
    .clk(clk),
    .rst_n(rst_n_west),
    .lane_wr_valid(lane_wr_valid[LANES_PER_PART*0 +: LANES_PER_PART]),
    .lane_wr_value(lane_wr_value[LANES_PER_PART*VALUE_W*0 +: LANES_PER_PART*VALUE_W]),
    .lane_wr_ready(lane_wr_ready[LANES_PER_PART*0 +: LANES_PER_PART]),
    .lane_rd_en(lane_rd_en[LANES_PER_PART*0 +: LANES_PER_PART]),
    .lane_rd_offset(lane_rd_offset[LANES_PER_PART*OFFSET_W*0 +: LANES_PER_PART*OFFSET_W]),
    .lane_rd_data(lane_rd_data[LANES_PER_PART*VALUE_W*0 +: LANES_PER_PART*VALUE_W]),
    .lane_rd_valid(lane_rd_valid[LANES_PER_PART*0 +: LANES_PER_PART]),
    .lane_start(lane_start),
    .lane_dir(lane_dir),
    .lane_block(lane_block),
    .llr_in(llr_in[LLR_W*0 +: LLR_W]),
    .llr_out(llr_out[LLR_W*0 +: LLR_W]),
    .wr_req(wr_req[LANES_PER_PART*REQ_W*0 +: LANES_PER_PART*REQ_W]),
    .res_valid(res_valid[LANES_PER_PART*0 +: LANES_PER_PART]),
    .res_bank(res_bank[LANES_PER_PART*BANK_W*0 +: LANES_PER_PART*BANK_W]),
    .res_tag(res_tag[LANES_PER_PART*0 +: LANES_PER_PART]),
    .grant(grant[LANES_PER_PART*0 +: LANES_PER_PART]),
    .grant_tag(grant_tag[LANES_PER_PART*0 +: LANES_PER_PART]),
    .bcast(bcast),
    .spine_done(lane_done),
    .start_enable(start_enable),
    .banks_idle(banks_idle[0]),
    .prm_valid(prm_valid[0]),
    .prm_addr(prm_addr),
    .prm_data(prm_data),
    .mbist_cmd(mbist_cmd_stage),
    .mbist_chain_shift(mbist_shift_stage),
    .mbist_chain_out(partition_chain[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_PART*0 +: SCAN_CHAINS_PART]),
    .scan_out(scan_out[SCAN_CHAINS_PART*0 +: SCAN_CHAINS_PART])
  );

  interleaver_partition u_partition1 (
    .clk(clk),
    .rst_n(rst_n_west),
    .lane_wr_valid(lane_wr_valid[LANES_PER_PART*1 +: LANES_PER_PART]),
    .lane_wr_value(lane_wr_value[LANES_PER_PART*VALUE_W*1 +: LANES_PER_PART*VALUE_W]),
    .lane_wr_ready(lane_wr_ready[LANES_PER_PART*1 +: LANES_PER_PART]),
    .lane_rd_en(lane_rd_en[LANES_PER_PART*1 +: LANES_PER_PART]),
    .lane_rd_offset(lane_rd_offset[LANES_PER_PART*OFFSET_W*1 +: LANES_PER_PART*OFFSET_W]),
    .lane_rd_data(lane_rd_data[LANES_PER_PART*VALUE_W*1 +: LANES_PER_PART*VALUE_W]),
    .lane_rd_valid(lane_rd_valid[LANES_PER_PART*1 +: LANES_PER_PART]),
    .lane_start(lane_start),
    .lane_dir(lane_dir),
    .lane_block(lane_block),
    .llr_in(llr_in[LLR_W*1 +: LLR_W]),
    .llr_out(llr_out[LLR_W*1 +: LLR_W]),
    .wr_req(wr_req[LANES_PER_PART*REQ_W*1 +: LANES_PER_PART*REQ_W]),
    .res_valid(res_valid[LANES_PER_PART*1 +: LANES_PER_PART]),
    .res_bank(res_bank[LANES_PER_PART*BANK_W*1 +: LANES_PER_PART*BANK_W]),
    .res_tag(res_tag[LANES_PER_PART*1 +: LANES_PER_PART]),
    .grant(grant[LANES_PER_PART*1 +: LANES_PER_PART]),
    .grant_tag(grant_tag[LANES_PER_PART*1 +: LANES_PER_PART]),
    .bcast(bcast),
    .spine_done(lane_done),
    .start_enable(start_enable),
    .banks_idle(banks_idle[1]),
    .prm_valid(prm_valid[1]),
    .prm_addr(prm_addr),
    .prm_data(prm_data),
    .mbist_cmd(mbist_cmd_stage),
    .mbist_chain_shift(mbist_shift_stage),
    .mbist_chain_out(partition_chain[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_PART*1 +: SCAN_CHAINS_PART]),
    .scan_out(scan_out[SCAN_CHAINS_PART*1 +: SCAN_CHAINS_PART])
  );

  interleaver_partition u_partition2 (
    .clk(clk),
    .rst_n(rst_n_west),
    .lane_wr_valid(lane_wr_valid[LANES_PER_PART*2 +: LANES_PER_PART]),
    .lane_wr_value(lane_wr_value[LANES_PER_PART*VALUE_W*2 +: LANES_PER_PART*VALUE_W]),
    .lane_wr_ready(lane_wr_ready[LANES_PER_PART*2 +: LANES_PER_PART]),
    .lane_rd_en(lane_rd_en[LANES_PER_PART*2 +: LANES_PER_PART]),
    .lane_rd_offset(lane_rd_offset[LANES_PER_PART*OFFSET_W*2 +: LANES_PER_PART*OFFSET_W]),
    .lane_rd_data(lane_rd_data[LANES_PER_PART*VALUE_W*2 +: LANES_PER_PART*VALUE_W]),
    .lane_rd_valid(lane_rd_valid[LANES_PER_PART*2 +: LANES_PER_PART]),
    .lane_start(lane_start),
    .lane_dir(lane_dir),
    .lane_block(lane_block),
    .llr_in(llr_in[LLR_W*2 +: LLR_W]),
    .llr_out(llr_out[LLR_W*2 +: LLR_W]),
    .wr_req(wr_req[LANES_PER_PART*REQ_W*2 +: LANES_PER_PART*REQ_W]),
    .res_valid(res_valid[LANES_PER_PART*2 +: LANES_PER_PART]),
    .res_bank(res_bank[LANES_PER_PART*BANK_W*2 +: LANES_PER_PART*BANK_W]),
    .res_tag(res_tag[LANES_PER_PART*2 +: LANES_PER_PART]),
    .grant(grant[LANES_PER_PART*2 +: LANES_PER_PART]),
    .grant_tag(grant_tag[LANES_PER_PART*2 +: LANES_PER_PART]),
    .bcast(bcast),
    .spine_done(lane_done),
    .start_enable(start_enable),
    .banks_idle(banks_idle[2]),
    .prm_valid(prm_valid[2]),
    .prm_addr(prm_addr),
    .prm_data(prm_data),
    .mbist_cmd(mbist_cmd_stage),
    .mbist_chain_shift(mbist_shift_stage),
    .mbist_chain_out(partition_chain[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_PART*2 +: SCAN_CHAINS_PART]),
    .scan_out(scan_out[SCAN_CHAINS_PART*2 +: SCAN_CHAINS_PART])
  );

  interleaver_partition u_partition3 (
    .clk(clk),
    .rst_n(rst_n_west),
    .lane_wr_valid(lane_wr_valid[LANES_PER_PART*3 +: LANES_PER_PART]),
    .lane_wr_value(lane_wr_value[LANES_PER_PART*VALUE_W*3 +: LANES_PER_PART*VALUE_W]),
    .lane_wr_ready(lane_wr_ready[LANES_PER_PART*3 +: LANES_PER_PART]),
    .lane_rd_en(lane_rd_en[LANES_PER_PART*3 +: LANES_PER_PART]),
    .lane_rd_offset(lane_rd_offset[LANES_PER_PART*OFFSET_W*3 +: LANES_PER_PART*OFFSET_W]),
    .lane_rd_data(lane_rd_data[LANES_PER_PART*VALUE_W*3 +: LANES_PER_PART*VALUE_W]),
    .lane_rd_valid(lane_rd_valid[LANES_PER_PART*3 +: LANES_PER_PART]),
    .lane_start(lane_start),
    .lane_dir(lane_dir),
    .lane_block(lane_block),
    .llr_in(llr_in[LLR_W*3 +: LLR_W]),
    .llr_out(llr_out[LLR_W*3 +: LLR_W]),
    .wr_req(wr_req[LANES_PER_PART*REQ_W*3 +: LANES_PER_PART*REQ_W]),
    .res_valid(res_valid[LANES_PER_PART*3 +: LANES_PER_PART]),
    .res_bank(res_bank[LANES_PER_PART*BANK_W*3 +: LANES_PER_PART*BANK_W]),
    .res_tag(res_tag[LANES_PER_PART*3 +: LANES_PER_PART]),
    .grant(grant[LANES_PER_PART*3 +: LANES_PER_PART]),
    .grant_tag(grant_tag[LANES_PER_PART*3 +: LANES_PER_PART]),
    .bcast(bcast),
    .spine_done(lane_done),
    .start_enable(start_enable),
    .banks_idle(banks_idle[3]),
    .prm_valid(prm_valid[3]),
    .prm_addr(prm_addr),
    .prm_data(prm_data),
    .mbist_cmd(mbist_cmd_stage),
    .mbist_chain_shift(mbist_shift_stage),
    .mbist_chain_out(partition_chain[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS_PART*3 +: SCAN_CHAINS_PART]),
    .scan_out(scan_out[SCAN_CHAINS_PART*3 +: SCAN_CHAINS_PART])
  );

  // MBIST result return stage
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_chain_return <= '0;
    end
    else begin
      mbist_chain_return <= {table_chain_out, partition_chain};
    end
  end

  // The top's own scan chains are stitched by the flow, which replaces these ties.
  assign scan_out[TOP_CHAIN_FIRST +: SCAN_CHAINS_TOP] = '0;

endmodule
