// Unit bench of the table reload: preprocessing, then the bus words of each block's reload
module reload_tb;
  import ilv_pkg::*;

  localparam int STREAM_WORDS = 262;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // preprocessing
  logic                 pp_start;
  logic                 standard;
  logic                 two_blocks;
  logic [1:0][K_W-1:0]  k;
  logic [1:0][K_W-1:0]  d1;
  logic [1:0][K_W-1:0]  d2;
  logic [1:0][K_W-1:0]  e1;
  logic [1:0][K_W-1:0]  e2;
  logic [1:0][K_W-1:0]  e3;
  logic [1:0][K_W-1:0]  e4;
  logic                 pp_done;
  logic                 pp_busy;
  logic                 pp_en;
  logic                 pp_we;
  logic                 pp_block;
  logic [7:0]           pp_addr;
  logic [31:0]          pp_wr_data;

  // reload
  logic                 reload_start;
  logic                 reload_block;
  logic                 invalidate;
  logic                 reload_done;
  logic                 reload_busy;
  logic                 lane_start;
  logic                 lane_block;
  logic                 rl_en;
  logic                 rl_block;
  logic [7:0]           rl_addr;
  logic [3:0]           prm_valid;
  logic [11:0]          prm_addr;
  logic [31:0]          prm_data;
  logic [LANES*OFFSET_W-1:0] lane_share;

  // tables, ports merged as in the top
  logic [1:0][31:0]     table_rd_data;
  logic [31:0]          rd_data0;
  logic [31:0]          rd_data1;
  logic [1:0]           chain;
  logic [7:0]           table_addr;

  assign table_rd_data = {rd_data1, rd_data0};
  assign table_addr = pp_en ? pp_addr : rl_addr;

  preproc u_preproc (
    .clk(clk),
    .rst(rst),
    .start(pp_start),
    .standard(standard),
    .two_blocks(two_blocks),
    .k(k),
    .d1(d1),
    .d2(d2),
    .e1(e1),
    .e2(e2),
    .e3(e3),
    .e4(e4),
    .done(pp_done),
    .busy(pp_busy),
    .table_en(pp_en),
    .table_we(pp_we),
    .table_block(pp_block),
    .table_addr(pp_addr),
    .table_wr_data(pp_wr_data),
    .table_rd_data(table_rd_data)
  );

  table_reload u_reload (
    .clk(clk),
    .rst(rst),
    .start(reload_start),
    .block(reload_block),
    .invalidate(invalidate),
    .done(reload_done),
    .busy(reload_busy),
    .lane_start(lane_start),
    .lane_block(lane_block),
    .table_en(rl_en),
    .table_block(rl_block),
    .table_addr(rl_addr),
    .table_rd_data(table_rd_data),
    .prm_valid(prm_valid),
    .prm_addr(prm_addr),
    .prm_data(prm_data),
    .lane_share(lane_share)
  );

  sram_256x32_1p u_table0 (
    .clk(clk),
    .rst(rst),
    .en((pp_en & ~pp_block) | (rl_en & ~rl_block)),
    .we(pp_en & pp_we),
    .addr(table_addr),
    .wr_data(pp_wr_data),
    .rd_data(rd_data0),
    .mbist_cmd('0),
    .mbist_chain_shift(1'b0),
    .mbist_chain_in(1'b0),
    .mbist_chain_out(chain[0]),
    .test_mode(1'b0)
  );

  sram_256x32_1p u_table1 (
    .clk(clk),
    .rst(rst),
    .en((pp_en & pp_block) | (rl_en & rl_block)),
    .we(pp_en & pp_we),
    .addr(table_addr),
    .wr_data(pp_wr_data),
    .rd_data(rd_data1),
    .mbist_cmd('0),
    .mbist_chain_shift(1'b0),
    .mbist_chain_in(1'b0),
    .mbist_chain_out(chain[1]),
    .test_mode(1'b0)
  );

  // bus monitor
  logic [47:0] expected [0:1][0:STREAM_WORDS-1];
  logic [47:0] stream_words [0:STREAM_WORDS-1];
  logic [47:0] seen [0:1023];
  int          seen_count = 0;
  int          errors = 0;
  int          busy_cycles;

  always @(posedge clk) begin
    if (prm_valid != 4'd0 && seen_count < 1024) begin
      seen[seen_count] = {prm_valid, prm_addr, prm_data};
      seen_count++;
    end
  end

  task automatic check_stream(input int b, input int first, input string what);
    for (int w = 0; w < STREAM_WORDS; w++) begin
      if (seen[first + w] !== expected[b][w]) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR %s word %0d: got %012h want %012h", what, w, seen[first + w], expected[b][w]);
        end
      end
    end
  endtask

  task automatic check_shares(input int b);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] slot_word;
      slot_word = expected[b][5 + 128 + 8 * lane + 6][31:0];
      if (lane_share[OFFSET_W*lane +: OFFSET_W] !== slot_word[18 +: OFFSET_W]) begin
        errors++;
        $display("ERROR share of lane %0d: got %0d want %0d", lane, lane_share[OFFSET_W*lane +: OFFSET_W], slot_word[18 +: OFFSET_W]);
      end
    end
  endtask

  logic [15:0] config_words [0:15];
  string       folder;
  string       name;
  int          first;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case");
    end
    $readmemh({folder, "/config.hex"}, config_words);
    for (int b = 0; b < 2; b++) begin
      name = $sformatf("%s/stream%0d.hex", folder, b);
      $readmemh(name, stream_words);
      for (int w = 0; w < STREAM_WORDS; w++) begin
        expected[b][w] = stream_words[w];
      end
    end
    standard = config_words[0][0];
    two_blocks = config_words[1][0];
    for (int b = 0; b < 2; b++) begin
      k[b] = config_words[2 + 7 * b][12:0];
      d1[b] = config_words[3 + 7 * b][12:0];
      d2[b] = config_words[4 + 7 * b][12:0];
      e1[b] = config_words[5 + 7 * b][12:0];
      e2[b] = config_words[6 + 7 * b][12:0];
      e3[b] = config_words[7 + 7 * b][12:0];
      e4[b] = config_words[8 + 7 * b][12:0];
    end
    pp_start = 1'b0;
    reload_start = 1'b0;
    reload_block = 1'b0;
    invalidate = 1'b0;
    lane_start = 1'b0;
    lane_block = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    if (prm_valid !== 4'd0 || reload_busy !== 1'b0 || reload_done !== 1'b0 || rl_en !== 1'b0
        || pp_busy !== 1'b0 || pp_done !== 1'b0 || pp_en !== 1'b0 || pp_we !== 1'b0) begin
      $display("ERROR control outputs unknown or set after reset");
      errors++;
    end

    // CONFIG as the decoder runs it: invalidate and preprocess, then reload block 0
    @(posedge clk);
    #1;
    invalidate = 1'b1;
    pp_start = 1'b1;
    @(posedge clk);
    #1;
    invalidate = 1'b0;
    pp_start = 1'b0;

    // a lane_start for block 1 during preprocessing waits for the CONFIG reload
    repeat (20) @(posedge clk);
    #1;
    lane_start = 1'b1;
    lane_block = 1'b1;
    @(posedge clk);
    #1;
    lane_start = 1'b0;
    while (!pp_done) begin
      @(posedge clk);
    end
    if (seen_count != 1 || seen[0] !== {4'hf, 12'h101, 32'd0}) begin
      errors++;
      $display("ERROR the invalidation word is missing or words were sent during preprocessing");
    end
    #1;
    reload_start = 1'b1;
    reload_block = 1'b0;
    @(posedge clk);
    #1;
    reload_start = 1'b0;
    busy_cycles = 0;
    while (!reload_done) begin
      @(posedge clk);
      busy_cycles++;
    end
    repeat (2) @(posedge clk);
    first = 1;
    check_stream(0, first, "block 0");
    if (two_blocks) begin
      // the pending start reloads block 1
      while (reload_busy !== 1'b1) begin
        @(posedge clk);
      end
      while (reload_busy) begin
        @(posedge clk);
      end
      repeat (2) @(posedge clk);
      check_stream(1, first + STREAM_WORDS, "block 1");
      check_shares(1);

      // a start on the loaded block needs no reload, a start on the other block does
      #1;
      lane_start = 1'b1;
      lane_block = 1'b1;
      @(posedge clk);
      #1;
      lane_start = 1'b0;
      repeat (10) @(posedge clk);
      if (seen_count != 1 + 2 * STREAM_WORDS || reload_busy) begin
        errors++;
        $display("ERROR reload on a start for the loaded block");
      end
      #1;
      lane_start = 1'b1;
      lane_block = 1'b0;
      @(posedge clk);
      #1;
      lane_start = 1'b0;
      repeat (300) @(posedge clk);
      check_stream(0, first + 2 * STREAM_WORDS, "block 0 again");
      check_shares(0);
    end
    else begin
      check_shares(0);
    end
    $display("FIGURE reload_cycles %0d", busy_cycles);
    if (errors == 0) begin
      $display("PASS %s", folder);
    end
    else begin
      $display("FAIL %s: %0d errors", folder, errors);
    end
    $finish;
  end

endmodule
