// Interleaver partition: four lanes with their address generators and four banks.
// Each lane's writes leave north as requests once the spine has reserved a FIFO slot for
// them. All sixteen lanes' requests come back on the broadcast, are matched against the four
// local banks at the pins, and each bank's crossbar slice packs its own into a slot register
// that feeds the bank's write buffer. The lanes read their own banks over the south edge.
// Every port is registered at its pin except the LLR stage, scan and the grants, which go
// straight into the lanes' ready registers.
module interleaver_partition
  import ilv_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // lanes, south edge
  input  logic [LANES_PER_PART-1:0]             lane_wr_valid,
  input  logic [LANES_PER_PART*VALUE_W-1:0]     lane_wr_value,
  output logic [LANES_PER_PART-1:0]             lane_wr_ready,
  input  logic [LANES_PER_PART-1:0]             lane_rd_en,
  input  logic [LANES_PER_PART*OFFSET_W-1:0]    lane_rd_offset,
  output logic [LANES_PER_PART*VALUE_W-1:0]     lane_rd_data,
  output logic [LANES_PER_PART-1:0]             lane_rd_valid,
  input  logic                                  lane_start,
  input  logic                                  lane_dir,
  input  logic                                  lane_block,

  // LLR pass-through, north in and south out
  input  logic [LLR_W-1:0]                      llr_in,
  output logic [LLR_W-1:0]                      llr_out,

  // spine, north edge
  output logic [LANES_PER_PART*REQ_W-1:0]       wr_req,
  output logic [LANES_PER_PART-1:0]             res_valid,
  output logic [LANES_PER_PART*BANK_W-1:0]      res_bank,
  output logic [LANES_PER_PART-1:0]             res_tag,
  input  logic [LANES_PER_PART-1:0]             grant,
  input  logic [LANES_PER_PART-1:0]             grant_tag,
  input  logic [LANES*REQ_W-1:0]                bcast,
  input  logic                                  spine_done,
  output logic                                  banks_idle,
  input  logic                                  start_enable,

  // parameter bus
  input  logic                                  prm_valid,
  input  logic [PRM_ADDR_W-1:0]                 prm_addr,
  input  logic [PRM_DATA_W-1:0]                 prm_data,

  // MBIST
  input  logic [MBIST_CMD_W-1:0]                mbist_cmd,
  input  logic                                  mbist_chain_shift,
  output logic                                  mbist_chain_out,

  // test
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [SCAN_CHAINS_PART-1:0]           scan_in,
  output logic [SCAN_CHAINS_PART-1:0]           scan_out
);

  localparam int ENTRY_W = OFFSET_W + VALUE_W;
  localparam int COLLARS = 2 * LANES_PER_PART;

  // reset, second stage
  logic rst;

  reset_stage u_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(),
    .rst(rst)
  );

  // LLR register stage
  always_ff @(posedge clk) begin
    llr_out <= llr_in;
  end

  // lane control, south edge
  logic start_in;
  logic dir_in;
  logic block_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_in <= 1'b0;
    end
    else begin
      start_in <= lane_start;
    end
  end

  always_ff @(posedge clk) begin
    dir_in <= lane_dir;
    block_in <= lane_block;
  end

  // north edge inputs
  logic                    done_seen;
  logic                    done_seen_last;
  logic                    enable_in;
  logic                    prm_valid_in;
  logic [PRM_ADDR_W-1:0]   prm_addr_in;
  logic [PRM_DATA_W-1:0]   prm_data_in;
  logic [MBIST_CMD_W-1:0]  mbist_cmd_in;
  logic                    mbist_shift_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= 1'b0;
      done_seen_last <= 1'b0;
      enable_in <= 1'b0;
      prm_valid_in <= 1'b0;
      mbist_cmd_in <= '0;
      mbist_shift_in <= 1'b0;
    end
    else begin
      done_seen <= spine_done;
      done_seen_last <= done_seen;
      enable_in <= start_enable;
      prm_valid_in <= prm_valid;
      mbist_cmd_in <= mbist_cmd;
      mbist_shift_in <= mbist_chain_shift;
    end
  end

  // Bus and broadcast payloads load in every cycle. An enable taken from the port would
  // become a clock gate clocked early against the port budget, and every user of the
  // payload qualifies it with its registered valid bit.
  always_ff @(posedge clk) begin
    prm_addr_in <= prm_addr;
    prm_data_in <= prm_data;
  end

  // parameters
  logic                                    tables_valid;
  logic                                    loaded_block;
  logic [1:0]                              partition_number;
  agu_pkg::block_t                         block;
  logic [LANES_PER_PART-1:0][OFFSET_W-1:0] lane_share;

  agu_params u_params (
    .clk(clk),
    .rst(rst),
    .prm_valid(prm_valid_in),
    .prm_addr(prm_addr_in),
    .prm_data(prm_data_in),
    .partition_number(partition_number),
    .tables_valid(tables_valid),
    .loaded_block(loaded_block),
    .block(block),
    .lane_share(lane_share)
  );

  // broadcast input register, edge 4
  // Each request's bank is decoded against the four local banks in front of the register,
  // which keeps one match bit per bank in place of the valid bit and the bank field. The
  // decode is a few gates after the pin, inside the partition's share of the broadcast cycle.
  logic [LANES-1:0][LANES_PER_PART-1:0] bank_hit;
  logic [LANES-1:0][LANES_PER_PART-1:0] request_match;
  logic [LANES-1:0][ENTRY_W-1:0]        request_entry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bcast
    logic              bcast_valid;
    logic [BANK_W-1:0] bcast_bank;

    assign bcast_valid = bcast[REQ_W*lane + REQ_W - 1];
    assign bcast_bank = bcast[REQ_W*lane + ENTRY_W +: BANK_W];

    for (genvar index = 0; index < LANES_PER_PART; index++) begin : g_hit
      assign bank_hit[lane][index] = bcast_valid & (bcast_bank[3:2] == partition_number) & (bcast_bank[1:0] == 2'(index));
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        request_match[lane] <= '0;
      end
      else begin
        request_match[lane] <= bank_hit[lane];
      end
    end

    always_ff @(posedge clk) begin
      request_entry[lane] <= bcast[REQ_W*lane +: ENTRY_W];
    end
  end

  // half-iteration start
  // A lane_start is taken only under the top's start-enable level and while idle, judged
  // from lane_done, with the same registers and logic as the spine, so that both always
  // take the same starts. The banks swap halves at once. The AGUs start one cycle later at
  // the earliest, and only once the tables hold the requested block, which the top reloads
  // meanwhile. A start in the cycle in which a CONFIG commits is taken, and that extra cycle
  // lets the commit's invalidation arrive first.
  logic running;
  logic pending;
  logic done_rise;
  logic start_accept;
  logic hold_dir;
  logic hold_block;
  logic tables_clearing;
  logic tables_ready;
  logic agu_start;
  logic agu_dir;
  logic read_half;
  logic read_half_now;
  logic started;
  logic read_allowed;

  assign done_rise = done_seen & ~done_seen_last;
  assign start_accept = start_in & enable_in & (~running | done_rise);
  // A tables-valid clear waiting in the bus input register already holds a start back.
  assign tables_clearing = prm_valid_in & (prm_addr_in == {agu_pkg::PAGE_CONTROL, agu_pkg::CONTROL_STATUS}) & ~prm_data_in[0];
  assign tables_ready = tables_valid & ~tables_clearing & (loaded_block == hold_block);
  assign agu_start = pending & tables_ready;
  assign agu_dir = hold_dir;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      pending <= 1'b0;
      read_half <= 1'b0;
      started <= 1'b0;
    end
    else begin
      started <= started | start_accept;
      running <= start_accept | (running & ~done_rise);
      pending <= start_accept | (pending & ~tables_ready);
      read_half <= read_half ^ start_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      hold_dir <= dir_in;
      hold_block <= block_in;
    end
  end

  // A read in the lane_start cycle reaches the SRAM with the accept, so it takes the new half.
  // Reads before the first lane_start after reset are not answered.
  assign read_half_now = read_half ^ start_accept;
  assign read_allowed = started | start_accept;

  // lanes
  logic [COLLARS:0] chain;

  assign chain[COLLARS] = 1'b0;

  for (genvar lane = 0; lane < LANES_PER_PART; lane++) begin : g_lane
    logic                addr_valid;
    logic [BANK_W-1:0]   addr_bank;
    logic [OFFSET_W-1:0] addr_offset;
    logic                addr_ready;
    logic                addr_flush;

    agu_lane u_agu (
      .clk(clk),
      .rst(rst),
      .lane_index(2'(lane)),
      .partition_number(partition_number),
      .share(lane_share[lane]),
      .tables_valid(tables_valid),
      .block(block),
      .start(agu_start),
      .dir(agu_dir),
      .prm_valid(prm_valid_in),
      .prm_addr(prm_addr_in),
      .prm_data(prm_data_in),
      .addr_valid(addr_valid),
      .addr_bank(addr_bank),
      .addr_offset(addr_offset),
      .addr_ready(addr_ready),
      .addr_flush(addr_flush),
      .mbist_cmd(mbist_cmd_in),
      .mbist_chain_shift(mbist_shift_in),
      .mbist_chain_in(chain[lane+1]),
      .mbist_chain_out(chain[lane]),
      .test_mode(test_mode)
    );

    lane_port u_port (
      .clk(clk),
      .rst(rst),
      .rst_n_early(rst_n),
      .lane_wr_valid(lane_wr_valid[lane]),
      .lane_wr_value(lane_wr_value[VALUE_W*lane +: VALUE_W]),
      .lane_wr_ready(lane_wr_ready[lane]),
      .start(agu_start),
      .share(lane_share[lane]),
      .addr_valid(addr_valid),
      .addr_bank(addr_bank),
      .addr_offset(addr_offset),
      .addr_ready(addr_ready),
      .addr_flush(addr_flush),
      .res_valid(res_valid[lane]),
      .res_bank(res_bank[BANK_W*lane +: BANK_W]),
      .res_tag(res_tag[lane]),
      .grant(grant[lane]),
      .grant_tag(grant_tag[lane]),
      .wr_req(wr_req[REQ_W*lane +: REQ_W])
    );
  end

  // banks
  logic [LANES_PER_PART-1:0] bank_single;
  logic [LANES_PER_PART-1:0] bank_crowded;

  for (genvar index = 0; index < LANES_PER_PART; index++) begin : g_bank
    logic [LANES-1:0]        match;
    logic [3:0]              slot_valid;
    logic [3:0][ENTRY_W-1:0] slot_entry;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_column
      assign match[lane] = request_match[lane][index];
    end

    assign bank_crowded[index] = slot_valid[1];

    xbar_slice u_xbar (
      .clk(clk),
      .rst(rst),
      .match(match),
      .entry(request_entry),
      .slot_valid(slot_valid),
      .slot_entry(slot_entry)
    );

    bank u_bank (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .write_valid(slot_valid),
      .write_entry(slot_entry),
      .write_half(~read_half),
      .buffer_single(bank_single[index]),
      .read_half(read_half_now),
      .read_allowed(read_allowed),
      .lane_rd_en(lane_rd_en[index]),
      .lane_rd_offset(lane_rd_offset[OFFSET_W*index +: OFFSET_W]),
      .lane_rd_data(lane_rd_data[VALUE_W*index +: VALUE_W]),
      .lane_rd_valid(lane_rd_valid[index]),
      .mbist_cmd(mbist_cmd_in),
      .mbist_chain_shift(mbist_shift_in),
      .mbist_chain_in(chain[LANES_PER_PART + index + 1]),
      .mbist_chain_out(chain[LANES_PER_PART + index])
    );
  end

  // idle banks, north edge
  // Set when every buffer holds at most one entry, every slot register at most one write
  // and the broadcast register no write for these banks. Everything then reaches the SRAMs
  // within three edges, which the spine relies on once it has counted every write through
  // its own register.
  always_ff @(posedge clk) begin
    if (rst) begin
      banks_idle <= 1'b0;
    end
    else begin
      banks_idle <= (&bank_single) & ~(|bank_crowded) & ~(|request_match);
    end
  end

  // MBIST result chain, table collars first
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_chain_out <= 1'b0;
    end
    else begin
      mbist_chain_out <= chain[0];
    end
  end

  // Scan chains are stitched by the flow, which replaces these ties.
  assign scan_out = '0;

endmodule
